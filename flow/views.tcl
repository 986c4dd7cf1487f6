set platform_dir $::env(PLATFORM_DIR)
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

# LIBRARIES
# Timing views take one corner a session, because a second corner leaks into the first one's arcs. A
# mode's SDC is written with all three corners loaded, so that its reference pins suit each of them.
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
if {$step eq "corner"} {
  set corners [list $::env(VIEWS_CORNER)]
} else {
  set corners {SS TT FF}
}
if {$step ne "abstract"} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(VIEWS_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

# LAYOUT
read_def $::env(VIEWS_DEF)
set top [[ord::get_db_block] getName]

# ABSTRACT
# Every layer that the block uses is closed over the die box. The writer knows only the box, so the
# notch and the ways out to the pins are opened afterwards.
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/work/$top.box.lef
  exit
}

# PARASITICS
# The platform's extraction rules hold a single model, so every corner gets the same wires. Two layers of
# surroundings are counted, as in the flow's stages (transition correlation run record).
source $platform_dir/setRC.tcl
if {$step eq "corner"} {
  set corner [lindex $corners 0]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -context_depth 2
  write_spef $views_dir/${top}_$corner.spef
  read_spef $views_dir/${top}_$corner.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -context_depth 2 -for_timing
}

# CONSTRAINTS
# Port delays count from the mean register clock arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# TIMING VIEWS
if {$step eq "corner"} {
  write_timing_model -corner $corner -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
} else {
  write_sdc -map_hpins $views_dir/${top}_$::env(SIGNOFF_MODE).sdc
}
