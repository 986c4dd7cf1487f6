source flow/setup.tcl

read_verilog $::env(NETLIST)
link_design sce_slice
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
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

# OUTLINE
# The L-shaped core is a box of W x H with its northeast corner (W/3 by 2H/5) cut away, so the core
# area is 13/15 of W x H. W is set by the cycle store row, which must fit in the west arm (2W/3), and H
# follows from the target utilization. Taps and endcaps take 0.47% of the core in this floorplan, which
# the target includes. A level with a fixed die box takes W and H from it instead.
set tap_share 0.0047
set site_width 0.054
set row_height 0.27
set macro_width 16.72
set macro_height 84.0
set channel 12.0                              ;# pin channel of a facing pair
set west_gap 5.0                              ;# west core edge to the first macro
set notch_gap 10.0                            ;# last cycle store macro to the notch
set suffix_lift 1.08                          ;# south core edge to the suffix store row, one halo
set core_margin 1.08

set pair_width [expr {2 * $macro_width + $channel}]
set row_need [expr {$west_gap + 4 * $pair_width + $notch_gap}]
if {[info exists die_box]} {
  lassign $die_box die_width die_height
  set core_width [expr {round(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
  set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
} else {
  set core_width [expr {ceil(1.5 * $row_need / $site_width) * $site_width}]
  set needed [expr {($cell_area + $macro_area) / ($utilization - $tap_share)}]
  set core_height [expr {ceil(15.0 * $needed / (13.0 * $core_width) / $row_height) * $row_height}]
}
set notch_width [expr {floor($core_width / 3.0 / $site_width) * $site_width}]
set notch_height [expr {ceil(0.4 * $core_height / $row_height) * $row_height}]
if {$notch_height < $macro_height + 4.0} {
  error "notch of $notch_height um is lower than the cycle store row"
}
if {$core_width - $notch_width < $row_need} {
  error "west arm of [expr {$core_width - $notch_width}] um is narrower than the cycle store row"
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$x0 + $core_width}]
set y1 [expr {$y0 + $core_height}]
set xn [expr {$x1 - $notch_width}]
set yn [expr {$y1 - $notch_height}]
set die_x1 [expr {$x1 + $core_margin}]
set die_y1 [expr {$y1 + $core_margin}]
set die_xn [expr {$xn + $core_margin}]
set die_yn [expr {$yn + $core_margin}]
puts [format "outline: core %.3f x %.3f um, notch %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $notch_width $notch_height $cell_area $macro_area]
if {[info exists die_box]} {
  if {abs($die_x1 - $die_width) > 0.001 || abs($die_y1 - $die_height) > 0.001} {
    error "die box $die_width x $die_height um is off the site and row grid ($die_x1 x $die_y1 um)"
  }
  set l_area [expr {$core_width * $core_height - $notch_width * $notch_height}]
  puts [format "fixed die box %.3f x %.3f um: cells and macros take %.2f%% of the L-shaped core" \
    $die_x1 $die_y1 [expr {100.0 * ($cell_area + $macro_area) / $l_area}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_x1 0 $die_x1 $die_yn $die_xn $die_yn $die_xn $die_y1 0 $die_y1] \
  -core_area [list $x0 $y0 $x1 $y0 $x1 $yn $xn $yn $xn $y1 $x0 $y1]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

# MACROS
# Facing pairs share a 12 um channel. The SRAM pins sit on the west edge in R0, so the west macro of a
# pair is mirrored to face east. The cycle store channels open south, and the suffix store is flipped
# so that its read data pins face the logic band above it. Both rows stand on their edges of the core,
# the suffix store row one halo up, so that the band between them is as tall as the outline allows:
# every bus of the sixteen macros runs east or west along it.
proc macro_slot {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""}
  }] $pattern]
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set cycle_y [expr {floor(($y1 - $macro_height - $y0) / $row_height) * $row_height + $y0}]
set suffix_y [expr {$y0 + $suffix_lift}]
for {set k 0} {$k < 4} {incr k} {
  set west_x [expr {$x0 + $west_gap + $k * $pair_width}]
  set east_x [expr {$west_x + $macro_width + $channel}]
  place_macro -macro_name [macro_slot "*u_cycle_store*u_index_ram_$k*"] -location [list $west_x $cycle_y] -orientation MY
  place_macro -macro_name [macro_slot "*u_cycle_store*u_weight_ram_$k*"] -location [list $east_x $cycle_y] -orientation R0
  place_macro -macro_name [macro_slot "*u_suffix_store*u_ram_b_$k*"] -location [list $west_x $suffix_y] -orientation R180
  place_macro -macro_name [macro_slot "*u_suffix_store*u_ram_a_$k*"] -location [list $east_x $suffix_y] -orientation MX
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# TAPS
# Rows stop 1.08 um short of every macro, which keeps standard cells off the SRAM edges. Endcaps are
# taps too, so the short rows beside the macros are covered.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 -halo_width_y 1.08

# PINS
# West and notch pins follow the committed order, evenly spread over their stretch of edge.
set order [open constraints/pin_order.txt]
set edge_pins [dict create west {} notch_south {} notch_west {}]
foreach line [split [read $order] \n] {
  if {[llength $line] == 2} {
    dict lappend edge_pins [lindex $line 0] [lindex $line 1]
  }
}
close $order

# The router takes a pin only on a track of its layer, so each position snaps to the nearest one.
proc track_near {layer position vertical} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set target [expr {round($position * $units)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {double($best) / $units}]
}

proc spread_pins {pins layer from to fixed vertical} {
  set step [expr {($to - $from) / [llength $pins]}]
  set position [expr {$from + $step / 2}]
  foreach pin $pins {
    set on_track [track_near $layer $position $vertical]
    if {$vertical} {
      place_pin -pin_name $pin -layer $layer -location [list $fixed $on_track]
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $on_track $fixed]
    }
    set position [expr {$position + $step}]
  }
}

set band_low [expr {$suffix_y + $macro_height - 20.0}]
set band_high [expr {$cycle_y + 20.0}]
# A pin is placed by its centre, so each sits half its 0.084 um length inside the edge to stay in the
# die. The router treats the notch as an obstruction, so notch pins stand a further 0.1 um off it.
set pin_half 0.042
set notch_setback [expr {$pin_half + 0.1}]
spread_pins [dict get $edge_pins west] M4 $band_low $band_high $pin_half 1
spread_pins [dict get $edge_pins notch_south] M5 [expr {$die_xn + 1.0}] [expr {$die_xn + 1.0 + 0.2 * [llength [dict get $edge_pins notch_south]]}] [expr {$die_yn - $notch_setback}] 0
spread_pins [dict get $edge_pins notch_west] M4 [expr {$die_yn + 1.0}] [expr {$die_yn + 1.0 + 0.2 * [llength [dict get $edge_pins notch_west]]}] [expr {$die_xn - $notch_setback}] 1

# The round output, clock, reset, scan and APB pins are spread evenly over the south edge under the
# notch, in that order from west to east, so that their wires and buffers use the whole region.
proc bus_names {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set south_pins [concat rnd_valid rnd_ready [bus_names rnd_data 256] clk rst_n scan_en test_mode \
  [bus_names scan_in 8] [bus_names scan_out 8] pclk presetn apb_psel apb_penable apb_pwrite \
  [bus_names apb_paddr 12] [bus_names apb_pwdata 32] [bus_names apb_pstrb 4] [bus_names apb_pprot 3] \
  [bus_names apb_prdata 32] apb_pready apb_pslverr]
spread_pins $south_pins M5 [expr {$die_xn + 1.0}] [expr {$die_x1 - 1.0}] $pin_half 0

foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
}

save_stage 2_floorplan
