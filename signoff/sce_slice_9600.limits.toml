# Speed grade 9600: the slice at 1.2 GHz, one-eighth of the 9,600 MT/s LPDDR5X rate, so that the memory
# fabric still feeds it without rate matching. Same function, memories, outline and layer stack as
# sce_slice; closed in one pass at the B0 stepping's hold uncertainty and transition limit.
kind = "block"
kit = "asap7"
cells = 100000                  # planned size for sign-off, twice the estimate of 50,000 placed cells

[limits]
ir_drop_pct = 3                 # per rail, at SS

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.5 }   # 4 mW at 1.067 GHz, scaled with the clock

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.120             # data transition, the B0 stepping's

# CLOCKS
# Hold uncertainty is the B0 stepping's 10 ps; setup uncertainty stays 30 ps.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833               # 1.2 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# PORTS
# Each core interface keeps the share of the cycle that it has at 1.067 GHz, since its neighbours are
# built to the same grade: 470 ps and 330 ps of 937 ps become 418 ps and 293 ps of 833 ps.
[[timing.port]]
name = "rec_*"                  # ingest
modes = ["func", "shift"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]

[[timing.port]]
name = "chal_*"                 # challenge
modes = ["func", "shift"]
input_ns = [0.0, 0.293]

[[timing.port]]
name = "rnd_*"                  # round output
modes = ["func", "shift"]
input_ns = [0.0, 0.418]
output_ns = [0.0, 0.418]

[[timing.port]]
name = "apb_*"
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "pass_cycles_at_4_multipliers"
value = "bench_pass_cycles * bench_multipliers / 4"
max = 160000

# A pass at this grade takes at most 90% of release 1.2's sce_slice pass (100,086 cycles at 0.937 ns,
# 93,781 ns), so added pipeline cycles may cost at most about 1% of the clock's gain. The period is
# written out because the clock limit above already holds the grade to 0.833 ns.
[[goal]]
figure = "pass_ns_at_4_multipliers"
value = "bench_pass_cycles * bench_multipliers / 4 * 0.833"
max = 84400

# OUTLINE
# The same slot in the chip as sce_slice: release 1.2's die box of 297.32 x 230.85 um, so the notch
# for the transcript-hash block keeps its size too.
[[goal]]
figure = "die_width_um"
min = 297.31
max = 297.33

[[goal]]
figure = "die_height_um"
min = 230.84
max = 230.86

[[goal]]
figure = "die_area_um2"
max = 68640
