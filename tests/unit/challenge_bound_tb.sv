module challenge_bound_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint P = 64'h7fff_ffff;
  localparam int CLIENTS = sce_pkg::MUL_CLIENTS;
  localparam int FIRST_NUM_MUL = 3;
  localparam int ARRAYS = 4;
  localparam int TABLES = 5;
  localparam int FIRST_OFFSET = -8;         // lower-priority arrivals from 8 clocks before the sampling edge
  localparam int OFFSETS = 17;              // to 8 clocks after it
  localparam logic [127:0] ONE = 128'd1;

  // Planned cycles from the sampling edge to the load edge, for NUM_MUL 3 to 6
`ifdef SCE_GRADE_9600
  localparam int PLANNED_PATH [0:3] = '{18, 16, 16, 14};
  localparam int PLANNED_WORST [0:3] = '{19, 16, 16, 14};
`else
  localparam int PLANNED_PATH [0:3] = '{17, 15, 15, 13};
  localparam int PLANNED_WORST [0:3] = '{20, 17, 17, 14};
`endif

  typedef enum int {
    QUIET,
    ARRIVAL,
    TRAFFIC
  } contention_t;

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
    longint real_part;
    longint imag_part;
    real_part = mod_sub(mod_mul(longint'(x[31:0]), longint'(y[31:0])), mod_mul(longint'(x[63:32]), longint'(y[63:32])));
    imag_part = mod_add(mod_mul(longint'(x[31:0]), longint'(y[63:32])), mod_mul(longint'(x[63:32]), longint'(y[31:0])));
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

  function automatic logic [127:0] qm31_add(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      longint sum;
      sum = mod_add(longint'(a[32*c +: 32]), longint'(b[32*c +: 32]));
      result[32*c +: 32] = sum[31:0];
    end
    return result;
  endfunction

  function automatic logic [127:0] qm31_sub(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      longint difference;
      difference = mod_sub(longint'(a[32*c +: 32]), longint'(b[32*c +: 32]));
      result[32*c +: 32] = difference[31:0];
    end
    return result;
  endfunction

  function automatic logic [127:0] qm31_scale(input logic [127:0] a, input longint s);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      longint product;
      product = mod_mul(longint'(a[32*c +: 32]), s);
      result[32*c +: 32] = product[31:0];
    end
    return result;
  endfunction

  function automatic longint power_of_two(input int m);
    longint result;
    result = 1;
    for (int k = 0; k < m; k++) begin
      result = mod_add(result, result);
    end
    return result;
  endfunction

  // Any 32-bit limb to its residue, as the challenge input reduces it
  function automatic logic [127:0] qm31_reduce(input logic [127:0] raw);
    logic [127:0] result;
    for (int c = 0; c < 4; c++) begin
      longint residue;
      residue = longint'(raw[32*c +: 32]) % P;
      result[32*c +: 32] = residue[31:0];
    end
    return result;
  endfunction

  function automatic bit qm31_noncanonical(input logic [127:0] raw);
    for (int c = 0; c < 4; c++) begin
      if (longint'(raw[32*c +: 32]) >= P) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic string table_name(input int code);
    case (code)
      0: return "AND";
      1: return "OR";
      2: return "XOR";
      3: return "EQ";
      default: return "LTU";
    endcase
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

  // One challenge in eight carries a limb of p or more
  function automatic logic [127:0] random_challenge();
    logic [127:0] value;
    value = random_qm31();
    if ($urandom_range(0, 7) == 0) begin
      int limb;
      limb = $urandom_range(0, 3);
      case ($urandom_range(0, 3))
        0: value[32*limb +: 32] = 32'h7fff_ffff;
        1: value[32*limb +: 32] = 32'h8000_0000;
        2: value[32*limb +: 32] = 32'hffff_ffff;
        default: value[32*limb +: 32] = 32'h8000_0000 | $urandom();
      endcase
    end
    return value;
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   finished = 0;
  int   challenges = 160;
  int   bound = 21;
  bit   break_expected = 1'b0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    rst <= cycle < 3;
  end

  initial begin
    if ($test$plusargs("break_expected")) begin
      break_expected = 1'b1;
    end
    void'($value$plusargs("challenges=%d", challenges));
    void'($value$plusargs("bound=%d", bound));
  end

  // ONE PREFIX AND ARRAY AT EACH LANE COUNT
  for (genvar n = 0; n < ARRAYS; n++) begin : g_array
    localparam int NUM_MUL = FIRST_NUM_MUL + n;
    localparam int ISSUE_EXT = sce_pkg::mul_issue_clocks(NUM_MUL, 1'b1);
    localparam int ISSUE_BASE = sce_pkg::mul_issue_clocks(NUM_MUL, 1'b0);

    // Round side and challenge link
    logic         chal_valid = 1'b0;
    logic [127:0] chal_data = '0;
    logic         beat_taken = 1'b0;
    logic [2:0]   table_code = 3'd0;
    logic         ck_clear = 1'b0;
    logic         ck_y = 1'b0;
    logic [5:0]   ck_pair = 6'd63;
    logic         chal_accept;
    logic [127:0] chal_value;
    logic         ck_busy;
    logic [127:0] ck_bl;
    logic [127:0] ck_eq;
    logic [127:0] ck_xr;
    logic         wait_challenge;
    logic         chal_noncanonical;
    logic         chal_unexpected;

    // Array clients
    logic                      checkpoint_valid;
    logic                      checkpoint_ext;
    logic [127:0]              checkpoint_a;
    logic [127:0]              checkpoint_b;
    logic [CLIENTS-1:1]        lower_valid = '0;
    logic [CLIENTS-1:1]        lower_ext = '0;
    logic [CLIENTS-1:1][127:0] lower_a = '0;
    logic [CLIENTS-1:1][127:0] lower_b = '0;
    logic [CLIENTS-1:1][7:0]   lower_tag = '0;
    logic [CLIENTS-1:0]        req_valid;
    logic [CLIENTS-1:0]        req_ext;
    logic [CLIENTS-1:0][127:0] req_a;
    logic [CLIENTS-1:0][127:0] req_b;
    logic [CLIENTS-1:0][7:0]   req_tag;
    logic [CLIENTS-1:0]        req_ready;
    logic                      res_valid;
    logic [2:0]                res_client;
    logic [7:0]                res_tag;
    logic [127:0]              res_data;
    logic                      res_next_valid;
    logic [2:0]                res_next_client;
    logic [7:0]                res_next_tag;
`ifdef SCE_GRADE_9600
    logic                      mul_hold;
`endif

    // Driven at the falling edge, so that gated registers in the prefix sample them cleanly
    logic                      chal_valid_next = 1'b0;
    logic [127:0]              chal_data_next = '0;
    logic                      beat_taken_next = 1'b0;
    logic [2:0]                table_code_next = 3'd0;
    logic                      ck_clear_next = 1'b0;
    logic                      ck_y_next = 1'b0;
    logic [5:0]                ck_pair_next = 6'd63;
    logic [CLIENTS-1:1]        lower_valid_next = '0;
    logic [CLIENTS-1:1]        lower_ext_next = '0;
    logic [CLIENTS-1:1][127:0] lower_a_next = '0;
    logic [CLIENTS-1:1][127:0] lower_b_next = '0;
    logic [CLIENTS-1:1][7:0]   lower_tag_next = '0;

    always @(negedge clk) begin
      chal_valid <= chal_valid_next;
      chal_data <= chal_data_next;
      beat_taken <= beat_taken_next;
      table_code <= table_code_next;
      ck_clear <= ck_clear_next;
      ck_y <= ck_y_next;
      ck_pair <= ck_pair_next;
      lower_valid <= lower_valid_next;
      lower_ext <= lower_ext_next;
      lower_a <= lower_a_next;
      lower_b <= lower_b_next;
      lower_tag <= lower_tag_next;
    end

    assign req_valid = {lower_valid, checkpoint_valid};
    assign req_ext = {lower_ext, checkpoint_ext};
    assign req_a = {lower_a, checkpoint_a};
    assign req_b = {lower_b, checkpoint_b};
    assign req_tag = {lower_tag, 8'd0};

    sce_mul_array #(
      .NUM_MUL (NUM_MUL)
    ) u_mul_array (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .req_valid       (req_valid),
      .req_ext         (req_ext),
      .req_a           (req_a),
      .req_b           (req_b),
      .req_tag         (req_tag),
      .req_ready       (req_ready),
`ifdef SCE_GRADE_9600
      .hold_lower      (mul_hold),
`endif
      .res_valid       (res_valid),
      .res_client      (res_client),
      .res_tag         (res_tag),
      .res_data        (res_data),
      .res_next_valid  (res_next_valid),
      .res_next_client (res_next_client),
      .res_next_tag    (res_next_tag)
    );

    sce_prefix u_prefix (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (1'b0),
      .chal_valid        (chal_valid),
      .chal_data         (chal_data),
      .beat_taken        (beat_taken),
      .table_code        (table_code),
      .ck_clear          (ck_clear),
      .ck_y              (ck_y),
      .ck_pair           (ck_pair),
      .chal_accept       (chal_accept),
      .chal_value        (chal_value),
      .ck_busy           (ck_busy),
      .ck_bl             (ck_bl),
      .ck_eq             (ck_eq),
      .ck_xr             (ck_xr),
      .wait_challenge    (wait_challenge),
      .chal_noncanonical (chal_noncanonical),
      .chal_unexpected   (chal_unexpected),
      .mul_valid         (checkpoint_valid),
      .mul_ext           (checkpoint_ext),
      .mul_a             (checkpoint_a),
      .mul_b             (checkpoint_b),
      .mul_ready         (req_ready[0]),
`ifdef SCE_GRADE_9600
      .mul_hold          (mul_hold),
`endif
      .res_valid         (res_valid),
      .res_client        (res_client),
      .res_data          (res_data),
      .res_next_valid    (res_next_valid),
      .res_next_client   (res_next_client)
    );

    // PLAN OF THE NEXT CHALLENGE
    // Written by the round side at least one edge before the clients and the monitor read it.
    contention_t plan = QUIET;
    bit          traffic = 1'b0;
    int          arrival_edge = -1;
    int          arrival_client = 1;
    int          arrival_offset = 0;
    int          arrival_count [0:TABLES-1][0:1];

    // LOWER-PRIORITY CLIENTS
    // Each request holds until the array takes it.
    int lower_gap [1:CLIENTS-1] = '{default: 0};
    int lower_jobs = 0;
    int lower_results = 0;

    always @(posedge clk) begin
      for (int i = 1; i < CLIENTS; i++) begin
        if (lower_valid[i] && req_ready[i]) begin
          lower_valid_next[i] <= 1'b0;
          lower_jobs++;
          lower_gap[i] = $urandom_range(0, 4 * ISSUE_EXT + 2);
        end else if (!lower_valid[i] && !rst) begin
          if ((traffic && lower_gap[i] == 0) || (cycle == arrival_edge - 1 && i == arrival_client)) begin
            bit ext;
            ext = $urandom_range(0, 2) != 0;
            lower_valid_next[i] <= 1'b1;
            lower_ext_next[i] <= ext;
            lower_a_next[i] <= random_qm31();
            lower_b_next[i] <= ext ? random_qm31() : {$urandom(), $urandom(), $urandom(), random_element()};
            lower_tag_next[i] <= lower_tag[i] + 8'd1;
          end else if (lower_gap[i] > 0) begin
            lower_gap[i]--;
          end
        end
      end
    end

    // ROUND SIDE
    // One beat and its challenge. The beat is taken at edge beat, the challenge is sampled at edge
    // sample, and the round side then waits for ck_busy to fall.
    task automatic run_challenge(input int code, input bit y);
      contention_t  mode;
      int           gap;
      int           delay;
      int           beat;
      int           sample;
      int           move;
      logic [127:0] value;

      case ($urandom_range(0, 3))
        0: mode = QUIET;
        3: mode = TRAFFIC;
        default: mode = ARRIVAL;
      endcase

      // An arrival or a quiet challenge starts with the array idle
      traffic = mode == TRAFFIC;
      if (mode != TRAFFIC) begin
        @(posedge clk);
        while (lower_valid != '0 || cycle <= arrival_edge) begin
          @(posedge clk);
        end
        repeat (ISSUE_EXT + 1) @(posedge clk);
      end

      gap = $urandom_range(0, 4);
      case ($urandom_range(0, 9))
        0, 1, 2, 3, 4: delay = 0;
        5, 6, 7: delay = $urandom_range(1, 3);
        default: delay = $urandom_range(4, 30);
      endcase
      beat = cycle + 1 + gap;
      sample = beat + delay;

      if (mode == ARRIVAL) begin
        arrival_offset = FIRST_OFFSET + arrival_count[code][y] % OFFSETS;
        arrival_count[code][y]++;
        if (sample + arrival_offset < cycle + 2) begin
          int shift;
          shift = cycle + 2 - sample - arrival_offset;
          beat += shift;
          sample += shift;
        end
        arrival_edge = sample + arrival_offset;
        arrival_client = $urandom_range(1, CLIENTS - 1);
      end
      plan = mode;
      value = random_challenge();
      move = sample + 2 + $urandom_range(0, 10);

      // Beat and challenge
      while (cycle <= sample + 1) begin
        beat_taken_next <= cycle == beat;
        chal_valid_next <= cycle == sample - 1;
        chal_data_next <= (cycle == sample - 1) ? value : {$urandom(), $urandom(), $urandom(), $urandom()};
        @(posedge clk);
      end

      // The round side moves on once the challenge is accepted, as the accumulator does
      while (!(cycle >= sample + 3 && !ck_busy) && cycle < sample + 100) begin
        if (cycle == move) begin
          ck_y_next <= !ck_y;
          ck_pair_next <= 6'($urandom_range(0, 63));
        end
        table_code_next <= 3'($urandom_range(0, 4));
        @(posedge clk);
      end
    endtask

    initial begin
      wait (!rst);
      repeat (4) @(posedge clk);
      for (int code = 0; code < TABLES; code++) begin
        int count;
        count = 0;
        while (count < challenges) begin
          int phases;
          int first_phase;
          phases = $urandom_range(1, 3);
          first_phase = $urandom_range(0, 16 - phases);

          // Pass start
          table_code_next <= 3'(code);
          ck_clear_next <= 1'b1;
          @(posedge clk);
          ck_clear_next <= 1'b0;
          table_code_next <= 3'($urandom_range(0, 4));
          repeat ($urandom_range(0, 3)) @(posedge clk);

          // Rounds: x_m then y_m for each pair m of the phases
          for (int phase = first_phase; phase < first_phase + phases; phase++) begin
            for (int round = 0; round < 8; round++) begin
              ck_y_next <= round[0];
              ck_pair_next <= 6'(63 - 4 * phase - round / 2);
              run_challenge(code, round[0]);
              count++;
            end
          end
        end
      end

      // Drain
      traffic = 1'b0;
      @(posedge clk);
      while (lower_valid != '0) begin
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
      wait (finished == n);
      report();
      finished++;
    end

    // MONITOR
    // The reference holds the values the checkpoint outputs must show between updates: BW_c or
    // LT_c on ck_bl, EQ_c on ck_eq (EQ and LTU only) and r_x 2^m or PX on ck_xr.
    bit           cleared = 1'b0;
    int           pass_table = 0;
    logic [127:0] expect_bl;
    logic [127:0] expect_eq;
    logic [127:0] expect_xr;
    logic [127:0] r_x;

    // Challenge in flight
    bit           active = 1'b0;
    int           sample_edge;
    bit           is_y;
    bit           contended;
    contention_t  sample_plan;
    int           sample_offset;
    int           jobs_due;
    int           jobs_taken;
    int           results_taken;
    int           accepts;
    int           waits;
    bit           busy_seen;
    bit           late;
    logic [127:0] chal_reduced;
    bit           chal_flagged;
    logic [127:0] next_bl;
    logic [127:0] next_eq;
    logic [127:0] next_xr;
    logic [127:0] next_r_x;
    int           last_lower_edge = -100;
    int           issue_client = 0;
    int           issue_until = 0;          // first edge at which the array can take the next job
    bit           broken = 1'b0;
    bit           break_now = 1'b0;

    // Statistics by table, kind (x or y) and contention
    int max_cycles [0:TABLES-1][0:1][0:1];
    int updates [0:TABLES-1][0:1][0:1];
    int max_waits [0:TABLES-1] = '{default: 0};
    int offset_cycles [0:OFFSETS-1] = '{default: 0};
    int offset_waits [0:OFFSETS-1] = '{default: 0};
    int offset_updates [0:OFFSETS-1] = '{default: 0};
    int jobs_total = 0;
    int results_total = 0;
    int errors_here = 0;

    function automatic void fail(input string message);
      errors++;
      errors_here++;
      if (errors_here <= 20) begin
        $display("ERROR NUM_MUL=%0d edge %0d: %s", NUM_MUL, cycle, message);
      end
    endfunction

    // Expected outputs after a challenge, from the definitions of op, eq and lt
    function automatic void predict(input bit y, input int pair, input logic [127:0] r);
      bit           bitwise;
      bitwise = pass_table < 3;
      next_bl = expect_bl;
      next_eq = expect_eq;
      next_xr = expect_xr;
      next_r_x = r_x;
      if (!y) begin
        next_r_x = r;
        next_xr = bitwise ? qm31_scale(r, power_of_two(pair)) : qm31_mul(expect_eq, r);
        jobs_due = 1;
      end else if (bitwise) begin
        logic [127:0] product;
        logic [127:0] op;
        product = qm31_mul(r_x, r);
        case (pass_table)
          0: op = product;
          1: op = qm31_sub(qm31_add(r_x, r), product);
          default: op = qm31_sub(qm31_add(r_x, r), qm31_add(product, product));
        endcase
        next_bl = qm31_add(expect_bl, qm31_scale(op, power_of_two(pair)));
        jobs_due = (pass_table == 0) ? 1 : 2;
      end else begin
        logic [127:0] not_x;
        logic [127:0] not_y;
        not_x = qm31_sub(ONE, r_x);
        not_y = qm31_sub(ONE, r);
        next_bl = qm31_add(expect_bl, qm31_mul(expect_eq, qm31_mul(not_x, r)));
        next_eq = qm31_mul(expect_eq, qm31_add(qm31_mul(r_x, r), qm31_mul(not_x, not_y)));
        jobs_due = 2;
      end
    endfunction

    function automatic void finish(input int load_edge);
      int cycles;
      int slot;
      cycles = load_edge - sample_edge;
      if (cycles > bound && !late) begin
        fail($sformatf("%s %s challenge sampled at edge %0d updated at edge %0d, %0d cycles, over %0d",
                       table_name(pass_table), is_y ? "y" : "x", sample_edge, load_edge, cycles, bound));
      end else if (cycles > (contended ? PLANNED_WORST[n] : PLANNED_PATH[n])) begin
        fail($sformatf("%s %s challenge sampled at edge %0d updated at edge %0d, %0d cycles, over the planned %0d %s contention",
                       table_name(pass_table), is_y ? "y" : "x", sample_edge, load_edge, cycles,
                       contended ? PLANNED_WORST[n] : PLANNED_PATH[n], contended ? "with" : "without"));
      end
      if (accepts != 1) begin
        fail($sformatf("challenge sampled at edge %0d accepted %0d times", sample_edge, accepts));
      end
      if (!busy_seen) begin
        fail($sformatf("ck_busy never rose for the challenge sampled at edge %0d", sample_edge));
      end
      if (jobs_taken != jobs_due || results_taken != jobs_due) begin
        fail($sformatf("%s %s challenge sampled at edge %0d: %0d checkpoint jobs taken and %0d results for %0d expected",
                       table_name(pass_table), is_y ? "y" : "x", sample_edge, jobs_taken, results_taken, jobs_due));
      end
      jobs_total += jobs_taken;
      results_total += results_taken;

      expect_bl = next_bl;
      expect_eq = next_eq;
      expect_xr = next_xr;
      r_x = next_r_x;
      if (break_expected && is_y && !broken) begin
        broken = 1'b1;
        break_now = 1'b1;
      end

      if (cycles > max_cycles[pass_table][is_y][contended]) begin
        max_cycles[pass_table][is_y][contended] = cycles;
      end
      updates[pass_table][is_y][contended]++;
      if (waits > max_waits[pass_table]) begin
        max_waits[pass_table] = waits;
      end
      if (sample_plan == ARRIVAL && is_y) begin
        slot = sample_offset - FIRST_OFFSET;
        offset_updates[slot]++;
        if (cycles > offset_cycles[slot]) begin
          offset_cycles[slot] = cycles;
        end
        if (waits > offset_waits[slot]) begin
          offset_waits[slot] = waits;
        end
      end
      active = 1'b0;
    endfunction

    always @(posedge clk) begin
      if (!rst) begin
        // Update done: ck_busy seen low from the clock after acceptance
        if (active && cycle >= sample_edge + 3) begin
          if (ck_busy !== 1'b1) begin
            finish(cycle - 1);
          end else if (cycle == sample_edge + bound + 1) begin
            late = 1'b1;
            fail($sformatf("%s %s challenge sampled at edge %0d not updated within %0d cycles",
                           table_name(pass_table), is_y ? "y" : "x", sample_edge, bound));
          end else if (cycle > sample_edge + 90) begin
            fail($sformatf("ck_busy stuck after the challenge sampled at edge %0d", sample_edge));
            active = 1'b0;
          end
        end

        // Outputs between updates
        if (!active && cleared) begin
          logic [127:0] bl;
          bl = expect_bl ^ {127'd0, break_now};
          break_now = 1'b0;
          if (ck_bl !== bl) begin
            fail($sformatf("%s ck_bl %h, expected %h", table_name(pass_table), ck_bl, bl));
          end
          if (pass_table >= 3 && ck_eq !== expect_eq) begin
            fail($sformatf("%s ck_eq %h, expected %h", table_name(pass_table), ck_eq, expect_eq));
          end
          if (ck_xr !== expect_xr) begin
            fail($sformatf("%s ck_xr %h, expected %h", table_name(pass_table), ck_xr, expect_xr));
          end
          if (ck_busy !== 1'b0 || checkpoint_valid !== 1'b0) begin
            fail($sformatf("ck_busy %b and checkpoint request %b with no challenge in flight", ck_busy, checkpoint_valid));
          end
        end

        // Pass start
        if (ck_clear) begin
          if (active) begin
            fail("ck_clear during an update");
          end
          cleared = 1'b1;
          pass_table = int'(table_code);
          expect_bl = '0;
          expect_eq = ONE;
          expect_xr = '0;
        end

        // Challenge sampled at this edge
        if (chal_valid) begin
          if (active) begin
            fail("challenge sampled during an update");
          end
          active = 1'b1;
          sample_edge = cycle;
          is_y = ck_y;
          sample_plan = plan;
          sample_offset = arrival_offset;
          contended = last_lower_edge >= cycle - 4;
          jobs_taken = 0;
          results_taken = 0;
          accepts = 0;
          waits = 0;
          busy_seen = 1'b0;
          late = 1'b0;
          chal_reduced = qm31_reduce(chal_data);
          chal_flagged = qm31_noncanonical(chal_data);
          predict(ck_y, int'(ck_pair), chal_reduced);
        end

        // Acceptance and the checkpoint client's jobs
        if (chal_accept) begin
          accepts++;
          if (!active) begin
            fail("challenge accepted with none sampled");
          end
          if (chal_value !== chal_reduced || chal_noncanonical !== chal_flagged) begin
            fail($sformatf("chal_value %h noncanonical %b, expected %h %b", chal_value, chal_noncanonical, chal_reduced, chal_flagged));
          end
        end
        if (chal_unexpected) begin
          fail("chal_unexpected for a challenge in its window");
        end
        if (active && ck_busy === 1'b1) begin
          busy_seen = 1'b1;
        end
        if (checkpoint_valid && req_ready[0]) begin
          jobs_taken++;
          if (!active) begin
            fail("checkpoint job taken with no challenge in flight");
          end
        end
        if (active && checkpoint_valid && !req_ready[0] && issue_client != 0 && cycle < issue_until) begin
          waits++;
        end
        for (int i = 0; i < CLIENTS; i++) begin
          if (req_valid[i] && req_ready[i]) begin
            issue_client = i;
            issue_until = cycle + (req_ext[i] ? ISSUE_EXT : ISSUE_BASE);
          end
        end
        if (res_valid && res_client == 3'd0) begin
          results_taken++;
          if (!active) begin
            fail("checkpoint result with no challenge in flight");
          end
        end
        if (res_valid && res_client != 3'd0) begin
          lower_results++;
        end
        if (sce_pkg::GRADE_9600 && active && (cycle == sample_edge + 1 || cycle == sample_edge + 2)
            && (lower_valid & req_ready[CLIENTS-1:1]) != '0) begin
          fail($sformatf("lower-priority job taken %0d edges after the sampling edge", cycle - sample_edge));
        end
        if (lower_valid != '0) begin
          last_lower_edge = cycle;
          if (active) begin
            contended = 1'b1;
          end
        end
      end
    end

    // REPORT
    task automatic report();
      int quiet_worst;
      int contended_worst;
      string offsets;
      string offset_waiting;
      quiet_worst = 0;
      contended_worst = 0;
      for (int code = 0; code < TABLES; code++) begin
        $display("NUM_MUL=%0d %s y: %2d cycles quiet, %2d contended (%0d, %0d updates); x: %2d quiet, %2d contended (%0d, %0d); behind lower jobs up to %0d clocks",
                 NUM_MUL, table_name(code), max_cycles[code][1][0], max_cycles[code][1][1], updates[code][1][0],
                 updates[code][1][1], max_cycles[code][0][0], max_cycles[code][0][1], updates[code][0][0],
                 updates[code][0][1], max_waits[code]);
        for (int y = 0; y < 2; y++) begin
          if (max_cycles[code][y][0] > quiet_worst) begin
            quiet_worst = max_cycles[code][y][0];
          end
          if (max_cycles[code][y][1] > contended_worst) begin
            contended_worst = max_cycles[code][y][1];
          end
          if (updates[code][y][0] == 0 || updates[code][y][1] == 0) begin
            fail($sformatf("%s %s: no update %s contention", table_name(code), y != 0 ? "y" : "x",
                           updates[code][y][0] == 0 ? "without" : "with"));
          end
        end
      end
      offsets = "";
      offset_waiting = "";
      for (int slot = 0; slot < OFFSETS; slot++) begin
        offsets = {offsets, $sformatf(" %2d", offset_cycles[slot])};
        offset_waiting = {offset_waiting, $sformatf(" %2d", offset_waits[slot])};
        if (offset_updates[slot] == 0) begin
          fail($sformatf("no y challenge with an arrival at offset %0d", FIRST_OFFSET + slot));
        end
      end
      $display("NUM_MUL=%0d y cycles by arrival offset %0d to %0d:%s", NUM_MUL, FIRST_OFFSET, FIRST_OFFSET + OFFSETS - 1, offsets);
      $display("NUM_MUL=%0d clocks behind lower jobs by arrival offset:%s", NUM_MUL, offset_waiting);
      if (jobs_total != results_total || lower_jobs != lower_results) begin
        fail($sformatf("jobs and results differ: checkpoint %0d and %0d, lower %0d and %0d",
                       jobs_total, results_total, lower_jobs, lower_results));
      end
      if (quiet_worst != PLANNED_PATH[n] || contended_worst != PLANNED_WORST[n]) begin
        fail($sformatf("planned %0d and %0d cycles not reached", PLANNED_PATH[n], PLANNED_WORST[n]));
      end
      $display("NUM_MUL=%0d worst: %0d cycles without contention, %0d with, bound %0d; %0d checkpoint jobs, %0d lower jobs",
               NUM_MUL, quiet_worst, contended_worst, bound, jobs_total, lower_jobs);
    endtask
  end

  // END OF RUN
  initial begin
    wait (finished == ARRAYS);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("challenge_bound_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == 2000 + challenges * TABLES * 120);
    $display("TEST FAIL: watchdog");
    $error("challenge_bound_tb watchdog");
    $finish;
  end

endmodule
