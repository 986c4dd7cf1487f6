source flow/corners.tcl
set started [clock seconds]
if {[info exists ::env(ECO_CHECKS_TCL)]} {
  source $::env(ECO_CHECKS_TCL)
}
load_stage a0_final
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A0 PARASITICS
# The flow's own extraction is read, because the checks that end this stage use the same extractor.
foreach corner {SS FF} {
  read_spef -corner $corner $::env(A0_SPEF)
}

# Hold is repaired to 2 ps above the B0 uncertainty, because on A0 this extraction read the worst hold
# end 0.7 ps better than sign-off's did. Transition is repaired to 2% under the limit, because sign-off's
# extraction read a net at 120.02 ps that this one put at 119.97 ps. Delay cells are lengthened only
# where setup keeps 10 ps.
set hold_margin 2
set slew_margin_pct 2
set setup_margin 10
set max_move_um 2
set hold_options {}
if {[info exists ::env(ECO_HOLD_ARGS)]} {
  set hold_options $::env(ECO_HOLD_ARGS)
}

proc timing_state {} {
  set state [dict create]
  foreach corner {SS FF} {
    dict set state hold_${corner}_ps [format %.2f [sta::worst_slack -min -scene $corner]]
  }
  dict set state setup_ps [format %.2f [sta::worst_slack -max]]
  with_output_to_variable text { report_check_types -max_slew -digits 2 }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {^\S+\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+} $line -> limit slew]} {
      set worst $slew
      break
    }
  }
  if {$worst eq ""} {
    error "no slew check in the report"
  }
  dict set state max_slew_ps $worst
  dict set state slew_limit_ps $limit
  dict set state slew_violations [sta::max_slew_violation_count]
  return $state
}

proc counted_instances {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(CORE_SPACER|CORE_WELLTAP|ENDCAP)} [[$inst getMaster] getType]]} {
      incr count
    }
  }
  return $count
}

set before [timing_state]
set a0_count [counted_instances]

# FROZEN CELLS
# Macros, flops, clock gates, the cells that drive clock nets and the clock nets themselves are held, so
# that no repair resizes, moves or rewires them.
set frozen [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set frozen [[$iterm getInst] getName] 1
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set frozen [$inst getName] 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      dict set frozen [$inst getName] 1
    }
  }
}
dict for {name value} $frozen {
  [$block findInst $name] setDoNotTouch 1
}

# START STATE
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# HOLD: DELAY CELLS IN PLACE
# A delay cell on a path that misses hold takes the next longer one of its Vt, one cell a path each round.
proc lengthen_delay_cells {hold_margin setup_margin} {
  global lengthened delay_cells
  unset_dont_use $delay_cells
  for {set round 0} {$round < 6} {incr round} {
    set touched [dict create]
    foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} {
          continue
        }
        set name [get_full_name $cell]
        set master [get_property $cell ref_name]
        if {[dict exists $touched $name] || ![regexp {^HB([1-3])xp67_(\S+)$} $master -> size suffix]} {
          continue
        }
        if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
          continue
        }
        replace_cell $name HB[expr {$size + 1}]xp67_$suffix
        if {[get_property [get_pins $name/Y] slack_max] < $setup_margin} {
          replace_cell $name $master
          continue
        }
        dict set touched $name 1
        dict set lengthened $name 1
        break
      }
    }
    if {![dict size $touched]} {
      break
    }
  }
  set_dont_use $delay_cells
}

set lengthened [dict create]
lengthen_delay_cells $hold_margin $setup_margin

# HOLD: NEW DELAY CELLS
# Only ends that still miss the margin get new cells, and no cell moves during repair. The layout tool's
# options for both come from ECO_HOLD_ARGS. Legalization below places the new cells.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells

# TRANSITION: RESIZING
# The driver of each net over the limit takes the smallest stronger cell of the same function and Vt
# that clears the net. It goes back to its own master where none does, and the net is buffered below. A
# delay cell that drives such a net may become a buffer, since hold is checked again afterwards.
set stronger [dict create]
proc stronger_cells {master} {
  global stronger
  if {[dict exists $stronger $master]} {
    return [dict get $stronger $master]
  }
  set cell [lindex [get_lib_cells $master] 0]
  set area [get_property $cell area]
  set found {}
  foreach other [get_lib_cells [get_name [get_property $cell library]]/*] {
    set name [get_name $other]
    if {$name eq $master || [string match HB* $name] || [get_property $other dont_use]} {
      continue
    }
    if {[get_property $other area] > $area && [sta::equiv_cells $cell $other]} {
      lappend found [list $name [get_property $other area]]
    }
  }
  set found [lmap pair [lsort -real -index 1 $found] {lindex $pair 0}]
  dict set stronger $master $found
  return $found
}

proc slew_nets {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      lappend nets [get_full_name [get_nets -of_objects [get_ports $name]]]
    } else {
      lappend nets [get_full_name [get_nets -of_objects [get_pins $name]]]
    }
  }
  lsort -unique $nets
}

proc net_over_limit {net} {
  with_output_to_variable text { report_check_types -max_slew -violators -net [get_nets $net] }
  string match *VIOLATED* $text
}

proc upsize_slew_drivers {} {
  set resized 0
  for {set round 0} {$round < 4} {incr round} {
    set progress 0
    foreach net [slew_nets] {
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] != 1} {
        continue
      }
      set cell [get_cells -of_objects $driver]
      set name [get_full_name $cell]
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set master [get_property $cell ref_name]
      if {[get_property [lindex [get_lib_cells $master] 0] dont_use]} {
        continue
      }
      set cleared 0
      foreach candidate [stronger_cells $master] {
        replace_cell $name $candidate
        if {![net_over_limit $net]} {
          set cleared 1
          break
        }
      }
      if {$cleared} {
        incr resized
        set progress 1
      } else {
        replace_cell $name $master
      }
    }
    if {!$progress} {
      break
    }
  }
  return $resized
}

# The limit is the one that the report gives for the worst pin, here the SDC's, since the cells' own
# limits are far looser. It is tightened by the margin while the repairs run.
set slew_limit [dict get $before slew_limit_ps]
set_max_transition [expr {$slew_limit * (1 - $slew_margin_pct / 100.0)}] [current_design]
unset_dont_use $delay_cells
set upsized [upsize_slew_drivers]
set_dont_use $delay_cells

# TRANSITION: BUFFERING
repair_design

# HOLD AFTER TRANSITION
# Stronger drivers speed up short paths too, so hold is checked again with the same two steps.
lengthen_delay_cells $hold_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells
set_max_transition $slew_limit [current_design]

# LEGALIZATION
# Repairs may have moved cells, so every start cell goes back to its A0 place first. New cells are
# legalized first with every start cell locked, then resized cells within the bound with only the
# unchanged ones locked.
set changed {}
set resized_cells {}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $start $name] master location
  if {[$inst getLocation] ne $location} {
    $inst setLocation {*}$location
    incr restored
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
    lappend resized_cells $inst
  }
}

proc lock_start_cells {start keep_free} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && ![dict exists $keep_free $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

set locked [lock_start_cells $start {}]
detailed_placement -report_file_name $reports_dir/b0_unplaced.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set free [dict create]
foreach inst $resized_cells {
  dict set free [$inst getName] 1
}
set locked [lock_start_cells $start $free]
detailed_placement -max_displacement $max_move_um -report_file_name $reports_dir/b0_unplaced.rpt
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set resized [llength $resized_cells]
set moved 0
set max_move 0.0
foreach inst $resized_cells {
  set name [$inst getName]
  lassign [dict get $start $name] master location
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {double(abs($new_x - $x) + abs($new_y - $y)) / $dbu}]
  if {$move > 0} {
    incr moved
  }
  set max_move [expr {max($max_move, $move)}]
}
if {$max_move > $max_move_um} {
  error "legalization moved a resized cell by $max_move um, over $max_move_um um"
}
check_placement -verbose -report_file_name $reports_dir/b0_placement.rpt

# INCREMENTAL ROUTE
# Only the nets of new and resized cells lose their wires. The router keeps every other wire.
set touched_nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# The router can stop on a pin without access on a net that was not touched. Nets named in that stop,
# whose code ECO_ROUTE_RETRY gives, lose their wires too, and the route runs once more.
set route_options [list -output_drc $reports_dir/b0_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![info exists ::env(ECO_ROUTE_RETRY)] || [string first $::env(ECO_ROUTE_RETRY) $message] < 0} {
    error $message
  }
  set stuck 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL" && [string first / $word] > 0} {
      set iterm [$block findITerm $word]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stuck
    }
  }
  if {!$stuck} {
    error $message
  }
  detailed_route {*}$route_options
}
set drc_report [open $reports_dir/b0_route_drc.rpt]
set drc_text [read $drc_report]
close $drc_report
set router_violations [regexp -all -line {^\s*violation type} $drc_text]
if {$router_violations == 0 && [string trim $drc_text] ne ""} {
  error "unread router report $reports_dir/b0_route_drc.rpt"
}

# FILL
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
# The database and DEF are written before extraction, which drops the router's patches.
set final_dir $results_dir/final
file mkdir $final_dir
write_db $final_dir/sce_slice_b0.odb
write_def $final_dir/sce_slice_b0.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final_dir/sce_slice_b0.v

# FINAL TIMING
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/sce_slice_b0.spef
foreach corner {SS FF} {
  read_spef -corner $corner $final_dir/sce_slice_b0.spef
}
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/b0_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/b0_hold_$corner.rpt
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/b0_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/b0_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/b0_electrical.rpt
report_design_area > $reports_dir/b0_area.rpt
report_hold_cells $reports_dir/b0_hold_cells.rpt
report_cell_usage > $reports_dir/b0_cell_usage.rpt
set after [timing_state]

# SUMMARY
set added [expr {[llength $changed] - $resized}]
set report [open $reports_dir/b0_summary.rpt w]
puts $report [format "%-22s %10s %10s" figure A0 B0]
foreach key {hold_SS_ps hold_FF_ps setup_ps max_slew_ps slew_violations} {
  puts $report [format "%-22s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-22s %10d %10d" instances $a0_count [counted_instances]]
puts $report "instances added: $added, cap [expr {int(0.03 * $a0_count)}] (3% of A0, taps and fill aside)"
puts $report "cells resized: $resized ([dict size $lengthened] delay cells lengthened, $upsized drivers upsized for slew)"
puts $report "resized cells moved: $moved, largest move [format %.3f $max_move] um ($restored start cells put back after repair)"
puts $report "nets rerouted: [dict size $touched_nets]"
puts $report "router violations: $router_violations"
puts $report "runtime: [expr {[clock seconds] - $started}] s"
close $report
