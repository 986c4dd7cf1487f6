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
# The core clock is one-eighth of the 9,600 MT/s memory rate. Every figure below that follows the core
# period is derived from it.
set core_period 833
set shift_period 10000
set clk_period $core_period
set pclk_period 10000
if {$sdc_mode eq "shift"} {
  set clk_period $shift_period
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_max_transition 120 [current_design]

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set pclk_arrival [at_mean_arrival pclk]

# CORE PORT BUDGETS
# Each core interface keeps the share of the cycle that it has in sce_slice: 470 and 330 of 937 ps.
set stream_budget [expr {round($core_period * 470.0 / 937.0)}]
set challenge_budget [expr {round($core_period * 330.0 / 937.0)}]

# INGEST
set_input_delay {*}$clk_arrival -max $stream_budget [get_ports {rec_valid rec_data[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {rec_valid rec_data[*]}]
set_output_delay {*}$clk_arrival -max $stream_budget [get_ports rec_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports rec_ready]

# CHALLENGE
set_input_delay {*}$clk_arrival -max $challenge_budget [get_ports {chal_valid chal_data[*]}]
set_input_delay {*}$clk_arrival -min 0 [get_ports {chal_valid chal_data[*]}]

# ROUND OUTPUT
set_input_delay {*}$clk_arrival -max $stream_budget [get_ports rnd_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports rnd_ready]
set_output_delay {*}$clk_arrival -max $stream_budget [get_ports {rnd_valid rnd_data[*]}]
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
# 10 ns shift clock. Its paths therefore get as many whole core periods as fit in one shift period,
# with hold kept at the launch edge.
set shift_cycles [expr {int($shift_period / $core_period)}]
if {$sdc_mode eq "merged"} {
  set_multicycle_path $shift_cycles -setup -from [get_ports scan_en]
  set_multicycle_path [expr {$shift_cycles - 1}] -hold -from [get_ports scan_en]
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
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The same bound applies from pclk into clk, for the request toggle, write data and address.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# In the merged mode scan_en, timed from clk, would meet the bound above at the pclk flops' scan
# enables, although it changes only between shift and capture. It takes the shift period there instead,
# as its multicycle gives it at the clk flops. The func and shift modes hold scan_en constant.
if {$sdc_mode eq "merged"} {
  set_max_delay $shift_period -from [get_ports scan_en] -to [get_clocks pclk]
}
