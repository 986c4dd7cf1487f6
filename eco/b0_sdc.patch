--- sce_slice.sdc
+++ sce_slice.sdc
@@ -17,7 +17,8 @@
 create_clock -name clk -period $clk_period [get_ports clk]
 create_clock -name pclk -period $pclk_period [get_ports pclk]
 set_clock_uncertainty -setup 30 [all_clocks]
-set_clock_uncertainty -hold 5 [all_clocks]
+# B0 raises hold uncertainty to 10 ps on every clock. Setup uncertainty is unchanged.
+set_clock_uncertainty -hold 10 [all_clocks]
 
 # CASE ANALYSIS
 # Functional mode holds the scan controls inactive.
@@ -43,7 +44,8 @@
 # The SRAM has a typical view only, so its delays get a wider derate.
 set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
 set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
-set_max_transition 160 [current_design]
+# B0 limits every net to 120 ps.
+set_max_transition 120 [current_design]
 
 # BOUNDARY
 set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
