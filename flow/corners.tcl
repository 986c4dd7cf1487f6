set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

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

proc save_stage {name} {
  write_db $::results_dir/$name.odb
  write_def $::results_dir/$name.def
}

# Nets driven by flops, macros and clock gates cannot be resized in the B0 ECO, so they are repaired to
# 120 ps now. The other nets keep the 160 ps limit of the SDC: those that only break 120 ps are marked
# dont_touch while the design is repaired against the tighter limit, and released after.
proc repair_frozen_drivers {} {
  set frozen [dict create]
  foreach inst [concat [all_registers] [get_cells -hierarchical -filter "ref_name =~ ICG*"]] {
    dict set frozen [get_full_name $inst] 1
  }
  set_max_transition 120 [current_design]
  with_output_to_variable text { report_check_types -max_slew -violators }
  set held [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+120\.00\s} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      if {![dict exists $frozen [get_full_name $inst]]} {
        dict set held [get_full_name $net] 1
      }
    }
  }
  set nets [dict keys $held]
  if {[llength $nets]} {
    set_dont_touch $nets
  }
  repair_design
  if {[llength $nets]} {
    unset_dont_touch $nets
  }
  set_max_transition 160 [current_design]
}
