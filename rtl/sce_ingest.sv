// Record input link, weight reduction and write into the cycle store.
module sce_ingest
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  input  logic         ingest_allow,
  input  logic [10:0]  cfg_records,
  output logic         ingest_take,
  output logic         ingest_done,
  output logic         ingest_active,
  output logic         weight_noncanonical,

  output logic         store_valid,
  output logic [9:0]   store_record,
  output logic [127:0] store_index,
  output logic [127:0] store_weight
);

  // HANDSHAKE
  logic        take;
  logic        first;
  logic        last;
  logic        rearmed;     // ingest_allow seen low since the last pass began
  logic [10:0] records;
  logic [9:0]  count;
  logic [10:0] limit;
  logic        active_next;
  logic        rearmed_next;

`ifdef SCE_GRADE_9600
  // The record valid comes late from the pins, so it reaches only the staging registers, and the
  // handshake state follows a clock later from the staged valid. rec_ready is decided a clock
  // ahead of the take that it allows: before a pass's last record it falls for a clock after each
  // clock in which that record could have been taken, until the staged valid shows that it was.
  logic        pin_take;
  logic        at_last_next;   // after this clock, the next record taken is the pass's last
  logic        last_ahead;     // the staged record is the pass's last
  logic        cfg_one;
  logic        cfg_two;
  logic [10:0] left;           // records of the pass not yet counted

  assign pin_take = rec_valid && rec_ready;
  assign take = store_valid;
`else
  assign take = rec_valid && rec_ready;
`endif
  assign first = take && !ingest_active;
  assign limit = ingest_active ? records : cfg_records;
`ifdef SCE_GRADE_9600
  assign last = take && last_ahead;
`else
  assign last = take && ({1'b0, count} == limit - 11'd1);
`endif
  assign active_next = ingest_active ? !last : (first && !last);
  assign rearmed_next = first ? 1'b0 : (rearmed || !ingest_allow);

  always_ff @(posedge clk) begin
    if (rst) begin
      ingest_active <= 1'b0;
      rearmed <= 1'b0;
      count <= '0;
    end else begin
      ingest_active <= active_next;
      rearmed <= rearmed_next;
      if (last) begin
        count <= '0;
      end else if (take) begin
        count <= count + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first) begin
      records <= cfg_records;
    end
  end

`ifdef SCE_GRADE_9600
  // The commit slot holds still for at least a clock before any take, so its compares are
  // registered. Within a pass the records left are counted down, so that only compares with
  // constants stand before rec_ready.
  always_ff @(posedge clk) begin
    cfg_one <= cfg_records == 11'd1;
    cfg_two <= cfg_records == 11'd2;
    if (first) begin
      left <= cfg_records - 11'd1;
    end else if (take) begin
      left <= left - 11'd1;
    end
  end

  assign at_last_next = !active_next ? cfg_one : first ? cfg_two : take ? left == 11'd2 : left == 11'd1;

  always_ff @(posedge clk) begin
    last_ahead <= at_last_next;
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= !(at_last_next && rec_ready) && (active_next || (rearmed_next && ingest_allow && !first));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && rec_ready) begin
      assert (at_last_next == ((last ? 11'd0 : {1'b0, count} + 11'(take))
                               == (active_next ? (first ? cfg_records : records) : cfg_records) - 11'd1))
        else $error("ingest: last-record flag differs from the count");
    end
    if (!rst && take) begin
      assert (last_ahead == ({1'b0, count} == limit - 11'd1))
        else $error("ingest: staged last record differs from the count");
    end
  end
`else
  always_ff @(posedge clk) begin
    if (rst_early) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= active_next || (rearmed_next && ingest_allow && !first);
    end
  end
`endif

  // STAGING
  logic         staging_clk;
  logic [255:0] staged_data;
`ifdef SCE_GRADE_9600
  // The handshake state runs a clock behind the pins, so its first and last records, and its
  // count, already belong to the staged record.
  sce_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (pin_take || rst),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_data <= rec_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= pin_take;
    end
  end

  assign ingest_take = first;
  assign ingest_done = last;
`else
  logic [9:0]   staged_record;
  logic         staged_first;
  logic         staged_last;

  sce_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (take || rst),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staged_data <= rec_data;
    staged_record <= count;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      store_valid <= 1'b0;
      staged_first <= 1'b0;
      staged_last <= 1'b0;
    end else begin
      store_valid <= take;
      staged_first <= first;
      staged_last <= last;
    end
  end

  assign ingest_take = staged_first;
  assign ingest_done = staged_last;
`endif

  // WEIGHT REDUCTION
  // A limb of p or more becomes (v mod 2^31) + (v div 2^31), reduced once more by fp_add_wide.
  logic [3:0] limb_noncanonical;

  for (genvar c = 0; c < 4; c++) begin : g_limb
    logic [31:0] limb;
    assign limb = staged_data[128 + 32*c +: 32];
    assign limb_noncanonical[c] = !fp_is_canonical(limb);
    assign store_weight[32*c +: 32] = fp_add_wide(limb[30:0], {30'd0, limb[31]});
  end

  assign store_index = staged_data[127:0];
`ifdef SCE_GRADE_9600
  assign store_record = count;

  // The error flag crosses the die to the registers, so the limbs are checked as they are staged,
  // beside the pins, and the flag leaves from a flop a clock after the staged record. It needs no
  // reset, since store_valid clears it within the reset.
  logic [3:0] staged_noncanonical;

  always_ff @(posedge staging_clk) begin
    for (int c = 0; c < 4; c++) begin
      staged_noncanonical[c] <= !fp_is_canonical(rec_data[128 + 32*c +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    weight_noncanonical <= store_valid && (|staged_noncanonical);
  end

  always_ff @(posedge clk) begin
    if (!rst && store_valid) begin
      assert (staged_noncanonical == limb_noncanonical)
        else $error("ingest: staged weight check differs from the staged weight");
    end
  end
`else
  assign store_record = staged_record;
  assign weight_noncanonical = store_valid && (|limb_noncanonical);
`endif

endmodule
