source flow/setup.tcl
load_stage 3_pdn

source flow/scan_swap.tcl
global_connect

# FIRST PLACEMENT
# The chains are stitched by where their flops land, so a plain placement comes first.
set density 0.60
global_placement -density $density -skip_io

source flow/scan_stitch.tcl

# TIMING-DRIVEN PLACEMENT
global_placement -incremental -timing_driven -density $density
estimate_parasitics -placement
repair_design
global_connect

save_stage 4_place
