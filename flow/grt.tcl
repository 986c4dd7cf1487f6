source flow/corners.tcl
load_stage 6_cts

# GLOBAL ROUTE
# A quarter of every layer is held back for the detailed router's vias and pin access, as on the stock
# platform. The route is taken even with overflow, so that the congestion report can be read.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $reports_dir/7_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $reports_dir/7_setup_wns_before_repair.rpt
report_tns -max > $reports_dir/7_setup_tns_before_repair.rpt
report_worst_slack -min > $reports_dir/7_hold_wns_before_repair.rpt

# REPAIR ON ROUTES
# Setup is repaired first. The nets that it touched are routed again before slew and hold are repaired
# on the new routes, so that the hold margin is not spent by the rerouting. Setup is repaired to 30 ps,
# the setup uncertainty: at 5 ps the worst paths ended near +24 ps after routing, at 30 ps near +57 ps,
# for 5 um2 more cell area (clock tree run record).
global_route -start_incremental
repair_transitions
repair_frozen_drivers
repair_timing -setup -skip_pin_swap -setup_margin 30
restore_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_after_repair.rpt -allow_congestion

estimate_parasitics -global_routing
global_route -start_incremental
repair_transitions
# Hold is repaired to the level's margin over the SDC's hold uncertainty (flow/levels), at the ends that
# miss the margin and no others (the layout tool's options for that come from HOLD_REPAIR_ARGS). The
# post-route hold stage repairs the ends that the detailed routes then leave short. The delay cells take
# setup slack on some paths, so setup is repaired once more, with no buffer taken out.
set hold_options {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  set hold_options $::env(HOLD_REPAIR_ARGS)
}
unset_dont_use $a0_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10 {*}$hold_options
set_dont_use $a0_delay_cells
repair_timing -setup -skip_pin_swap -skip_buffer_removal -setup_margin 30
if {$transition_margin > 0} {
  repair_transitions
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/7_congestion_final.rpt -allow_congestion
check_placement
global_connect
estimate_parasitics -global_routing

# REPORTS
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports_dir/7_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/7_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/7_hold_$corner.rpt
}
report_worst_slack -max > $reports_dir/7_setup_wns.rpt
report_tns -max > $reports_dir/7_setup_tns.rpt
report_worst_slack -min > $reports_dir/7_hold_wns.rpt
report_tns -min > $reports_dir/7_hold_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/7_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/7_electrical.rpt
report_design_area > $reports_dir/7_area.rpt
report_cell_usage > $reports_dir/7_cell_usage.rpt
report_hold_cells $reports_dir/7_hold_cells.rpt
report_macro_lead $reports_dir/7_macro_clock.rpt

save_stage 7_grt

# OVERFLOW
# Detailed routing starts only if every gcell edge over the adjusted capacity still has free tracks in
# the reserve. Edges over the adjusted capacity are reported, and the layout's record lists them.
set overflow_report [open $reports_dir/7_overflow.rpt w]
foreach {name file} {first 7_congestion.rpt after_setup_repair 7_congestion_after_repair.rpt final 7_congestion_final.rpt} {
  puts $overflow_report [format "%-20s %6d gcell edges over capacity, %d beyond the reserve" $name \
    [congestion_edges $reports_dir/$file] [congestion_beyond_reserve $reports_dir/$file]]
}
close $overflow_report
if {[congestion_beyond_reserve $reports_dir/7_congestion_final.rpt] > 0} {
  error "global route ends with [congestion_beyond_reserve $reports_dir/7_congestion_final.rpt] gcell edges beyond the reserve"
}

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
