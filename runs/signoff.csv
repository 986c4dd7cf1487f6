name,figure,value
sce_slice,bench_multipliers,3
sce_slice,bench_pass_cycles,133448
sce_slice,cell_area_um2,11082
sce_slice,core_area_um2,67341.7
sce_slice,die_area_um2,68476.7
sce_slice,excepted_endpoints,5338
sce_slice,exceptions,12
sce_slice,hold_slack_ns,0.006701
sce_slice,max_delays_ns,15.937
sce_slice,pass_cycles_at_4_multipliers,100086
sce_slice,period_ns,0.937
sce_slice,power_mw,136.397
sce_slice,setup_slack_ns,0.04077
sce_slice,synth_cells,55512
sce_slice,timed_endpoints,53555
sce_slice,wire_length_um,920802
