# The ECO ends on the checks of A0's final stage, now against the B0 limits.
check_run {placement power_grid clocked routed route_violations antennas setup hold limits}
