# B0 ECO
# The ECO stage runs with a run record, may pass the same messages as the stages after placement, and
# names its closing checks in tools/eco_checks.tcl.
eco_stage = laypnr -threads $(THREADS) -no_init -no_splash --run-record $(B0_DIR)/logs/$(1).json --no-guess \
  --allow STA-9760,STA-9764,STA-1122,STA-1140,STA-1556,DRT-9890 -exit eco/$(1).tcl > $(B0_DIR)/logs/$(1).log 2>&1
export ECO_CHECKS_TCL = tools/eco_checks.tcl

# Hold repair takes only the ends that miss its margin. Without -hold_missed_only it pads every end near
# the margin as well (RSZ-9495), which took 667 cells on A0 for one end 0.3 ps short. No cell moves in
# repair, because the ECO legalizes within its own bound afterwards.
export ECO_HOLD_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again

# The router stops on a pin without access with DRT-0073, whose caught error holds the code alone and
# whose line names the pin. Its access comes from cells, fixed metal and blockages, never from wires, so
# the ECO does not retry that stop. A route that ends with violations returns without an error (DRT-9910),
# and the ECO retries the nets that its report names.

# Trial of the retry alone: the first route stops after one round without the exact solver (-quick), so
# it leaves violations for the retry. The delivered B0 never sets ECO_TRIAL_RETRY.
ifdef ECO_TRIAL_RETRY
export ECO_FIRST_ROUTE_ARGS = -droute_end_iter 1 -quick
endif

# HELD ROUTE
# A metal-only revision routes its changed nets in a scratch layout in which every other net is special
# wiring, and the router reads the held wiring once more to show that it took it as the patched DEF has
# it. No timing is loaded, so global routing says that it routes without (GRT-0300, GRT-0301), and the
# router does not apply the density rules, as in the flow (DRT-9890).
held_session = laypnr -threads $(THREADS) -no_init -no_splash --no-guess --allow GRT-0300,GRT-0301,DRT-9890 \
  -exit eco/$(1).tcl > $(2) 2>&1

# B1 PATCH
# The patch stage only rewires spares on B0's database, so it loads no timing and routes nothing.
b1_patch_stage = laypnr -threads $(THREADS) -no_init -no_splash --run-record $(1).json --no-guess \
  -exit eco/b1.tcl > $(1).log 2>&1

# B1 CHANGED NETS
# Transition and slack of each changed net on sign-off's extraction; a report, with no checks of a stage.
b1_nets_stage = laypnr -threads $(THREADS) -no_init -no_splash -exit eco/b1_nets.tcl > $(1) 2>&1
