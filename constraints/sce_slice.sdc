# MODE
# func and shift are the sign-off modes. The implementation flow sets SCE_MODE to merged, which times
# the func clocks with scan_en left free, so that the shift paths are repaired too.
set sdc_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SCE_MODE)]} {
  set sdc_mode $::env(SCE_MODE)
}

# CLOCKS
set clk_period 937
set pclk_period 10000
if {$sdc_mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# CASE ANALYSIS
# Functional mode holds the scan controls inactive.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# test_mode is static in every mode. Outside shift it is held low, so the reset synchronizers stay in
# the path.
if {$sdc_mode ne "shift"} {
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode enables the scan muxes and bypasses the reset synchronizers.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# OPERATING CONDITIONS
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_max_transition 160 [current_design]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# INGEST
set_input_delay {*}$clk_arrival -max 470 [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_arrival -max 470 [get_ports rec_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports rec_ready]

# CHALLENGE
set_input_delay {*}$clk_arrival -max 330 [get_ports {chal_valid chal_data[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {chal_valid chal_data[*]}]

# ROUND OUTPUT
set_input_delay {*}$clk_arrival -max 470 [get_ports rnd_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports rnd_ready]
set_output_delay {*}$clk_arrival -max 470 [get_ports {rnd_valid rnd_data[*]}]
set_output_delay {*}$clk_arrival -min 0 [get_ports {rnd_valid rnd_data[*]}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_arrival -max 4000 $apb_inputs
set_input_delay {*}$pclk_arrival -min 0 $apb_inputs
set_output_delay {*}$pclk_arrival -max 4000 $apb_outputs
set_output_delay {*}$pclk_arrival -min 0 $apb_outputs

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$clk_arrival -max 300 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_arrival -max 300 $core_scan_in
set_input_delay {*}$clk_arrival -min 0 $core_scan_in
set_output_delay {*}$clk_arrival -max 300 $core_scan_out
set_output_delay {*}$clk_arrival -min 0 $core_scan_out
set_input_delay {*}$pclk_arrival -max 300 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_arrival -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_arrival -max 300 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_arrival -min 0 [get_ports {scan_out[7]}]
# In the merged mode scan_en is left free, yet it changes only between shift and capture, on the
# 10 ns shift clock. Its paths therefore get ten core periods there, with hold kept at the launch edge.
if {$sdc_mode eq "merged"} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# RESETS
# rst_n is asynchronous. In func it reaches only the first flop of the core reset synchronizer, and in
# shift the synchronizer bypass takes it to the synchronous reset inputs of the core's flops, where it
# is held during shifting. No path from it ends at an output port. Its paths are bounded to one core
# period and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# presetn is asynchronous. In func it reaches only the first flop of the APB reset synchronizer, and in
# shift the bypass takes it to the synchronous reset inputs of the pclk flops. No path from it ends at
# an output port. Its paths are bounded to half a pclk period and have no hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# Bridge data and handshake toggles from clk into pclk must settle within one core period, ahead of the
# two-flop synchronizer that qualifies them. The clocks are asynchronous, so hold is not checked.
set_max_delay 937 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from pclk into clk, for the request toggle, write data and address.
set_max_delay 937 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
