source flow/corners.tcl
load_stage 8_hold

# FILL
# Each gap takes cells of its neighbours' Vt. Decap cells fill most of it: with fillers alone the
# block held some 770,000 fill instances, which slows every later reader of the layout.
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# FINAL DATABASE
set final_dir $results_dir/final
file mkdir $final_dir
save_stage 9_final
write_db $final_dir/sce_slice.odb
write_def $final_dir/sce_slice.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $final_dir/sce_slice.v

# FINAL TIMING
extract_layout $final_dir/sce_slice.spef
foreach corner {SS FF} {
  report_clock_latency -scenes $corner > $reports_dir/9_latency_$corner.rpt
  report_checks -path_delay max -scenes $corner -format end > $reports_dir/9_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -format end > $reports_dir/9_hold_$corner.rpt
}
report_worst_slack -max > $reports_dir/9_setup_wns.rpt
report_tns -max > $reports_dir/9_setup_tns.rpt
report_worst_slack -min > $reports_dir/9_hold_wns.rpt
report_tns -min > $reports_dir/9_hold_tns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports_dir/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports_dir/9_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports_dir/9_electrical.rpt
report_design_area > $reports_dir/9_area.rpt
report_hold_cells $reports_dir/9_hold_cells.rpt
report_macro_lead $reports_dir/9_macro_clock.rpt
report_check_types -max_slew > $reports_dir/9_slew_worst.rpt
set over [slew_violators_at $frozen_transition]
set report [open $reports_dir/9_slew_$frozen_transition.rpt w]
puts $report "nets over $frozen_transition ps driven by flops, macros and clock gates: [llength [dict get $over frozen]] [dict get $over frozen]"
puts $report "other nets over $frozen_transition ps: [llength [dict get $over other]]"
close $report
report_cell_usage > $reports_dir/9_cell_usage.rpt

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
