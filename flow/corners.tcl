set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
source $::env(LEVEL_SETTINGS)

# LIBRARIES
# From the clock tree on, setup is timed at SS and hold at SS and FF. The SRAM has a typical view only,
# which both corners read.
define_corners SS FF
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $lib
}

# The SDC measures port budgets from the mean register clock arrival once the tree is built. Clock
# wires are estimated on M5, where the trunks run, until global routes exist.
proc load_stage {name} {
  read_db $::results_dir/$name.odb
  set ::clock_tree_built [expr {$name ni {5_detail_place}}]
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* ICG*}
  set_routing_layers -signal M2-M7 -clock M2-M7
}

# The HB delay cells, which the platform bars, are freed for hold repair alone. A0 uses the three
# shorter ones, so that every delay cell that A0 places has a longer one of the same footprint family
# and Vt, which the B0 ECO can put in its place. The ECO may use all four.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
set a0_delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_*}]

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# TRANSITION REPAIR
# A level with a transition margin repairs every data net that far under the SDC's limit, because
# sign-off's extraction reads some nets slower than the flow's. Without one, nets are repaired to the
# limit itself.
proc repair_transitions {} {
  if {$::transition_margin > 0} {
    set_max_transition [expr {$::transition_limit * (1 - $::transition_margin)}] [current_design]
    repair_design
    set_max_transition $::transition_limit [current_design]
  } else {
    repair_design
  }
}

# In A0, nets driven by flops, macros and clock gates cannot be resized in the B0 ECO, so they are
# repaired to B0's 120 ps now. The other nets keep the 160 ps limit of the SDC: those that only break
# 120 ps are marked dont_touch while the design is repaired against the tighter limit, and released
# after. A level whose repair target already lies under the frozen drivers' figure skips this.
proc slew_violators_at {limit} {
  set frozen [dict create]
  foreach inst [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    dict set frozen [get_full_name $inst] 1
  }
  set_max_transition $limit [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set found [dict create frozen {} other {}]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set net [get_nets -of_objects [get_ports $name]]
    } else {
      set net [get_nets -of_objects [get_pins $name]]
    }
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set kind other
    if {[llength $driver] == 1 && [dict exists $frozen [get_full_name [get_cells -of_objects $driver]]]} {
      set kind frozen
    }
    dict lappend found $kind [get_full_name $net]
  }
  set_max_transition $::transition_limit [current_design]
  dict map {kind nets} $found {lsort -unique $nets}
}

proc repair_frozen_drivers {} {
  if {$::frozen_transition >= $::transition_limit * (1 - $::transition_margin)} {
    return
  }
  set held [dict get [slew_violators_at $::frozen_transition] other]
  if {[llength $held]} {
    set_dont_touch $held
  }
  set_max_transition $::frozen_transition [current_design]
  repair_design
  set_max_transition $::transition_limit [current_design]
  if {[llength $held]} {
    unset_dont_touch $held
  }
}

# PORT BUFFERS
# Setup repair may take a port's buffer out where the port's budget is tight, as it did to rnd_ready in
# the grade's first run, and sign-off wants a buffer at every port that switches. A port whose net
# meets anything but buffers gets a buffer again, which the later repairs may size.
proc restore_port_buffers {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in {clk pclk} || ![llength [$net getITerms]]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set label [regsub -all {[^A-Za-z0-9_]} $name _]
      puts "port buffer put back on $name"
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name port_buffer_$label \
        -net_name port_net_$label
    }
  }
}

# Each gcell edge over capacity is one entry of the router's congestion report. A missing report means
# the route did not run.
proc congestion_edges {file} {
  set report [open $file]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# Edges whose use also exceeds the reserve, the quarter of each layer held back for the detailed router.
proc congestion_beyond_reserve {file} {
  set report [open $file]
  set count 0
  foreach {match capacity usage} [regexp -all -inline {capacity:(\d+) usage:(\d+)} [read $report]] {
    if {$usage > ceil($capacity / 0.75)} {
      incr count
    }
  }
  close $report
  return $count
}

# Hold cells are those that hold repair named hold*. One counts as a macro hold cell when the chain of
# hold cells that it starts ends on an SRAM pin.
proc feeds_macro {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set next [$load getInst]
      if {[[$next getMaster] isBlock]} {
        return 1
      }
      if {$depth < 20 && [string match hold* [$next getName]] && [feeds_macro $next [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc report_hold_cells {file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create macro 0 other 0]
  set areas [dict create macro 0.0 other 0.0]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set kind [expr {[feeds_macro $inst 0] ? "macro" : "other"}]
    dict incr counts $kind
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set report [open $file w]
  foreach kind {macro other} {
    puts $report [format "%-6s %6d cells %8.2f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
  }
  close $report
}

# MACRO CLOCK LEAD
# The lead of a macro's clock over its channel registers, the registers that drive its inputs through
# buffers and inverters alone, is measured at FF with the parasitics that the stage has loaded.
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

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [clock_arrival [get_pins $pin] FF]}]
  }
  expr {$total / [llength $pins]}
}

proc report_macro_lead {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report [format "%-40s %9s %9s %8s" macro flops_ff macro_ff lead_ps]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set flops [lmap register [channel_registers $inst] {string cat $register /CLK}]
    set flop_arrival [mean_arrival $flops]
    set arrival [clock_arrival [get_pins [$inst getName]/clk] FF]
    puts $report [format "%-40s %9.1f %9.1f %8.1f" [$inst getName]/clk $flop_arrival $arrival [expr {$flop_arrival - $arrival}]]
  }
  close $report
}

# EXTRACTION
# The level sets how many metal layers of surroundings are counted (flow/levels). With one, a wire
# missed metal two layers off where the layer between is sparse: M7 wires under an M9 supply strap (M8
# carries straps only) and M2 wires along the die's south edge read light, and sign-off read their
# transition up to 30% above the flow (transition correlation run record). At the default depth of five
# the layout tool read M2 to M5 5 to 16% above sign-off (extraction correlation run record). Sign-off
# extracts once for all corners, so one file is read for SS and FF.
proc extract_layout {spef} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules -context_depth $::extraction_depth
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
