source flow/corners.tcl
load_stage 9_final

# EXTRACTION
# The final layout is extracted again with the flow's settings, without fill or any other change.
set final_dir $results_dir/final
extract_layout $final_dir/sce_slice.spef

# FINAL TIMING
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports_dir/9_extract_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/9_extract_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/9_extract_hold_$corner.rpt
}
report_worst_slack -max > $reports_dir/9_extract_setup_wns.rpt
report_worst_slack -min > $reports_dir/9_extract_hold_wns.rpt
report_tns -min > $reports_dir/9_extract_hold_tns.rpt
report_macro_lead $reports_dir/9_extract_macro_clock.rpt

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
