// Suffix arrays in two banks of four macros, shared by the builder and the round accumulator.
module sce_suffix_store
  import sce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [1:0][3:0]        build_valid,
  input  logic [1:0][3:0]        build_write,
  input  logic [1:0][3:0][7:0]   build_addr,
  input  logic [1:0][3:0][127:0] build_wdata,
  output logic [1:0][3:0]        build_rvalid,

  input  logic [1:0][3:0]        round_valid,
  input  logic [1:0][3:0]        round_write,
  input  logic [1:0][3:0][7:0]   round_addr,
  input  logic [1:0][3:0][127:0] round_wdata,
  output logic [1:0][3:0]        round_rvalid,

  output logic [1:0][3:0][127:0] rdata
);

  // CHANNELS
  logic [1:0][3:0]        ce;
  logic [1:0][3:0]        we;
  logic [1:0][3:0][7:0]   addr;
  logic [1:0][3:0][127:0] wdata;
  logic [1:0][3:0][127:0] macro_rdata;
  logic [1:0][3:0]        build_read;
  logic [1:0][3:0]        round_read;
  logic [1:0][3:0]        writes;
  logic [1:0][3:0]        round_data;    // write data from the round side

  assign build_read = build_valid & ~build_write;
  assign round_read = round_valid & ~round_write;
  assign writes = (build_valid & build_write) | (round_valid & round_write);
  assign round_data = round_valid & round_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce <= '0;
      we <= '0;
    end else begin
      ce <= build_valid | round_valid;
      we <= writes;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_array
      // Address and data load in every clock, since the macro ignores them while ce is low. The data
      // follows the round side only while it writes, because the builder's valid comes late and the
      // data matters only in a write.
`ifdef SCE_GRADE_9600
      // The builder's requests now leave from registers and the round side's come late, so the
      // builder's write selects the data instead.
      always_ff @(posedge clk) begin
        addr[b][k] <= build_valid[b][k] ? build_addr[b][k] : round_addr[b][k];
        wdata[b][k] <= (build_valid[b][k] && build_write[b][k]) ? build_wdata[b][k] : round_wdata[b][k];
      end
`else
      always_ff @(posedge clk) begin
        addr[b][k] <= build_valid[b][k] ? build_addr[b][k] : round_addr[b][k];
        wdata[b][k] <= round_data[b][k] ? round_wdata[b][k] : build_wdata[b][k];
      end
`endif

      always_ff @(posedge clk) begin
        rdata[b][k] <= macro_rdata[b][k];
      end
    end
  end

  // MACROS
  sce_sram_256x128 u_ram_a_0 (
    .clk   (clk),
    .ce    (ce[0][0]),
    .we    (we[0][0]),
    .addr  (addr[0][0]),
    .wdata (wdata[0][0]),
    .rdata (macro_rdata[0][0])
  );

  sce_sram_256x128 u_ram_a_1 (
    .clk   (clk),
    .ce    (ce[0][1]),
    .we    (we[0][1]),
    .addr  (addr[0][1]),
    .wdata (wdata[0][1]),
    .rdata (macro_rdata[0][1])
  );

  sce_sram_256x128 u_ram_a_2 (
    .clk   (clk),
    .ce    (ce[0][2]),
    .we    (we[0][2]),
    .addr  (addr[0][2]),
    .wdata (wdata[0][2]),
    .rdata (macro_rdata[0][2])
  );

  sce_sram_256x128 u_ram_a_3 (
    .clk   (clk),
    .ce    (ce[0][3]),
    .we    (we[0][3]),
    .addr  (addr[0][3]),
    .wdata (wdata[0][3]),
    .rdata (macro_rdata[0][3])
  );

  sce_sram_256x128 u_ram_b_0 (
    .clk   (clk),
    .ce    (ce[1][0]),
    .we    (we[1][0]),
    .addr  (addr[1][0]),
    .wdata (wdata[1][0]),
    .rdata (macro_rdata[1][0])
  );

  sce_sram_256x128 u_ram_b_1 (
    .clk   (clk),
    .ce    (ce[1][1]),
    .we    (we[1][1]),
    .addr  (addr[1][1]),
    .wdata (wdata[1][1]),
    .rdata (macro_rdata[1][1])
  );

  sce_sram_256x128 u_ram_b_2 (
    .clk   (clk),
    .ce    (ce[1][2]),
    .we    (we[1][2]),
    .addr  (addr[1][2]),
    .wdata (wdata[1][2]),
    .rdata (macro_rdata[1][2])
  );

  sce_sram_256x128 u_ram_b_3 (
    .clk   (clk),
    .ce    (ce[1][3]),
    .we    (we[1][3]),
    .addr  (addr[1][3]),
    .wdata (wdata[1][3]),
    .rdata (macro_rdata[1][3])
  );

  // READ RETURN
  logic [SRAM_READ_LATENCY-2:0][1:0][3:0] build_pipe;
  logic [SRAM_READ_LATENCY-2:0][1:0][3:0] round_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_pipe <= '0;
      round_pipe <= '0;
      build_rvalid <= '0;
      round_rvalid <= '0;
    end else begin
      build_pipe[0] <= build_read;
      round_pipe[0] <= round_read;
      for (int s = 1; s < SRAM_READ_LATENCY - 1; s++) begin
        build_pipe[s] <= build_pipe[s-1];
        round_pipe[s] <= round_pipe[s-1];
      end
      build_rvalid <= build_pipe[SRAM_READ_LATENCY-2];
      round_rvalid <= round_pipe[SRAM_READ_LATENCY-2];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(|(build_valid & round_valid)))
        else $error("suffix store: builder and round accumulator on one macro");
      assert (!(|(writes & (round_data ^ ~build_valid))))
        else $error("suffix store: write data select differs from the channel's owner");
    end
  end

endmodule
