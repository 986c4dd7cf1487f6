module mul_array_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint P = 64'h7fff_ffff;
  localparam int CLIENTS = 5;
  localparam int TAG_W = 8;
  localparam int FIRST_NUM_MUL = 3;
  localparam int ARRAYS = 4;
  localparam bit HOLD = sce_pkg::GRADE_9600;   // the grade's array has a hold for lower clients

  // REFERENCE ARITHMETIC
  function automatic longint mod_mul(input longint x, input longint y);
    return (x * y) % P;
  endfunction

  function automatic longint mod_add(input longint x, input longint y);
    return (x + y) % P;
  endfunction

  function automatic longint mod_sub(input longint x, input longint y);
    return (x + P - y) % P;
  endfunction

  function automatic logic [63:0] cm31_mul(input logic [63:0] x, input logic [63:0] y);
    longint x0;
    longint x1;
    longint y0;
    longint y1;
    longint real_part;
    longint imag_part;
    x0 = longint'(x[31:0]);
    x1 = longint'(x[63:32]);
    y0 = longint'(y[31:0]);
    y1 = longint'(y[63:32]);
    real_part = mod_sub(mod_mul(x0, y0), mod_mul(x1, y1));
    imag_part = mod_add(mod_mul(x0, y1), mod_mul(x1, y0));
    return {imag_part[31:0], real_part[31:0]};
  endfunction

  function automatic logic [63:0] cm31_add(input logic [63:0] x, input logic [63:0] y);
    longint real_part;
    longint imag_part;
    real_part = mod_add(longint'(x[31:0]), longint'(y[31:0]));
    imag_part = mod_add(longint'(x[63:32]), longint'(y[63:32]));
    return {imag_part[31:0], real_part[31:0]};
  endfunction

  // (A0 + A1 u)(B0 + B1 u) with u^2 = 2 + i, written out without Karatsuba
  function automatic logic [127:0] qm31_mul(input logic [127:0] a, input logic [127:0] b);
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] square;
    low = cm31_mul(a[63:0], b[63:0]);
    high = cm31_add(cm31_mul(a[63:0], b[127:64]), cm31_mul(a[127:64], b[63:0]));
    square = cm31_mul(cm31_mul(a[127:64], b[127:64]), {32'd1, 32'd2});
    return {high, cm31_add(low, square)};
  endfunction

  function automatic logic [127:0] qm31_scale(input logic [127:0] a, input logic [31:0] s);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      longint product;
      product = mod_mul(longint'(a[32*c +: 32]), longint'(s));
      result[32*c +: 32] = product[31:0];
    end
    return result;
  endfunction

  // OPERANDS
  function automatic logic [31:0] random_element();
    case ($urandom_range(0, 9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'h7fff_fffe;
      3: return 32'h4000_0000;
      4: return 32'h3fff_ffff;
      default: return $urandom_range(32'h7fff_fffe, 0);
    endcase
  endfunction

  function automatic logic [127:0] random_qm31();
    return {random_element(), random_element(), random_element(), random_element()};
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   max_cycles = 6000;
  int   reset_cycle = 2500;
  bit   break_expected = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    if ($test$plusargs("break_expected")) begin
      break_expected = 1'b1;
    end
    void'($value$plusargs("cycles=%d", max_cycles));
    reset_cycle = max_cycles / 2;
  end

  // Reset at the start and once in the middle of the run
  always @(posedge clk) begin
    rst <= cycle < 3 || (cycle >= reset_cycle && cycle < reset_cycle + 2);
  end

  // HOLD
  // Two-clock holds at random, as a challenge on its way to the checkpoints gives them
  logic hold = 1'b0;
  int   hold_left = 0;

  always @(posedge clk) begin
    if (hold_left > 0) begin
      hold_left = hold_left - 1;
    end else if ($urandom_range(0, 11) == 0) begin
      hold_left = 2;
    end
    hold <= hold_left > 0;
  end

  // MULTIPLIER LANE
  logic [31:0] lane_a = 32'd0;
  logic [31:0] lane_b = 32'd0;
  logic [31:0] lane_product;
  logic [63:0] lane_history [0:2];
  int          lane_checked = 0;

  sce_mul31 u_mul31 (
    .clk     (clk),
    .a       (lane_a),
    .b       (lane_b),
    .product (lane_product)
  );

  always @(posedge clk) begin
    if (cycle >= 3) begin
      longint expected;
      expected = mod_mul(longint'(lane_history[2][63:32]), longint'(lane_history[2][31:0]));
      if (lane_product !== expected[31:0]) begin
        $display("ERROR lane: %h * %h gave %h, expected %h", lane_history[2][63:32], lane_history[2][31:0], lane_product, expected[31:0]);
        errors++;
      end
      lane_checked++;
    end
    lane_history[2] <= lane_history[1];
    lane_history[1] <= lane_history[0];
    lane_history[0] <= {lane_a, lane_b};
    lane_a <= random_element();
    lane_b <= random_element();
  end

  // ARRAYS AT EVERY LANE COUNT
  int jobs_done [0:ARRAYS-1];
  int jobs_lost [0:ARRAYS-1];

  for (genvar n = 0; n < ARRAYS; n++) begin : g_array
    localparam int NUM_MUL = FIRST_NUM_MUL + n;
    localparam int ISSUE_EXT = (12 + NUM_MUL - 1) / NUM_MUL;
    localparam int ISSUE_BASE = (4 + NUM_MUL - 1) / NUM_MUL;
    localparam int LATENCY = sce_pkg::MUL_LATENCY;

    typedef struct {
      int           client;
      logic [7:0]   tag;
      logic [127:0] data;
      logic [255:0] operands;
      bit           ext;
      int           due;
    } expect_t;

    logic [CLIENTS-1:0]             req_valid = '0;
    logic [CLIENTS-1:0]             req_ext;
    logic [CLIENTS-1:0][127:0]      req_a;
    logic [CLIENTS-1:0][127:0]      req_b;
    logic [CLIENTS-1:0][TAG_W-1:0]  req_tag;
    logic [CLIENTS-1:0]             req_ready;
    logic                           res_valid;
    logic [2:0]                     res_client;
    logic [TAG_W-1:0]               res_tag;
    logic [127:0]                   res_data;

    expect_t    pending [$];
    int         free_cycle = 0;
    int         accepted [0:CLIENTS-1] = '{default: 0};
    int         contended = 0;
    int         held_off = 0;
    logic [7:0] next_tag [0:CLIENTS-1] = '{default: 8'd0};
    int         gap [0:CLIENTS-1] = '{default: 0};

    sce_mul_array #(
      .NUM_MUL (NUM_MUL),
      .TAG_W   (TAG_W)
    ) u_dut (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (1'b0),
      .req_valid  (req_valid),
      .req_ext    (req_ext),
      .req_a      (req_a),
      .req_b      (req_b),
      .req_tag    (req_tag),
      .req_ready  (req_ready),
`ifdef SCE_GRADE_9600
      .hold_lower (hold),
`endif
      .res_valid  (res_valid),
      .res_client (res_client),
      .res_tag    (res_tag),
      .res_data   (res_data)
    );

    always @(posedge clk) begin
      bit higher_valid;
      bit free;
      bit held;
      bit new_ext;

      // Results due this cycle, once the first reset edge has passed
      if (cycle > 0) begin
        if (res_valid) begin
          if (pending.size() == 0) begin
            $display("ERROR NUM_MUL=%0d cycle %0d: result with nothing pending", NUM_MUL, cycle);
            errors++;
          end else begin
            expect_t head;
            head = pending.pop_front();
            if (head.due != cycle || head.client != int'(res_client) || head.tag != res_tag || head.data !== res_data) begin
              $display("ERROR NUM_MUL=%0d cycle %0d: got client %0d tag %h data %h", NUM_MUL, cycle, res_client, res_tag, res_data);
              $display("      expected at cycle %0d client %0d tag %h data %h", head.due, head.client, head.tag, head.data);
              $display("      ext %0d operands %h", head.ext, head.operands);
              errors++;
            end else begin
              jobs_done[n]++;
            end
          end
        end else if (pending.size() != 0 && pending[0].due <= cycle) begin
          $display("ERROR NUM_MUL=%0d cycle %0d: result due at %0d missing", NUM_MUL, cycle, pending[0].due);
          void'(pending.pop_front());
          errors++;
        end
      end

      // Ready and grant against the issue model
      free = !rst && cycle >= free_cycle;
      higher_valid = 1'b0;
      for (int i = 0; i < CLIENTS; i++) begin
        held = HOLD && hold && i != 0;
        if (req_ready[i] !== (free && !higher_valid && !held)) begin
          $display("ERROR NUM_MUL=%0d cycle %0d: req_ready[%0d] = %b", NUM_MUL, cycle, i, req_ready[i]);
          errors++;
        end
        if (req_valid[i] && req_ready[i]) begin
          expect_t job;
          int issue_clocks;
          issue_clocks = req_ext[i] ? ISSUE_EXT : ISSUE_BASE;
          job.client = i;
          job.tag = req_tag[i];
          job.operands = {req_a[i], req_b[i]};
          job.ext = req_ext[i];
          job.data = req_ext[i] ? qm31_mul(req_a[i], req_b[i]) : qm31_scale(req_a[i], req_b[i][31:0]);
          if (break_expected && pending.size() == 0 && jobs_done[n] == 0) begin
            job.data[0] = ~job.data[0];
          end
          job.due = cycle + issue_clocks + LATENCY;
          pending.push_back(job);
          free_cycle = cycle + issue_clocks;
          accepted[i]++;
        end
        higher_valid = higher_valid || req_valid[i];
      end
      if (req_valid == '1 && free) begin
        contended++;
      end
      if (HOLD && hold && free && (|req_valid[CLIENTS-1:1])) begin
        held_off++;
      end

      // A reset drops every job in flight
      if (rst) begin
        jobs_lost[n] += pending.size();
        pending.delete();
        free_cycle = 0;
      end

      // Clients: hold until taken, then a random gap
      for (int i = 0; i < CLIENTS; i++) begin
        if (req_valid[i] && req_ready[i]) begin
          req_valid[i] <= 1'b0;
          gap[i] = $urandom_range(0, 4 * ISSUE_EXT + 2);
        end else if (req_valid[i] && !req_ext[i]) begin
          req_b[i][127:32] <= {$urandom(), $urandom(), $urandom()};
        end else if (!req_valid[i] && cycle < max_cycles - 40) begin
          if (gap[i] == 0) begin
            req_valid[i] <= 1'b1;
            new_ext = $urandom_range(0, 2) != 0;
            req_ext[i] <= new_ext;
            req_a[i] <= random_qm31();
            req_b[i] <= new_ext ? random_qm31() : {$urandom(), $urandom(), $urandom(), random_element()};
            req_tag[i] <= next_tag[i];
            next_tag[i] = next_tag[i] + 8'd1;
          end else begin
            gap[i]--;
          end
        end
      end
    end

    final begin
      $display("NUM_MUL=%0d: %0d results, %0d dropped by reset, accepted per client %0d %0d %0d %0d %0d, %0d grants among all five, %0d clocks held",
               NUM_MUL, jobs_done[n], jobs_lost[n], accepted[0], accepted[1], accepted[2], accepted[3], accepted[4], contended, held_off);
    end
  end

  // END OF RUN
  initial begin
    wait (cycle == max_cycles);
    for (int n = 0; n < ARRAYS; n++) begin
      if (jobs_done[n] < 100) begin
        $display("ERROR NUM_MUL=%0d: only %0d results", FIRST_NUM_MUL + n, jobs_done[n]);
        errors++;
      end
    end
    if (lane_checked < 100) begin
      errors++;
    end
    $display("lane: %0d products checked", lane_checked);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("mul_array_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(10.0 * max_cycles);
    $display("TEST FAIL: watchdog");
    $error("mul_array_tb watchdog");
    $finish;
  end

endmodule
