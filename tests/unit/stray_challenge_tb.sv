// ONE COPY: prefix, array and the four lower-priority clients
// The clients draw their gaps, kinds and operands from generators of their own, seeded alike in
// both copies, so that two copies stay in step only as long as their arrays take the same jobs.
module stray_challenge_copy
  import sce_pkg::*;
#(
  parameter int NUM_MUL = 4
) (
  input  logic                                clk,
  input  logic                                rst,
  input  int                                  cycle,
  input  logic [31:0]                         seed,

  // Challenge link and round side, driven at the falling edge
  input  logic                                chal_valid,
  input  logic [127:0]                        chal_data,
  input  logic                                beat_taken,
  input  logic [2:0]                          table_code,
  input  logic                                ck_clear,
  input  logic                                ck_y,
  input  logic [5:0]                          ck_pair,

  // Plan of the lower-priority clients, driven at the falling edge
  input  logic                                traffic,
  input  logic                                heavy,
  input  int                                  arrival_edge,
  input  int                                  arrival_client,

  // Prefix
  output logic                                chal_accept,
  output logic [127:0]                        chal_value,
  output logic                                ck_busy,
  output logic [127:0]                        ck_bl,
  output logic [127:0]                        ck_eq,
  output logic [127:0]                        ck_xr,
  output logic                                wait_challenge,
  output logic                                chal_noncanonical,
  output logic                                chal_unexpected,
  output logic                                mul_hold,

  // Array
  output logic [MUL_CLIENTS-1:0]              req_valid,
  output logic [MUL_CLIENTS-1:0]              req_ext,
  output logic [MUL_CLIENTS-1:0][127:0]       req_a,
  output logic [MUL_CLIENTS-1:0][127:0]       req_b,
  output logic [MUL_CLIENTS-1:0][7:0]         req_tag,
  output logic [MUL_CLIENTS-1:0]              req_ready,
  output logic                                res_valid,
  output logic [2:0]                          res_client,
  output logic [7:0]                          res_tag,
  output logic [127:0]                        res_data,
  output logic                                res_next_valid,
  output logic [2:0]                          res_next_client,
  output logic [7:0]                          res_next_tag
);

  localparam int CLIENTS = MUL_CLIENTS;
  localparam int ISSUE_EXT = mul_issue_clocks(NUM_MUL, 1'b1);

  logic                      checkpoint_valid;
  logic                      checkpoint_ext;
  logic [127:0]              checkpoint_a;
  logic [127:0]              checkpoint_b;
  logic [CLIENTS-1:1]        lower_valid = '0;
  logic [CLIENTS-1:1]        lower_ext = '0;
  logic [CLIENTS-1:1][127:0] lower_a = '0;
  logic [CLIENTS-1:1][127:0] lower_b = '0;
  logic [CLIENTS-1:1][7:0]   lower_tag = '0;
  logic [CLIENTS-1:1]        lower_valid_next = '0;
  logic [CLIENTS-1:1]        lower_ext_next = '0;
  logic [CLIENTS-1:1][127:0] lower_a_next = '0;
  logic [CLIENTS-1:1][127:0] lower_b_next = '0;
  logic [CLIENTS-1:1][7:0]   lower_tag_next = '0;

  always @(negedge clk) begin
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

`ifndef SCE_GRADE_9600
  assign mul_hold = 1'b0;
`endif

  // GENERATORS, xorshift64* with one state for each client
  bit [63:0] state [1:CLIENTS-1];
  int        gap [1:CLIENTS-1];

  function automatic logic [31:0] draw(input int i);
    bit [63:0] s;
    bit [63:0] product;
    s = state[i];
    s ^= s >> 12;
    s ^= s << 25;
    s ^= s >> 27;
    state[i] = s;
    product = s * 64'h2545_f491_4f6c_dd1d;
    return product[63:32];
  endfunction

  function automatic int draw_range(input int i, input int high);
    return int'(draw(i) % 32'(high + 1));
  endfunction

  function automatic logic [31:0] draw_element(input int i);
    case (draw_range(i, 9))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'h7fff_fffe;
      3: return 32'h4000_0000;
      4: return 32'h3fff_ffff;
      default: return draw(i) % 32'h7fff_ffff;
    endcase
  endfunction

  function automatic logic [127:0] draw_qm31(input int i);
    logic [31:0] c0;
    logic [31:0] c1;
    logic [31:0] c2;
    logic [31:0] c3;
    c0 = draw_element(i);
    c1 = draw_element(i);
    c2 = draw_element(i);
    c3 = draw_element(i);
    return {c3, c2, c1, c0};
  endfunction

  // LOWER-PRIORITY CLIENTS
  // Each request holds until the array takes it. Heavy traffic leaves gaps of up to an
  // extension job's issue, so that the array is rarely idle and requests wait.
  always @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i < CLIENTS; i++) begin
        state[i] = {seed, 32'(i) ^ 32'h9e37_79b9};
        gap[i] = 0;
      end
    end else begin
      for (int i = 1; i < CLIENTS; i++) begin
        if (lower_valid[i] && req_ready[i]) begin
          lower_valid_next[i] <= 1'b0;
          gap[i] = draw_range(i, heavy ? ISSUE_EXT + 1 : 4 * ISSUE_EXT + 2);
        end else if (!lower_valid[i]) begin
          if (((traffic || heavy) && gap[i] == 0) || (cycle == arrival_edge - 1 && i == arrival_client)) begin
            logic         ext;
            logic [127:0] a;
            logic [127:0] b;
            ext = draw_range(i, 2) != 0;
            a = draw_qm31(i);
            b = draw_qm31(i);
            if (!ext) begin
              b[31:0] = draw_element(i);
            end
            lower_valid_next[i] <= 1'b1;
            lower_ext_next[i] <= ext;
            lower_a_next[i] <= a;
            lower_b_next[i] <= b;
            lower_tag_next[i] <= lower_tag[i] + 8'd1;
          end else if (gap[i] > 0) begin
            gap[i]--;
          end
        end
      end
    end
  end

endmodule

module stray_challenge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint P = 64'h7fff_ffff;
  localparam int CLIENTS = sce_pkg::MUL_CLIENTS;
  localparam int FIRST_NUM_MUL = 3;
  localparam int ARRAYS = 4;
  localparam int TABLES = 5;
  localparam int HISTORY = 16;              // edges of stimulus kept for the monitor
  localparam int SLACK = 64;                // clocks a request of A may wait longer than in B
  localparam int FIRST_STRAY_EDGE = 8;      // strays start after the reset
  localparam int COPY_A = 0;                // sees the strays
  localparam int COPY_B = 1;                // the reference

  typedef enum int {
    QUIET,
    ARRIVAL,
    TRAFFIC,
    HEAVY
  } contention_t;

  typedef enum int {
    STRAY_NONE,
    STRAY_EVERY,                            // in every cycle outside the window
    STRAY_ALTERNATE,                        // in every second cycle outside the window
    STRAY_SPARSE                            // at random, one cycle in 2 to 32
  } stray_t;

  localparam int STRAY_MODES = 4;

  typedef enum int {
    E_SAME,                                 // the copies differ
    E_UNEXPECTED,                           // chal_unexpected wrong in A or B
    E_WATCHDOG,                             // a request of A waits far longer than in B
    E_REFERENCE,                            // B differs from the window or the challenge sent
    E_COVERAGE                              // the run missed a case it must reach
  } error_t;

  localparam int ERROR_KINDS = 5;

  // REFERENCE ARITHMETIC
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

  function automatic string stray_name(input int mode);
    case (mode)
      STRAY_NONE: return "none";
      STRAY_EVERY: return "every cycle";
      STRAY_ALTERNATE: return "every second cycle";
      default: return "sparse";
    endcase
  endfunction

  function automatic string error_name(input int kind);
    case (kind)
      E_SAME: return "copies differ";
      E_UNEXPECTED: return "chal_unexpected";
      E_WATCHDOG: return "watchdog";
      E_REFERENCE: return "reference";
      default: return "coverage";
    endcase
  endfunction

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

  function automatic logic [127:0] random_word();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   finished = 0;
  int   challenges = 64;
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
  end

  // TWO COPIES AT EACH LANE COUNT
  for (genvar n = 0; n < ARRAYS; n++) begin : g_array
    localparam int NUM_MUL = FIRST_NUM_MUL + n;
    localparam int ISSUE_EXT = sce_pkg::mul_issue_clocks(NUM_MUL, 1'b1);

    // Inputs of both copies, driven at the falling edge because the checkpoints sit behind clock
    // gates. Only chal_valid and chal_data differ between the copies.
    logic         chal_valid [0:1] = '{1'b0, 1'b0};
    logic [127:0] chal_data [0:1] = '{128'd0, 128'd0};
    logic         beat_taken = 1'b0;
    logic [2:0]   table_code = 3'd0;
    logic         ck_clear = 1'b0;
    logic         ck_y = 1'b0;
    logic [5:0]   ck_pair = 6'd63;
    logic         traffic_drive = 1'b0;
    logic         heavy_drive = 1'b0;
    int           arrival_edge_drive = -1;
    int           arrival_client_drive = 1;

    // Outputs of both copies
    logic                      chal_accept [0:1];
    logic [127:0]              chal_value [0:1];
    logic                      ck_busy [0:1];
    logic [127:0]              ck_bl [0:1];
    logic [127:0]              ck_eq [0:1];
    logic [127:0]              ck_xr [0:1];
    logic                      wait_challenge [0:1];
    logic                      chal_noncanonical [0:1];
    logic                      chal_unexpected [0:1];
    logic                      mul_hold [0:1];
    logic [CLIENTS-1:0]        req_valid [0:1];
    logic [CLIENTS-1:0]        req_ext [0:1];
    logic [CLIENTS-1:0][127:0] req_a [0:1];
    logic [CLIENTS-1:0][127:0] req_b [0:1];
    logic [CLIENTS-1:0][7:0]   req_tag [0:1];
    logic [CLIENTS-1:0]        req_ready [0:1];
    logic                      res_valid [0:1];
    logic [2:0]                res_client [0:1];
    logic [7:0]                res_tag [0:1];
    logic [127:0]              res_data [0:1];
    logic                      res_next_valid [0:1];
    logic [2:0]                res_next_client [0:1];
    logic [7:0]                res_next_tag [0:1];

    for (genvar k = 0; k < 2; k++) begin : g_copy
      stray_challenge_copy #(
        .NUM_MUL (NUM_MUL)
      ) u_copy (
        .clk               (clk),
        .rst               (rst),
        .cycle             (cycle),
        .seed              (32'h5ce0_0000 + 32'(NUM_MUL)),
        .chal_valid        (chal_valid[k]),
        .chal_data         (chal_data[k]),
        .beat_taken        (beat_taken),
        .table_code        (table_code),
        .ck_clear          (ck_clear),
        .ck_y              (ck_y),
        .ck_pair           (ck_pair),
        .traffic           (traffic_drive),
        .heavy             (heavy_drive),
        .arrival_edge      (arrival_edge_drive),
        .arrival_client    (arrival_client_drive),
        .chal_accept       (chal_accept[k]),
        .chal_value        (chal_value[k]),
        .ck_busy           (ck_busy[k]),
        .ck_bl             (ck_bl[k]),
        .ck_eq             (ck_eq[k]),
        .ck_xr             (ck_xr[k]),
        .wait_challenge    (wait_challenge[k]),
        .chal_noncanonical (chal_noncanonical[k]),
        .chal_unexpected   (chal_unexpected[k]),
        .mul_hold          (mul_hold[k]),
        .req_valid         (req_valid[k]),
        .req_ext           (req_ext[k]),
        .req_a             (req_a[k]),
        .req_b             (req_b[k]),
        .req_tag           (req_tag[k]),
        .req_ready         (req_ready[k]),
        .res_valid         (res_valid[k]),
        .res_client        (res_client[k]),
        .res_tag           (res_tag[k]),
        .res_data          (res_data[k]),
        .res_next_valid    (res_next_valid[k]),
        .res_next_client   (res_next_client[k]),
        .res_next_tag      (res_next_tag[k])
      );
    end

    // ROUND SIDE AND PLAN
    // Written at the rising edge by the round side, applied at the next falling edge. The window of
    // the current challenge runs from its beat edge to its sampling edge.
    logic         beat_taken_next = 1'b0;
    logic [2:0]   table_code_next = 3'd0;
    logic         ck_clear_next = 1'b0;
    logic         ck_y_next = 1'b0;
    logic [5:0]   ck_pair_next = 6'd63;
    logic         real_next = 1'b0;         // a real challenge at the next edge
    logic [127:0] real_data_next = '0;
    bit           traffic = 1'b0;
    bit           heavy = 1'b0;
    int           arrival_edge = -1;
    int           arrival_client = 1;
    int           window_beat = -100;
    int           window_sample = -100;
    stray_t       stray_mode = STRAY_NONE;
    int           stray_parity = 0;
    int           stray_rate = 2;
    bit           strays_on = 1'b0;

    // History of the stimulus, by sampling edge
    bit           stray_at [0:HISTORY-1] = '{default: 1'b0};
    bit           real_at [0:HISTORY-1] = '{default: 1'b0};
    bit           window_at [0:HISTORY-1] = '{default: 1'b0};
    int           mode_at [0:HISTORY-1] = '{default: 0};
    logic [127:0] data_at [0:HISTORY-1];

    // Counts of the stimulus
    int           strays [0:STRAY_MODES-1] = '{default: 0};
    int           stray_waits [0:STRAY_MODES-1] = '{default: 0};
    int           stray_takes [0:STRAY_MODES-1] = '{default: 0};
    int           lower_jobs_a [0:STRAY_MODES-1] = '{default: 0};
    int           strays_before_beat = 0;
    int           strays_before_real = 0;
    int           strays_after_real = 0;
    int           reals = 0;
    bit           last_stray = 1'b0;
    bit           last_real = 1'b0;

    // The falling edge: stimulus for the next rising edge, which is edge `cycle'
    always @(negedge clk) begin
      int       sample;
      bit       in_window;
      bit       stray;
      logic [127:0] junk_a;
      logic [127:0] junk_b;
      sample = cycle;
      in_window = sample >= window_beat && sample <= window_sample;
      stray = 1'b0;
      if (strays_on && !in_window && sample >= FIRST_STRAY_EDGE) begin
        case (stray_mode)
          STRAY_EVERY: stray = 1'b1;
          STRAY_ALTERNATE: stray = sample % 2 == stray_parity;
          STRAY_SPARSE: stray = $urandom_range(0, stray_rate - 1) == 0;
          default: stray = 1'b0;
        endcase
      end
      if (real_next && !in_window) begin
        fail(E_REFERENCE, $sformatf("testbench: real challenge at edge %0d outside its window %0d to %0d",
                                    sample, window_beat, window_sample));
      end

      // Junk data while chal_valid is low differs between the copies, once the reset has loaded
      // chal_value from it.
      junk_a = random_word();
      junk_b = (sample < FIRST_STRAY_EDGE) ? junk_a : random_word();
      chal_valid[COPY_B] <= real_next;
      chal_data[COPY_B] <= real_next ? real_data_next : junk_b;
      chal_valid[COPY_A] <= real_next || stray;
      chal_data[COPY_A] <= real_next ? real_data_next : stray ? random_challenge() : junk_a;
      beat_taken <= beat_taken_next;
      table_code <= table_code_next;
      ck_clear <= ck_clear_next;
      ck_y <= ck_y_next;
      ck_pair <= ck_pair_next;
      traffic_drive <= traffic;
      heavy_drive <= heavy;
      arrival_edge_drive <= arrival_edge;
      arrival_client_drive <= arrival_client;

      stray_at[sample % HISTORY] = stray;
      real_at[sample % HISTORY] = real_next;
      window_at[sample % HISTORY] = in_window;
      mode_at[sample % HISTORY] = int'(stray_mode);
      data_at[sample % HISTORY] = real_data_next;
      if (stray) begin
        strays[stray_mode]++;
        if (sample == window_beat - 1) begin
          strays_before_beat++;
        end
        if (last_real) begin
          strays_after_real++;
        end
      end
      if (real_next) begin
        reals++;
        if (last_stray) begin
          strays_before_real++;
        end
      end
      last_stray = stray;
      last_real = real_next;
    end

    // One beat and its challenge. The beat is taken at edge beat, the challenge is sampled at edge
    // sample, and the round side then waits for ck_busy of B to fall and lingers.
    task automatic run_challenge(input int index);
      contention_t  mode;
      int           gap;
      int           delay;
      int           beat;
      int           sample;
      int           move;
      int           linger;
      bit           long_phase;
      logic [127:0] value;

      // Strays of one kind for the whole challenge. Every sixteenth challenge is followed by a
      // long phase of heavy traffic with strays in every cycle or every second one.
      long_phase = index % 16 == 15;
      strays_on = 1'b1;
      if (long_phase) begin
        stray_mode = (index / 16) % 2 == 0 ? STRAY_EVERY : STRAY_ALTERNATE;
      end else begin
        case ($urandom_range(0, 7))
          0: stray_mode = STRAY_NONE;
          1, 2, 3: stray_mode = STRAY_EVERY;
          4, 5: stray_mode = STRAY_ALTERNATE;
          default: stray_mode = STRAY_SPARSE;
        endcase
      end
      stray_parity = $urandom_range(0, 1);
      stray_rate = 2 << $urandom_range(0, 4);

      case ($urandom_range(0, 4))
        0: mode = QUIET;
        1, 2: mode = ARRIVAL;
        3: mode = TRAFFIC;
        default: mode = HEAVY;
      endcase
      if (long_phase) begin
        mode = HEAVY;
      end

      // An arrival or a quiet challenge starts with the array idle
      traffic = mode == TRAFFIC;
      heavy = mode == HEAVY;
      if (mode == QUIET || mode == ARRIVAL) begin
        @(posedge clk);
        while (req_valid[COPY_B][CLIENTS-1:1] != '0 || cycle <= arrival_edge) begin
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
        int offset;
        offset = $urandom_range(0, 16) - 8;
        if (sample + offset < cycle + 2) begin
          int shift;
          shift = cycle + 2 - sample - offset;
          beat += shift;
          sample += shift;
        end
        arrival_edge = sample + offset;
        arrival_client = $urandom_range(1, CLIENTS - 1);
      end
      window_beat = beat;
      window_sample = sample;
      value = random_challenge();
      move = sample + 2 + $urandom_range(0, 10);

      // Beat and challenge
      while (cycle <= sample + 1) begin
        beat_taken_next <= cycle == beat;
        real_next <= cycle == sample - 1;
        real_data_next <= (cycle == sample - 1) ? value : '0;
        @(posedge clk);
      end

      // The round side moves on once the challenge is accepted, as the accumulator does
      while (!(cycle >= sample + 3 && !ck_busy[COPY_B]) && cycle < sample + 100) begin
        if (cycle == move) begin
          ck_y_next <= !ck_y;
          ck_pair_next <= 6'($urandom_range(0, 63));
        end
        table_code_next <= 3'($urandom_range(0, 4));
        @(posedge clk);
      end

      linger = long_phase ? 200 : ($urandom_range(0, 3) == 0) ? $urandom_range(0, 40) : 0;
      repeat (linger) @(posedge clk);
    endtask

    initial begin
      int index;
      index = 0;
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
              run_challenge(index);
              index++;
              count++;
            end
          end
        end
      end

      // Drain: no more strays or requests, and both copies' clients idle
      strays_on = 1'b0;
      traffic = 1'b0;
      heavy = 1'b0;
      repeat (2) @(posedge clk);
      for (int wait_cycles = 0; wait_cycles < 4000; wait_cycles++) begin
        if (req_valid[COPY_A][CLIENTS-1:1] == '0 && req_valid[COPY_B][CLIENTS-1:1] == '0) begin
          break;
        end
        @(posedge clk);
      end
      repeat (40) @(posedge clk);
      wait (finished == n);
      report();
      finished++;
    end

    // MONITOR
    int     errors_here = 0;
    int     errors_of [0:ERROR_KINDS-1] = '{default: 0};
    int     first_error_edge [0:ERROR_KINDS-1] = '{default: -1};
    int     unexpected_a = 0;
    int     unexpected_b = 0;
    int     accepts_b = 0;
    bit     broken = 1'b0;
    int     pending_since [0:1][1:CLIENTS-1];
    int     jobs [0:1][1:CLIENTS-1];
    int     waits_b [1:CLIENTS-1][$];
    bit     overdue [1:CLIENTS-1];
    int     longest_wait [0:1] = '{0, 0};
    int     results_lower [0:1] = '{0, 0};

    initial begin
      for (int k = 0; k < 2; k++) begin
        for (int i = 1; i < CLIENTS; i++) begin
          pending_since[k][i] = -1;
          jobs[k][i] = 0;
        end
      end
      for (int i = 1; i < CLIENTS; i++) begin
        overdue[i] = 1'b0;
      end
    end

    function automatic void fail(input error_t kind, input string message);
      errors++;
      errors_here++;
      errors_of[kind]++;
      if (first_error_edge[kind] < 0) begin
        first_error_edge[kind] = cycle;
      end
      if (errors_of[kind] <= 6) begin
        $display("ERROR NUM_MUL=%0d edge %0d: %s", NUM_MUL, cycle, message);
      end
    endfunction

    function automatic void same(input string name, input logic [127:0] a, input logic [127:0] b);
      if (a !== b) begin
        fail(E_SAME, $sformatf("%s differs, A %0h, B %0h (strays %s)", name, a, b,
                               stray_name(mode_at[(cycle + HISTORY - 1) % HISTORY])));
      end
    endfunction

    always @(posedge clk) begin
      if (!rst) begin
        int  e;
        int  mode_1;
        int  mode_2;
        bit  near_stray;
        bit  expected;
        e = cycle;
        mode_1 = mode_at[(e + HISTORY - 1) % HISTORY];
        mode_2 = mode_at[(e + HISTORY - 2) % HISTORY];

        // The copies alike: prefix outputs but chal_unexpected, and every port of the array
        same("chal_accept", 128'(chal_accept[COPY_A]), 128'(chal_accept[COPY_B]));
        same("chal_value", chal_value[COPY_A], chal_value[COPY_B]);
        same("chal_noncanonical", 128'(chal_noncanonical[COPY_A]), 128'(chal_noncanonical[COPY_B]));
        same("ck_busy", 128'(ck_busy[COPY_A]), 128'(ck_busy[COPY_B]));
        same("ck_bl", ck_bl[COPY_A], ck_bl[COPY_B]);
        same("ck_eq", ck_eq[COPY_A], ck_eq[COPY_B]);
        same("ck_xr", ck_xr[COPY_A], ck_xr[COPY_B]);
        same("wait_challenge", 128'(wait_challenge[COPY_A]), 128'(wait_challenge[COPY_B]));
        same("mul_hold", 128'(mul_hold[COPY_A]), 128'(mul_hold[COPY_B]));
        same("req_valid", 128'(req_valid[COPY_A]), 128'(req_valid[COPY_B]));
        same("req_ready", 128'(req_ready[COPY_A]), 128'(req_ready[COPY_B]));
        same("req_ext", 128'(req_ext[COPY_A]), 128'(req_ext[COPY_B]));
        for (int i = 0; i < CLIENTS; i++) begin
          same($sformatf("req_a[%0d]", i), req_a[COPY_A][i], req_a[COPY_B][i]);
          same($sformatf("req_b[%0d]", i), req_b[COPY_A][i], req_b[COPY_B][i]);
          same($sformatf("req_tag[%0d]", i), 128'(req_tag[COPY_A][i]), 128'(req_tag[COPY_B][i]));
        end
        same("res_valid", 128'(res_valid[COPY_A]), 128'(res_valid[COPY_B]));
        same("res_client", 128'(res_client[COPY_A]), 128'(res_client[COPY_B]));
        same("res_tag", 128'(res_tag[COPY_A]), 128'(res_tag[COPY_B]));
        same("res_data", res_data[COPY_A], res_data[COPY_B]);
        same("res_next_valid", 128'(res_next_valid[COPY_A]), 128'(res_next_valid[COPY_B]));
        same("res_next_client", 128'(res_next_client[COPY_A]), 128'(res_next_client[COPY_B]));
        same("res_next_tag", 128'(res_next_tag[COPY_A]), 128'(res_next_tag[COPY_B]));

        // chal_unexpected follows a stray sampled at edge e - 3, in A only
        expected = stray_at[(e + HISTORY - 3) % HISTORY];
        if (expected && break_expected && !broken) begin
          broken = 1'b1;
          expected = 1'b0;
        end
        if (chal_unexpected[COPY_A] !== expected) begin
          fail(E_UNEXPECTED, $sformatf("chal_unexpected of A %b, expected %b for edge %0d", chal_unexpected[COPY_A],
                                       expected, e - 3));
        end
        if (chal_unexpected[COPY_B] !== 1'b0) begin
          fail(E_UNEXPECTED, $sformatf("chal_unexpected of B %b with no stray", chal_unexpected[COPY_B]));
        end
        if (chal_unexpected[COPY_A] === 1'b1) begin
          unexpected_a++;
        end
        if (chal_unexpected[COPY_B] === 1'b1) begin
          unexpected_b++;
        end

        // B against the stimulus: its window is the planned one, it accepts each real challenge
        // and only those, with the value sent
        if (wait_challenge[COPY_B] !== window_at[(e + HISTORY - 2) % HISTORY]) begin
          fail(E_REFERENCE, $sformatf("wait_challenge of B %b, the window of edge %0d is %b", wait_challenge[COPY_B],
                                      e - 2, window_at[(e + HISTORY - 2) % HISTORY]));
        end
        if (chal_accept[COPY_B] !== real_at[(e + HISTORY - 3) % HISTORY]) begin
          fail(E_REFERENCE, $sformatf("chal_accept of B %b, a challenge at edge %0d %b", chal_accept[COPY_B],
                                      e - 3, real_at[(e + HISTORY - 3) % HISTORY]));
        end
        if (chal_accept[COPY_B] === 1'b1) begin
          logic [127:0] raw;
          raw = data_at[(e + HISTORY - 3) % HISTORY];
          accepts_b++;
          if (chal_value[COPY_B] !== qm31_reduce(raw) || chal_noncanonical[COPY_B] !== qm31_noncanonical(raw)) begin
            fail(E_REFERENCE, $sformatf("chal_value of B %h noncanonical %b, expected %h %b", chal_value[COPY_B],
                                        chal_noncanonical[COPY_B], qm31_reduce(raw), qm31_noncanonical(raw)));
          end
        end

        // Lower-priority requests: when each began, and how long it waited
        for (int k = 0; k < 2; k++) begin
          for (int i = 1; i < CLIENTS; i++) begin
            if (req_valid[k][i] === 1'b1) begin
              if (pending_since[k][i] < 0) begin
                pending_since[k][i] = e;
              end
              if (req_ready[k][i] === 1'b1) begin
                int waited;
                waited = e - pending_since[k][i];
                if (k == COPY_B) begin
                  waits_b[i].push_back(waited);
                end else begin
                  overdue[i] = 1'b0;
                  lower_jobs_a[mode_1]++;
                end
                if (waited > longest_wait[k]) begin
                  longest_wait[k] = waited;
                end
                jobs[k][i]++;
                pending_since[k][i] = -1;
              end
            end
          end
          if (res_valid[k] === 1'b1 && res_client[k] != 3'd0) begin
            results_lower[k]++;
          end
        end

        // Watchdog: a request of A that waits SLACK clocks longer than the same job did in B, or than
        // B's request for it has waited so far
        for (int i = 1; i < CLIENTS; i++) begin
          if (pending_since[COPY_A][i] >= 0 && !overdue[i]) begin
            int waited_a;
            int waited_b;
            int job;
            waited_a = e - pending_since[COPY_A][i];
            job = jobs[COPY_A][i];
            if (job < jobs[COPY_B][i]) begin
              waited_b = waits_b[i][job];
            end else if (job == jobs[COPY_B][i] && pending_since[COPY_B][i] >= 0) begin
              waited_b = e - pending_since[COPY_B][i];
            end else begin
              waited_b = waited_a;
            end
            if (waited_a > waited_b + SLACK) begin
              overdue[i] = 1'b1;
              fail(E_WATCHDOG, $sformatf("client %0d job %0d has waited %0d clocks in A, %0d in B (strays %s)",
                                         i, job, waited_a, waited_b, stray_name(mode_1)));
            end
          end
        end

        // Strays sampled at the two edges before this one, while lower requests wait in B or B takes one:
        // the clocks that a hold for a stray would take from the lower-priority clients
        near_stray = stray_at[(e + HISTORY - 1) % HISTORY] || stray_at[(e + HISTORY - 2) % HISTORY];
        if (near_stray && req_valid[COPY_B][CLIENTS-1:1] != '0) begin
          stray_waits[stray_at[(e + HISTORY - 1) % HISTORY] ? mode_1 : mode_2]++;
          if ((req_valid[COPY_B][CLIENTS-1:1] & req_ready[COPY_B][CLIENTS-1:1]) != '0) begin
            stray_takes[stray_at[(e + HISTORY - 1) % HISTORY] ? mode_1 : mode_2]++;
          end
        end
      end
    end

    // REPORT
    task automatic report();
      int total_strays;
      total_strays = 0;
      for (int mode = STRAY_EVERY; mode < STRAY_MODES; mode++) begin
        total_strays += strays[mode];
        $display("NUM_MUL=%0d strays %s: %0d, at %0d edges with lower requests waiting in B, %0d of them taking one; %0d lower jobs taken in A",
                 NUM_MUL, stray_name(mode), strays[mode], stray_waits[mode], stray_takes[mode], lower_jobs_a[mode]);
        if (strays[mode] < 100 || stray_takes[mode] < 10 || lower_jobs_a[mode] < 10) begin
          fail(E_COVERAGE, $sformatf("strays %s: too few strays, takes beside them or lower jobs", stray_name(mode)));
        end
      end
      $display("NUM_MUL=%0d %0d real challenges, %0d accepted by B; strays at the edge before a beat %0d, before a real challenge %0d, after one %0d",
               NUM_MUL, reals, accepts_b, strays_before_beat, strays_before_real, strays_after_real);
      if (strays_before_beat < 10 || strays_before_real < 10 || strays_after_real < 10) begin
        fail(E_COVERAGE, "too few strays beside the window");
      end
      if (accepts_b != reals) begin
        fail(E_REFERENCE, $sformatf("%0d real challenges, %0d accepted", reals, accepts_b));
      end
      if (unexpected_a != total_strays || unexpected_b != 0) begin
        fail(E_UNEXPECTED, $sformatf("chal_unexpected pulses: A %0d for %0d strays, B %0d", unexpected_a, total_strays,
                                     unexpected_b));
      end
      for (int i = 1; i < CLIENTS; i++) begin
        if (jobs[COPY_A][i] != jobs[COPY_B][i]) begin
          fail(E_SAME, $sformatf("client %0d: %0d jobs taken in A, %0d in B", i, jobs[COPY_A][i], jobs[COPY_B][i]));
        end
      end
      if (results_lower[COPY_A] != results_lower[COPY_B]) begin
        fail(E_SAME, $sformatf("lower results: %0d in A, %0d in B", results_lower[COPY_A], results_lower[COPY_B]));
      end
      $display("NUM_MUL=%0d lower jobs: A %0d, B %0d; longest wait: A %0d, B %0d clocks; %0d errors",
               NUM_MUL, jobs[COPY_A][1] + jobs[COPY_A][2] + jobs[COPY_A][3] + jobs[COPY_A][4],
               jobs[COPY_B][1] + jobs[COPY_B][2] + jobs[COPY_B][3] + jobs[COPY_B][4],
               longest_wait[COPY_A], longest_wait[COPY_B], errors_here);
      for (int kind = 0; kind < ERROR_KINDS; kind++) begin
        if (errors_of[kind] != 0) begin
          $display("NUM_MUL=%0d %0d errors of kind %s, the first at edge %0d", NUM_MUL, errors_of[kind],
                   error_name(kind), first_error_edge[kind]);
        end
      end
    endtask
  end

  // END OF RUN
  initial begin
    wait (finished == ARRAYS);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("stray_challenge_tb failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    wait (cycle == 20000 + challenges * TABLES * 400);
    $display("TEST FAIL: watchdog");
    $error("stray_challenge_tb watchdog");
    $finish;
  end

endmodule
