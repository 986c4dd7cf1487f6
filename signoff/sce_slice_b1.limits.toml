kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # per rail, at SS

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0 }

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.120             # data transition, the B0 stepping's

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937               # 1.067 GHz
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
[[timing.port]]
name = "rec_*"                  # ingest
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "chal_*"                 # challenge
modes = ["func", "shift"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = "rnd_*"                  # round output
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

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

# OUTLINE
# B1 changes metal only, so it keeps B0's die, which is A0's box.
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
max = 69000
