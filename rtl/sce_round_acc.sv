// Round side of a pass: binds, round sums, expanding table, round and claim beats.
module sce_round_acc
  import sce_pkg::*;
#(
  parameter int NUM_MUL = 4
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_early,
  input  logic                    scan_en,

  // PHASE CONTROL
  input  logic                    phase_start,
  input  logic [2:0]              phase_table,
  input  logic [3:0]              phase_index,
  input  logic                    phase_last,
  input  logic                    phase_bank,
  output logic                    phase_done,
  output logic                    claim_taken,

  // SUFFIX STORE
  output logic                    store_bank,
  output logic [3:0]              store_req,
  output logic [3:0]              store_we,
  output logic [3:0][7:0]         store_addr,
  output logic [3:0][127:0]       store_wdata,
  input  logic [3:0][127:0]       store_rdata,

  // CHECKPOINTS
  input  logic                    chal_accept,
  input  qm31_t                   chal_value,
  input  logic                    ck_busy,
  input  qm31_t                   ck_bl,
  input  qm31_t                   ck_eq,
  input  qm31_t                   ck_xr,
  output logic                    ck_clear,
  output logic                    ck_y,
  output logic [5:0]              ck_pair,
  output logic                    beat_taken,     // a round beat was taken at the last edge

  // MULTIPLIER ARRAY
  output logic                    bind_valid,
  output logic                    table_valid,
  output qm31_t                   job_a,
  output qm31_t                   job_b,
  input  logic                    bind_ready,
  input  logic                    table_ready,
  output logic                    term_valid,
  output qm31_t                   term_a,
  output qm31_t                   term_b,
  output logic                    term_tag,
  input  logic                    term_ready,
  input  logic                    res_valid,
  input  logic [MUL_CLIENT_W-1:0] res_client,
  input  logic                    res_tag,        // g(0) or g(2) for a round product
  input  qm31_t                   res_data,
  input  logic                    res_next_valid,  // the next clock's result, for a registered valid
  input  logic [MUL_CLIENT_W-1:0] res_next_client,
  input  logic                    res_next_tag,

  // ROUND OUTPUT
  output logic                    rnd_valid,
  output logic [255:0]            rnd_data,
  input  logic                    rnd_ready
);

  localparam int SLOTS = 4;                 // bind and table jobs from first read to result
  localparam int QUEUE = 3;                 // bind and table jobs from first read to acceptance
  localparam qm31_t ONE = 128'd1;
  localparam int RELEASE = mul_job_clocks(NUM_MUL, 1'b1) - 5;  // acceptance to slot release, less one

  function automatic qm31_t qm31_rot(input qm31_t a, input logic [4:0] k);
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_mul_pow2(a[32*c +: 32], k);
    end
    return result;
  endfunction

  function automatic logic [7:0] table_base(input logic [3:0] generation);  // first address of an E generation
    if (generation <= 4'd4) begin
      return 8'd0 - (8'd1 << generation);
    end
    return 8'd1 << (generation - 4'd1);
  endfunction

  // STATE
  typedef enum logic [2:0] {
    S_IDLE,
    S_SUM,
    S_TERMS,
    S_BEAT,
    S_WAIT,
    S_BIND,
    S_TABLE
  } state_t;

  typedef enum logic [1:0] {
    M_SUM,
    M_BIND,
    M_TABLE
  } mode_t;

  state_t      state;
  logic [2:0]  table_code;
  logic [3:0]  phase;
  logic        last;
  logic        bank;
  logic [3:0]  round;                       // 0 to 7, and 8 for the claim
  logic        chal_pending;

  logic        bitwise;
  logic        is_eq;
  logic        is_ltu;
  logic [1:0]  second_array;                // array bound beside A_0
  logic [1:0]  sum_array [0:1];             // free arrays that keep the round sums of lanes 0 and 1
  logic        sum_both;
  logic        bind_both;

  assign bitwise = table_code < 3'd3;
  assign is_eq = table_code == 3'd3;
  assign is_ltu = table_code == 3'd4;
`ifdef SCE_GRADE_9600
  // The table's arrays are registered a clock behind the table code, which is loaded at the phase
  // start, two clocks ahead of the engine's first read. They select the store requests.
  always_ff @(posedge clk) begin
    second_array <= bitwise ? 2'd1 : (is_ltu ? 2'd2 : 2'd3);
    sum_array[0] <= is_ltu ? 2'd3 : 2'd2;
    sum_array[1] <= bitwise ? 2'd3 : 2'd1;
  end
`else
  assign second_array = bitwise ? 2'd1 : (is_ltu ? 2'd2 : 2'd3);
  assign sum_array[0] = is_ltu ? 2'd3 : 2'd2;
  assign sum_array[1] = bitwise ? 2'd3 : 2'd1;
`endif
  assign sum_both = !is_eq;
  assign bind_both = !is_eq || last;

  // Pair of the round and rotation amounts
  logic [5:0]  pair;
  logic [5:0]  low_pair;
  logic [4:0]  pair_shift;
  logic [4:0]  low_shift;

  assign pair = 6'd63 - {phase, 2'b00} - {4'd0, round[2:1]};
  assign low_pair = 6'd60 - {phase, 2'b00};
  assign pair_shift = (pair >= 6'd62) ? 5'(pair - 6'd62) : (pair >= 6'd31) ? 5'(pair - 6'd31) : pair[4:0];
  assign low_shift = (low_pair >= 6'd31) ? 5'(low_pair - 6'd31) : low_pair[4:0];

  assign ck_y = round[0];
  assign ck_pair = pair;
  assign store_bank = bank;

  // DATAPATH CLOCK
  logic active;
  logic data_clk;

  assign active = rst || phase_start || (state != S_IDLE);

  sce_clock_gate u_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // JOB ENGINE
  // One engine reads the store for the round-0 sums, the binds and the expanding table.
  // Bind and table jobs pass through the multiplier, so their first operand waits in a ring
  // slot and their multiplier operand in a short queue. Results return in job order, so
  // a job's number gives its slot and its address. The result comes a fixed time after
  // acceptance, so a slot is released four clocks before it, and a job reading then writes
  // the slot only after the result has used it.
  logic        eng_busy;
  mode_t       eng_mode;
  logic [2:0]  eng_round;                   // round of a bind, source generation of a table step
  logic [9:0]  eng_jobs;
  logic        eng_both;
  logic        eng_start;
  mode_t       eng_start_mode;
  logic        eng_drained;
  logic        eng_finished;

  logic [9:0]  rd_job;
  logic        rd_hi;
  logic [2:0]  inflight;
  logic [RELEASE:0] release_pipe;
  logic [1:0]  pre_count;
  logic [9:0]  wr_job;

  logic [1:0]  rd_k;
  logic [7:0]  rd_e;
  logic [7:0]  rd_addr;
  logic [1:0]  rd_lane;
  logic        rd_store;
  logic        rd_new_job;
  logic        rd_go;
  logic [3:0]  write_lanes;

  assign rd_k = eng_both ? (rd_job[0] ? second_array : 2'd0) : second_array;
  assign rd_e = eng_both ? rd_job[8:1] : rd_job[7:0];
  assign rd_new_job = (eng_mode != M_SUM) && !rd_hi;

  always_comb begin
    rd_addr = rd_e;
    rd_lane = rd_k;
    rd_store = 1'b1;
`ifdef SCE_GRADE_9600
    // The offset stays below the lowest set bit of the base, so an OR stands in for the adder.
    if (eng_mode == M_BIND && rd_hi) begin
      rd_addr = rd_e | (8'd128 >> eng_round);
    end
    if (eng_mode == M_TABLE) begin
      rd_addr = table_base({1'b0, eng_round}) | {1'b0, rd_e[7:1]};
`else
    if (eng_mode == M_BIND && rd_hi) begin
      rd_addr = rd_e + (8'd128 >> eng_round);
    end
    if (eng_mode == M_TABLE) begin
      rd_addr = table_base({1'b0, eng_round}) + {1'b0, rd_e[7:1]};
`endif
      rd_lane = {1'b0, rd_e[0]};
      rd_store = eng_round != 3'd0;
    end
  end

  assign rd_go = eng_busy
      && (rd_job != eng_jobs)
      && (!rd_new_job || ((inflight < 3'(SLOTS)) && (pre_count < 2'(QUEUE))))
      && !write_lanes[rd_lane];

  // Read pipeline, aligned with the store's registered read data
  typedef enum logic [2:0] {
    R_SUM,
    R_LOW,
    R_HIGH,
    R_TABLE,
    R_TERM
  } read_kind_t;

  logic             term_read;
  logic [1:0]       term_read_lane;
  logic [7:0]       term_read_addr;
  logic             read_any;
  read_kind_t       rd_kind;
  logic [2:0]       rp_valid;
  read_kind_t       rp_kind [0:2];
  logic             rp_one [0:2];
  logic [1:0]       rp_lane [0:2];
  logic [1:0]       rp_k [0:2];
  logic [7:0]       rp_e [0:2];
  logic [1:0]       rp_tag [0:2];

  assign read_any = rd_go || term_read;

  always_comb begin
    if (term_read) begin
      rd_kind = R_TERM;
    end else begin
      case (eng_mode)
        M_SUM:   rd_kind = R_SUM;
        M_BIND:  rd_kind = rd_hi ? R_HIGH : R_LOW;
        default: rd_kind = R_TABLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rp_valid <= '0;
    end else begin
      rp_valid <= {rp_valid[1:0], read_any};
    end
  end

  always_ff @(posedge data_clk) begin
    rp_kind[0] <= rd_kind;
    rp_one[0] <= !rd_store && !term_read;
    rp_lane[0] <= term_read ? term_read_lane : rd_lane;
    rp_k[0] <= rd_k;
    rp_e[0] <= rd_e;
    rp_tag[0] <= rd_job[1:0];
    for (int s = 1; s < 3; s++) begin
      rp_kind[s] <= rp_kind[s-1];
      rp_one[s] <= rp_one[s-1];
      rp_lane[s] <= rp_lane[s-1];
      rp_k[s] <= rp_k[s-1];
      rp_e[s] <= rp_e[s-1];
      rp_tag[s] <= rp_tag[s-1];
    end
  end

  // Read value stage
  logic        rv_valid;
  read_kind_t  rv_kind;
  logic [1:0]  rv_tag;
  qm31_t       rv_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      rv_valid <= 1'b0;
    end else begin
      rv_valid <= rp_valid[2];
    end
  end

`ifdef SCE_GRADE_9600
  // The read word's mux takes one-hot selects, registered with the stage before, a copy for each
  // limb, since the store's read data arrives late from the south row.
  logic [3:0][3:0] rv_pick;
  logic            rv_one;
  logic [3:0]      rv_onehot;                // checks only
  qm31_t           rv_next;

  always_ff @(posedge data_clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        rv_pick[c][k] <= !rp_one[1] && rp_lane[1] == 2'(k);
      end
    end
    rv_one <= rp_one[1];
  end

  always_comb begin
    rv_next = {127'd0, rv_one};
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < 4; k++) begin
        rv_next[32*c +: 32] |= {32{rv_pick[c][k]}} & store_rdata[k][32*c +: 32];
      end
    end
  end

  // The fold takes a copy of the read word of its own, since the word also fans out to the ring,
  // the queue and the write stage across the accumulator.
  qm31_t           rv_fold;

  always_ff @(posedge data_clk) begin
    rv_kind <= rp_kind[2];
    rv_tag <= rp_tag[2];
    rv_data <= rv_next;
    rv_fold <= rv_next;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rv_onehot[k] = !rp_one[2] && rp_lane[2] == 2'(k);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && rp_valid[2]) begin
      assert (rv_pick == {4{rv_onehot}} && rv_one == rp_one[2])
        else $error("round accumulator: read data select differs from the read stage");
    end
  end
`else
  always_ff @(posedge data_clk) begin
    rv_kind <= rp_kind[2];
    rv_tag <= rp_tag[2];
    rv_data <= rp_one[2] ? ONE : store_rdata[rp_lane[2]];
  end
`endif

  // Ring of first operands, one clock gate for each slot
  qm31_t       ring [0:SLOTS-1];
  logic        ring_load;

  assign ring_load = rv_valid && (rv_kind == R_LOW || rv_kind == R_TABLE);

  for (genvar s = 0; s < SLOTS; s++) begin : g_ring
    logic  slot_clk;
    qm31_t value;
    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (ring_load && rv_tag == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );
    always_ff @(posedge slot_clk) begin
      value <= rv_data;
    end
    assign ring[s] = value;
  end

  // Queue toward the multiplier: the bind difference A[e + h] - A[e], or the table entry
  qm31_t       fold_value;
  logic        fold_diff_out;               // the folded value is a bind difference
  logic        fold_mode_lane_out;          // the folded value belongs to lane 1
  qm31_t       queue [0:QUEUE-1];           // entry 0 is the head
  logic [1:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  queue_slot;                  // entry that takes a pushed value
  qm31_t       queue_in;

  assign queue_push = (rv_valid && rv_kind == R_TABLE) || fold_diff_out;
  assign queue_in = (eng_mode == M_TABLE) ? rv_data : fold_value;
  assign queue_slot = queue_count - 2'(queue_pop);

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    logic  entry_clk;
    logic  take;
    qm31_t value;

    assign take = queue_push && queue_slot == 2'(q);

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || take || (queue_pop && 2'(q) < queue_count)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (q == QUEUE - 1) begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= queue_in;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk) begin
        value <= take ? queue_in : queue[q+1];
      end
    end

    assign queue[q] = value;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(queue_push) - 2'(queue_pop);
    end
  end

`ifdef SCE_GRADE_9600
  // The requests leave from flops, set from the next queue count and mode. The operand muxes take
  // the mode from a copy for each limb a clock behind, since a stream's queue fills only after its
  // first reads.
  logic [1:0]  queue_count_next;
  mode_t       queue_mode_next;
  logic [3:0]  job_bind;

  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);
  assign queue_mode_next = eng_start ? eng_start_mode : eng_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      bind_valid <= 1'b0;
      table_valid <= 1'b0;
    end else begin
      bind_valid <= (queue_count_next != 2'd0) && (queue_mode_next == M_BIND);
      table_valid <= (queue_count_next != 2'd0) && (queue_mode_next == M_TABLE);
    end
    job_bind <= {4{eng_mode == M_BIND}};
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      job_a[32*c +: 32] = job_bind[c] ? chal_value[32*c +: 32] : queue[0][32*c +: 32];
      job_b[32*c +: 32] = job_bind[c] ? queue[0][32*c +: 32] : chal_value[32*c +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bind_valid == ((queue_count != 2'd0) && (eng_mode == M_BIND))
              && table_valid == ((queue_count != 2'd0) && (eng_mode == M_TABLE))
              && (!(bind_valid || table_valid) || job_bind == {4{eng_mode == M_BIND}}))
        else $error("round accumulator: bind or table request differs from the queue and mode");
    end
  end
`else
  assign bind_valid = (queue_count != 2'd0) && (eng_mode == M_BIND);
  assign table_valid = (queue_count != 2'd0) && (eng_mode == M_TABLE);
  assign job_a = (eng_mode == M_BIND) ? chal_value : queue[0];
  assign job_b = (eng_mode == M_BIND) ? queue[0] : chal_value;
`endif
  assign queue_pop = (bind_valid && bind_ready) || (table_valid && table_ready);

  // ENTRY WEIGHTS
  // Where a value of round t adds: its half and group b, lane 0 or not, and the lane-1 weight.
  // They are found one stage ahead of the sums, beside the read data and the bound values.
  typedef struct packed {
    logic [1:0] target;                     // {half, group}
    logic       lane0;
    logic [2:0] weight;                     // lane-1 multiple of the value
    logic       shifted;                    // lane-1 term rotated by the low pair
  } weights_t;

  function automatic weights_t entry_weights(input logic [2:0] table_sel, input logic [1:0] k,
                                             input logic [7:0] e, input logic [3:0] t);
    weights_t   w;
    logic [1:0] pairs;
    logic [2:0] x;
    logic [2:0] y;
    logic [2:0] present;
    logic [2:0] op;
    logic       eq;
    logic       lt;
    w = '0;
    pairs = 2'd0;
    if (t < 4'd8) begin
      w.target[1] = e[3'd7 - t[2:0]];
      w.target[0] = !t[0] && e[3'd6 - t[2:0]];
      pairs = 2'((4'd7 - t) >> 1);
    end
    for (int i = 0; i < 3; i++) begin
      x[i] = e[2*i+1];
      y[i] = e[2*i];
      present[i] = 2'(i) < pairs;
    end
    case (table_sel)
      3'd0:    op = x & y & present;
      3'd1:    op = (x | y) & present;
      default: op = (x ^ y) & present;
    endcase
    eq = &(~present | ~(x ^ y));
    lt = (present[2] && !x[2] && y[2])
        || ((!present[2] || x[2] == y[2]) && present[1] && !x[1] && y[1])
        || ((!present[2] || x[2] == y[2]) && (!present[1] || x[1] == y[1]) && present[0] && !x[0] && y[0]);
    if (table_sel < 3'd3) begin
      w.lane0 = k == 2'd0;
      w.weight = (k == 2'd0) ? op : 3'd1;
      w.shifted = k == 2'd0;
    end else if (table_sel == 3'd4) begin
      w.lane0 = k == 2'd0;
      w.weight = {2'd0, (k == 2'd0) ? lt : eq};
    end else begin
      // EQ: lane 1 keeps A_0 for the claim beat
      w.lane0 = (k == 2'd3) && eq;
      w.weight = {2'd0, k == 2'd0};
    end
    return w;
  endfunction

  weights_t    rv_weights;
  weights_t    wr_weights;

  always_ff @(posedge data_clk) begin
    rv_weights <= entry_weights(table_code, rp_k[2], rp_e[2], 4'd0);
  end

  // RESULTS
  // One adder serves every result: a bound value A[e] + r d, a table pair E (1 - r) = E - E r,
  // a round product into g, or a round sum added to g directly. It also adds each value into
  // the lane-0 sum, in the clock after a result, because bind results are at least two clocks
  // apart and the round-0 pass has no results.
  logic        res_job;
  logic        res_table;
  logic        res_term;
  logic        direct_fire;
  logic [1:0]  res_k;
  logic [7:0]  res_e;
  qm31_t       lane0_operand;
  logic        acc_valid;
  qm31_t       g_low;
  qm31_t       g_high;
  logic        g_dest;
  qm31_t       result_a;
  qm31_t       result_b;
  qm31_t       result_sum;
  qm31_t       sum_reg;
  logic        term_at2;

`ifdef SCE_GRADE_9600
  // The array announces each result a clock ahead, so its decodes are registered here and the
  // array's valid does not fan out across the die.
  logic        result_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_job <= 1'b0;
      res_table <= 1'b0;
      res_term <= 1'b0;
    end else begin
      res_job <= res_next_valid && (res_next_client == MUL_CLIENT_W'(MUL_CLIENT_BIND)
                                    || res_next_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE));
      res_table <= res_next_valid && res_next_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE);
      res_term <= res_next_valid && res_next_client == MUL_CLIENT_W'(MUL_CLIENT_ROUND);
    end
    result_tag <= res_next_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (res_job == (res_valid && (res_client == MUL_CLIENT_W'(MUL_CLIENT_BIND)
                                        || res_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE)))
              && res_table == (res_valid && res_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE))
              && res_term == (res_valid && res_client == MUL_CLIENT_W'(MUL_CLIENT_ROUND))
              && (!res_term || result_tag == res_tag))
        else $error("round accumulator: announced result differs from the array's");
    end
  end

  assign g_dest = res_term ? result_tag : term_at2;
`else
  assign res_job = res_valid && (res_client == MUL_CLIENT_W'(MUL_CLIENT_BIND) || res_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE));
  assign res_table = res_valid && res_client == MUL_CLIENT_W'(MUL_CLIENT_TABLE);
  assign res_term = res_valid && res_client == MUL_CLIENT_W'(MUL_CLIENT_ROUND);
  assign g_dest = res_term ? res_tag : term_at2;
`endif
  assign res_k = eng_both ? (wr_job[0] ? second_array : 2'd0) : second_array;
  assign res_e = eng_both ? wr_job[8:1] : wr_job[7:0];

  // The operand choice follows registered state, not the arriving result, to keep it off the
  // adder's path. Its one-hot selects are registered a clock ahead, one copy for each limb (see
  // RESULT SELECTS).
  typedef struct packed {
    logic             a_lane;               // lane-0 sum
    logic [SLOTS-1:0] a_ring;
    logic             a_high;               // g(2)
    logic             a_low;                // g(0)
    logic             b_lane;               // lane-0 operand
    logic             b_result;
    logic             b_negated;            // E r of a table step
    logic             b_sum;                // round sum added directly
    logic             odd;                  // store lane 1 takes the result
  } result_select_t;

  function automatic result_select_t result_select(input logic lane, input logic terms,
                                                   input logic table_mode, input logic [1:0] slot,
                                                   input logic dest, input logic term_result,
                                                   input logic lane0, input logic table_result);
    result_select_t s;
    s.a_lane = lane;
    s.a_ring = (lane || terms) ? '0 : SLOTS'(1) << slot;
    s.a_high = !lane && terms && dest;
    s.a_low = !lane && terms && !dest;
    s.b_lane = lane && lane0;
    s.b_result = !lane && (terms ? term_result : !table_mode);
    s.b_negated = !lane && !terms && table_mode;
    s.b_sum = !lane && terms && !term_result;
    s.odd = table_result;
    return s;
  endfunction

  result_select_t result_limb [0:3];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      result_select_t s;
      s = result_limb[c];
      result_a[32*c +: 32] = {1'b0, ({31{s.a_lane}} & lane_sum[0][32*c +: 31])
          | ({31{s.a_high}} & g_high[32*c +: 31]) | ({31{s.a_low}} & g_low[32*c +: 31])};
      for (int r = 0; r < SLOTS; r++) begin
        result_a[32*c +: 31] = result_a[32*c +: 31] | ({31{s.a_ring[r]}} & ring[r][32*c +: 31]);
      end
      result_b[32*c +: 32] = {1'b0, ({31{s.b_lane}} & wr_data[32*c +: 31])
          | ({31{s.b_result}} & res_data[32*c +: 31]) | ({31{s.b_negated}} & ~res_data[32*c +: 31])
          | ({31{s.b_sum}} & sum_reg[32*c +: 31])};
      result_sum[32*c +: 32] = fp_add_wide(result_a[32*c +: 31], result_b[32*c +: 31]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && acc_valid) begin
      assert (!res_job)
        else $error("a bind result met a lane-0 sum in the result adder");
    end
  end

  // Writes: a bound value to its array, or a table pair to arrays 0 and 1 of one address.
  // The odd entry E r goes straight from the result, the even one a clock later. The same
  // register stage carries every value into the round sums, read values of the round-0 pass
  // included, so the sums have a single source and each value's run is known on arrival.
  logic        wr_valid;
  logic [1:0]  wr_lane;
  logic [7:0]  wr_addr;
  qm31_t       wr_data;
  logic        wr_restart;                  // the value starts a new run
  logic [7:0]  res_table_addr;
  logic        sum_value;
  logic        stage_load;
  weights_t    stage_weights;
  logic        stage_any;
  logic [1:0]  stage_target;
  logic        wr_clk;

`ifdef SCE_GRADE_9600
  assign res_table_addr = table_base({1'b0, eng_round} + 4'd1) | res_e;
`else
  assign res_table_addr = table_base({1'b0, eng_round} + 4'd1) + res_e;
`endif

`ifdef SCE_GRADE_9600
  always_ff @(posedge clk) begin
    if (!rst && rd_go) begin
      assert (!(eng_mode == M_BIND && rd_hi) || rd_addr == rd_e + (8'd128 >> eng_round))
        else $error("round accumulator: bind address differs from the sum");
      assert (eng_mode != M_TABLE || rd_addr == table_base({1'b0, eng_round}) + {1'b0, rd_e[7:1]})
        else $error("round accumulator: table read address differs from the sum");
    end
    if (!rst && res_table) begin
      assert (res_table_addr == table_base({1'b0, eng_round} + 4'd1) + res_e)
        else $error("round accumulator: table write address differs from the sum");
    end
  end
`endif
  assign sum_value = rv_valid && rv_kind == R_SUM;
  assign stage_load = res_job || sum_value;
  assign stage_weights = sum_value ? rv_weights : entry_weights(table_code, res_k, res_e, {1'b0, eng_round} + 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
      acc_valid <= 1'b0;
      stage_any <= 1'b0;
      stage_target <= '0;
    end else begin
      wr_valid <= res_job;
      acc_valid <= sum_value || (res_job && eng_mode == M_BIND);
      if (eng_start) begin
        stage_any <= 1'b0;
      end else if (stage_load) begin
        stage_any <= 1'b1;
        stage_target <= stage_weights.target;
      end
    end
  end

  sce_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (rst || stage_load),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

`ifdef SCE_GRADE_9600
  // The lane-1 rotation is registered with the value, one copy for each limb, so that the rotator
  // starts behind flops.
  logic [3:0][4:0] wr_rotate;

  always_ff @(posedge wr_clk) begin
    wr_rotate <= {4{stage_weights.shifted ? low_shift : 5'd0}};
  end

`endif
  always_ff @(posedge wr_clk) begin
    wr_lane <= res_table ? 2'd0 : res_k;
    wr_addr <= res_table ? res_table_addr : res_e;
    wr_weights <= stage_weights;
    wr_restart <= !stage_any || stage_weights.target != stage_target;
    wr_data <= sum_value ? rv_data : result_sum;
  end

  // FOLD
  // A four-input carry-save sum, registered, then folded to a canonical value. It forms each
  // bind difference A[e + h] - A[e], weights the lane-1 values, forms S(2) = 2 H - L, and forms
  // each prefix value pi. A difference cannot wait, so a lane-1 value that meets one waits a
  // clock. Bound values arrive at least two clocks apart, so the next one never overtakes it.
  typedef enum logic [1:0] {
    F_LANE,
    F_DIFF,
    F_SUM,
    F_PI
  } fold_mode_t;

  fold_mode_t  fold_mode;
  logic        fold_load;
  qm31_t       fold_op [0:3];
  logic [123:0] fold_sum;
  logic [123:0] fold_carry;
  logic        fold_valid;
  logic [1:0]  fold_target;
  logic        fold_value_valid;
  logic [1:0]  fold_value_target;
  logic        fold_restart;
  logic        fold_value_restart;
  qm31_t       pi_op [0:3];

  always_comb begin
    qm31_t rotated;
`ifdef SCE_GRADE_9600
    for (int c = 0; c < 4; c++) begin
      rotated[32*c +: 32] = fp_mul_pow2(wr_data[32*c +: 32], wr_rotate[c]);
    end
`else
    rotated = qm31_rot(wr_data, wr_weights.shifted ? low_shift : 5'd0);
`endif
    case (fold_mode)
      F_LANE: begin
        fold_op[0] = wr_weights.weight[0] ? rotated : '0;
        fold_op[1] = wr_weights.weight[1] ? qm31_double(rotated) : '0;
        fold_op[2] = wr_weights.weight[2] ? qm31_double(qm31_double(rotated)) : '0;
        fold_op[3] = '0;
      end
      F_DIFF: begin
`ifdef SCE_GRADE_9600
        fold_op[0] = rv_fold;
`else
        fold_op[0] = rv_data;
`endif
        for (int c = 0; c < 4; c++) begin
          fold_op[1][32*c +: 32] = {1'b0, ~ring[rv_tag][32*c +: 31]};
        end
        fold_op[2] = '0;
        fold_op[3] = '0;
      end
      F_SUM: begin
`ifdef SCE_GRADE_9600
        fold_op[0] = qm31_double(rv_fold);
`else
        fold_op[0] = qm31_double(rv_data);
`endif
        for (int c = 0; c < 4; c++) begin
          fold_op[1][32*c +: 32] = {1'b0, ~sum_reg[32*c +: 31]};
        end
        fold_op[2] = '0;
        fold_op[3] = '0;
      end
      default: begin
        fold_op = pi_op;
      end
    endcase
  end

`ifdef SCE_GRADE_9600
  always_ff @(posedge clk) begin
    if (!rst && fold_load && fold_mode == F_LANE) begin
      assert (wr_rotate == {4{wr_weights.shifted ? low_shift : 5'd0}})
        else $error("round accumulator: lane-1 rotation differs from the phase");
    end
    if (!rst && fold_load && fold_mode == F_PI) begin
      assert (pi_slot == slot && pi_shift == pair_shift)
        else $error("round accumulator: prefix operands differ from the term");
    end
  end

`endif
  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
      fold_value_valid <= 1'b0;
    end else begin
      fold_valid <= fold_load;
      fold_value_valid <= fold_valid;
    end
  end

  logic [1:0]  fold_clk;

  sce_clock_gate u_fold_gate (
    .clk         (clk),
    .enable      (rst || fold_load),
    .test_enable (scan_en),
    .gated_clk   (fold_clk[0])
  );

  sce_clock_gate u_fold_value_gate (
    .clk         (clk),
    .enable      (rst || fold_valid),
    .test_enable (scan_en),
    .gated_clk   (fold_clk[1])
  );

  always_ff @(posedge fold_clk[0]) begin
    for (int c = 0; c < 4; c++) begin
      logic [61:0] first;
      logic [61:0] second;
      first = fp_csa(fold_op[0][32*c +: 31], fold_op[1][32*c +: 31], fold_op[2][32*c +: 31]);
      second = fp_csa(first[30:0], first[61:31], fold_op[3][32*c +: 31]);
      fold_sum[31*c +: 31] <= second[30:0];
      fold_carry[31*c +: 31] <= second[61:31];
    end
    fold_target <= wr_weights.target;
    fold_restart <= wr_restart;
  end

  always_ff @(posedge fold_clk[1]) begin
    for (int c = 0; c < 4; c++) begin
      fold_value[32*c +: 32] <= fp_add_wide(fold_sum[31*c +: 31], fold_carry[31*c +: 31]);
    end
    fold_value_target <= fold_target;
    fold_value_restart <= fold_restart;
  end

  // Lane sums
  logic        lane_reset;                  // a new stream starts
  logic        lane_flush;                  // the stream has ended, write the open runs
  logic [1:0]  lane_valid;
  logic [1:0][1:0] lane_target;
  qm31_t       lane_sum [0:1];
  logic [1:0]  run_open;
  logic [1:0][1:0] run_target;
  logic [1:0]  run_write;
  logic [1:0]  run_restart;

  assign lane_valid[0] = acc_valid;
  assign lane_target[0] = wr_weights.target;
  assign run_restart[0] = wr_restart;
  assign lane_valid[1] = fold_value_valid && fold_mode_lane_out;
  assign lane_target[1] = fold_value_target;
  assign run_restart[1] = fold_value_restart;

  logic [1:0]  fold_lane_pipe;
  logic [1:0]  fold_diff_pipe;
  logic        diff_request;
  logic        lane_request;
  logic        lane_wait;

  assign diff_request = rv_valid && rv_kind == R_HIGH;
  assign lane_request = acc_valid || lane_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_lane_pipe <= '0;
      fold_diff_pipe <= '0;
      lane_wait <= 1'b0;
    end else begin
      fold_lane_pipe <= {fold_lane_pipe[0], fold_load && fold_mode == F_LANE};
      fold_diff_pipe <= {fold_diff_pipe[0], fold_load && fold_mode == F_DIFF};
      lane_wait <= lane_request && diff_request;
    end
  end

  assign fold_mode_lane_out = fold_lane_pipe[1];
  assign fold_diff_out = fold_diff_pipe[1];

`ifdef SCE_GRADE_9600
  // A restarting lane-1 value's run write is registered from the fold's first stage, since the suffix
  // store request that it selects stands across the band.
  logic        lane1_restart_write;
  logic        run_open1_next;

  assign run_open1_next = !(rst || lane_reset) && (lane_valid[1] || (!lane_flush && run_open[1]));

  always_ff @(posedge clk) begin
    if (rst) begin
      lane1_restart_write <= 1'b0;
    end else begin
      lane1_restart_write <= fold_valid && fold_lane_pipe[0] && fold_restart && run_open1_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (lane1_restart_write == (lane_valid[1] && run_open[1] && run_restart[1]))
        else $error("round accumulator: registered lane-1 run write differs from its decode");
    end
  end

`endif
  assign lane0_operand = wr_weights.lane0 ? wr_data : '0;

  for (genvar j = 0; j < 2; j++) begin : g_lane
    logic  lane_clk;
    qm31_t sum;

`ifdef SCE_GRADE_9600
    if (j == 1) begin : g_registered
      assign run_write[j] = lane1_restart_write || (lane_flush && run_open[j]);
    end else begin : g_decoded
      assign run_write[j] = (lane_valid[j] && run_open[j] && run_restart[j]) || (lane_flush && run_open[j]);
    end
`else
    assign run_write[j] = (lane_valid[j] && run_open[j] && run_restart[j]) || (lane_flush && run_open[j]);
`endif

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || lane_valid[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    // A new run takes the value alone. The choice sits after the adder, off its path.
    if (j == 0) begin : g_shared
      always_ff @(posedge lane_clk) begin
        sum <= run_restart[0] ? lane0_operand : result_sum;
      end
    end else begin : g_own
      always_ff @(posedge lane_clk) begin
        sum <= run_restart[1] ? fold_value : qm31_add(lane_sum[1], fold_value);
      end
    end

    assign lane_sum[j] = sum;

    always_ff @(posedge clk) begin
      if (rst || lane_reset) begin
        run_open[j] <= 1'b0;
        run_target[j] <= '0;
      end else if (lane_valid[j]) begin
        run_open[j] <= 1'b1;
        run_target[j] <= lane_target[j];
      end else if (lane_flush) begin
        run_open[j] <= 1'b0;
      end
    end
  end

  // ROUND PRODUCTS
  // Terms are visited as {X, b, j}. A term is a product pi * S, or S added to g directly.
  typedef enum logic [1:0] {
    T_NONE,
    T_DIRECT,
    T_PRODUCT
  } term_kind_t;

  typedef enum logic [2:0] {
    TS_LOW,
    TS_HIGH,
    TS_WAIT_LOW,
    TS_WAIT_HIGH,
    TS_SUM,
    TS_PI,
    TS_PI_WAIT,
    TS_ACT
  } term_step_t;

  logic        terms_run;
  logic        started;                     // the work of the current state has begun
  logic [2:0]  term_q;
  term_step_t  term_step;
  logic [3:0]  term_out;
  logic        term_start;
  logic        claim;
  logic        odd;
  logic        term_group;
  logic        term_lane;
  logic        term_high;                   // S(2) needs the high half
  term_kind_t  term_kind;
  logic        term_next;
  logic        term_accept;

  assign claim = round == 4'd8;
  assign odd = round[0] && !claim;
  assign term_at2 = term_q[2];
  assign term_group = term_q[1];
  assign term_lane = term_q[0];
  assign term_high = term_at2 && !claim;

`ifdef SCE_GRADE_9600
  // The kind of each term is registered from the next term number, since the store requests and
  // the array's operand muxes that it selects stand across the die. The round and table are held
  // whenever terms run.
  function automatic term_kind_t term_kind_of(input logic [2:0] table_sel, input logic [3:0] r,
                                              input logic [2:0] q);
    term_kind_t kind;
    logic       at_claim;
    logic       at_odd;
    at_claim = r == 4'd8;
    at_odd = r[0] && !at_claim;
    kind = T_NONE;
    if (at_claim) begin
      if (!q[1]) begin
        if (!q[2]) begin
          if (table_sel < 3'd3) begin
            kind = q[0] ? T_DIRECT : T_PRODUCT;
          end else if (table_sel == 3'd4 || !q[0]) begin
            kind = T_PRODUCT;
          end
        end else if (q[0] == (table_sel == 3'd3)) begin
          kind = T_DIRECT;
        end
      end
    end else if (!(at_odd && q[1])) begin
      if (table_sel < 3'd3) begin
        kind = q[0] ? T_DIRECT : T_PRODUCT;
      end else if (table_sel == 3'd3) begin
        if (!q[0] && !(!at_odd && !q[2] && q[1])) begin
          kind = T_PRODUCT;
        end
      end else if (!q[0] || !(!at_odd && !q[2] && q[1])) begin
        kind = T_PRODUCT;
      end
    end
    return kind;
  endfunction

  term_kind_t  term_decode;                 // checks only
  logic        term_high_held;

  assign term_decode = term_kind_of(table_code, round, term_q);
`else
  always_comb begin
    term_kind = T_NONE;
    if (claim) begin
      if (!term_group) begin
        if (!term_at2) begin
          if (bitwise) begin
            term_kind = term_lane ? T_DIRECT : T_PRODUCT;
          end else if (is_ltu || !term_lane) begin
            term_kind = T_PRODUCT;
          end
        end else if (term_lane == is_eq) begin
          // A_0 for the upper half of the claim beat
          term_kind = T_DIRECT;
        end
      end
    end else if (!(odd && term_group)) begin
      if (bitwise) begin
        term_kind = term_lane ? T_DIRECT : T_PRODUCT;
      end else if (is_eq) begin
        if (!term_lane && !(!odd && !term_at2 && term_group)) begin
          term_kind = T_PRODUCT;
        end
      end else if (!term_lane || !(!odd && !term_at2 && term_group)) begin
        term_kind = T_PRODUCT;
      end
    end
  end

`endif

  // Prefix value pi as a sum of four signed, optionally doubled operands
  typedef struct packed {
    logic [1:0] source;
    logic       twice;
    logic       negate;
  } operand_t;

  operand_t    slot [0:3];
  operand_t    pi_slot [0:3];               // the operands that the fold takes
  qm31_t       pair_power;

`ifdef SCE_GRADE_9600
  // The fold takes the operands from registers a clock behind their decode, because the round and
  // term hold for at least three clocks before the step that folds them.
  logic [4:0]  pi_shift;

  always_ff @(posedge clk) begin
    pi_slot <= slot;
    pi_shift <= pair_shift;
  end

  assign pair_power = {96'd0, 32'd1 << pi_shift};
`else
  assign pi_slot = slot;
  assign pair_power = {96'd0, 32'd1 << pair_shift};
`endif

  always_comb begin
    logic [1:0] op_value;                   // op(X, b) as 0, 1, 2, or 3 for -1
    for (int s = 0; s < 4; s++) begin
      slot[s] = '0;
    end
    op_value = 2'd0;
    if (bitwise) begin
      // BW(X, b), slot 0 BW_c, slots 1 and 3 RX, slot 2 2^m
      slot[0] = '{source: 2'd1, twice: 1'b0, negate: 1'b0};
      if (odd) begin
        if (table_code == 3'd0) begin
          if (term_high) begin
            slot[1] = '{source: 2'd1, twice: 1'b1, negate: 1'b0};
          end
        end else if (!term_high) begin
          slot[1] = '{source: 2'd1, twice: 1'b0, negate: 1'b0};
        end else begin
          slot[1] = '{source: 2'd1, twice: 1'b0, negate: 1'b1};
          slot[2] = '{source: 2'd1, twice: 1'b1, negate: 1'b0};
          if (table_code == 3'd2) begin
            slot[3] = '{source: 2'd1, twice: 1'b1, negate: 1'b1};
          end
        end
      end else begin
        case (table_code)
          3'd0:    op_value = (term_high && term_group) ? 2'd2 : 2'd0;
          3'd1:    op_value = term_high ? (term_group ? 2'd1 : 2'd2) : {1'b0, term_group};
          default: op_value = term_high ? (term_group ? 2'd3 : 2'd2) : {1'b0, term_group};
        endcase
        case (op_value)
          2'd1:    slot[2] = '{source: 2'd1, twice: 1'b0, negate: 1'b0};
          2'd2:    slot[2] = '{source: 2'd1, twice: 1'b1, negate: 1'b0};
          2'd3:    slot[2] = '{source: 2'd1, twice: 1'b0, negate: 1'b1};
          default: slot[2] = '0;
        endcase
      end
    end else if (is_eq || term_lane) begin
      // EQ(X, b), slot 0 EQ_c, slots 1 and 2 PX
      if (odd) begin
        if (!term_high) begin
          slot[0] = '{source: 2'd2, twice: 1'b0, negate: 1'b0};
          slot[1] = '{source: 2'd1, twice: 1'b0, negate: 1'b1};
        end else begin
          slot[0] = '{source: 2'd2, twice: 1'b0, negate: 1'b1};
          slot[1] = '{source: 2'd1, twice: 1'b0, negate: 1'b0};
          slot[2] = '{source: 2'd2, twice: 1'b1, negate: 1'b0};
        end
      end else if (!term_high) begin
        slot[0] = '{source: 2'd2, twice: 1'b0, negate: 1'b0};
      end else begin
        slot[0] = '{source: 2'd2, twice: term_group, negate: !term_group};
      end
    end else begin
      // LT(X, b), slot 0 LT_c, slot 1 EQ_c, slot 2 PX
      slot[0] = '{source: 2'd1, twice: 1'b0, negate: 1'b0};
      if (odd) begin
        if (term_high) begin
          slot[1] = '{source: 2'd2, twice: 1'b1, negate: 1'b0};
          slot[2] = '{source: 2'd2, twice: 1'b1, negate: 1'b1};
        end
      end else if (term_group) begin
        slot[1] = '{source: 2'd2, twice: 1'b0, negate: term_high};
      end
    end
  end

  always_comb begin
    qm31_t raw [0:3];
    case (pi_slot[0].source)
      2'd1:    raw[0] = ck_bl;
      2'd2:    raw[0] = ck_eq;
      default: raw[0] = '0;
    endcase
    case (pi_slot[1].source)
      2'd1:    raw[1] = ck_xr;
      2'd2:    raw[1] = ck_eq;
      default: raw[1] = '0;
    endcase
    case (pi_slot[2].source)
      2'd1:    raw[2] = pair_power;
      2'd2:    raw[2] = ck_xr;
      default: raw[2] = '0;
    endcase
    raw[3] = (pi_slot[3].source != 2'd0) ? ck_xr : '0;
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        logic [30:0] limb;
        limb = raw[s][32*c +: 31];
        if (pi_slot[s].twice) begin
          limb = {limb[29:0], limb[30]};
        end
        if (pi_slot[s].negate) begin
          limb = ~limb;
        end
        pi_op[s][32*c +: 32] = {1'b0, limb};
      end
    end
  end

  // Term sequencing
  logic        sum_load;

`ifdef SCE_GRADE_9600
  assign term_read = terms_run && term_kind != T_NONE
      && (term_step == TS_LOW || (term_step == TS_HIGH && term_high_held));
`else
  assign term_read = terms_run && term_kind != T_NONE
      && (term_step == TS_LOW || (term_step == TS_HIGH && term_high));
`endif
  assign term_read_lane = sum_array[term_lane];
  assign term_read_addr = {6'd0, term_step == TS_HIGH, term_group};
`ifdef SCE_GRADE_9600
  // The round products' request leaves from a flop, set from the next step of the term
  always_ff @(posedge clk) begin
    if (rst) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= terms_run && !term_start && !term_next && term_kind == T_PRODUCT
                    && (term_step == TS_ACT || (term_step == TS_PI_WAIT && fold_value_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (term_valid == (terms_run && term_step == TS_ACT && term_kind == T_PRODUCT))
        else $error("round accumulator: round product request differs from the term step");
    end
  end
`else
  assign term_valid = terms_run && term_step == TS_ACT && term_kind == T_PRODUCT;
`endif
  assign term_a = fold_value;
  assign term_b = sum_reg;
  assign term_tag = term_at2;
  assign term_accept = term_valid && term_ready;
  assign direct_fire = terms_run && term_step == TS_ACT && term_kind == T_DIRECT && !res_term;
  assign term_next = terms_run && (term_kind == T_NONE || direct_fire || term_accept);
  assign sum_load = (term_step == TS_WAIT_LOW && rv_valid) || (term_step == TS_SUM && fold_value_valid);

  logic        sum_clk;

  sce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst || sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_reg <= (term_step == TS_SUM) ? fold_value : rv_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      terms_run <= 1'b0;
      term_q <= '0;
      term_step <= TS_LOW;
      term_out <= '0;
    end else begin
      if (term_start) begin
        terms_run <= 1'b1;
        term_q <= '0;
        term_step <= TS_LOW;
      end else if (term_next) begin
        term_step <= TS_LOW;
        term_q <= term_q + 3'd1;
        if (term_q == 3'd7) begin
          terms_run <= 1'b0;
        end
      end else if (terms_run) begin
        case (term_step)
          TS_LOW:       term_step <= TS_HIGH;
          TS_HIGH:      term_step <= TS_WAIT_LOW;
          TS_WAIT_LOW:  if (rv_valid) term_step <= term_high ? TS_WAIT_HIGH : TS_PI;
          TS_WAIT_HIGH: if (rv_valid) term_step <= TS_SUM;
          TS_SUM:       if (fold_value_valid) term_step <= TS_PI;
          TS_PI:        term_step <= TS_PI_WAIT;
          TS_PI_WAIT:   if (fold_value_valid) term_step <= TS_ACT;
          default:      term_step <= TS_ACT;
        endcase
      end
      term_out <= term_out + 4'(term_accept) - 4'(res_term);
    end
  end

`ifdef SCE_GRADE_9600
  // Terms run only in S_TERMS and no stream runs then, so terms_run picks the fold's mode, in place
  // of the state's decode, which fans out across the accumulator.
  always_comb begin
    if (terms_run) begin
      fold_mode = (term_step == TS_WAIT_HIGH) ? F_SUM : F_PI;
      fold_load = (term_step == TS_WAIT_HIGH && rv_valid) || term_step == TS_PI;
    end else begin
      fold_mode = diff_request ? F_DIFF : F_LANE;
      fold_load = diff_request || lane_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (state == S_TERMS
              ? fold_load == (terms_run && ((term_step == TS_WAIT_HIGH && rv_valid) || term_step == TS_PI))
              : !terms_run)
        else $error("round accumulator: fold step differs from the state");
    end
  end
`else
  always_comb begin
    fold_mode = diff_request ? F_DIFF : F_LANE;
    fold_load = diff_request || lane_request;
    if (state == S_TERMS) begin
      fold_mode = (term_step == TS_WAIT_HIGH) ? F_SUM : F_PI;
      fold_load = terms_run && ((term_step == TS_WAIT_HIGH && rv_valid) || term_step == TS_PI);
    end
  end
`endif

  // Beat registers: g(0) low, g(2) high
  logic        g_fire;
  logic        g_clear;

  assign g_fire = res_term || direct_fire;

  logic [1:0]  g_clk;

  sce_clock_gate u_g_low_gate (
    .clk         (clk),
    .enable      (rst || g_clear || (g_fire && !g_dest)),
    .test_enable (scan_en),
    .gated_clk   (g_clk[0])
  );

  sce_clock_gate u_g_high_gate (
    .clk         (clk),
    .enable      (rst || g_clear || (g_fire && g_dest)),
    .test_enable (scan_en),
    .gated_clk   (g_clk[1])
  );

  always_ff @(posedge g_clk[0]) begin
    g_low <= g_clear ? '0 : result_sum;
  end

  always_ff @(posedge g_clk[1]) begin
    g_high <= g_clear ? '0 : result_sum;
  end

  assign rnd_data = {g_high, g_low};

  // STORE REQUESTS
  // A result write takes its lane and the engine's read waits. Run sums go to the free arrays,
  // which nothing else touches while a stream runs.
  logic        odd_write;                   // E r of a table step, straight from the result

  assign odd_write = res_table;

  always_comb begin
    write_lanes = '0;
    if (wr_valid) begin
      write_lanes[wr_lane] = 1'b1;
    end
    if (odd_write) begin
      write_lanes[1] = 1'b1;
    end
    for (int j = 0; j < 2; j++) begin
      if (run_write[j]) begin
        write_lanes[sum_array[j]] = 1'b1;
      end
    end
  end

`ifdef SCE_GRADE_9600
  // Outside the table steps the round sums' arrays take run writes alone, and the table steps
  // write no run sums, so their write data follows the mode rather than the late run writes.
  logic        run_data;
  logic [3:1][1:0][3:0] sum_take;           // lane k takes round sum j, for each limb

  assign run_data = eng_mode != M_TABLE;

  // The selects are registered a clock behind the mode and table, which are set well before the
  // first write of a stream.
  always_ff @(posedge clk) begin
    for (int k = 1; k < 4; k++) begin
      for (int j = 0; j < 2; j++) begin
        sum_take[k][j] <= {4{run_data && sum_array[j] == 2'(k)}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int j = 0; j < 2; j++) begin
        assert (!run_write[j] || run_data)
          else $error("round accumulator: run sum written in a table step");
        assert (!(run_data && write_lanes[sum_array[j]] && !run_write[j]))
          else $error("round accumulator: round sum array written by another source");
        for (int k = 1; k < 4; k++) begin
          assert (!write_lanes[k] || sum_take[k][j] == {4{run_data && sum_array[j] == 2'(k)}})
            else $error("round accumulator: lane %0d write data select differs from the mode", k);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (eng_busy || terms_run)) begin
      assert (second_array == (bitwise ? 2'd1 : (is_ltu ? 2'd2 : 2'd3))
              && sum_array[0] == (is_ltu ? 2'd3 : 2'd2) && sum_array[1] == (bitwise ? 2'd3 : 2'd1))
        else $error("round accumulator: table arrays differ from the table code");
    end
  end

`endif
  for (genvar k = 0; k < 4; k++) begin : g_store_lane
    always_comb begin
      store_req[k] = write_lanes[k];
      store_we[k] = write_lanes[k];
      store_addr[k] = wr_addr;
      store_wdata[k] = wr_data;
      if (odd_write && k == 1) begin
        store_addr[k] = res_table_addr;
      end
      for (int c = 0; c < 4; c++) begin
        if (result_limb[c].odd && k == 1) begin
          store_wdata[k][32*c +: 32] = res_data[32*c +: 32];
        end
      end
`ifdef SCE_GRADE_9600
      for (int j = 0; j < 2; j++) begin
        if (run_write[j] && sum_array[j] == 2'(k)) begin
          store_addr[k] = {6'd0, run_target[j]};
        end
        if (k != 0) begin
          for (int c = 0; c < 4; c++) begin
            if (sum_take[k][j][c]) begin
              store_wdata[k][32*c +: 32] = lane_sum[j][32*c +: 32];
            end
          end
        end
      end
`else
      for (int j = 0; j < 2; j++) begin
        if (run_write[j] && sum_array[j] == 2'(k)) begin
          store_addr[k] = {6'd0, run_target[j]};
          store_wdata[k] = lane_sum[j];
        end
      end
`endif
      if (!write_lanes[k]) begin
        store_req[k] = (rd_go && rd_store && rd_lane == 2'(k)) || (term_read && term_read_lane == 2'(k));
        store_addr[k] = term_read ? term_read_addr : rd_addr;
      end
    end
  end

  // ENGINE COUNTERS
  assign eng_drained = eng_busy
      && (rd_job == eng_jobs)
      && !(|rp_valid) && !rv_valid
      && ((eng_mode == M_SUM) || ((wr_job == eng_jobs) && !wr_valid)) && !acc_valid
      && !fold_valid && !fold_value_valid;
`ifdef SCE_GRADE_9600
  // The flush of the open runs is registered a clock after the stream drains, because its writes
  // select the store requests across the band. The stream finishes a clock later for it.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_flush <= 1'b0;
    end else begin
      lane_flush <= eng_drained && (|run_open);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && lane_flush) begin
      assert (eng_drained)
        else $error("round accumulator: run flush after the stream restarted");
    end
  end
`else
  assign lane_flush = eng_drained && (|run_open);
`endif
  assign eng_finished = eng_drained && !(|run_open);
  assign lane_reset = eng_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      eng_busy <= 1'b0;
      eng_mode <= M_SUM;
      eng_round <= '0;
      eng_jobs <= '0;
      eng_both <= 1'b0;
      rd_job <= '0;
      rd_hi <= 1'b0;
      inflight <= '0;
      release_pipe <= '0;
      pre_count <= '0;
      wr_job <= '0;
    end else begin
      if (eng_start) begin
        eng_busy <= 1'b1;
        eng_mode <= eng_start_mode;
        eng_round <= round[2:0];
        rd_job <= '0;
        rd_hi <= 1'b0;
        wr_job <= '0;
        case (eng_start_mode)
          M_SUM: begin
            eng_jobs <= sum_both ? 10'd512 : 10'd256;
            eng_both <= sum_both;
          end
          M_BIND: begin
            eng_jobs <= (bind_both ? 10'd256 : 10'd128) >> round[2:0];
            eng_both <= bind_both;
          end
          default: begin
            eng_jobs <= 10'd1 << round[2:0];
            eng_both <= 1'b0;
          end
        endcase
      end else if (eng_finished) begin
        eng_busy <= 1'b0;
      end

      if (rd_go) begin
        if (eng_mode == M_BIND && !rd_hi) begin
          rd_hi <= 1'b1;
        end else begin
          rd_hi <= 1'b0;
          rd_job <= rd_job + 10'd1;
        end
      end
      inflight <= inflight + 3'(rd_go && rd_new_job) - 3'(release_pipe[RELEASE]);
      release_pipe <= {release_pipe[RELEASE-1:0], queue_pop};
      pre_count <= pre_count + 2'(rd_go && rd_new_job) - 2'(queue_pop);
      if (res_job) begin
        wr_job <= wr_job + 10'd1;
      end
    end
  end

  // CONTROL
  logic        rnd_take;

  assign rnd_take = rnd_valid && rnd_ready;

  always_comb begin
    eng_start = 1'b0;
    eng_start_mode = M_SUM;
    term_start = 1'b0;
    g_clear = 1'b0;
    case (state)
      S_SUM: begin
        eng_start = !eng_busy && !started;
      end
      S_TERMS: begin
        term_start = !terms_run && !started && !ck_busy;
        g_clear = term_start;
      end
      S_WAIT: begin
        if (chal_pending) begin
          eng_start = 1'b1;
          eng_start_mode = (round[2:0] == 3'd7 && !last) ? M_TABLE : M_BIND;
        end
      end
      S_BIND: begin
        if (eng_finished && !last) begin
          eng_start = 1'b1;
          eng_start_mode = M_TABLE;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      table_code <= '0;
      phase <= '0;
      last <= 1'b0;
      bank <= 1'b0;
      round <= '0;
      chal_pending <= 1'b0;
      started <= 1'b0;
      phase_done <= 1'b0;
      claim_taken <= 1'b0;
      beat_taken <= 1'b0;
      ck_clear <= 1'b0;
    end else begin
      phase_done <= 1'b0;
      claim_taken <= 1'b0;
      beat_taken <= 1'b0;
      ck_clear <= 1'b0;
      if (chal_accept) begin
        chal_pending <= 1'b1;
      end
      case (state)
        S_IDLE: begin
          if (phase_start) begin
            state <= S_SUM;
            table_code <= phase_table;
            phase <= phase_index;
            last <= phase_last;
            bank <= phase_bank;
            round <= '0;
            started <= 1'b0;
            ck_clear <= phase_index == 4'd0;
          end
        end
        S_SUM: begin
          if (eng_start) begin
            started <= 1'b1;
          end else if (eng_finished) begin
            state <= S_TERMS;
            started <= 1'b0;
          end
        end
        S_TERMS: begin
          if (term_start) begin
            started <= 1'b1;
          end else if (started && !terms_run && term_out == 4'd0) begin
            state <= S_BEAT;
          end
        end
        S_BEAT: begin
          if (rnd_take) begin
            if (claim) begin
              claim_taken <= 1'b1;
              phase_done <= 1'b1;
              state <= S_IDLE;
            end else begin
              beat_taken <= 1'b1;
              state <= S_WAIT;
            end
          end
        end
        S_WAIT: begin
          if (eng_start) begin
            chal_pending <= 1'b0;
            state <= (eng_start_mode == M_TABLE) ? S_TABLE : S_BIND;
          end
        end
        S_BIND: begin
          if (eng_finished) begin
            if (last) begin
              round <= round + 4'd1;
              state <= S_TERMS;
              started <= 1'b0;
            end else begin
              state <= S_TABLE;
            end
          end
        end
        default: begin
          // S_TABLE
          if (eng_finished) begin
            if (round == 4'd7) begin
              phase_done <= 1'b1;
              state <= S_IDLE;
            end else begin
              round <= round + 4'd1;
              state <= S_TERMS;
              started <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // Round output valid, dropped one edge ahead of the core reset
  always_ff @(posedge clk) begin
    if (rst_early) begin
      rnd_valid <= 1'b0;
    end else if (state == S_TERMS && started && !terms_run && term_out == 4'd0) begin
      rnd_valid <= 1'b1;
    end else if (rnd_take) begin
      rnd_valid <= 1'b0;
    end
  end

  // RESULT SELECTS
  // The result adder and the store's lane 1 take selects decoded from the result's client, the
  // state and the job counter, each driving every bit of a limb. Jobs return in order a fixed
  // time after acceptance, so the accepting edges name the client of each result, and every
  // select is registered a clock ahead from the next values of its sources.
  localparam int RETURN = mul_job_clocks(NUM_MUL, 1'b1);  // acceptance to result

  typedef enum logic [1:0] {
    J_NONE,
    J_BIND,
    J_TABLE,
    J_ROUND
  } job_kind_t;

  job_kind_t   accept_kind;
  job_kind_t   return_kind [0:RETURN-2];   // entry i: job accepted i + 1 clocks ago
  logic        return_tag [0:RETURN-2];

  always_comb begin
    accept_kind = J_NONE;
    if (bind_valid && bind_ready) begin
      accept_kind = J_BIND;
    end else if (table_valid && table_ready) begin
      accept_kind = J_TABLE;
    end else if (term_accept) begin
      accept_kind = J_ROUND;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < RETURN - 1; i++) begin
        return_kind[i] <= J_NONE;
      end
    end else begin
      return_kind[0] <= accept_kind;
      for (int i = 1; i < RETURN - 1; i++) begin
        return_kind[i] <= return_kind[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_tag[0] <= term_tag;
    for (int i = 1; i < RETURN - 1; i++) begin
      return_tag[i] <= return_tag[i-1];
    end
  end

  // Next values of the select sources
  logic        res_term_next;
  logic        res_table_next;
  logic        acc_next;
  logic        terms_next;
  mode_t       mode_next;
  logic [1:0]  slot_next;
  logic [2:0]  term_q_next;
  logic        lane0_next;

  assign res_term_next = !rst && return_kind[RETURN-2] == J_ROUND;
  assign res_table_next = !rst && return_kind[RETURN-2] == J_TABLE;
  assign acc_next = !rst && (sum_value || (res_job && eng_mode == M_BIND));
  assign mode_next = rst ? M_SUM : (eng_start ? eng_start_mode : eng_mode);
  assign lane0_next = (rst || stage_load) ? stage_weights.lane0 : wr_weights.lane0;

  always_comb begin
    if (rst) begin
      slot_next = '0;
    end else if (res_job) begin
      slot_next = wr_job[1:0] + 2'd1;
    end else if (eng_start) begin
      slot_next = '0;
    end else begin
      slot_next = wr_job[1:0];
    end
  end

  always_comb begin
    if (rst || term_start) begin
      term_q_next = '0;
    end else if (term_next) begin
      term_q_next = term_q + 3'd1;
    end else begin
      term_q_next = term_q;
    end
  end

  always_comb begin
    case (state)
      S_IDLE, S_BEAT, S_WAIT: terms_next = 1'b0;
      S_SUM:   terms_next = !eng_start && eng_finished;
      S_TERMS: terms_next = term_start || !(started && !terms_run && term_out == 4'd0);
      S_BIND:  terms_next = eng_finished && last;
      default: terms_next = eng_finished && round != 4'd7;
    endcase
    if (rst) begin
      terms_next = 1'b0;
    end
  end

`ifdef SCE_GRADE_9600
  always_ff @(posedge clk) begin
    term_kind <= term_kind_of(table_code, round, term_q_next);
    term_high_held <= term_q_next[2] && round != 4'd8;
  end

  always_ff @(posedge clk) begin
    if (!rst && terms_run) begin
      assert (term_kind == term_decode && term_high_held == term_high)
        else $error("round accumulator: term kind differs from its decode");
    end
  end

`endif
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      result_limb[c] <= result_select(acc_next, terms_next, mode_next == M_TABLE, slot_next,
                                      res_term_next ? return_tag[RETURN-2] : term_q_next[2],
                                      res_term_next, lane0_next, res_table_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int c = 0; c < 4; c++) begin
        assert (result_limb[c] == result_select(acc_valid, state == S_TERMS, eng_mode == M_TABLE,
                                                wr_job[1:0], g_dest, res_term, wr_weights.lane0,
                                                res_table))
          else $error("round accumulator: result select of limb %0d differs from its decode", c);
      end
    end
  end

endmodule
