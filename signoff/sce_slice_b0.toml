# B0 restates the A0 limits of signoff/sce_slice.limits.toml instead of including them, because an
# included file's timing keys cannot be tightened here. Only the hold uncertainty (10 ps on every clock)
# and the data transition (120 ps) differ.
design = "design.json"
patience = 3
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                 # per rail, at SS

[power]
corner = "SS"
macro_mw = { fakeram_256x128 = 4.0 }

# One bump every 40 um for each supply, on the M9 straps, with VDD and VSS bumps interleaved. A bump's
# 16 um pad lands on the strap under it, so each bump feeds five points 4 um apart along that strap.
sources.VDD = [
  ["M9", 8.28, 12.0], ["M9", 8.28, 16.0], ["M9", 8.28, 20.0], ["M9", 8.28, 24.0], ["M9", 8.28, 28.0],
  ["M9", 8.28, 52.0], ["M9", 8.28, 56.0], ["M9", 8.28, 60.0], ["M9", 8.28, 64.0], ["M9", 8.28, 68.0],
  ["M9", 8.28, 92.0], ["M9", 8.28, 96.0], ["M9", 8.28, 100.0], ["M9", 8.28, 104.0], ["M9", 8.28, 108.0],
  ["M9", 8.28, 132.0], ["M9", 8.28, 136.0], ["M9", 8.28, 140.0], ["M9", 8.28, 144.0], ["M9", 8.28, 148.0],
  ["M9", 8.28, 172.0], ["M9", 8.28, 176.0], ["M9", 8.28, 180.0], ["M9", 8.28, 184.0], ["M9", 8.28, 188.0],
  ["M9", 8.28, 212.0], ["M9", 8.28, 216.0], ["M9", 8.28, 220.0], ["M9", 8.28, 224.0], ["M9", 8.28, 228.0],
  ["M9", 48.28, 12.0], ["M9", 48.28, 16.0], ["M9", 48.28, 20.0], ["M9", 48.28, 24.0], ["M9", 48.28, 28.0],
  ["M9", 48.28, 52.0], ["M9", 48.28, 56.0], ["M9", 48.28, 60.0], ["M9", 48.28, 64.0], ["M9", 48.28, 68.0],
  ["M9", 48.28, 92.0], ["M9", 48.28, 96.0], ["M9", 48.28, 100.0], ["M9", 48.28, 104.0], ["M9", 48.28, 108.0],
  ["M9", 48.28, 132.0], ["M9", 48.28, 136.0], ["M9", 48.28, 140.0], ["M9", 48.28, 144.0], ["M9", 48.28, 148.0],
  ["M9", 48.28, 172.0], ["M9", 48.28, 176.0], ["M9", 48.28, 180.0], ["M9", 48.28, 184.0], ["M9", 48.28, 188.0],
  ["M9", 48.28, 212.0], ["M9", 48.28, 216.0], ["M9", 48.28, 220.0], ["M9", 48.28, 224.0], ["M9", 48.28, 228.0],
  ["M9", 88.28, 12.0], ["M9", 88.28, 16.0], ["M9", 88.28, 20.0], ["M9", 88.28, 24.0], ["M9", 88.28, 28.0],
  ["M9", 88.28, 52.0], ["M9", 88.28, 56.0], ["M9", 88.28, 60.0], ["M9", 88.28, 64.0], ["M9", 88.28, 68.0],
  ["M9", 88.28, 92.0], ["M9", 88.28, 96.0], ["M9", 88.28, 100.0], ["M9", 88.28, 104.0], ["M9", 88.28, 108.0],
  ["M9", 88.28, 132.0], ["M9", 88.28, 136.0], ["M9", 88.28, 140.0], ["M9", 88.28, 144.0], ["M9", 88.28, 148.0],
  ["M9", 88.28, 172.0], ["M9", 88.28, 176.0], ["M9", 88.28, 180.0], ["M9", 88.28, 184.0], ["M9", 88.28, 188.0],
  ["M9", 88.28, 212.0], ["M9", 88.28, 216.0], ["M9", 88.28, 220.0], ["M9", 88.28, 224.0], ["M9", 88.28, 228.0],
  ["M9", 128.28, 12.0], ["M9", 128.28, 16.0], ["M9", 128.28, 20.0], ["M9", 128.28, 24.0], ["M9", 128.28, 28.0],
  ["M9", 128.28, 52.0], ["M9", 128.28, 56.0], ["M9", 128.28, 60.0], ["M9", 128.28, 64.0], ["M9", 128.28, 68.0],
  ["M9", 128.28, 92.0], ["M9", 128.28, 96.0], ["M9", 128.28, 100.0], ["M9", 128.28, 104.0], ["M9", 128.28, 108.0],
  ["M9", 128.28, 132.0], ["M9", 128.28, 136.0], ["M9", 128.28, 140.0], ["M9", 128.28, 144.0], ["M9", 128.28, 148.0],
  ["M9", 128.28, 172.0], ["M9", 128.28, 176.0], ["M9", 128.28, 180.0], ["M9", 128.28, 184.0], ["M9", 128.28, 188.0],
  ["M9", 128.28, 212.0], ["M9", 128.28, 216.0], ["M9", 128.28, 220.0], ["M9", 128.28, 224.0], ["M9", 128.28, 228.0],
  ["M9", 168.28, 12.0], ["M9", 168.28, 16.0], ["M9", 168.28, 20.0], ["M9", 168.28, 24.0], ["M9", 168.28, 28.0],
  ["M9", 168.28, 52.0], ["M9", 168.28, 56.0], ["M9", 168.28, 60.0], ["M9", 168.28, 64.0], ["M9", 168.28, 68.0],
  ["M9", 168.28, 92.0], ["M9", 168.28, 96.0], ["M9", 168.28, 100.0], ["M9", 168.28, 104.0], ["M9", 168.28, 108.0],
  ["M9", 168.28, 132.0], ["M9", 168.28, 136.0], ["M9", 168.28, 140.0], ["M9", 168.28, 144.0], ["M9", 168.28, 148.0],
  ["M9", 168.28, 172.0], ["M9", 168.28, 176.0], ["M9", 168.28, 180.0], ["M9", 168.28, 184.0], ["M9", 168.28, 188.0],
  ["M9", 168.28, 212.0], ["M9", 168.28, 216.0], ["M9", 168.28, 220.0], ["M9", 168.28, 224.0], ["M9", 168.28, 228.0],
  ["M9", 208.28, 12.0], ["M9", 208.28, 16.0], ["M9", 208.28, 20.0], ["M9", 208.28, 24.0], ["M9", 208.28, 28.0],
  ["M9", 208.28, 52.0], ["M9", 208.28, 56.0], ["M9", 208.28, 60.0], ["M9", 208.28, 64.0], ["M9", 208.28, 68.0],
  ["M9", 208.28, 92.0], ["M9", 208.28, 96.0], ["M9", 208.28, 100.0], ["M9", 208.28, 104.0], ["M9", 208.28, 108.0],
  ["M9", 248.28, 12.0], ["M9", 248.28, 16.0], ["M9", 248.28, 20.0], ["M9", 248.28, 24.0], ["M9", 248.28, 28.0],
  ["M9", 248.28, 52.0], ["M9", 248.28, 56.0], ["M9", 248.28, 60.0], ["M9", 248.28, 64.0], ["M9", 248.28, 68.0],
  ["M9", 248.28, 92.0], ["M9", 248.28, 96.0], ["M9", 248.28, 100.0], ["M9", 248.28, 104.0], ["M9", 248.28, 108.0],
  ["M9", 288.28, 12.0], ["M9", 288.28, 16.0], ["M9", 288.28, 20.0], ["M9", 288.28, 24.0], ["M9", 288.28, 28.0],
  ["M9", 288.28, 52.0], ["M9", 288.28, 56.0], ["M9", 288.28, 60.0], ["M9", 288.28, 64.0], ["M9", 288.28, 68.0],
  ["M9", 288.28, 92.0], ["M9", 288.28, 96.0], ["M9", 288.28, 100.0], ["M9", 288.28, 104.0], ["M9", 288.28, 108.0],
]
sources.VSS = [
  ["M9", 25.08, 12.0], ["M9", 25.08, 16.0], ["M9", 25.08, 20.0], ["M9", 25.08, 24.0], ["M9", 25.08, 28.0],
  ["M9", 25.08, 52.0], ["M9", 25.08, 56.0], ["M9", 25.08, 60.0], ["M9", 25.08, 64.0], ["M9", 25.08, 68.0],
  ["M9", 25.08, 92.0], ["M9", 25.08, 96.0], ["M9", 25.08, 100.0], ["M9", 25.08, 104.0], ["M9", 25.08, 108.0],
  ["M9", 25.08, 132.0], ["M9", 25.08, 136.0], ["M9", 25.08, 140.0], ["M9", 25.08, 144.0], ["M9", 25.08, 148.0],
  ["M9", 25.08, 172.0], ["M9", 25.08, 176.0], ["M9", 25.08, 180.0], ["M9", 25.08, 184.0], ["M9", 25.08, 188.0],
  ["M9", 25.08, 212.0], ["M9", 25.08, 216.0], ["M9", 25.08, 220.0], ["M9", 25.08, 224.0], ["M9", 25.08, 228.0],
  ["M9", 65.08, 12.0], ["M9", 65.08, 16.0], ["M9", 65.08, 20.0], ["M9", 65.08, 24.0], ["M9", 65.08, 28.0],
  ["M9", 65.08, 52.0], ["M9", 65.08, 56.0], ["M9", 65.08, 60.0], ["M9", 65.08, 64.0], ["M9", 65.08, 68.0],
  ["M9", 65.08, 92.0], ["M9", 65.08, 96.0], ["M9", 65.08, 100.0], ["M9", 65.08, 104.0], ["M9", 65.08, 108.0],
  ["M9", 65.08, 132.0], ["M9", 65.08, 136.0], ["M9", 65.08, 140.0], ["M9", 65.08, 144.0], ["M9", 65.08, 148.0],
  ["M9", 65.08, 172.0], ["M9", 65.08, 176.0], ["M9", 65.08, 180.0], ["M9", 65.08, 184.0], ["M9", 65.08, 188.0],
  ["M9", 65.08, 212.0], ["M9", 65.08, 216.0], ["M9", 65.08, 220.0], ["M9", 65.08, 224.0], ["M9", 65.08, 228.0],
  ["M9", 105.08, 12.0], ["M9", 105.08, 16.0], ["M9", 105.08, 20.0], ["M9", 105.08, 24.0], ["M9", 105.08, 28.0],
  ["M9", 105.08, 52.0], ["M9", 105.08, 56.0], ["M9", 105.08, 60.0], ["M9", 105.08, 64.0], ["M9", 105.08, 68.0],
  ["M9", 105.08, 92.0], ["M9", 105.08, 96.0], ["M9", 105.08, 100.0], ["M9", 105.08, 104.0], ["M9", 105.08, 108.0],
  ["M9", 105.08, 132.0], ["M9", 105.08, 136.0], ["M9", 105.08, 140.0], ["M9", 105.08, 144.0], ["M9", 105.08, 148.0],
  ["M9", 105.08, 172.0], ["M9", 105.08, 176.0], ["M9", 105.08, 180.0], ["M9", 105.08, 184.0], ["M9", 105.08, 188.0],
  ["M9", 105.08, 212.0], ["M9", 105.08, 216.0], ["M9", 105.08, 220.0], ["M9", 105.08, 224.0], ["M9", 105.08, 228.0],
  ["M9", 145.08, 12.0], ["M9", 145.08, 16.0], ["M9", 145.08, 20.0], ["M9", 145.08, 24.0], ["M9", 145.08, 28.0],
  ["M9", 145.08, 52.0], ["M9", 145.08, 56.0], ["M9", 145.08, 60.0], ["M9", 145.08, 64.0], ["M9", 145.08, 68.0],
  ["M9", 145.08, 92.0], ["M9", 145.08, 96.0], ["M9", 145.08, 100.0], ["M9", 145.08, 104.0], ["M9", 145.08, 108.0],
  ["M9", 145.08, 132.0], ["M9", 145.08, 136.0], ["M9", 145.08, 140.0], ["M9", 145.08, 144.0], ["M9", 145.08, 148.0],
  ["M9", 145.08, 172.0], ["M9", 145.08, 176.0], ["M9", 145.08, 180.0], ["M9", 145.08, 184.0], ["M9", 145.08, 188.0],
  ["M9", 145.08, 212.0], ["M9", 145.08, 216.0], ["M9", 145.08, 220.0], ["M9", 145.08, 224.0], ["M9", 145.08, 228.0],
  ["M9", 185.08, 12.0], ["M9", 185.08, 16.0], ["M9", 185.08, 20.0], ["M9", 185.08, 24.0], ["M9", 185.08, 28.0],
  ["M9", 185.08, 52.0], ["M9", 185.08, 56.0], ["M9", 185.08, 60.0], ["M9", 185.08, 64.0], ["M9", 185.08, 68.0],
  ["M9", 185.08, 92.0], ["M9", 185.08, 96.0], ["M9", 185.08, 100.0], ["M9", 185.08, 104.0], ["M9", 185.08, 108.0],
  ["M9", 185.08, 132.0], ["M9", 185.08, 136.0], ["M9", 185.08, 140.0], ["M9", 185.08, 144.0], ["M9", 185.08, 148.0],
  ["M9", 185.08, 172.0], ["M9", 185.08, 176.0], ["M9", 185.08, 180.0], ["M9", 185.08, 184.0], ["M9", 185.08, 188.0],
  ["M9", 185.08, 212.0], ["M9", 185.08, 216.0], ["M9", 185.08, 220.0], ["M9", 185.08, 224.0], ["M9", 185.08, 228.0],
  ["M9", 225.08, 12.0], ["M9", 225.08, 16.0], ["M9", 225.08, 20.0], ["M9", 225.08, 24.0], ["M9", 225.08, 28.0],
  ["M9", 225.08, 52.0], ["M9", 225.08, 56.0], ["M9", 225.08, 60.0], ["M9", 225.08, 64.0], ["M9", 225.08, 68.0],
  ["M9", 225.08, 92.0], ["M9", 225.08, 96.0], ["M9", 225.08, 100.0], ["M9", 225.08, 104.0], ["M9", 225.08, 108.0],
  ["M9", 265.08, 12.0], ["M9", 265.08, 16.0], ["M9", 265.08, 20.0], ["M9", 265.08, 24.0], ["M9", 265.08, 28.0],
  ["M9", 265.08, 52.0], ["M9", 265.08, 56.0], ["M9", 265.08, 60.0], ["M9", 265.08, 64.0], ["M9", 265.08, 68.0],
  ["M9", 265.08, 92.0], ["M9", 265.08, 96.0], ["M9", 265.08, 100.0], ["M9", 265.08, 104.0], ["M9", 265.08, 108.0],
]

[routing]
top_layer = "M7"

[timing]
max_slew_ns = 0.120             # data transition, B0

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
# Die box of the 53% outline at the RTL freeze: 297.32 x 230.31 um, 68,477 um2. The bound leaves
# 0.8% for registers that a reported path may still add.
[[goal]]
figure = "die_area_um2"
max = 69000

# B0 ECO
# Instances added by the ECO, as a share of A0's placed cells (taps, fill and macros aside).
[[goal]]
figure = "b0_added_pct"
value = "100 * cells_added / (placed_cells - cells_added + cells_removed)"
max = 3

[files]
synth = "build/flow/synth/sce_slice.v"
def = "build/b0/final/sce_slice_b0.def"
gds = "build/b0/final/sce_slice_b0.gds"

# The ECO only resizes cells and adds buffers and delay cells: ports, logic, clock tree, pins and outline
# stay as A0 left them. Placement is not kept here, because frozen.except must name exactly the cells
# that moved, and those differ with each A0. scripts/check_eco.py holds macros and flops in place and
# bounds every other move to 2 um.
[frozen]
start = "build/flow/final/sce_slice.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 is a timing ECO on the signed-off A0 layout"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["build/b0/sce_slice_b0.sdc"]

[[mode]]
name = "shift"
sdc = ["build/b0/sce_slice_b0.sdc"]

# Scan ports have no budget in the specification; these are the shift mode's own.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Scan flops are swapped in after the floorplan and stitched after the first placement.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and chains are inserted in layout, and scan_out is tied low in the RTL"

[[allow]]
what = "unread_input"
names = ["apb_pprot", "apb_pstrb[1]", "apb_pwdata[3]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]",
         "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]",
         "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "apb_pprot is not decoded, and no register has a writable field in these bits of the write word"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_bridge.core_reset"]
reason = "four-phase request and acknowledge of the APB bridge, and the core reset level that the APB side reads, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.meta"]
modes = ["func"]
reason = "core reset, asserted and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.meta"]
modes = ["func"]
reason = "APB reset, asserted and released through its two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_strb", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
reason = "the held access is stable from the request until the acknowledge, and the core takes it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.response_rdata", "u_apb_bridge.response_error"]
reason = "the response is stable from the acknowledge until the next request, and the APB side takes it only once the synchronized acknowledge is seen"
