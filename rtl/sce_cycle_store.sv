// Record memory of one pass, four index and four weight macros interleaved by record number.
module sce_cycle_store
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         ingest_valid,
  input  logic [9:0]   ingest_record,
  input  logic [127:0] ingest_index,
  input  logic [127:0] ingest_weight,

  input  logic         read_valid,
  input  logic [9:0]   read_record,
  output logic         read_done,
  output logic [127:0] read_index,
  output logic [127:0] read_weight,

  input  logic         write_valid,
  input  logic [9:0]   write_record,
  input  logic [127:0] write_weight
);

  // REQUEST DECODE
  logic [3:0] ingest_hit;
  logic [3:0] read_hit;
  logic [3:0] write_hit;

  for (genvar k = 0; k < 4; k++) begin : g_decode
    assign ingest_hit[k] = ingest_valid && ingest_record[1:0] == 2'(k);
    assign read_hit[k] = read_valid && read_record[1:0] == 2'(k);
    assign write_hit[k] = write_valid && write_record[1:0] == 2'(k);
  end

  // CHANNELS
  // Write data has one register for the four index macros and one for the four weight macros, since
  // only one record is written in a clock. Addresses and enables have a register for each macro.
  logic [3:0]   index_ce;
  logic [3:0]   index_we;
  logic [7:0]   index_addr [0:3];
  logic [127:0] index_wdata;
  logic [127:0] index_rdata [0:3];
  logic [3:0]   weight_ce;
  logic [3:0]   weight_we;
  logic [7:0]   weight_addr [0:3];
  logic [127:0] weight_wdata;
  logic [127:0] weight_rdata [0:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      index_ce <= '0;
      index_we <= '0;
      weight_ce <= '0;
      weight_we <= '0;
    end else begin
      index_ce <= ingest_hit | read_hit;
      index_we <= ingest_hit;
      weight_ce <= ingest_hit | read_hit | write_hit;
      weight_we <= ingest_hit | write_hit;
    end
  end

  // Address and data load in every clock, since a macro ignores them while ce is low.
  always_ff @(posedge clk) begin
    index_wdata <= ingest_index;
    weight_wdata <= ingest_valid ? ingest_weight : write_weight;
  end

  for (genvar k = 0; k < 4; k++) begin : g_channel
    always_ff @(posedge clk) begin
      index_addr[k] <= ingest_hit[k] ? ingest_record[9:2] : read_record[9:2];
      if (ingest_hit[k]) begin
        weight_addr[k] <= ingest_record[9:2];
      end else if (write_hit[k]) begin
        weight_addr[k] <= write_record[9:2];
      end else begin
        weight_addr[k] <= read_record[9:2];
      end
    end
  end

  // MACROS
  sce_sram_256x128 u_index_ram_0 (
    .clk   (clk),
    .ce    (index_ce[0]),
    .we    (index_we[0]),
    .addr  (index_addr[0]),
    .wdata (index_wdata),
    .rdata (index_rdata[0])
  );

  sce_sram_256x128 u_index_ram_1 (
    .clk   (clk),
    .ce    (index_ce[1]),
    .we    (index_we[1]),
    .addr  (index_addr[1]),
    .wdata (index_wdata),
    .rdata (index_rdata[1])
  );

  sce_sram_256x128 u_index_ram_2 (
    .clk   (clk),
    .ce    (index_ce[2]),
    .we    (index_we[2]),
    .addr  (index_addr[2]),
    .wdata (index_wdata),
    .rdata (index_rdata[2])
  );

  sce_sram_256x128 u_index_ram_3 (
    .clk   (clk),
    .ce    (index_ce[3]),
    .we    (index_we[3]),
    .addr  (index_addr[3]),
    .wdata (index_wdata),
    .rdata (index_rdata[3])
  );

  sce_sram_256x128 u_weight_ram_0 (
    .clk   (clk),
    .ce    (weight_ce[0]),
    .we    (weight_we[0]),
    .addr  (weight_addr[0]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[0])
  );

  sce_sram_256x128 u_weight_ram_1 (
    .clk   (clk),
    .ce    (weight_ce[1]),
    .we    (weight_we[1]),
    .addr  (weight_addr[1]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[1])
  );

  sce_sram_256x128 u_weight_ram_2 (
    .clk   (clk),
    .ce    (weight_ce[2]),
    .we    (weight_we[2]),
    .addr  (weight_addr[2]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[2])
  );

  sce_sram_256x128 u_weight_ram_3 (
    .clk   (clk),
    .ce    (weight_ce[3]),
    .we    (weight_we[3]),
    .addr  (weight_addr[3]),
    .wdata (weight_wdata),
    .rdata (weight_rdata[3])
  );

  // READ RETURN
  // Every macro output is registered beside its macro, and the macro that was read is selected.
  logic [127:0] index_held [0:3];
  logic [127:0] weight_held [0:3];
  logic [SRAM_READ_LATENCY-1:1] read_pipe;
  logic [1:0]   read_bank_pipe [1:SRAM_READ_LATENCY];
  logic [1:0]   read_bank;

  for (genvar k = 0; k < 4; k++) begin : g_capture
    always_ff @(posedge clk) begin
      index_held[k] <= index_rdata[k];
      weight_held[k] <= weight_rdata[k];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= '0;
      read_done <= 1'b0;
    end else begin
      read_pipe <= {read_pipe[SRAM_READ_LATENCY-2:1], read_valid};
      read_done <= read_pipe[SRAM_READ_LATENCY-1];
    end
  end

  always_ff @(posedge clk) begin
    read_bank_pipe[1] <= read_record[1:0];
    for (int s = 2; s <= SRAM_READ_LATENCY; s++) begin
      read_bank_pipe[s] <= read_bank_pipe[s-1];
    end
  end

  assign read_bank = read_bank_pipe[SRAM_READ_LATENCY];

`ifdef SCE_GRADE_9600
  // The read words feed the builder's compares and store addresses in the same clock, so the mux
  // takes one-hot selects, registered from the stage before the last with a copy for each limb.
  logic [3:0][3:0] index_pick;
  logic [3:0][3:0] weight_pick;
  logic [3:0]      read_onehot;   // checks only

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        index_pick[c][k] <= read_bank_pipe[SRAM_READ_LATENCY-1] == 2'(k);
        weight_pick[c][k] <= read_bank_pipe[SRAM_READ_LATENCY-1] == 2'(k);
      end
    end
  end

  always_comb begin
    read_index = '0;
    read_weight = '0;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        read_index[32*c +: 32] |= {32{index_pick[c][k]}} & index_held[k][32*c +: 32];
        read_weight[32*c +: 32] |= {32{weight_pick[c][k]}} & weight_held[k][32*c +: 32];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_onehot[k] = read_bank == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && read_done) begin
      assert (index_pick == {4{read_onehot}} && weight_pick == {4{read_onehot}})
        else $error("cycle store: read select differs from the read bank");
    end
  end
`else
  assign read_index = index_held[read_bank];
  assign read_weight = weight_held[read_bank];
`endif

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(ingest_valid && (read_valid || write_valid)))
        else $error("cycle store: ingest and builder in one clock");
      assert (!(|(read_hit & write_hit)))
        else $error("cycle store: builder read and write on one macro");
    end
  end

endmodule
