source flow/corners.tcl

# HOLD ENDS
# Writes the hold slack of every end within 80 ps of failing, at SS and FF, as the flow reads it: on the
# global routes of the global route stage (HOLD_SOURCE = grt), or on an extraction of the final layout
# (HOLD_SOURCE = spef, with HOLD_SPEF). Sign-off's own figures are compared with these by
# scripts/hold_correlation.py.
set source $::env(HOLD_SOURCE)
if {$source eq "grt"} {
  load_stage 7_grt
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
  estimate_parasitics -global_routing
} elseif {$source eq "spef"} {
  load_stage 9_final
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(HOLD_SPEF)
  }
} else {
  error "HOLD_SOURCE is grt or spef, not $source"
}
set out [open $::env(HOLD_OUT) w]
puts $out "corner\tend\tslack_ps\tstart"
foreach corner {SS FF} {
  foreach path [find_timing_paths -path_delay min -scene $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 80] {
    puts $out [join [list $corner [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path startpoint]]] \t]
  }
}
close $out

if {[info exists ::env(POST_STAGE_TCL)]} {
  source $::env(POST_STAGE_TCL)
}
