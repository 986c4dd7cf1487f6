module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

`ifdef SCE_GRADE_9600
  localparam real CLK_PERIOD_NS = 0.833;
`else
  localparam real CLK_PERIOD_NS = 0.937;
`endif
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 30.0;        // 3 pclk and 8 clk cycles
  localparam int  SETTLE_PCLK_CYCLES = 300;
  localparam int  APB_WAIT_LIMIT = 64;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;
  localparam logic [11:0] READ_ADDRESSES [5] = '{ADDR_ID, ADDR_CONFIG, ADDR_STATUS, ADDR_ERROR, ADDR_PASS_COUNT};

  // PORTS
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         rec_valid = 1'b0;
  logic         rec_ready;
  logic [255:0] rec_data = '0;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = '0;
  logic         rnd_valid;
  logic         rnd_ready = 1'b1;
  logic [255:0] rnd_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  sce_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .chal_valid  (chal_valid),
    .chal_data   (chal_data),
    .rnd_valid   (rnd_valid),
    .rnd_ready   (rnd_ready),
    .rnd_data    (rnd_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // pclk is offset from clk, because the two clocks are asynchronous.
  initial forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  initial begin
    #3.1;
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // CASE DATA
  logic [31:0]  case_pass [0:7];
  logic [255:0] case_record [0:2047];
  logic [127:0] case_challenge [0:255];

  initial begin
    $readmemh("tests/cases/tables/passes.hex", case_pass);
    $readmemh("tests/cases/tables/records.hex", case_record);
    $readmemh("tests/cases/tables/challenges.hex", case_challenge);
  end

  int errors;
  string scenario = "power-on";

  // Only the first failures are printed, because an unknown output stays unknown for many edges.
  function automatic void fail(input string message);
    errors++;
    if (errors <= 10) $error("XCHECK FAIL %s: %s at %0t", scenario, message, $realtime);
  endfunction

  // OUTPUT CHECKS
  // The first edge that samples a reset low is edge 1. The handshake outputs have fallen after edge 3
  // and are judged from edge 4 on. The rest of the APB side is reset one edge later, so apb_pslverr
  // and apb_prdata are judged from edge 5.
  int clk_edges;
  int pclk_edges;
  int core_reset_first = -1;
  int apb_reset_first = -1;
  int core_checks;
  int apb_checks;

  always @(posedge clk) begin
    clk_edges++;
    if (!rst_n && core_reset_first < 0) core_reset_first = clk_edges;
    if (core_reset_first >= 0 && clk_edges >= core_reset_first + 3) begin
      core_checks++;
      if ($isunknown(rec_ready)) fail($sformatf("rec_ready is %b", rec_ready));
      if ($isunknown(rnd_valid)) fail($sformatf("rnd_valid is %b", rnd_valid));
    end
  end

  always @(posedge pclk) begin
    pclk_edges++;
    if (!presetn && apb_reset_first < 0) apb_reset_first = pclk_edges;
    if (apb_reset_first >= 0 && pclk_edges >= apb_reset_first + 3) begin
      apb_checks++;
      if ($isunknown(apb_pready)) fail($sformatf("apb_pready is %b", apb_pready));
    end
    if (apb_reset_first >= 0 && pclk_edges >= apb_reset_first + 4) begin
      if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr is %b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) fail($sformatf("apb_prdata is %h", apb_prdata));
    end
  end

  // Outputs come from flip-flops, so they must still be unknown before the first edge.
  initial begin
    #0.1;
    if (!$isunknown({rec_ready, rnd_valid, apb_pready, apb_pslverr})) fail("the start state is not unknown");
  end

  // RESET
  // Both resets are held for exactly the minimum, starting together.
  task automatic reset_both();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : '0;
    apb_pstrb = write ? strobe : 4'b0000;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
      if (++waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %03h not ended", addr));
        break;
      end
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, addr, '0, 4'b0000, rdata, slverr);
    if (slverr) fail($sformatf("read of %03h ended with PSLVERR", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strobe);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, wdata, strobe, rdata, slverr);
    if (slverr) fail($sformatf("write of %08h to %03h ended with PSLVERR", wdata, addr));
  endtask

  // Reads every register, so that apb_prdata is judged with each one.
  task automatic read_registers();
    logic [31:0] rdata;
    foreach (READ_ADDRESSES[i]) apb_read(READ_ADDRESSES[i], rdata);
  endtask

  // SMALL PASS
  // Records are offered from the falling edge, and each round beat is answered by its challenge three
  // cycles after the edge that takes it.
  int beats_taken;
  int challenge_due;

  task automatic send_records(input int count);
    int taken;
    taken = 0;
    while (taken < count) begin
      @(negedge clk);
      rec_valid = 1'b1;
      rec_data = case_record[taken];
      @(posedge clk);
      if (rec_ready === 1'b1) taken++;
    end
    @(negedge clk);
    rec_valid = 1'b0;
    rec_data = '0;
  endtask

  task automatic answer_beats(input int rounds);
    challenge_due = -1;
    beats_taken = 0;
    while (beats_taken <= rounds) begin
      @(posedge clk);
      if (rnd_valid === 1'b1 && rnd_ready) begin
        if (beats_taken < rounds) challenge_due = 2;
        beats_taken++;
      end
      @(negedge clk);
      chal_valid = 1'b0;
      chal_data = '0;
      if (challenge_due == 0) begin
        chal_valid = 1'b1;
        chal_data = case_challenge[beats_taken - 1];
      end
      if (challenge_due >= 0) challenge_due--;
    end
    @(negedge clk);
    chal_valid = 1'b0;
    chal_data = '0;
  endtask

  task automatic run_small_pass();
    logic [31:0] word;
    logic [31:0] status;
    int records;
    int rounds;
    word = case_pass[0];
    records = int'(word[26:16]);
    rounds = 8 * (int'(word[7:4]) + 1);
    apb_write(ADDR_CONFIG, word, 4'b1111);
    apb_write(ADDR_COMMAND, 32'h1, 4'b0001);
    fork
      send_records(records);
      answer_beats(rounds);
    join
    for (int poll = 0; ; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status == 0) break;
      if (poll > 100) begin
        fail($sformatf("STATUS stays %08h after the pass", status));
        break;
      end
    end
    apb_read(ADDR_PASS_COUNT, status);
    if (status != 1) fail($sformatf("PASS_COUNT reads %0d after the pass", status));
  endtask

  // RUN
  initial begin
    $timeformat(-9, 3, " ns", 0);
    reset_both();
    repeat (SETTLE_PCLK_CYCLES / 2) @(posedge pclk);
    read_registers();
    repeat (SETTLE_PCLK_CYCLES / 2) @(posedge pclk);

    scenario = "idle after a pass";
    run_small_pass();
    repeat (10) @(posedge pclk);
    reset_both();
    repeat (SETTLE_PCLK_CYCLES / 2) @(posedge pclk);
    read_registers();
    repeat (SETTLE_PCLK_CYCLES / 2) @(posedge pclk);

    if (core_checks == 0 || apb_checks == 0) fail("outputs never judged");
    $display("reset_xcheck: %0d clk and %0d pclk edges judged, %0d beats in the pass, clk period %0.3f ns, grade 9600 %0d",
             core_checks, apb_checks, beats_taken, CLK_PERIOD_NS, sce_pkg::GRADE_9600);
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    fail("timeout");
    $finish;
  end

endmodule
