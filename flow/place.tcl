source flow/setup.tcl
load_stage 3_pdn

source flow/scan_swap.tcl
global_connect
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# DENSITY
# The target follows the design's own cell density over the rows that the macros leave, so that the
# cells spread over the whole L instead of packing the band between the macro rows. It is raised by a
# third for the cells that repair and the tree add: at a tenth the wires grew too long for setup after
# the tree, and at three fifths the band overflowed in global routing.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set core_area [expr {$core_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set growth 1.32
set density [expr {ceil(100.0 * $growth * $cell_area / $core_area) / 100.0}]
puts [format "placement density %.2f: cells %.1f um2 over %.1f um2 of rows" $density $cell_area $core_area]

# FIRST PLACEMENT
# The chains are stitched by where their flops land, so a plain placement comes first.
global_placement -density $density -skip_io

# SPARE CELLS
# The spare islands and the revision ties take fixed places before the chains are stitched, so that
# the spare flops join the chains of their clocks.
source flow/spares.tcl

source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
global_connect

save_stage 4_place
