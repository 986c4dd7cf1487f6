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
check_run [dict get $stage_checks [check_run]]
