# The run ends in failure on an illegal placement or macro, an unconnected supply pin or an unclocked
# register.
check_run "placement power_grid clocked"
