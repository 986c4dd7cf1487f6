# The first stages of the reset synchronizers are bounded by set_max_delay alone and count as untimed
# ends, so each stage after placement names the checks that end its run.
set stage_checks {
  cts {placement power_grid clocked setup hold limits}
  grt {placement power_grid clocked setup hold limits}
  route {placement power_grid clocked routed route_violations antennas setup hold limits}
  finish {placement power_grid clocked routed route_violations antennas setup hold limits}
}
check_run [dict get $stage_checks [check_run]]
