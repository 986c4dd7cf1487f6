source flow/corners.tcl
load_stage 5_detail_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO CLOCK PINS
# The SRAM clock pins leave the register tree, because the builder would balance them with the flops.
# They hang on a branch of their own after the tree is built.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    set clock_net [$iterm getNet]
    $iterm disconnect
    lappend macro_clock_pins $iterm
  }
}

# REGISTER TREE
# Clock buffers are SLVT to keep the insertion delay, and with it the derated skew, short.
set tree_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$tree_options

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

proc clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Registers that drive a macro input, through buffers and inverters only.
proc channel_registers {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match {*DF*} $master]} {
        dict set found [$inst getName] 1
        break
      }
      if {![regexp {^(BUF|INV|HB)} $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  dict keys $found
}

# MACRO BRANCH
# Each facing pair shares one buffer in its channel. The buffer taps the tree net whose fast-corner
# arrival puts the macro clock about 40 ps ahead of the pair's channel flops, so the 50 ps input hold
# of the SRAM is met without hold cells and the read paths gain the same time.
set macro_lead 40.0
set branch_delay 15.0                         ;# first guess for the pair buffer at FF, ps
set taps {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  set input [get_pins -of_objects $inst -filter "direction == input"]
  if {[sta::is_clock $input]} {
    set output [get_pins -of_objects $inst -filter "direction == output"]
    if {[catch {clock_arrival $output FF} arrival]} {
      continue
    }
    set odb_inst [$block findInst [get_full_name $inst]]
    lappend taps [list $output $arrival {*}[$odb_inst getLocation]]
  }
}

set pairs {}
foreach iterm $macro_clock_pins {
  lassign [iterm_center $iterm] x y
  set joined 0
  foreach key [dict keys $pairs] {
    lassign $key px py
    if {abs($px - $x) < 15 * $dbu && abs($py - $y) < 10 * $dbu} {
      dict lappend pairs $key $iterm
      set joined 1
    }
  }
  if {!$joined} {
    dict set pairs [list $x $y] [list $iterm]
  }
}

set index 0
set branch {}
foreach {key members} $pairs {
  set registers {}
  foreach iterm $members {
    lappend registers {*}[channel_registers [$iterm getInst]]
  }
  set total 0.0
  foreach name $registers {
    set total [expr {$total + [clock_arrival [get_pins $name/CLK] FF]}]
  }
  set flop_arrival [expr {$total / [llength $registers]}]

  lassign $key px py
  set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
  set inward [expr {$py > $core_middle ? -3 * $dbu : 3 * $dbu}]
  set bx $px
  set by [expr {$py + $inward}]

  set target [expr {$flop_arrival - $macro_lead - $branch_delay}]
  set best ""
  foreach tap $taps {
    lassign $tap pin arrival tx ty
    set distance [expr {(abs($tx - $bx) + abs($ty - $by)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.3 * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $pin]
    }
  }
  set tap_net [get_nets -of_objects [lindex $best 1]]

  set name clk_macro_$index
  make_net $name
  make_instance ${name}_buffer BUFx6f_ASAP7_75t_SL
  place_inst -name ${name}_buffer -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]]
  connect_pin [get_full_name $tap_net] ${name}_buffer/A
  connect_pin $name ${name}_buffer/Y
  foreach iterm $members {
    $iterm connect [$block findNet $name]
  }
  set_dont_touch ${name}_buffer
  set_dont_touch $name
  lappend branch [list $name $members $flop_arrival]
  incr index
}

# Legalize the pair buffers before the branch is measured.
detailed_placement
estimate_parasitics -placement
set report [open $reports_dir/6_macro_clock.rpt w]
puts $report [format "%-44s %10s %10s %10s" macro flops_ff macro_ff lead_ps]
foreach entry $branch {
  lassign $entry name members flop_arrival
  foreach iterm $members {
    set pin [get_pins [[$iterm getInst] getName]/clk]
    set arrival [clock_arrival $pin FF]
    puts $report [format "%-44s %10.1f %10.1f %10.1f" [[$iterm getInst] getName] $flop_arrival $arrival \
      [expr {$flop_arrival - $arrival}]]
  }
}
close $report

# DESIGN REPAIR
repair_design
repair_frozen_drivers

# SETUP AND HOLD REPAIR
# Hold is repaired with the HB delay cells, which the platform bars, so that the B0 ECO can resize them
# in place. The 10 ps margin covers the B0 hold uncertainty, which is 5 ps above the A0 one.
repair_timing -setup -skip_pin_swap -setup_margin 10

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]

detailed_placement
check_placement
estimate_parasitics -placement
repair_frozen_drivers

# HOLD CELLS
# A hold cell counts as a macro one when the chain of new cells that it starts ends on an SRAM pin.
proc feeds_macro {inst added depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        return 1
      }
      if {$depth < 20 && [dict exists $added [$next getName]] && [feeds_macro $next $added [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}
set added [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    dict set added [$inst getName] $inst
  }
}
set counts [dict create macro 0 other 0]
set areas [dict create macro 0.0 other 0.0]
dict for {name inst} $added {
  set master [$inst getMaster]
  set kind [expr {[feeds_macro $inst $added 0] ? "macro" : "other"}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set report [open $reports_dir/6_hold_cells.rpt w]
foreach kind {macro other} {
  puts $report [format "%-6s %6d cells %8.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
close $report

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
