name,figure,value
sce_slice,bench_multipliers,3
sce_slice,bench_pass_cycles,165221
sce_slice,cell_area_um2,11258.5
sce_slice,core_area_um2,67501.1
sce_slice,die_area_um2,68637.2
sce_slice,excepted_endpoints,3584
sce_slice,exceptions,12
sce_slice,hold_slack_ns,0.005244
sce_slice,max_delays_ns,15.937
sce_slice,pass_cycles_at_4_multipliers,123916
sce_slice,period_ns,0.937
sce_slice,power_mw,139.658
sce_slice,setup_slack_ns,0.05616
sce_slice,synth_cells,55388
sce_slice,timed_endpoints,54575
sce_slice,wire_length_um,962956
sce_slice_9600,bench_multipliers,3
sce_slice_9600,bench_pass_cycles,165441
sce_slice_9600,cell_area_um2,12902.1
sce_slice_9600,core_area_um2,67501.1
sce_slice_9600,die_area_um2,68637.2
sce_slice_9600,excepted_endpoints,2956
sce_slice_9600,exceptions,12
sce_slice_9600,hold_slack_ns,0.00279
sce_slice_9600,max_delays_ns,15.833
sce_slice_9600,pass_cycles_at_4_multipliers,124081
sce_slice_9600,pass_ns_at_4_multipliers,103359
sce_slice_9600,period_ns,0.833
sce_slice_9600,power_mw,158.29
sce_slice_9600,setup_slack_ns,0.048328
sce_slice_9600,synth_cells,61318
sce_slice_9600,timed_endpoints,59851
sce_slice_9600,wire_length_um,987950
sce_slice_b0,b0_added_pct,0.00980608
sce_slice_b0,bench_multipliers,3
sce_slice_b0,bench_pass_cycles,165221
sce_slice_b0,cell_area_um2,11259.2
sce_slice_b0,core_area_um2,67501.1
sce_slice_b0,die_area_um2,68637.2
sce_slice_b0,excepted_endpoints,3584
sce_slice_b0,exceptions,12
sce_slice_b0,hold_slack_ns,0.004722
sce_slice_b0,max_delays_ns,15.937
sce_slice_b0,pass_cycles_at_4_multipliers,123916
sce_slice_b0,period_ns,0.937
sce_slice_b0,power_mw,139.658
sce_slice_b0,setup_slack_ns,0.05616
sce_slice_b0,synth_cells,55388
sce_slice_b0,timed_endpoints,54575
sce_slice_b0,wire_length_um,962961
sce_slice_b1,bench_multipliers,3
sce_slice_b1,bench_pass_cycles,165221
sce_slice_b1,cell_area_um2,11259.2
sce_slice_b1,core_area_um2,67501.1
sce_slice_b1,die_area_um2,68637.2
sce_slice_b1,excepted_endpoints,3590
sce_slice_b1,exceptions,12
sce_slice_b1,hold_slack_ns,0.004722
sce_slice_b1,max_delays_ns,15.937
sce_slice_b1,pass_cycles_at_4_multipliers,123916
sce_slice_b1,period_ns,0.937
sce_slice_b1,power_mw,139.659
sce_slice_b1,setup_slack_ns,0.056009
sce_slice_b1,synth_cells,55457
sce_slice_b1,timed_endpoints,54577
sce_slice_b1,wire_length_um,963538
