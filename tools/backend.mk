# CLOCK TREE
# Clock slew and skew bounds of the layout tool's tree builder. Without a skew bound it spends skew on
# timing, which moves the port registers away from the mean arrival. -apply_ndr full gives the
# double-width rule to every level above the registers, the gated branches' own levels included, which
# at the default (half) had none; a trial gained 5.5 ps of setup with it. -latency_as_skew builds the
# latency that flow/cts.tcl asks of the free tree's registers as skew, and then removes it from the
# pins, which the tree builder reports as an error (CTS-9357) although it is the intended outcome.
export CTS_ARGS = -max_slew 70 -max_skew 20 -apply_ndr full -latency_as_skew

# LAYOUT AFTER PLACEMENT
# These stages read the fast corner too. Its RVT simple cell library lacks a few arcs of the slow one,
# the SRAM view is read once for each corner, and reports that name no corner take the first (STA-1122,
# STA-1140, STA-1556). The router does not apply the technology LEF's density rules, which
# sign-off checks after fill (DRT-9890).
backend_stage = laypnr -threads $(THREADS) -no_init -no_splash --run-record $(LOGS_DIR)/$(1).json --no-guess \
  --allow STA-9760,STA-9764,STA-1122,STA-1140,STA-1556,DRT-9890,CTS-9357 -exit flow/$(1).tcl > $(LOGS_DIR)/$(1).log 2>&1

# STAGE CHECKS
# STAGE_SLACK=off turns setup and hold off in the stages' run records, for a level whose timing is open.
export POST_STAGE_TCL = tools/backend_checks.tcl
export STAGE_SLACK

# HOLD REPAIR
# Hold repair takes only the ends that miss its margin. Without -hold_missed_only it also pads ends that
# meet the margin (RSZ-9495): on A0 at global route that gave 4,333 delay cells for 770 ends that missed,
# against 1,175 with it. After routing it moves no cell either, since the post-route hold stage
# legalizes the new cells itself.
export HOLD_REPAIR_ARGS = -hold_missed_only
export HOLD_STAGE_ARGS = -hold_missed_only -skip_cell_moves -skip_placing_again
