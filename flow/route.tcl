source flow/corners.tcl
load_stage 7_grt

# DETAILED ROUTE
detailed_route -output_drc $reports_dir/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# The router's patches are lost at extraction, so the database is written first.
save_stage 8_route

# EXTRACTION AND TIMING
# The post-route hold stage repairs on the same file.
extract_layout $results_dir/8_route.spef
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports_dir/8_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/8_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/8_hold_$corner.rpt
}
report_worst_slack -max > $reports_dir/8_setup_wns.rpt
report_tns -max > $reports_dir/8_setup_tns.rpt
report_worst_slack -min > $reports_dir/8_hold_wns.rpt
report_tns -min > $reports_dir/8_hold_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/8_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/8_electrical.rpt

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
