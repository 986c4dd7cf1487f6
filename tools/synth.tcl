lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# LIBRARIES
# LIB_FILES lists the slow-corner libraries with the SRAM view last, since the first one read sets the
# time unit (ps) and the Vt of flops and clock cells.
read_liberty $::env(LIB_FILES)

# DONT USE
# DFFHQx4 and the falling-edge flops have no scan twin. Scan flops and clock gates come from the scan
# step and the RTL only.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG*}
set_thread_count 4

# DESIGN
# Registers keep their RTL names and store the RTL value, and values that the RTL leaves open are fixed
# as the design is read. Together these let the equivalence check pair registers by name against the
# word-level copy of the RTL that synthesis writes.
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach define $::env(RTL_DEFINES) {
    lappend define_options -define $define
  }
}
read_rtl -top sce_slice -undefined fixed {*}$define_options $rtl_files
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -words $out_dir/words.v

# RESULTS
write_netlist $out_dir/sce_slice.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
