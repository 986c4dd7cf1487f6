source flow/corners.tcl
set started [clock seconds]
load_stage 8_route
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# POST-ROUTE HOLD
# Global routes read some hold ends up to 16 ps better than sign-off does (hold correlation run
# record), so hold is repaired once more on the extraction of the detailed routes, to the level's
# margin (flow/levels), which covers the difference between this extraction and sign-off's.
# Only ends under the margin take cells, and no cell that the route already holds moves: new cells are
# legalized into free sites, and only their nets are routed again.
foreach corner {SS FF} {
  read_spef -corner $corner $results_dir/8_route.spef
}

# CLOCK GATE FLAVOURS
# A level may give named clock gates another master of the same size and pins (gate_masters, gate and
# master in pairs), such as a slower Vt for a branch that the tree builder leaves early. The routes stay
# as they are, and hold is repaired below with the new delays.
if {[info exists gate_masters]} {
  foreach {gate master} $gate_masters {
    set inst [$block findInst $gate]
    set new [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new eq "NULL"} {
      error "gate_masters: no instance $gate or master $master"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
      error "gate_masters: $master is not the size of [$old getName]"
    }
    puts "gate_masters: $gate [$old getName] becomes $master"
    $inst swapMaster $new
  }
}
set hold_options {}
if {[info exists ::env(HOLD_STAGE_ARGS)]} {
  set hold_options $::env(HOLD_STAGE_ARGS)
}

proc hold_state {margin} {
  set state [dict create]
  foreach corner {SS FF} {
    dict set state worst_$corner [format %.2f [sta::worst_slack -min -scene $corner]]
    dict set state under_$corner [llength [find_timing_paths -path_delay min -scene $corner -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1]]
  }
  return $state
}

set before [hold_state $hold_margin]
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] 1
}

set added {}
set rerouted 0
set max_move 0.0
if {[dict get $before under_SS] + [dict get $before under_FF] > 0} {
  global_route -start_incremental
  unset_dont_use $a0_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
  set_dont_use $a0_delay_cells

  # Start cells are locked while the new ones are legalized.
  set locked {}
  set placed_at [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend added $inst
      dict set placed_at [$inst getName] [$inst getLocation]
    }
  }
  detailed_placement -report_file_name $reports_dir/8_hold_unplaced.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  foreach inst $added {
    lassign [dict get $placed_at [$inst getName]] x y
    lassign [$inst getLocation] new_x new_y
    set max_move [expr {max($max_move, double(abs($new_x - $x) + abs($new_y - $y)) / $dbu)}]
  }

  # Only the nets of the new cells lose their wires.
  set nets [dict create]
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set rerouted [dict size $nets]
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $reports_dir/8_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
global_connect

# The router's patches are lost at extraction, so the database is written first.
save_stage 8_hold

# EXTRACTION AND TIMING
extract_layout $results_dir/8_hold.spef
set after [hold_state $hold_margin]
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/8_hold_stage_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/8_hold_stage_hold_$corner.rpt
}
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/8_hold_stage_paths.rpt
report_hold_cells $reports_dir/8_hold_stage_cells.rpt

set report [open $reports_dir/8_hold_summary.rpt w]
puts $report [format "%-28s %10s %10s" figure "after route" "after repair"]
foreach key {worst_SS worst_FF under_SS under_FF} {
  puts $report [format "%-28s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "hold margin: $hold_margin ps over the SDC's hold uncertainty"
puts $report "cells added: [llength $added], largest distance from repair's place to the legal one [format %.3f $max_move] um"
puts $report "nets routed again: $rerouted"
puts $report "runtime: [expr {[clock seconds] - $started}] s"
close $report

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
