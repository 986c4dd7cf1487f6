# The first stages of the reset synchronizers are bounded by set_max_delay alone and count as untimed
# ends, so each stage after placement names the checks that end its run.
# Hold is repaired on global routes and again on the extraction of the detailed routes, so the clock
# tree and detailed route stages are not held to it; the post-route hold stage is.
set stage_checks {
  cts {placement power_grid clocked setup limits}
  grt {placement power_grid clocked setup hold limits}
  route {placement power_grid clocked routed route_violations antennas setup limits}
  hold {placement power_grid clocked routed route_violations antennas setup hold limits}
  finish {placement power_grid clocked routed route_violations antennas setup hold limits}
  extract {placement power_grid clocked routed route_violations antennas setup hold limits}
  hold_ends {placement clocked}
  path_nets {placement clocked}
  sram_hold {placement clocked}
}

# A level whose timing is still open can be taken through every stage with STAGE_SLACK=off. Setup and
# hold then stand in the run record as off, with the reason, and do not end the stage.
set checks [dict get $stage_checks [check_run]]
if {[info exists ::env(STAGE_SLACK)] && $::env(STAGE_SLACK) eq "off"} {
  foreach check {setup hold} {
    if {$check in $checks} {
      check_run -note [list $check off "STAGE_SLACK=off: the level's timing is open, slack is reported only"]
    }
  }
  set checks [lmap check $checks {expr {$check in {setup hold} ? [continue] : $check}}]
}
check_run $checks
