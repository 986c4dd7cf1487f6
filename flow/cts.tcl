source flow/corners.tcl
load_stage 5_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK GATES
# The RTL's clock gates are RVT, whose delay grows from FF to SS by more than that of the SLVT tree
# around them. In release 1.1 their branches arrived up to 11 ps after the free tree at SS and up to
# 15 ps before it at FF, so no balance held at both corners. They take the SLVT gate of the next size
# before the tree is built.
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# PORT BUFFERS
# Every port that switches meets a buffer first. test_mode is held by case analysis in the flow's mode,
# which buffer_ports passes over, so its buffer is put in by hand.
buffer_ports -inputs -outputs
insert_buffer -net [get_full_name [get_nets -of_objects [get_ports test_mode]]] -buffer_cell BUFx4_ASAP7_75t_R \
  -buffer_name test_mode_buffer
detailed_placement

# MACRO CLOCK PINS
# The SRAM clock pins leave the register tree, because the builder would balance them with the flops.
# They hang on a branch of their own after the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}

# REGISTER TREE
# Clock buffers are SLVT to keep the insertion delay, and with it the derated skew, short. A level may
# name its own list (tree_buffers) in place of the full one.
if {![info exists tree_buffers]} {
  set tree_buffers {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
}
set tree_buffers [lmap buffer $tree_buffers {string cat $buffer _ASAP7_75t_SL}]
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
# A level may bound the wire between two cells of the tree (tree_buffer_distance, um), where one net of
# the tree would otherwise run far enough to break the transition limit on global routes.
if {[info exists tree_buffer_distance]} {
  lappend tree_options -distance_between_buffers $tree_buffer_distance
}

# FREE TREE AIM
# The builder balances the gated branches against the free tree on placement estimates, but routing
# delays the gated ones more: they came out 4.6 ps later on the mean and up to 10.7 ps (suffix builder
# gates, whose registers span up to 160 um). The free tree's registers therefore ask for 3 ps of
# latency, which the builder makes as skew and then removes. Aims of 3.5 to 5 ps put some gated
# branches up to 10 ps early (clock tree run record). A level may set its own aim (free_tree_aim, ps).
if {![info exists free_tree_aim]} {
  set free_tree_aim 3
}
set free_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "clk"} {
    lappend free_pins [$inst getName]/CLK
  }
}
set_clock_latency $free_tree_aim [get_pins $free_pins]
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options

# TRUNK
# The nets from the clock port down to the tree's first branch have one load each, and every register
# hangs below them. The builder sizes their buffers on its own estimates, which can leave a weak buffer
# on a long trunk: in the grade's first run a BUFx4f drove 118 um of it, read at 94 ps on placement
# estimates and at 124.5 ps on global routes, over the grade's 120 ps limit. A level may name the buffer
# for them (trunk_buffer), which moves the whole tree together.
if {$trunk_buffer ne ""} {
  set net [[$block findBTerm clk] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {[[$inst getMaster] getName] ne $trunk_buffer} {
      puts "trunk: [$inst getName] [[$inst getMaster] getName] becomes $trunk_buffer"
      $inst swapMaster [[ord::get_db] findMaster $trunk_buffer]
    }
    set net [[$inst findITerm Y] getNet]
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement




# MACRO BRANCH
# Each macro row gets a tree of its own, rooted in a buffer that hangs on an ungated net of the register
# tree. The net is chosen by trial, so that the row's macro clocks arrive about 40 ps (macro_lead) before
# its channel flops at FF: the 50 ps input hold of the SRAM is then met without hold cells, and the read
# paths gain the same time.
proc ungated_ancestors {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  while {[llength $net]} {
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      if {[llength [get_ports -quiet -of_objects $net]]} {
        lappend found [get_full_name $net]
      }
      break
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[string match ICG* $master]} {
      set found {}
      set net [get_nets -of_objects [get_pins [get_full_name $inst]/CLK]]
    } elseif {[string match BUF* $master]} {
      lappend found [get_full_name $net]
      set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
    } else {
      break
    }
  }
  return $found
}

# The branch's lead: the row's mean macro clock against the mean of all its channel flops, or, tuned
# macro by macro, the smallest of each macro's lead over its own channel flops.
proc branch_lead {flop_pins macro_pins channels} {
  if {$::macro_tuning eq "each_macro"} {
    return [tcl::mathfunc::min {*}[lmap pin $macro_pins {
      expr {[mean_arrival [dict get $channels $pin]] - [clock_arrival [get_pins $pin] FF]}
    }]]
  }
  expr {[mean_arrival $flop_pins] - [mean_arrival $macro_pins]}
}

# A row tuned on its mean takes the tap nearest the lead. Tuned macro by macro, it takes the latest tap
# that gives the lead or more, since the surplus can be trimmed, or else the earliest.
proc better_tap {lead best} {
  if {$best eq ""} {
    return 1
  }
  if {$::macro_tuning ne "each_macro"} {
    return [expr {abs($lead - $::macro_lead) < abs($best - $::macro_lead)}]
  }
  if {($lead >= $::macro_lead) != ($best >= $::macro_lead)} {
    return [expr {$lead >= $::macro_lead}]
  }
  expr {$lead >= $::macro_lead ? $lead < $best : $lead > $best}
}

set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set rows [dict create north {} south {}]
foreach iterm $macro_clock_pins {
  lassign [iterm_center $iterm] x y
  dict lappend rows [expr {$y > $core_middle ? "north" : "south"}] $iterm
}

set trials {}
set measured [dict create]
dict for {row members} $rows {
  set name clk_macro_$row
  make_net $name
  make_instance ${name}_root BUFx24_ASAP7_75t_SL
  connect_pin $name ${name}_root/Y
  foreach iterm $members {
    $iterm connect [$block findNet $name]
  }
  set macro_pins [lmap iterm $members {string cat [[$iterm getInst] getName] /clk}]
  set flop_pins {}
  set channels [dict create]
  foreach iterm $members {
    set pins [lmap register [channel_registers [$iterm getInst]] {string cat $register /CLK}]
    dict set channels [[$iterm getInst] getName]/clk $pins
    lappend flop_pins {*}$pins
  }
  set flop_arrival [mean_arrival $flop_pins]
  set arrivals [lsort -real -index 1 [lmap pin $flop_pins {list $pin [clock_arrival [get_pins $pin] FF]}]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]

  # The root stands beside the driver of the tapped net, and the builder runs the branch from there,
  # so the register tree carries no long stub. Only nets that leave room for the branch's own delay
  # are tried.
  set candidates {}
  foreach tap_net [ungated_ancestors [get_pins $median]] {
    set driver [get_pins -quiet -of_objects [get_nets $tap_net] -filter "direction == output"]
    if {![llength $driver] || [clock_arrival $driver FF] < $flop_arrival - $macro_lead - 30.0} {
      lappend candidates $tap_net
    }
  }
  set best {}
  foreach tap_net $candidates {
    set driver [get_pins -quiet -of_objects [get_nets $tap_net] -filter "direction == output"]
    if {[llength $driver]} {
      set location [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
    } else {
      set box [[$block findBTerm [get_full_name [get_ports -of_objects [get_nets $tap_net]]]] getBBox]
      set location [list [$box xMin] [$box yMin]]
    }
    place_inst -name ${name}_root -location [lmap value $location {expr {$value / double($dbu)}}]
    connect_pin $tap_net ${name}_root/A
    clock_tree_synthesis -clk_nets $name -buf_list $tree_buffers -sink_clustering_size 4 {*}$tree_options
    estimate_parasitics -placement
    set lead [branch_lead $flop_pins $macro_pins $channels]
    lappend trials [list $row $tap_net $lead]
    if {[better_tap $lead [lindex $best 1]]} {
      set best [list $tap_net $lead $location]
    }
    disconnect_pin $tap_net ${name}_root/A
  }
  lassign $best tap_net lead location
  place_inst -name ${name}_root -location [lmap value $location {expr {$value / double($dbu)}}]
  connect_pin $tap_net ${name}_root/A
  clock_tree_synthesis -clk_nets $name -buf_list $tree_buffers -sink_clustering_size 4 {*}$tree_options

  # TRIM
  # Tap nets lie a tree level apart, up to 35 ps at FF, so a tap alone can overshoot the lead by that
  # much. Buffers ahead of the branch root take the surplus off one at a time, and the last one comes out
  # again if it leaves a macro under the lead.
  if {$macro_tuning eq "each_macro"} {
    estimate_parasitics -placement
    set lead [branch_lead $flop_pins $macro_pins $channels]
    set feed $tap_net
    set trim_buffer BUFx4f_ASAP7_75t_SL
    set trim_location [lmap value $location {expr {$value / double($dbu)}}]
    for {set count 0} {$count < 8 && $lead > $macro_lead} {incr count} {
      set trim ${name}_trim_$count
      set trim_net ${trim}_net
      make_instance $trim $trim_buffer
      make_net $trim_net
      place_inst -name $trim -location $trim_location
      disconnect_pin $feed ${name}_root/A
      connect_pin $feed $trim/A
      connect_pin $trim_net $trim/Y
      connect_pin $trim_net ${name}_root/A
      estimate_parasitics -placement
      set trimmed [branch_lead $flop_pins $macro_pins $channels]
      lappend trials [list $row $trim $trimmed]
      if {$trimmed < $macro_lead} {
        disconnect_pin $trim_net ${name}_root/A
        disconnect_pin $trim_net $trim/Y
        disconnect_pin $feed $trim/A
        connect_pin $feed ${name}_root/A
        odb::dbInst_destroy [$block findInst $trim]
        odb::dbNet_destroy [$block findNet $trim_net]
        break
      }
      set lead $trimmed
      set feed $trim_net
    }
  }
  dict set measured $row [list $macro_pins $flop_pins $channels]
}
detailed_placement
estimate_parasitics -placement

set report [open $reports_dir/6_macro_clock.rpt w]
puts $report [format "%-40s %9s %9s %8s" macro flops_ff macro_ff lead_ps]
dict for {row pins} $measured {
  lassign $pins macro_pins flop_pins channels
  set flop_arrival [mean_arrival $flop_pins]
  foreach pin $macro_pins {
    if {$macro_tuning eq "each_macro"} {
      set flop_arrival [mean_arrival [dict get $channels $pin]]
    }
    set arrival [clock_arrival [get_pins $pin] FF]
    puts $report [format "%-40s %9.1f %9.1f %8.1f" $pin $flop_arrival $arrival [expr {$flop_arrival - $arrival}]]
  }
}
puts $report "\ntrials"
foreach trial $trials {
  puts $report [format "%-6s %-22s %8.1f" {*}$trial]
}
close $report

# DESIGN REPAIR
repair_transitions
repair_frozen_drivers

# SETUP REPAIR
# Hold is not repaired here. With placement estimates the register tree reads about 13 ps earlier
# against the macro branch than it does once routed, so hold at the SRAM inputs reads short: in the
# release 1.0 run, repair at this stage put 480 hold cells on SRAM inputs whose routed paths needed
# about 20 (SRAM hold run record). Hold is repaired on global routes and again on the extraction.
repair_timing -setup -skip_pin_swap -setup_margin 10
restore_port_buffers
# Setup repair can leave a net that it buffered or resized over the limit: on the grade's RTL of the
# pipeline changes, two pins read 136 ps after it. A level with a transition margin therefore repairs
# transition once more.
if {$transition_margin > 0} {
  repair_transitions
}

detailed_placement
check_placement
global_connect
estimate_parasitics -placement

# HOLD CELLS
report_hold_cells $reports_dir/6_hold_cells.rpt

# REPORTS
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports_dir/6_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/6_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/6_hold_$corner.rpt
}
report_worst_slack -max > $reports_dir/6_setup_wns.rpt
report_tns -max > $reports_dir/6_setup_tns.rpt
report_worst_slack -min > $reports_dir/6_hold_wns.rpt
report_tns -min > $reports_dir/6_hold_tns.rpt
report_clock_skew -setup > $reports_dir/6_skew.rpt
report_clock_skew -hold >> $reports_dir/6_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/6_electrical.rpt
report_design_area > $reports_dir/6_area.rpt
report_cell_usage > $reports_dir/6_cell_usage.rpt

save_stage 6_cts

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
