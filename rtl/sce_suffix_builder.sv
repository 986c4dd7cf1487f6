// Suffix array build of one phase from the records in the cycle store.
module sce_suffix_builder
  import sce_pkg::*;
#(
  parameter int NUM_MUL = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   build_start,
  input  logic [3:0]             build_phase,
  input  logic [2:0]             build_table,
  input  logic [10:0]            build_records,
  input  logic [3:0]             build_phases_m1,
  input  logic                   build_bank,
  output logic                   build_busy,
  output logic                   build_done,

  output logic                   read_valid,
  output logic [9:0]             read_record,
  input  logic                   read_done,
  input  logic [127:0]           read_index,
  input  logic [127:0]           read_weight,

  output logic                   write_valid,
  output logic [9:0]             write_record,
  output logic [127:0]           write_weight,

  output logic [1:0][3:0]        store_valid,
  output logic [1:0][3:0]        store_write,
  output logic [1:0][3:0][7:0]   store_addr,
  output logic [1:0][3:0][127:0] store_wdata,
  input  logic [1:0][3:0]        store_rvalid,
  input  logic [1:0][3:0][127:0] store_rdata,

  output logic                   mul_req_valid,
  output logic                   mul_req_ext,
  output logic [127:0]           mul_req_a,
  output logic [127:0]           mul_req_b,
  output logic [7:0]             mul_req_tag,
  input  logic                   mul_req_ready,
  input  logic                   mul_res_valid,
  input  logic [2:0]             mul_res_client,
  input  logic [7:0]             mul_res_tag,
  input  logic [127:0]           mul_res_data,
  input  logic                   mul_res_next_valid,   // the next clock's result, for a registered valid
  input  logic [2:0]             mul_res_next_client,
  input  logic [7:0]             mul_res_next_tag
);

`ifdef SCE_GRADE_9600
  // Store requests and products each wait a clock in registers of their own, so a lane reads one
  // clock further ahead of its sum and the sum comes a clock after the product.
  localparam int SUM_DELAY = SRAM_READ_LATENCY + 2;                          // lane read to its sum
  localparam int EXT_READ_DELAY = mul_job_clocks(NUM_MUL, 1'b1) + 1 - SUM_DELAY;   // acceptance to lane read
  localparam int BASE_READ_DELAY = mul_job_clocks(NUM_MUL, 1'b0) + 1 - SUM_DELAY;
`else
  localparam int SUM_DELAY = SRAM_READ_LATENCY + 1;                          // lane read to its sum
  localparam int EXT_READ_DELAY = mul_job_clocks(NUM_MUL, 1'b1) - SUM_DELAY;   // acceptance to lane read
  localparam int BASE_READ_DELAY = mul_job_clocks(NUM_MUL, 1'b0) - SUM_DELAY;
`endif
  localparam int SLOTS = (mul_issue_clocks(NUM_MUL, 1'b1) > 2) ? 3 : 4;       // records between fetch and issue
  localparam int PENDING = 3;     // records waiting for a base product, or in phase 0 for lane 0
  localparam int EXT_LIMIT = 4;   // extension products in the array
  localparam int LANES = 2;
  localparam int LIMBS = 4;

  localparam logic [2:0] TABLE_EQ = 3'd3;
  localparam logic [7:0] TAG_BASE = 8'd0;
  localparam logic [7:0] TAG_EXT = 8'd1;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(SLOTS - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] next_pending(input logic [1:0] entry);
    return (entry == 2'(PENDING - 1)) ? 2'd0 : entry + 2'd1;
  endfunction

  // CLOCK GATE
  logic gated_clk;
  logic finish;

  sce_clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || build_start || build_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // BUILD CONTEXT
  logic [3:0]  phase;
`ifdef SCE_GRADE_9600
  logic [15:0] phase_pick;     // one-hot phase
  logic [15:0] previous_pick;  // one-hot previous phase
`else
  logic [3:0]  previous_phase;
`endif
  logic [2:0]  table_code;
  logic [10:0] records;
  logic        bank;
  logic        bitwise;
  logic        weighted;     // phase 1 or later: weights carry E of the previous phase
  logic        write_back;   // u_j(p) is needed by a later phase
  logic [1:0]  term_array;

  always_ff @(posedge gated_clk) begin
    if (build_start) begin
      phase <= build_phase;
`ifdef SCE_GRADE_9600
      phase_pick <= 16'd1 << build_phase;
      previous_pick <= 16'd1 << (build_phase - 4'd1);
`else
      previous_phase <= build_phase - 4'd1;
`endif
      table_code <= build_table;
      records <= build_records;
      bank <= build_bank;
      bitwise <= build_table < TABLE_EQ;
      weighted <= build_phase != 4'd0;
      write_back <= build_phase != 4'd0 && build_phase != build_phases_m1;
      term_array <= (build_table < TABLE_EQ) ? 2'd1 : (build_table == TABLE_EQ) ? 2'd3 : 2'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      build_busy <= 1'b0;
    end else if (build_start) begin
      build_busy <= 1'b1;
    end else if (finish) begin
      build_busy <= 1'b0;
    end
  end

  assign build_done = finish;

  // FETCH
  logic        fetch;
  logic [10:0] fetch_count;
  logic [2:0]  slots_used;
  logic [1:0]  fill_slot;
  logic        issue;

`ifdef SCE_GRADE_9600
  // The fetch goes straight to the north row's channel registers, so it takes the open state of
  // the build from a flop of its own, set from the next count.
  logic fetch_open;

  assign fetch = fetch_open && slots_used != 3'(SLOTS)
              && !(write_valid && write_record[1:0] == fetch_count[1:0]);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fetch_open <= 1'b0;
    end else if (build_start) begin
      fetch_open <= 1'b1;
    end else if (fetch) begin
      fetch_open <= fetch_count + 11'd1 != records;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (fetch_open == (build_busy && fetch_count != records))
        else $error("suffix builder: fetch state differs from the count");
    end
  end
`else
  assign fetch = build_busy && fetch_count != records && slots_used != 3'(SLOTS)
              && !(write_valid && write_record[1:0] == fetch_count[1:0]);
`endif
  assign read_valid = fetch;
  assign read_record = fetch_count[9:0];

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      fetch_count <= '0;
      slots_used <= '0;
    end else begin
      if (fetch) begin
        fetch_count <= fetch_count + 11'd1;
      end
`ifdef SCE_GRADE_9600
      slots_used <= issue ? slots_used + 3'(fetch) - 3'd1 : slots_used + 3'(fetch);
`else
      slots_used <= slots_used + 3'(fetch) - 3'(issue);
`endif
    end
  end

  // SUFFIX TERMS
  logic [59:0] x_low;
  logic [59:0] y_low;
  logic [59:0] bitwise_value;
  fp_t         bitwise_term;
  logic [30:0] term;
  logic [7:0]  chunk;
  logic [7:0]  previous_chunk;

  for (genvar m = 0; m < 60; m++) begin : g_pair
    logic below;
    assign below = 6'(m) < 6'd60 - {phase, 2'b00};
    assign x_low[m] = read_index[2*m+1] && below;
    assign y_low[m] = read_index[2*m] && below;
  end

  always_comb begin
    case (table_code)
      3'd0:    bitwise_value = x_low & y_low;
      3'd1:    bitwise_value = x_low | y_low;
      default: bitwise_value = x_low ^ y_low;
    endcase
  end

`ifdef SCE_GRADE_9600
  // The chunks are picked from the read word, which comes late from the north row, by AND-ORs
  // over the one-hot phases.
  always_comb begin
    chunk = '0;
    previous_chunk = '0;
    for (int p = 0; p < 16; p++) begin
      chunk |= {8{phase_pick[p]}} & read_index[8 * (15 - p) +: 8];
      previous_chunk |= {8{previous_pick[p]}} & read_index[8 * (15 - p) +: 8];
    end
  end

  // LT and EQ are compared in groups of 5 pairs and joined in the next clock, so that the read
  // word meets a short compare.
  localparam int GROUPS = 12;
`else
  assign chunk = read_index[8 * (15 - phase) +: 8];
  assign previous_chunk = read_index[8 * (15 - previous_phase) +: 8];

  // LT and EQ are compared in groups of 15 pairs and joined in the next clock.
  localparam int GROUPS = 4;
`endif
  localparam int GROUP_PAIRS = 60 / GROUPS;

  logic [59:0]       staged_value;
  logic [GROUPS-1:0] staged_less;
  logic [GROUPS-1:0] staged_equal;
  logic              compare;
  logic              term_valid;
  logic [1:0]        term_slot;

  always_ff @(posedge gated_clk) begin
    staged_value <= bitwise_value;
    for (int g = 0; g < GROUPS; g++) begin
      staged_less[g] <= x_low[GROUP_PAIRS*g +: GROUP_PAIRS] < y_low[GROUP_PAIRS*g +: GROUP_PAIRS];
      staged_equal[g] <= x_low[GROUP_PAIRS*g +: GROUP_PAIRS] == y_low[GROUP_PAIRS*g +: GROUP_PAIRS];
    end
    term_slot <= fill_slot;
  end

  always_comb begin
    if (table_code == TABLE_EQ) begin
      compare = &staged_equal;
    end else begin
      compare = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        compare = staged_less[g] || (staged_equal[g] && compare);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= read_done;
    end
  end

  assign bitwise_term = fp_add_wide(staged_value[30:0], {2'b00, staged_value[59:31]});
  assign term = bitwise ? bitwise_term[30:0] : {30'd0, compare};

  // RECORD SLOTS
  // A slot is taken at the fetch. The weight and chunk arrive with the cycle store's answer, the term
  // one clock later and E from the suffix store three clocks later.
  logic [127:0]     slot_u [0:SLOTS-1];
  logic [127:0]     slot_e [0:SLOTS-1];
  logic [7:0]       slot_chunk [0:SLOTS-1];
  logic [30:0]      slot_term [0:SLOTS-1];
  logic [SLOTS-1:0] slot_ready;
  logic [1:0]       e_slot;
  logic [1:0]       issue_slot;
  logic             e_return;
  logic [127:0]     e_data;

  assign e_return = store_rvalid[~bank][0] || store_rvalid[~bank][1];
  assign e_data = store_rvalid[~bank][1] ? store_rdata[~bank][1] : store_rdata[~bank][0];

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic fill_clk;
    logic e_clk;

    sce_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (rst || (read_done && fill_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    sce_clock_gate u_e_gate (
      .clk         (clk),
      .enable      (rst || (e_return && e_slot == 2'(s))),
      .test_enable (scan_en),
      .gated_clk   (e_clk)
    );

    logic [127:0] u;
    logic [127:0] e;
    logic [7:0]   chunk_held;

    always_ff @(posedge fill_clk) begin
      u <= read_weight;
      chunk_held <= chunk;
    end

    always_ff @(posedge e_clk) begin
      e <= e_data;
    end

    assign slot_u[s] = u;
    assign slot_e[s] = e;
    assign slot_chunk[s] = chunk_held;

    always_ff @(posedge gated_clk) begin
      if (term_valid && term_slot == 2'(s)) begin
        slot_term[s] <= term;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      slot_ready <= '0;
      fill_slot <= '0;
      e_slot <= '0;
      issue_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (issue && issue_slot == 2'(s)) begin
          slot_ready[s] <= 1'b0;
        end else if (!weighted && term_valid && term_slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (e_return && e_slot == 2'(s)) begin
          slot_ready[s] <= 1'b1;
        end
      end
      if (read_done) begin
        fill_slot <= next_slot(fill_slot);
      end
      if (e_return) begin
        e_slot <= next_slot(e_slot);
      end
      if (issue) begin
        issue_slot <= next_slot(issue_slot);
      end
    end
  end

  // SLOT VIEWS
  // The pointers stay below SLOTS, so each view picks among the slots that exist.
  logic         issue_ready;
  logic [127:0] issue_u;
  logic [127:0] issue_e;
  logic [30:0]  issue_term;
  logic [7:0]   issue_chunk;

  always_comb begin
    issue_ready = slot_ready[0];
    issue_u = slot_u[0];
    issue_e = slot_e[0];
    issue_term = slot_term[0];
    issue_chunk = slot_chunk[0];
    for (int s = 1; s < SLOTS; s++) begin
      if (issue_slot == 2'(s)) begin
        issue_ready = slot_ready[s];
        issue_u = slot_u[s];
        issue_e = slot_e[s];
        issue_term = slot_term[s];
        issue_chunk = slot_chunk[s];
      end
    end
  end

  // E READ
  logic       e_read;
  logic       e_array;
  logic [7:0] e_addr;

`ifdef SCE_GRADE_9600
  // The index word comes from the north row and the E request goes to the south row, so the
  // request waits a clock in registers of its own on the way, which stand in for the request
  // registers of the lanes (see STORE REQUESTS).
  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      e_read <= 1'b0;
    end else begin
      e_read <= weighted && read_done;
    end
    e_array <= previous_chunk[0];
    e_addr <= {1'b1, previous_chunk[7:1]};
  end
`else
  assign e_read = weighted && read_done;
  assign e_array = previous_chunk[0];
  assign e_addr = {1'b1, previous_chunk[7:1]};
`endif

  // MULTIPLIER REQUESTS
  // Base products wait in the pending queue behind their extension product. Issue keeps at least
  // one clock between base products so that their sums reach lane 1 at most every other clock.
  // In phase 0 the queue holds the weights on their way to the lanes instead.
  logic [2:0]  ext_inflight;
  logic [2:0]  ext_count;
  logic [1:0]  pending_count;
  logic        base_recent;
  logic        issue_recent;
  logic        ext_wanted;
  logic        base_wanted;
  logic        request_held;
  logic        request_base_held;
`ifdef SCE_GRADE_9600
  logic        mul_request;       // the builder's own copy of mul_req_valid
  logic        request_kind;      // request_base and issue_ready, registered
  logic        slot_open;
`endif
  logic        request_base;
  logic        accept;
  logic        accept_ext;
  logic        accept_base;

  logic [127:0] pending_u [0:PENDING-1];
  logic [30:0]  pending_term [0:PENDING-1];
  logic [7:0]   pending_chunk [0:PENDING-1];
  logic         pending_first [0:PENDING-1];
  logic [1:0]   pending_head;
  logic [1:0]   pending_tail;
  logic         pending_push;
  logic [127:0] head_pending_u;
  logic [30:0]  head_pending_term;
  logic [7:0]   head_pending_chunk;
  logic         head_pending_first;

  assign ext_count = ext_inflight + {1'b0, pending_count};
  assign ext_wanted = weighted && issue_ready && ext_inflight < 3'(EXT_LIMIT)
                   && (!bitwise || ext_count < 3'(PENDING));
  assign base_wanted = bitwise && !base_recent && (weighted ? pending_count != '0 : issue_ready);
  assign request_base = request_held ? request_base_held : base_wanted;

`ifndef SCE_GRADE_9600
  assign mul_req_valid = build_busy && (request_held || base_wanted || ext_wanted);
`endif
  assign mul_req_ext = !request_base;
`ifndef SCE_GRADE_9600
  assign mul_req_a = (request_base && weighted) ? head_pending_u : issue_u;
  assign mul_req_b = request_base ? {97'd0, weighted ? head_pending_term : issue_term} : issue_e;
`endif
  assign mul_req_tag = request_base ? TAG_BASE : TAG_EXT;

`ifdef SCE_GRADE_9600
  assign accept = mul_request && mul_req_ready;
`else
  assign accept = mul_req_valid && mul_req_ready;
`endif
  assign accept_ext = accept && !request_base;
  assign accept_base = accept && request_base;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      request_held <= 1'b0;
      request_base_held <= 1'b0;
      base_recent <= 1'b0;
      issue_recent <= 1'b0;
    end else begin
`ifdef SCE_GRADE_9600
      request_held <= mul_request && !mul_req_ready;
`else
      request_held <= mul_req_valid && !mul_req_ready;
`endif
      request_base_held <= request_base;
      base_recent <= accept_base;
      issue_recent <= issue;
    end
  end

  // ISSUE
  always_comb begin
    if (weighted) begin
      issue = accept_ext;
    end else if (bitwise) begin
      issue = accept_base;
    end else begin
      issue = issue_ready && !issue_recent;
    end
  end

  // RESULTS
  // Each lane reads its entry SUM_DELAY clocks before the result of its product is due, so the
  // result arrives in the clock of the sum.
  logic        result;
  logic        result_ext;
  logic        result_base;
  logic [30:0] ext_term [0:EXT_LIMIT-1];
  logic [1:0]  ext_head;
  logic [1:0]  ext_tail;
  logic [9:0]  result_count;
  logic [127:0] product;

`ifdef SCE_GRADE_9600
  // The lanes add each product a clock after it arrives, from registers of their own (see ADDEND
  // REGISTERS), so the product that the write-back takes, and the decode of its valid, wait a
  // clock too. The product register is clocked only for the builder's own results, which the
  // array announces a clock ahead.
  logic result_due;
  logic result_due_ext;
  logic product_clk;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      result_due <= 1'b0;
      result_due_ext <= 1'b0;
      result <= 1'b0;
      result_ext <= 1'b0;
      result_base <= 1'b0;
    end else begin
      result_due <= mul_res_next_valid && mul_res_next_client == 3'(MUL_CLIENT_BUILD);
      result_due_ext <= mul_res_next_valid && mul_res_next_client == 3'(MUL_CLIENT_BUILD)
                        && mul_res_next_tag == TAG_EXT;
      result <= result_due;
      result_ext <= result_due && mul_res_tag == TAG_EXT;
      result_base <= result_due && mul_res_tag == TAG_BASE;
    end
  end

  sce_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (rst || result_due),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product <= mul_res_data;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (result_due == (mul_res_valid && mul_res_client == 3'(MUL_CLIENT_BUILD)))
        else $error("suffix builder: announced result differs from the array's valid");
    end
  end
`else
  assign result = mul_res_valid && mul_res_client == 3'(MUL_CLIENT_BUILD);
  assign result_ext = result && mul_res_tag == TAG_EXT;
  assign result_base = result && mul_res_tag == TAG_BASE;
  assign product = mul_res_data;
`endif

  assign write_valid = write_back && result_ext;
  assign write_record = result_count;
  assign write_weight = product;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      ext_inflight <= '0;
      ext_head <= '0;
      ext_tail <= '0;
      result_count <= '0;
    end else begin
`ifdef SCE_GRADE_9600
      ext_inflight <= ext_inflight + 3'(accept_ext) - 3'(result_due_ext);
`else
      ext_inflight <= ext_inflight + 3'(accept_ext) - 3'(result_ext);
`endif
      if (accept_ext) begin
        ext_tail <= ext_tail + 2'd1;
      end
      if (result_ext) begin
        ext_head <= ext_head + 2'd1;
        result_count <= result_count + 10'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accept_ext) begin
      ext_term[ext_tail] <= issue_term;
    end
  end

  // LANE READ SCHEDULE
  logic [EXT_READ_DELAY-1:0]  ext_read_valid;
  logic [7:0]                 ext_read_chunk [0:EXT_READ_DELAY-1];
  logic [BASE_READ_DELAY-1:0] base_read_valid;
  logic [7:0]                 base_read_chunk [0:BASE_READ_DELAY-1];
  logic                       base_read_first [0:BASE_READ_DELAY-1];
  logic [255:0]               touched;
  logic                       lane0_go;
  logic [7:0]                 lane0_chunk;
  logic                       lane0_first;
  logic [7:0]                 base_chunk;
  logic                       base_first;

`ifdef SCE_GRADE_9600
  // In phase 0 lane 0 follows the issue a clock later, so that the array's ready reaches neither
  // the store requests nor the touched map. In the bitwise tables lane 1 takes its first flag in
  // that clock too, when the touched map answers for the issued chunk. The first flag itself is
  // looked up a clock ahead, on the chunk that lane 0 will hold, with the updates in flight folded
  // in. The map takes its update from registers of its own a clock behind lane 0, since its 256
  // enables would otherwise load lane 0's go.
  logic       issue_held;
  logic       touch_go;
  logic [7:0] touch_chunk;
  logic [7:0] chunk_ahead;
  logic       first_ahead;

  assign chunk_ahead = weighted ? ext_read_chunk[EXT_READ_DELAY-2] : issue_chunk;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      issue_held <= 1'b0;
    end else begin
      issue_held <= !weighted && issue;
    end
    first_ahead <= build_start || !(touched[chunk_ahead] || (touch_go && touch_chunk == chunk_ahead)
                                    || (lane0_go && lane0_chunk == chunk_ahead));
  end

  assign lane0_go = weighted ? ext_read_valid[EXT_READ_DELAY-1] : issue_held;
  assign lane0_chunk = weighted ? ext_read_chunk[EXT_READ_DELAY-1] : ext_read_chunk[0];
  assign lane0_first = first_ahead;
  assign base_chunk = weighted ? head_pending_chunk : issue_chunk;
  assign base_first = weighted ? head_pending_first : lane0_first;

  always_ff @(posedge gated_clk) begin
    if (!rst && lane0_go) begin
      assert (lane0_first == !(touched[lane0_chunk] || (touch_go && touch_chunk == lane0_chunk)))
        else $error("suffix builder: lane 0 first flag differs from the touched map");
    end
  end
`else
  assign lane0_go = weighted ? ext_read_valid[EXT_READ_DELAY-1] : issue;
  assign lane0_chunk = weighted ? ext_read_chunk[EXT_READ_DELAY-1] : issue_chunk;
  assign lane0_first = !touched[lane0_chunk];
  assign base_chunk = weighted ? head_pending_chunk : lane0_chunk;
  assign base_first = weighted ? head_pending_first : lane0_first;
`endif

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      ext_read_valid <= '0;
      base_read_valid <= '0;
    end else begin
      ext_read_valid <= {ext_read_valid[EXT_READ_DELAY-2:0], accept_ext};
      base_read_valid <= {base_read_valid[BASE_READ_DELAY-2:0], accept_base};
    end
  end

  always_ff @(posedge gated_clk) begin
    ext_read_chunk[0] <= issue_chunk;
    base_read_chunk[0] <= base_chunk;
    base_read_first[0] <= base_first;
    for (int s = 1; s < EXT_READ_DELAY; s++) begin
      ext_read_chunk[s] <= ext_read_chunk[s-1];
    end
    for (int s = 1; s < BASE_READ_DELAY; s++) begin
      base_read_chunk[s] <= base_read_chunk[s-1];
      base_read_first[s] <= base_read_first[s-1];
    end
`ifdef SCE_GRADE_9600
    if (!weighted) begin
      base_read_first[1] <= lane0_first;
    end
`endif
  end

`ifdef SCE_GRADE_9600
  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      touch_go <= 1'b0;
    end else begin
      touch_go <= lane0_go;
    end
    touch_chunk <= lane0_chunk;
  end

  always_ff @(posedge gated_clk) begin
    if (build_start) begin
      touched <= '0;
    end else if (touch_go) begin
      touched[touch_chunk] <= 1'b1;
    end
  end
`else
  always_ff @(posedge gated_clk) begin
    if (build_start) begin
      touched <= '0;
    end else if (lane0_go) begin
      touched[lane0_chunk] <= 1'b1;
    end
  end
`endif

  // LANE INPUTS
  // Lane 0 adds u_j(p) into array 0. Lane 1 adds the selected term into the table's array:
  // a base product for the bitwise tables, u_j(p) or zero for EQ and LTU.
  logic [LANES-1:0] lane_go;
  logic [7:0]       lane_chunk [0:LANES-1];
  logic [LANES-1:0] lane_first;
  logic [LANES-1:0][127:0] lane_addend;
  logic [1:0]       lane_array [0:LANES-1];

  assign lane_go[0] = lane0_go;
  assign lane_chunk[0] = lane0_chunk;
  assign lane_first[0] = lane0_first;
  assign lane_array[0] = 2'd0;

  assign lane_go[1] = bitwise ? base_read_valid[BASE_READ_DELAY-1] : lane0_go;
  assign lane_chunk[1] = bitwise ? base_read_chunk[BASE_READ_DELAY-1] : lane0_chunk;
  assign lane_first[1] = bitwise ? base_read_first[BASE_READ_DELAY-1] : lane0_first;
  assign lane_array[1] = term_array;

  // LANES
  // Each lane reads its entry SUM_DELAY clocks before the sum. The sum is registered and written in
  // the next clock without an update. Updates of one entry can follow each other every other clock,
  // so the sum takes the last two writes over the macro's data, which may not hold them yet.
  // An update of an untouched entry skips the read but still holds the port, so that the address
  // does not wait for the touched map.
  logic [LANES-1:0] lane_read;
  logic [LANES-1:0] lane_write;
  logic [LANES-1:0] lane_pending;
  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_sum;
  logic [7:0]       lane_addr [0:LANES-1];
  logic [127:0]     lane_wdata [0:LANES-1];
  logic [8:0]       fill_addr;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [SUM_DELAY:1] stage_valid;
    logic [SUM_DELAY:1] stage_first;
    logic [7:0]         stage_addr [1:SUM_DELAY];
    logic [127:0]       selected;
    logic               hit_last;
    logic               hit_older;
    logic [LIMBS-1:0]   take_last;       // one copy of each choice for each limb
    logic [LIMBS-1:0]   take_older;
    logic [LIMBS-1:0]   take_read;
    logic               found_last;      // checks only
    logic               found_older;
    logic [1:0]         written_valid;
    logic [7:0]         last_addr;
    logic [7:0]         older_addr;
    logic [127:0]       last_data;
    logic [127:0]       older_data;
    logic [127:0]       prior;
    logic [127:0]       sum;
    logic [7:0]         next_last_addr;
    logic [7:0]         next_older_addr;
    logic [1:0]         next_written_valid;

`ifdef SCE_GRADE_9600
    // The lane reads on every update, an untouched entry included, whose data the sum ignores, so
    // that the touched map stays out of the store requests.
    assign lane_read[l] = lane_go[l];
`else
    assign lane_read[l] = lane_go[l] && !lane_first[l];
`endif

    always_ff @(posedge gated_clk) begin
      if (rst || build_start) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[SUM_DELAY-1:1], lane_go[l]};
      end
    end

    always_ff @(posedge gated_clk) begin
      stage_first[1] <= lane_first[l];
      stage_addr[1] <= lane_chunk[l];
      for (int s = 2; s <= SUM_DELAY; s++) begin
        stage_first[s] <= stage_first[s-1];
        stage_addr[s] <= stage_addr[s-1];
      end
      selected <= store_rdata[bank][lane_array[l]];
    end

    // The forward compare is made a clock early against the writes that will be held then.
`ifdef SCE_GRADE_9600
    // The compare takes a copy of the sum's valid of its own, since the valid fans out across the
    // lane and the queue.
    logic sum_shift;

    always_ff @(posedge gated_clk) begin
      if (rst || build_start) begin
        sum_shift <= 1'b0;
      end else begin
        sum_shift <= stage_valid[SUM_DELAY-1];
      end
    end

    assign next_last_addr = sum_shift ? stage_addr[SUM_DELAY] : last_addr;
    assign next_older_addr = sum_shift ? last_addr : older_addr;
    assign next_written_valid = sum_shift ? {written_valid[0], 1'b1} : written_valid;
`else
    assign next_last_addr = stage_valid[SUM_DELAY] ? stage_addr[SUM_DELAY] : last_addr;
    assign next_older_addr = stage_valid[SUM_DELAY] ? last_addr : older_addr;
    assign next_written_valid = stage_valid[SUM_DELAY] ? {written_valid[0], 1'b1} : written_valid;
`endif

    // The choice among zero, the two writes and the read data is also made a clock early, as one-hot
    // registers, so that the adder starts behind a single AND-OR.
    assign hit_last = next_written_valid[0] && next_last_addr == stage_addr[SUM_DELAY-1];
    assign hit_older = next_written_valid[1] && next_older_addr == stage_addr[SUM_DELAY-1];

    always_ff @(posedge gated_clk) begin
      take_last <= {LIMBS{!stage_first[SUM_DELAY-1] && hit_last}};
      take_older <= {LIMBS{!stage_first[SUM_DELAY-1] && !hit_last && hit_older}};
      take_read <= {LIMBS{!stage_first[SUM_DELAY-1] && !hit_last && !hit_older}};
    end

    assign found_last = written_valid[0] && last_addr == stage_addr[SUM_DELAY];
    assign found_older = written_valid[1] && older_addr == stage_addr[SUM_DELAY];

    always_comb begin
      for (int c = 0; c < LIMBS; c++) begin
        prior[32*c +: 32] = ({32{take_last[c]}} & last_data[32*c +: 32])
                          | ({32{take_older[c]}} & older_data[32*c +: 32])
                          | ({32{take_read[c]}} & selected[32*c +: 32]);
      end
    end

    assign sum = qm31_add(prior, lane_addend[l]);

    logic sum_clk;

    sce_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (rst || stage_valid[SUM_DELAY]),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      last_addr <= stage_addr[SUM_DELAY];
      last_data <= sum;
      older_addr <= last_addr;
      older_data <= last_data;
    end

    always_ff @(posedge gated_clk) begin
      if (rst || build_start) begin
        written_valid <= '0;
        lane_pending[l] <= 1'b0;
      end else begin
        written_valid <= next_written_valid;
`ifdef SCE_GRADE_9600
        lane_pending[l] <= lane_go[l] && (stage_valid[SUM_DELAY] || lane_pending[l]);
`else
        lane_pending[l] <= stage_valid[SUM_DELAY] || (lane_pending[l] && lane_go[l]);
`endif
      end
    end

    assign lane_sum[l] = stage_valid[SUM_DELAY];
`ifdef SCE_GRADE_9600
    // The write request leaves in the clock of the sum, or a clock later if the lane reads then, so
    // that the extra request register does not widen the window that the forwarding covers. The
    // data follows a clock after the request, from a select registered with it for each limb.
    logic [LIMBS-1:0] write_taken;

    assign lane_write[l] = (stage_valid[SUM_DELAY] || lane_pending[l]) && !lane_go[l];
    assign lane_free[l] = !lane_go[l] && !lane_pending[l] && !stage_valid[SUM_DELAY];
    assign lane_addr[l] = lane_go[l] ? lane_chunk[l] : lane_pending[l] ? last_addr
                        : stage_valid[SUM_DELAY] ? stage_addr[SUM_DELAY] : fill_addr[7:0];

    always_ff @(posedge gated_clk) begin
      write_taken <= {LIMBS{lane_write[l]}};
    end

    always_comb begin
      for (int c = 0; c < LIMBS; c++) begin
        lane_wdata[l][32*c +: 32] = {32{write_taken[c]}} & last_data[32*c +: 32];
      end
    end
`else
    assign lane_write[l] = lane_pending[l] && !lane_go[l];
    assign lane_free[l] = !lane_go[l] && !lane_pending[l];
    assign lane_addr[l] = lane_go[l] ? lane_chunk[l] : lane_pending[l] ? last_addr : fill_addr[7:0];
    assign lane_wdata[l] = lane_pending[l] ? last_data : '0;
`endif

    always_ff @(posedge gated_clk) begin
      if (!rst && build_busy) begin
        if (stage_valid[SUM_DELAY]) begin
          assert (take_last == {LIMBS{!stage_first[SUM_DELAY] && found_last}}
                  && take_older == {LIMBS{!stage_first[SUM_DELAY] && !found_last && found_older}}
                  && take_read == {LIMBS{!stage_first[SUM_DELAY] && !found_last && !found_older}})
            else $error("suffix builder: lane %0d forward select differs from the held writes", l);
        end
        assert (!(lane_go[l] && stage_valid[1]))
          else $error("suffix builder: lane %0d updates on consecutive clocks", l);
`ifdef SCE_GRADE_9600
        assert (!(stage_valid[SUM_DELAY] && lane_pending[l]))
          else $error("suffix builder: lane %0d write held twice", l);
`else
        assert (!(stage_valid[SUM_DELAY] && lane_pending[l] && lane_go[l]))
          else $error("suffix builder: lane %0d write held twice", l);
`endif
      end
    end
  end

  // PENDING QUEUE
  logic       pending_pop;
  logic [7:0] lane0_sum_chunk;
  logic       lane0_sum_first;

`ifdef SCE_GRADE_9600
  // Outside phase 0 a product enters the queue as it leaves the array, a clock before the lane-0
  // sum, as in the release timing, so that the queue's and the array's limits see it no later.
  assign lane0_sum_chunk = g_lane[0].stage_addr[SUM_DELAY-1];
  assign lane0_sum_first = g_lane[0].stage_first[SUM_DELAY-1];
  assign pending_push = weighted ? (bitwise && g_lane[0].stage_valid[SUM_DELAY-1]) : issue;
`else
  assign lane0_sum_chunk = g_lane[0].stage_addr[SUM_DELAY];
  assign lane0_sum_first = g_lane[0].stage_first[SUM_DELAY];
  assign pending_push = weighted ? (bitwise && lane_sum[0]) : issue;
`endif
  assign pending_pop = weighted ? accept_base : lane_sum[0];

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (pending_push) begin
        pending_tail <= next_pending(pending_tail);
      end
      if (pending_pop) begin
        pending_head <= next_pending(pending_head);
      end
      pending_count <= pending_count + 2'(pending_push) - 2'(pending_pop);
    end
  end

  for (genvar e = 0; e < PENDING; e++) begin : g_pending
    logic push_clk;

    sce_clock_gate u_push_gate (
      .clk         (clk),
      .enable      (rst || (pending_push && pending_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (push_clk)
    );

    logic [127:0] u;
    logic [30:0]  term_held;
    logic [7:0]   chunk_held;
    logic         first_held;

    always_ff @(posedge push_clk) begin
      u <= weighted ? mul_res_data : issue_u;
      term_held <= weighted ? ext_term[ext_head] : issue_term;
      chunk_held <= lane0_sum_chunk;
      first_held <= lane0_sum_first;
    end

    assign pending_u[e] = u;
    assign pending_term[e] = term_held;
    assign pending_chunk[e] = chunk_held;
    assign pending_first[e] = first_held;
  end

  always_comb begin
    head_pending_u = pending_u[0];
    head_pending_term = pending_term[0];
    head_pending_chunk = pending_chunk[0];
    head_pending_first = pending_first[0];
    for (int e = 1; e < PENDING; e++) begin
      if (pending_head == 2'(e)) begin
        head_pending_u = pending_u[e];
        head_pending_term = pending_term[e];
        head_pending_chunk = pending_chunk[e];
        head_pending_first = pending_first[e];
      end
    end
  end

`ifdef SCE_GRADE_9600
  // ADDEND REGISTERS
  // Each lane adds from a register of its own, loaded a clock ahead with the product or the pending
  // entry that its next sum takes, so that neither the array's distance nor a select stands before
  // the adder. The selects follow the pending head and term bits of that clock, and the context,
  // which is loaded long before the first sum.
  logic [1:0]                               head_next;
  logic [1:0]                               ext_head_next;
  logic [LANES-1:0]                         take_result;
  logic [LANES-1:0][PENDING-1:0]            take_pending;
  logic [127:0]                             addend_next [0:LANES-1];
  logic [LANES-1:0]                         addend_clk;
  logic [LANES-1:0]                         taken_result;     // checks only
  logic [LANES-1:0][PENDING-1:0]            taken_pending;

  // Outside phase 0 no lane adds a pending entry, so the head follows the lane-0 sums alone. No
  // sum follows a build start in the next clock, so the start is left out.
  assign head_next = lane_sum[0] ? next_pending(pending_head) : pending_head;
  assign ext_head_next = ext_head + 2'(result_ext);
  assign take_result[0] = weighted;
  assign take_result[1] = bitwise || (weighted && ext_term[ext_head_next][0]);

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int e = 0; e < PENDING; e++) begin
        take_pending[l][e] = !weighted && head_next == 2'(e) && (l == 0 || (!bitwise && pending_term[e][0]));
      end
      addend_next[l] = {128{take_result[l]}} & mul_res_data;
      for (int e = 0; e < PENDING; e++) begin
        addend_next[l] |= {128{take_pending[l][e]}} & pending_u[e];
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_addend
    sce_clock_gate u_addend_gate (
      .clk         (clk),
      .enable      (rst || g_lane[l].stage_valid[SUM_DELAY-1]),
      .test_enable (scan_en),
      .gated_clk   (addend_clk[l])
    );

    always_ff @(posedge addend_clk[l]) begin
      lane_addend[l] <= addend_next[l];
      taken_result[l] <= take_result[l];
      taken_pending[l] <= take_pending[l];
    end
  end

  logic [PENDING-1:0] head_onehot;   // checks only

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      head_onehot[e] = pending_head == 2'(e);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && build_busy) begin
      if (lane_sum[0]) begin
        assert (taken_result[0] == weighted && taken_pending[0] == (head_onehot & {PENDING{!weighted}}))
          else $error("suffix builder: lane 0 addend select differs from the pending head");
      end
      if (lane_sum[1]) begin
        assert (taken_result[1] == (bitwise || (weighted && ext_term[ext_head][0]))
                && taken_pending[1] == (head_onehot & {PENDING{!bitwise && !weighted && head_pending_term[0]}}))
          else $error("suffix builder: lane 1 addend select differs from the table and term");
      end
    end
  end

`else
  // ADDEND SELECTS
  // Each addend is an AND-OR of the product and the pending entries. The selects are decoded a clock
  // ahead from the next context, pending head and term bits, with one copy for each limb, so that the
  // add starts behind flip-flops. For lane 1 outside the bitwise tables they include the term bit.
  logic                                     weighted_next;
  logic                                     bitwise_next;
  logic [1:0]                               head_next;
  logic [1:0]                               ext_head_next;
  logic [PENDING-1:0]                       pending_term_next;    // bit 0 of each entry's term
  logic [EXT_LIMIT-1:0]                     ext_term_next;
  logic [LANES-1:0][LIMBS-1:0]              take_result;
  logic [LANES-1:0][LIMBS-1:0][PENDING-1:0] take_pending;

  assign weighted_next = build_start ? build_phase != 4'd0 : weighted;
  assign bitwise_next = build_start ? build_table < TABLE_EQ : bitwise;
  assign head_next = (rst || build_start) ? 2'd0 : pending_pop ? next_pending(pending_head) : pending_head;
  assign ext_head_next = (rst || build_start) ? 2'd0 : ext_head + 2'(result_ext);

  for (genvar e = 0; e < PENDING; e++) begin : g_term_next
    assign pending_term_next[e] = (rst || (pending_push && pending_tail == 2'(e)))
                                ? (weighted ? ext_term[ext_head][0] : issue_term[0]) : pending_term[e][0];
  end

  for (genvar i = 0; i < EXT_LIMIT; i++) begin : g_ext_term_next
    assign ext_term_next[i] = (accept_ext && ext_tail == 2'(i)) ? issue_term[0] : ext_term[i][0];
  end

  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < LIMBS; c++) begin
      take_result[0][c] <= weighted_next;
      take_result[1][c] <= bitwise_next || (weighted_next && ext_term_next[ext_head_next]);
      for (int e = 0; e < PENDING; e++) begin
        take_pending[0][c][e] <= !weighted_next && head_next == 2'(e);
        take_pending[1][c][e] <= !weighted_next && !bitwise_next && head_next == 2'(e) && pending_term_next[e];
      end
    end
  end

  logic [PENDING-1:0] head_onehot;   // checks only

  always_comb begin
    for (int e = 0; e < PENDING; e++) begin
      head_onehot[e] = pending_head == 2'(e);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && build_busy) begin
      if (lane_sum[0]) begin
        assert (take_result[0] == {LIMBS{weighted}} && take_pending[0] == {LIMBS{head_onehot & {PENDING{!weighted}}}})
          else $error("suffix builder: lane 0 addend select differs from the pending head");
      end
      if (lane_sum[1]) begin
        assert (take_result[1] == {LIMBS{bitwise || (weighted && ext_term[ext_head][0])}}
                && take_pending[1] == {LIMBS{head_onehot & {PENDING{!bitwise && !weighted && head_pending_term[0]}}}})
          else $error("suffix builder: lane 1 addend select differs from the table and term");
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int c = 0; c < LIMBS; c++) begin
        lane_addend[l][32*c +: 32] = {32{take_result[l][c]}} & product[32*c +: 32];
        for (int e = 0; e < PENDING; e++) begin
          lane_addend[l][32*c +: 32] |= {32{take_pending[l][c][e]}} & pending_u[e][32*c +: 32];
        end
      end
    end
  end

`endif

`ifdef SCE_GRADE_9600
  // REQUEST OPERANDS
  // The request leaves from flops, because the array stands across the die and its pick would
  // otherwise reach back into the slot muxes here. The next request is formed for both answers of
  // the array, and the ready picks one at the end, since it comes back late. In phase 0 every
  // request is a base product.
  typedef struct packed {
    logic               valid;
    logic               base;
    logic               ready;
    logic [SLOTS-1:0]   a_slot;
    logic [PENDING-1:0] a_head;
    logic [SLOTS-1:0]   b_slot;
    logic [PENDING-1:0] b_term_head;
    logic [SLOTS-1:0]   b_term_slot;
  } request_select_t;

  // The request state after this clock, if the array takes the request or not
  function automatic request_select_t request_select(input logic taken);
    request_select_t  next;
    logic             taken_ext;
    logic             taken_base;
    logic             issued;
    logic             pushed;
    logic             popped;
    logic [1:0]       slot;
    logic [1:0]       head;
    logic [1:0]       count;
    logic             held;
    logic             base;
    logic             pend;
    logic [SLOTS-1:0] ready;
    logic             slot_ready_next;
    logic [2:0]       inflight;
    taken_ext = taken && !request_kind;
    taken_base = taken && request_kind;
    issued = weighted ? taken_ext : bitwise ? taken_base : slot_open && !issue_recent;
    pushed = weighted ? bitwise && g_lane[0].stage_valid[SUM_DELAY-1] : issued;
    popped = weighted ? taken_base : lane_sum[0];
    slot = issued ? next_slot(issue_slot) : issue_slot;
    head = popped ? next_pending(pending_head) : pending_head;
    count = pending_count + 2'(pushed) - 2'(popped);
    held = mul_request && !taken;
    base = !weighted || (held ? request_kind : bitwise && !taken_base && count != '0);
    pend = weighted && base;
    for (int s = 0; s < SLOTS; s++) begin
      if (issued && issue_slot == 2'(s)) begin
        ready[s] = 1'b0;
      end else if ((!weighted && term_valid && term_slot == 2'(s)) || (e_return && e_slot == 2'(s))) begin
        ready[s] = 1'b1;
      end else begin
        ready[s] = slot_ready[s];
      end
    end
    slot_ready_next = ready[slot];
    inflight = ext_inflight + 3'(taken_ext) - 3'(result_due_ext);
    // Once the last record is issued, no slot is ready and no product waits, so the valid needs no
    // term for the end of the build.
    next.valid = held
        || (bitwise && !taken_base && (weighted ? count != '0 : slot_ready_next))
        || (weighted && slot_ready_next && inflight < 3'(EXT_LIMIT)
            && (!bitwise || inflight + {1'b0, count} < 3'(PENDING)));
    next.base = held ? request_kind : bitwise && !taken_base && (weighted ? count != '0 : slot_ready_next);
    next.ready = slot_ready_next;
    for (int s = 0; s < SLOTS; s++) begin
      next.a_slot[s] = !pend && slot == 2'(s);
      next.b_slot[s] = !base && slot == 2'(s);
      next.b_term_slot[s] = base && !weighted && slot == 2'(s);
    end
    for (int e = 0; e < PENDING; e++) begin
      next.a_head[e] = pend && head == 2'(e);
      next.b_term_head[e] = pend && head == 2'(e);
    end
    return next;
  endfunction

  request_select_t select_taken;
  request_select_t select_kept;
  request_select_t select_next;
  request_select_t select_load;
  logic [127:0]    slot_e_next [0:SLOTS-1];
  logic [30:0]     slot_term_next [0:SLOTS-1];
  logic [127:0]    pending_u_next [0:PENDING-1];
  logic [30:0]     pending_term_next [0:PENDING-1];
  logic [127:0]    operand_a_next;
  logic [127:0]    operand_b_next;
  logic            operand_clk;

  assign select_taken = request_select(1'b1);
  assign select_kept = request_select(1'b0);
  assign select_next = (mul_request && mul_req_ready) ? select_taken : select_kept;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      mul_req_valid <= 1'b0;
      mul_request <= 1'b0;
      request_kind <= 1'b0;
      slot_open <= 1'b0;
    end else begin
      mul_req_valid <= select_next.valid;
      mul_request <= select_next.valid;
      request_kind <= select_next.base;
      slot_open <= select_next.ready;
    end
  end

  // The operands themselves leave from registers, which hold while a request waits and load the
  // next request once it is taken, so that the ready only opens their clock gate. They are loaded
  // from the values that the slots and pending entries will hold, since an E word, a term or a
  // pending product can be requested in the clock after it lands.
  assign select_load = mul_request ? select_taken : select_kept;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_e_next[s] = (e_return && e_slot == 2'(s)) ? e_data : slot_e[s];
      slot_term_next[s] = (term_valid && term_slot == 2'(s)) ? term : slot_term[s];
    end
    for (int e = 0; e < PENDING; e++) begin
      pending_u_next[e] = (weighted && pending_push && pending_tail == 2'(e)) ? mul_res_data : pending_u[e];
      pending_term_next[e] = (weighted && pending_push && pending_tail == 2'(e)) ? ext_term[ext_head] : pending_term[e];
    end
    operand_a_next = '0;
    operand_b_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      operand_a_next |= {128{select_load.a_slot[s]}} & slot_u[s];
      operand_b_next |= {128{select_load.b_slot[s]}} & slot_e_next[s];
      operand_b_next[30:0] |= {31{select_load.b_term_slot[s]}} & slot_term_next[s];
    end
    for (int e = 0; e < PENDING; e++) begin
      operand_a_next |= {128{select_load.a_head[e]}} & pending_u_next[e];
      operand_b_next[30:0] |= {31{select_load.b_term_head[e]}} & pending_term_next[e];
    end
  end

  sce_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (rst || (build_busy && (!mul_request || mul_req_ready))),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    mul_req_a <= operand_a_next;
    mul_req_b <= operand_b_next;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst) begin
      assert (mul_req_valid == (build_busy && (request_held || base_wanted || ext_wanted))
              && mul_request == mul_req_valid && request_kind == request_base && slot_open == issue_ready)
        else $error("suffix builder: request valid differs from the request state");
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst && mul_req_valid) begin
      assert (mul_req_a == ((request_base && weighted) ? head_pending_u : issue_u)
              && mul_req_b == (request_base ? {97'd0, weighted ? head_pending_term : issue_term} : issue_e))
        else $error("suffix builder: request operands differ from the slots and pending entries");
    end
  end

`endif
  // ZERO FILL
  // Entries that no record has reached yet are written with zero in clocks where both lanes are idle.
  // A record that reaches one later finds it untouched and writes instead of adding.
  logic fill_step;
  logic fill_write;

  assign fill_step = build_busy && !fill_addr[8] && (&lane_free);
`ifdef SCE_GRADE_9600
  // The write flag goes straight to the request registers, so the touched map is read a clock
  // ahead: at the entry after the fill address, which the fill moves to if it steps, with the
  // updates in flight folded in. The flag of the current entry is the register itself.
  logic [7:0] fill_ahead;
  logic       fill_fresh;

  assign fill_ahead = fill_addr[7:0] + 8'd1;

  always_ff @(posedge gated_clk) begin
    if (build_start) begin
      fill_fresh <= 1'b1;
    end else if (fill_step) begin
      fill_fresh <= !(touched[fill_ahead] || (touch_go && touch_chunk == fill_ahead)
                      || (lane0_go && lane0_chunk == fill_ahead));
    end else begin
      fill_fresh <= fill_fresh && !(lane0_go && lane0_chunk == fill_addr[7:0]);
    end
  end

  assign fill_write = fill_step && fill_fresh;

  always_ff @(posedge gated_clk) begin
    if (!rst && fill_step) begin
      assert (fill_fresh == !(touched[fill_addr[7:0]] || (touch_go && touch_chunk == fill_addr[7:0])))
        else $error("suffix builder: zero fill flag differs from the touched map");
    end
  end
`else
  assign fill_write = fill_step && !touched[fill_addr[7:0]];
`endif

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      fill_addr <= '0;
    end else if (fill_step) begin
      fill_addr <= fill_addr + 9'd1;
    end
  end

  // STORE REQUESTS
  // Data and addresses go to every macro that a lane can reach, and only the valid bits select.
`ifdef SCE_GRADE_9600
  // The lanes' requests are registered here and reach the channel registers a clock later,
  // because the lane and fill selects behind them are too late to cross the band in the same
  // clock. Write data follows from the lanes a clock after its request. The E request comes from
  // registers of its own (see E READ) and joins after them.
  logic [1:0][3:0] request_valid;
  logic [1:0][3:0] request_write;
  logic [1:0][3:0] requested;
  logic [7:0]      request_addr [0:LANES-1];

  always_comb begin
    request_valid = '0;
    request_write = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_read[l] || lane_write[l] || fill_write) begin
        request_valid[bank][lane_array[l]] = 1'b1;
        request_write[bank][lane_array[l]] = !lane_go[l];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      requested <= '0;
      store_write <= '0;
    end else begin
      requested <= request_valid;
      store_write <= request_write;
    end
    for (int l = 0; l < LANES; l++) begin
      request_addr[l] <= lane_addr[l];
    end
  end

  always_comb begin
    store_valid = requested;
    if (e_read) begin
      store_valid[~bank][{1'b0, e_array}] = 1'b1;
    end
    for (int b = 0; b < 2; b++) begin
      store_addr[b][0] = (1'(b) == bank) ? request_addr[0] : e_addr;
      store_addr[b][1] = (1'(b) == bank) ? request_addr[1] : e_addr;
      store_addr[b][2] = request_addr[1];
      store_addr[b][3] = request_addr[1];
      store_wdata[b][0] = lane_wdata[0];
      store_wdata[b][1] = lane_wdata[1];
      store_wdata[b][2] = lane_wdata[1];
      store_wdata[b][3] = lane_wdata[1];
    end
  end
`else
  always_comb begin
    store_valid = '0;
    store_write = '0;
    for (int b = 0; b < 2; b++) begin
      store_addr[b][0] = (1'(b) == bank) ? lane_addr[0] : e_addr;
      store_addr[b][1] = (1'(b) == bank) ? lane_addr[1] : e_addr;
      store_addr[b][2] = lane_addr[1];
      store_addr[b][3] = lane_addr[1];
      store_wdata[b][0] = lane_wdata[0];
      store_wdata[b][1] = lane_wdata[1];
      store_wdata[b][2] = lane_wdata[1];
      store_wdata[b][3] = lane_wdata[1];
    end

    for (int l = 0; l < LANES; l++) begin
      if (lane_read[l] || lane_write[l] || fill_write) begin
        store_valid[bank][lane_array[l]] = 1'b1;
        store_write[bank][lane_array[l]] = !lane_go[l];
      end
    end

    if (e_read) begin
      store_valid[~bank][{1'b0, e_array}] = 1'b1;
    end
  end
`endif

  // COMPLETION
  logic [10:0] sum_count;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      sum_count <= '0;
    end else if (lane_sum[1]) begin
      sum_count <= sum_count + 11'd1;
    end
  end

`ifdef SCE_GRADE_9600
  // The count's compare is registered from its next value, since the finish reaches the build's
  // state and the sequencer.
  logic sums_done;

  always_ff @(posedge gated_clk) begin
    if (rst || build_start) begin
      sums_done <= 1'b0;
    end else begin
      sums_done <= (lane_sum[1] ? sum_count + 11'd1 : sum_count) == records;
    end
  end

  assign finish = build_busy && sums_done && !(|lane_pending) && fill_addr[8];

  always_ff @(posedge gated_clk) begin
    if (!rst && build_busy) begin
      assert (sums_done == (sum_count == records))
        else $error("suffix builder: sum count flag differs from the count");
    end
  end
`else
  assign finish = build_busy && sum_count == records && !(|lane_pending) && fill_addr[8];
`endif

  // CHECKS
  always_ff @(posedge gated_clk) begin
    if (!rst && build_busy) begin
      assert (!(weighted && lane_sum[0]) || result_ext)
        else $error("suffix builder: extension result missing at the lane 0 sum");
      assert (!(bitwise && lane_sum[1]) || result_base)
        else $error("suffix builder: base result missing at the lane 1 sum");
      assert (!(pending_push && !pending_pop && pending_count == 2'(PENDING)))
        else $error("suffix builder: pending queue overflow");
      assert (!term_valid || !bitwise_term[31])
        else $error("suffix builder: bitwise term above 31 bits");
    end
  end

endmodule
