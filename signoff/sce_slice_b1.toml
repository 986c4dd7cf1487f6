# B1 is a metal-only stepping of B0: its function comes from the patched copy of the RTL that make builds
# in build/b1/source, and its layout from spare cells of B0's base layers.
include = "signoff/sce_slice_b1.limits.toml"
design = "designs/sce_slice_b1.json"
patience = 3

[power]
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

[files]
synth = "build/b1/synth/sce_slice.v"
def = "build/b1/final/sce_slice_b1.def"
gds = "build/b1/final/sce_slice_b1.gds"

# Only metal and via layers may differ from B0: the same cells in the same places, B0's pins, outline
# and clock tree.
[frozen]
start = "build/b0/final/sce_slice_b0.def"
keep = ["base_layers", "pins", "outline", "clock_tree"]
except = ["spare_n07_clk_flop_1", "u_apb_regs.start_rejected$_DFF_P_"]
reason = "B1 changes function in the metal layers alone, by wiring spare cells of B0's base layers. The spare clk flop that the patch picks on this B0 (build/b1/renamed.txt) to hold START_REJECTED keeps its place, master and clock and takes the register's name, so that the equivalence check pairs it; the clock tree sees that as a sink removed and one added."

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
