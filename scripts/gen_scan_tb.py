#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re

SHIFT_PERIOD_NS = 10.0
PCLK_OFFSET_NS = 2.5
EXTRA_CYCLES = 64


def model_ports(paths):
    ports = {}
    for path in paths:
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)\s*(?:\(([^)]*)\))?", line)
            if found:
                module = found.group(1)
                names = [name.strip() for name in (found.group(2) or "").split(",") if name.strip()]
                ports[module] = {"order": names, "output": set()}
            elif module and re.match(r"\s*output\b", line):
                ports[module]["output"].update(re.findall(r"\w+", line.split("output", 1)[1]))
            elif re.match(r"\s*endmodule", line):
                module = None
    return ports


# Only RVT models exist, so every other Vt is a wrapper around its RVT twin.
def vt_wrappers(masters, ports):
    text = []
    for master in masters:
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base == master or base not in ports:
            continue
        order = ports[base]["order"]
        text.append("module %s (%s);" % (master, ", ".join(order)))
        for name in order:
            text.append("  %s %s;" % ("output" if name in ports[base]["output"] else "input", name))
        text.append("  %s u_rvt (%s);" % (base, ", ".join(".%s(%s)" % (name, name) for name in order)))
        text.append("endmodule\n")
    return "\n".join(text)


def testbench(chains):
    cycles = 2 * max(chain["length"] for chain in chains) + EXTRA_CYCLES
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inversions = "".join(str(chain["inversions"]) for chain in reversed(chains))
    return f"""module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = {len(chains)};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [CHAINS-1:0] INVERTS = {len(chains)}'b{inversions};
  localparam real PERIOD_NS = {SHIFT_PERIOD_NS};

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         rec_ready;
  logic         rnd_valid;
  logic [255:0] rnd_data;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  sce_slice dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (pclk),
    .presetn     (1'b1),
    .rec_valid   (1'b0),
    .rec_ready   (rec_ready),
    .rec_data    (256'd0),
    .chal_valid  (1'b0),
    .chal_data   (128'd0),
    .rnd_valid   (rnd_valid),
    .rnd_ready   (1'b0),
    .rnd_data    (rnd_data),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #({PCLK_OFFSET_NS});
    forever #(PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // PATTERN
  // 1100 1010, then a PRBS15 sequence seeded differently for each chain.
  logic pattern [CHAINS][CYCLES];

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      logic [14:0] state;
      state = 15'h1 + 15'(k * 1021);
      for (int t = 0; t < CYCLES; t++) begin
        if (t < 8) begin
          pattern[k][t] = 8'b1100_1010 >> (7 - t);
        end else begin
          pattern[k][t] = state[14];
          state = {{state[13:0], state[14] ^ state[13]}};
        end
      end
    end
  end

  // SHIFT AND COMPARE
  // Inputs change and outputs are read on the falling edge of the chain's own clock. Once n bits
  // have been shifted in, scan_out shows bit n - length, inverted if the chain inverts.
  int errors [CHAINS];
  int checked [CHAINS];
  int done [CHAINS];

  task automatic compare(input int k, input int shifted);
    logic expected;
    if (shifted < LENGTH[k]) return;
    expected = pattern[k][shifted - LENGTH[k]] ^ INVERTS[k];
    checked[k]++;
    if (scan_out[k] !== expected) begin
      errors[k]++;
      if (errors[k] <= 3) begin
        $error("SCAN FAIL chain %0d after %0d bits: scan_out is %b, expected %b", k, shifted, scan_out[k], expected);
      end
    end
  endtask

  for (genvar k = 0; k < CHAINS; k++) begin : g_chain
    initial begin
      for (int t = 0; t < CYCLES; t++) begin
        if (k < 7) @(negedge clk);
        else @(negedge pclk);
        compare(k, t);
        scan_in[k] = pattern[k][t];
      end
      if (k < 7) @(negedge clk);
      else @(negedge pclk);
      compare(k, CYCLES);
      done[k] = 1;
    end
  end

  initial begin
    int failed;
    wait (done.sum() == CHAINS);
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d: %0d flops, %sinverting, %0d bits compared, %0d wrong", k, LENGTH[k],
               INVERTS[k] ? "" : "non-", checked[k], errors[k]);
      if (errors[k] != 0 || checked[k] == 0) failed++;
    end
    if (failed == 0) $display("SCAN PASS");
    else $error("SCAN FAIL in %0d chains", failed);
    $finish;
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.json of scan_chains.py")
    parser.add_argument("--models", nargs="+", required=True, help="the RVT cell models")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    summary = json.load(open(args.chains))
    models = [path for pattern in args.models for path in sorted(glob.glob(pattern))]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "vt_cells.v"), "w") as handle:
        handle.write(vt_wrappers(summary["masters"], model_ports(models)))
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as handle:
        handle.write(testbench(summary["chains"]))


if __name__ == "__main__":
    main()
