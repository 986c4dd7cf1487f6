set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
source $::env(LEVEL_SETTINGS)

# LIBRARIES
# Slow corner only. The SRAM view is typical and is derated in the SDC.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Repairs use neither the platform's barred cells nor flops without a scan twin, and clock wires are
# estimated on M5, where the tree will run, rather than at the platform's average.
proc load_stage {name} {
  read_db $::results_dir/$name.odb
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
