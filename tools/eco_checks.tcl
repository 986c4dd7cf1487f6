# The ECO ends on the checks of A0's final stage, now against the B0 limits. A route that stops on a pin
# without access (DRT-1231) is run again by the script, so that error may be caught.
check_run -handled DRT-1231 {placement power_grid clocked routed route_violations antennas setup hold limits}
