source flow/setup.tcl
load_stage 4_place

# SETUP REPAIR
# Logic and pins stay as synthesis left them, so that the netlist still matches the RTL register for
# register.
estimate_parasitics -placement
report_worst_slack -max > $reports_dir/5_setup_wns_before_repair.rpt
report_tns > $reports_dir/5_setup_tns_before_repair.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/5_setup_paths_before_repair.rpt
repair_timing -setup -skip_pin_swap

detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_worst_slack -max > $reports_dir/5_setup_wns.rpt
report_tns > $reports_dir/5_setup_tns.rpt
report_worst_slack -min > $reports_dir/5_hold_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/5_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports_dir/5_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/5_electrical.rpt
report_design_area > $reports_dir/5_area.rpt
report_cell_usage > $reports_dir/5_cell_usage.rpt

# UNCONSTRAINED ENDPOINTS
# The first stages of the reset synchronizers are reached only from rst_n and presetn, which have no
# input delay and are timed by set_max_delay alone, so check_setup lists them. Any endpoint that also
# lacks such a path stops the flow.
with_output_to_variable setup_text { check_setup -verbose }
set report [open $reports_dir/5_check_setup.rpt w]
puts $report $setup_text
close $report
set untimed {}
set listing ""
foreach line [split $setup_text \n] {
  if {[string match "Warning: There are * unconstrained endpoints." $line]} {
    set listing endpoints
  } elseif {![string match "  *" $line]} {
    set listing ""
  } elseif {$listing eq "endpoints"} {
    set pin [string trim $line]
    with_output_to_variable path_text { report_checks -to [get_pins $pin] -format end }
    if {![string match "*Slack*" $path_text]} {
      lappend untimed $pin
    }
  }
}
if {[llength $untimed]} {
  error "unconstrained endpoints: [lrange $untimed 0 9]"
}

save_stage 5_detail_place
write_verilog $results_dir/5_detail_place.v

if {[info exists ::env(POST_DETAIL_PLACE_TCL)]} {
  source $::env(POST_DETAIL_PLACE_TCL)
}
