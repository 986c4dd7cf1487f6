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

  assign take = rec_valid && rec_ready;
  assign first = take && !ingest_active;
  assign limit = ingest_active ? records : cfg_records;
  assign last = take && ({1'b0, count} == limit - 11'd1);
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

  always_ff @(posedge clk) begin
    if (rst_early) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= active_next || (rearmed_next && ingest_allow && !first);
    end
  end

  // STAGING
  logic         staging_clk;
  logic [255:0] staged_data;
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

  // WEIGHT REDUCTION
  // A limb of p or more becomes (v mod 2^31) + (v div 2^31), reduced once more by fp_add_wide.
  logic [3:0] limb_noncanonical;

  for (genvar c = 0; c < 4; c++) begin : g_limb
    logic [31:0] limb;
    assign limb = staged_data[128 + 32*c +: 32];
    assign limb_noncanonical[c] = !fp_is_canonical(limb);
    assign store_weight[32*c +: 32] = fp_add_wide(limb[30:0], {30'd0, limb[31]});
  end

  assign store_record = staged_record;
  assign store_index = staged_data[127:0];
  assign weight_noncanonical = store_valid && (|limb_noncanonical);

endmodule
