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

# A trial of the repairs can take a tighter transition limit than B0's from ECO_TRIAL_SLEW_LIMIT (ps).
# The delivered B0 never sets it.
if {[info exists ::env(ECO_TRIAL_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_TRIAL_SLEW_LIMIT) [current_design]
}

# Hold is repaired to the flow's shared margin of 5 ps (flow/corners.tcl) over B0's 10 ps uncertainty,
# since the ECO reads the same extraction as A0's stages: on release 1.1 it read up to 4.75 ps more hold
# slack than sign-off's on the 1,000 worst ends (extraction correlation run record). Transition is
# repaired to 11% under the limit: on the extraction at two layers of surroundings, which A0 and the ECO
# now use, sign-off read every data net over 80 ps at most 1.112 times the flow (transition correlation
# run record). Delay cells are
# lengthened only where setup keeps 10 ps. A cell that exists moves at most 2 um, and a new delay cell
# stands within 2 um of the pin that it drives.
set slew_margin_pct 11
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
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# VIOLATIONS BY CLASS
# A hold end is an SRAM input, an output port or a register pin (clock gate enables count with the
# registers). A net over the transition limit is classed by its driver.
proc end_kind {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return port
  }
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    return sram
  }
  return register
}

proc hold_ends {corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return $ends
}

proc hold_classes {corner limit} {
  set counts [dict create register 0 sram 0 port 0]
  foreach end [hold_ends $corner $limit] {
    dict incr counts [end_kind [lindex $end 0]]
  }
  return $counts
}

proc driver_kind {net} {
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {![llength $driver]} {
    return port
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    return sram
  }
  if {[string match ICG* $name]} {
    return clock_gate
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return register
    }
  }
  if {[string match HB* $name]} {
    return delay_cell
  }
  if {[regexp {^(BUF|INV)} $name]} {
    return buffer
  }
  return logic
}

proc slew_classes {corner} {
  with_output_to_variable text { report_check_types -max_slew -violators -scenes $corner }
  set nets [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      dict set nets [get_full_name [get_nets -of_objects [get_ports $name]]] 1
    } else {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
    }
  }
  set counts [dict create register 0 sram 0 clock_gate 0 port 0 delay_cell 0 buffer 0 logic 0]
  foreach net [dict keys $nets] {
    dict incr counts [driver_kind $net]
  }
  return $counts
}

# Ends under the margin whose worst path holds a delay cell that may be lengthened in place.
proc ends_with_delay_cell {corner limit} {
  set count 0
  foreach path [find_timing_paths -path_delay min -scene $corner -slack_max $limit -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {[llength $cell] && [regexp {^HB[1-3]xp67_} [get_property $cell ref_name]]} {
        incr count
        break
      }
    }
  }
  return $count
}

set classes_before [dict create]
foreach corner {SS FF} {
  dict set classes_before hold_$corner [hold_classes $corner 0]
  dict set classes_before hold_margin_$corner [hold_classes $corner $hold_margin]
  dict set classes_before delay_cell_$corner [ends_with_delay_cell $corner $hold_margin]
  dict set classes_before slew_$corner [slew_classes $corner]
}

# ROOM NEAR HOLD ENDS
# For each end that misses hold under B0 at either corner, the free sites in the rows within 2 um of it,
# counted in gaps that take at least the smallest delay cell. Fill is already out.
# A row of the floorplan can be cut into several segments by the macros, so each segment is kept.
set site_width 0
set rows {}
set row_heights [dict create]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  dict set row_heights [$box yMin] [$box yMax]
}
# Rows are of one height, so the rows that a cell covers follow from its box.
set row_y0 [tcl::mathfunc::min {*}[dict keys $row_heights]]
set row_height [expr {[dict get $row_heights $row_y0] - $row_y0}]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set first [expr {([$box yMin] - $row_y0) / $row_height}]
  set last [expr {([$box yMax] - $row_y0 - 1) / $row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend row_cells [expr {$row_y0 + $index * $row_height}] [list [$box xMin] [$box xMax]]
  }
}
dict for {y cells} $row_cells {
  dict set row_cells $y [lsort -integer -index 0 $cells]
}
set smallest_delay_sites [expr {int(round(0.216 * $dbu / $site_width))}]

proc free_sites {x y reach} {
  global rows row_cells site_width smallest_delay_sites
  set total 0
  foreach segment $rows {
    lassign $segment row_y row_x0 row_x1 row_y1
    if {$row_y1 <= $y - $reach || $row_y >= $y + $reach || $row_x1 <= $x - $reach || $row_x0 >= $x + $reach} {
      continue
    }
    set x0 [expr {max($row_x0, $x - $reach)}]
    set x1 [expr {min($row_x1, $x + $reach)}]
    set edge $x0
    set cells {}
    if {[dict exists $row_cells $row_y]} {
      set cells [dict get $row_cells $row_y]
    }
    foreach cell [concat $cells [list [list $x1 $x1]]] {
      lassign $cell cell_x0 cell_x1
      if {$cell_x1 <= $edge} {
        continue
      }
      set gap [expr {(min($cell_x0, $x1) - $edge) / $site_width}]
      if {$gap >= $smallest_delay_sites} {
        incr total $gap
      }
      set edge [expr {max($edge, $cell_x1)}]
      if {$edge >= $x1} {
        break
      }
    }
  }
  return $total
}

proc pin_point {name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set box [[$block findBTerm $name] getBBox]
  }
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set failing [dict create]
foreach corner {SS FF} {
  foreach end [hold_ends $corner 0] {
    dict set failing [lindex $end 0] 1
  }
}
set room {}
foreach end [dict keys $failing] {
  lassign [pin_point $end] x y
  lappend room [list $end [end_kind $end] [free_sites $x $y [expr {$max_move_um * $dbu}]]]
}
set room [lsort -integer -index 2 $room]
set report [open $reports_dir/b0_hold_room.rpt w]
puts $report "free sites within $max_move_um um of each end that misses hold under B0 (gaps of $smallest_delay_sites sites or more)"
if {[llength $room]} {
  set counts [lmap entry $room {lindex $entry 2}]
  puts $report [format "ends %d, fewest %d, tenth percentile %d, median %d, with no gap of %d sites: %d" [llength $room] \
    [lindex $counts 0] [lindex $counts [expr {[llength $counts] / 10}]] [lindex $counts [expr {[llength $counts] / 2}]] \
    $smallest_delay_sites [llength [lsearch -all -integer -exact $counts 0]]]
  foreach entry $room {
    puts $report [format "%-60s %-9s %6d" {*}$entry]
  }
} else {
  puts $report "ends 0"
}
close $report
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

# A new delay cell is put beside the pin that it drives, the end of its path, so that legalization
# below keeps it within reach of that pin. Cells in a chain follow it, the last one first.
set delay_targets [dict create]
proc place_new_delay_cells {} {
  global start delay_targets
  set block [ord::get_db_block]
  set new {}
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [string match HB* [[$inst getMaster] getName]]} {
      lappend new $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new {
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} {
        continue
      }
      set loads {}
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} {
        continue
      }
      set box [[lindex $loads 0] getBBox]
      set master [$inst getMaster]
      set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
      $inst setLocation $x $y
      dict set delay_targets [$inst getName] [list $x $y [[lindex $loads 0] getName]]
    }
  }
}

# HOLD: NEW DELAY CELLS
# Only ends that still miss the margin get new cells, and no cell moves during repair. The layout tool's
# options for both come from ECO_HOLD_ARGS. Legalization below places the new cells.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells
place_new_delay_cells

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

set upsized_cells [dict create]
proc upsize_slew_drivers {} {
  global upsized_cells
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
        dict set upsized_cells $name 1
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
upsize_slew_drivers
set_dont_use $delay_cells
set early_upsized $upsized_cells

# TRANSITION: BUFFERING
proc masters {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] [[$inst getMaster] getName]
  }
  return $found
}
set unbuffered [masters]
repair_design
set buffering_resized [dict create]
dict for {name master} [masters] {
  if {[dict exists $unbuffered $name] && [dict get $unbuffered $name] ne $master} {
    dict set buffering_resized $name 1
  }
}

# HOLD AFTER TRANSITION
# Stronger drivers speed up short paths too, so hold is checked again with the same two steps.
lengthen_delay_cells $hold_margin $setup_margin
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin {*}$hold_options
set_dont_use $delay_cells
place_new_delay_cells
set_max_transition $slew_limit [current_design]

# LEGALIZATION
# Repairs may have moved cells, so every start cell goes back to its A0 place and orientation first. Then
# every unchanged cell is locked, and the new and resized cells are legalized together, each at most the
# bound away from its place: a resized cell from its A0 place, a new delay cell from the pin that it
# drives, and a new buffer from where repair put it.
set resized_cells {}
set new_cells {}
set restored 0
set targets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    lappend new_cells $inst
    dict set targets $name [$inst getLocation]
    continue
  }
  lassign [dict get $start $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    $inst setLocationOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend resized_cells $inst
    dict set targets $name $location
  }
}
set added [llength $new_cells]
set cap [expr {int(0.03 * $a0_count)}]
if {$added > $cap} {
  error "the ECO adds $added instances, over its cap of $cap"
}

proc legalize {} {
  global targets max_move_um reports_dir
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $targets [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $max_move_um -report_file_name $reports_dir/b0_unplaced.rpt
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc distance {inst location} {
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  expr {double(abs($new_x - $x) + abs($new_y - $y)) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc check_moves {} {
  global resized_cells new_cells targets max_move_um reports_dir dbu moved max_move new_max_move
  set moved 0
  set max_move 0.0
  foreach inst $resized_cells {
    set move [distance $inst [dict get $targets [$inst getName]]]
    if {$move > 0} {
      incr moved
    }
    set max_move [expr {max($max_move, $move)}]
  }
  set new_max_move 0.0
  set far {}
  foreach inst $new_cells {
    set move [distance $inst [dict get $targets [$inst getName]]]
    set new_max_move [expr {max($new_max_move, $move)}]
    if {$move > $max_move_um} {
      lassign [dict get $targets [$inst getName]] x y
      lappend far [list [$inst getName] [[$inst getMaster] getName] [format %.3f $move] [free_sites $x $y [expr {$max_move_um * $dbu}]]]
    }
  }
  set report [open $reports_dir/b0_far_cells.rpt w]
  puts $report "new cells legalized over $max_move_um um from their place: [llength $far] (name, master, distance in um, free sites within reach of the place before legalization)"
  foreach entry $far {
    puts $report [join $entry "  "]
  }
  close $report
  if {$max_move > $max_move_um} {
    error "legalization moved a resized cell by $max_move um, over $max_move_um um"
  }
  if {[llength $far]} {
    error "[llength $far] new cells stand over $max_move_um um from their place ($reports_dir/b0_far_cells.rpt)"
  }
  check_placement -verbose -report_file_name $reports_dir/b0_placement.rpt
}

legalize
check_moves

# INCREMENTAL ROUTE
# Only the nets of new cells lose their wires. Resized cells keep theirs, and the router joins them to
# the new pins. Nets routed again from scratch lose A0's upper layers: in the 90 ps trial one 62 um net
# went from M4 and M6 to M2, and the slew at its load rose from 81.6 to 100.5 ps.
set touched_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set resized_nets [dict create]
foreach inst $resized_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
      dict set resized_nets [$net getName] 1
    }
  }
}
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion

# DETAILED ROUTE
# A route that ends with violations left has the signal nets named in its report lose their wires, and
# runs once more. Nets under dont_touch, which hold the frozen clock, are never among them. A stop on a
# pin without access is not retried, because the router finds access from cells, fixed metal and
# blockages, never from wires, and a route after destroying wires stops on the same pin.
# ECO_FIRST_ROUTE_ARGS is for trials of the retry alone.
proc router_violations {file} {
  set report [open $file]
  set text [read $report]
  close $report
  set count [regexp -all -line {^\s*violation type} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "unread router report $file"
  }
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    lappend nets $name
  }
  list $count [lsort -unique $nets]
}

proc named_net {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

set retried_nets 0
set route_record [dict create]
proc route_eco {name extra} {
  global reports_dir retried_nets route_record
  set report $reports_dir/b0_${name}_drc.rpt
  set options [list -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1]
  detailed_route -output_drc $report {*}$options {*}$extra
  lassign [router_violations $report] count names
  dict set route_record $name "$count violations on [llength $names] nets"
  if {!$count} {
    return 0
  }
  set unwired 0
  foreach net_name $names {
    set net [named_net $net_name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr unwired
  }
  if {!$unwired} {
    error "the router's violations name no net that the ECO may route again ($report)"
  }
  incr retried_nets $unwired
  file rename -force $report [file rootname $report]_first.rpt
  detailed_route -output_drc $report {*}$options
  lindex [router_violations $report] 0
}

set first_route_options {}
if {[info exists ::env(ECO_FIRST_ROUTE_ARGS)]} {
  set first_route_options $::env(ECO_FIRST_ROUTE_ARGS)
}
set first_violations [route_eco route $first_route_options]

# TRANSITION ON THE ECO'S EXTRACTION
# Repairs are judged on A0's wires and on estimates of the new nets, and new wires beside a net change its
# load too, so a clean route can still leave a net over the margin. The route is extracted, the driver of
# every such net is upsized in place as before and legalized within the bound, and the route runs once
# more. It runs in any case, since the database is written from a route that no extraction has followed.
extract_layout $results_dir/b0_route.spef
set_max_transition [expr {$slew_limit * (1 - $slew_margin_pct / 100.0)}] [current_design]
set routed_masters [masters]
unset_dont_use $delay_cells
upsize_slew_drivers
set_dont_use $delay_cells
set_max_transition $slew_limit [current_design]
set late_upsized {}
dict for {name master} [masters] {
  if {[dict get $routed_masters $name] ne $master} {
    set inst [$block findInst $name]
    lappend late_upsized $inst
    if {![dict exists $targets $name]} {
      lappend resized_cells $inst
      dict set targets $name [lindex [dict get $start $name] 1]
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![dict exists $touched_nets [$net getName]]} {
        dict set resized_nets [$net getName] 1
      }
    }
  }
}
if {[llength $late_upsized]} {
  legalize
  check_moves
}
set router_violations [route_eco reroute {}]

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
extract_layout $final_dir/sce_slice_b0.spef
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
set classes_after [dict create]
foreach corner {SS FF} {
  dict set classes_after hold_$corner [hold_classes $corner 0]
  dict set classes_after slew_$corner [slew_classes $corner]
}
set delay_added 0
foreach inst $new_cells {
  if {[string match HB* [[$inst getMaster] getName]]} {
    incr delay_added
  }
}
set report [open $reports_dir/b0_summary.rpt w]
puts $report [format "%-22s %10s %10s" figure A0 B0]
foreach key {hold_SS_ps hold_FF_ps setup_ps max_slew_ps slew_violations} {
  puts $report [format "%-22s %10s %10s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report [format "%-22s %10d %10d" instances $a0_count [counted_instances]]
puts $report "\nviolations under B0 before and after the ECO, by class"
foreach corner {SS FF} {
  foreach {label key} [list "hold ends under 0 ps" hold_$corner] {
    puts $report [format "%s %-22s before %s  after %s" $corner $label [dict get $classes_before $key] [dict get $classes_after $key]]
  }
  puts $report [format "%s %-22s before %s (%d with a delay cell on the worst path)" $corner "hold ends under $hold_margin ps" \
    [dict get $classes_before hold_margin_$corner] [dict get $classes_before delay_cell_$corner]]
  puts $report [format "%s %-22s before %s  after %s" $corner "nets over the slew limit" [dict get $classes_before slew_$corner] [dict get $classes_after slew_$corner]]
}
set resized [llength $resized_cells]
set counts [dict create lengthened 0 upsized 0 buffering 0 hold 0]
foreach inst $resized_cells {
  set name [$inst getName]
  if {[dict exists $lengthened $name]} {
    dict incr counts lengthened
  } elseif {[dict exists $early_upsized $name]} {
    dict incr counts upsized
  } elseif {[dict exists $buffering_resized $name]} {
    dict incr counts buffering
  } elseif {[lsearch -exact $late_upsized $inst] < 0} {
    dict incr counts hold
  }
}
puts $report "\nfixes, transition limit $slew_limit ps, repaired to $slew_margin_pct% under it"
puts $report "delay cells lengthened in place: [dict get $counts lengthened]"
puts $report "drivers upsized for slew: [dict get $counts upsized]"
puts $report "cells resized by buffering: [dict get $counts buffering]"
puts $report "other cells resized by hold repair: [dict get $counts hold]"
puts $report "drivers upsized on the ECO's extraction: [llength $late_upsized]"
puts $report "delay cells added: $delay_added"
puts $report "buffers added: [expr {$added - $delay_added}]"
puts $report "instances added: $added, cap $cap (3% of A0, taps and fill aside)"
puts $report "cells resized: $resized; resized cells moved: $moved, largest move [format %.3f $max_move] um ($restored start cells put back after repair)"
puts $report "new cells: largest distance from their place [format %.3f $new_max_move] um"
puts $report "nets routed anew: [dict size $touched_nets]; nets of resized cells kept and joined to their new pins: [dict size $resized_nets]"
puts $report "first route: [dict get $route_record route]; nets routed again by the retry: $retried_nets; violations left: $first_violations"
puts $report "route after the extraction: [dict get $route_record reroute]"
puts $report "router violations: $router_violations"
puts $report "runtime: [expr {[clock seconds] - $started}] s"
close $report

# A violation left after the ECO fails the stage.
set left [expr {[sta::max_slew_violation_count]}]
foreach corner {SS FF} {
  incr left [llength [hold_ends $corner 0]]
}
if {$left} {
  error "$left hold or transition violations remain after the ECO ($reports_dir/b0_summary.rpt)"
}
