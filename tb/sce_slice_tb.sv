module sce_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sce_tb_pkg::*;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_PASS_COUNT = 12'h014;

  localparam logic [31:0] CONFIG_RESET = 32'h0400_00f0;
  localparam logic [31:0] CONFIG_FIELDS = 32'h07ff_00f7;

  localparam int STATUS_SLOT_FULL = 0;
  localparam int STATUS_INGEST = 1;
  localparam int STATUS_BUILD = 2;
  localparam int STATUS_ROUNDS = 3;
  localparam int STATUS_WAIT_CHALLENGE = 4;

  localparam logic [31:0] ERROR_WEIGHT = 32'h1;
  localparam logic [31:0] ERROR_CHALLENGE = 32'h2;
  localparam logic [31:0] ERROR_UNEXPECTED = 32'h4;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real RESET_MIN_NS = 30.0;
  localparam real APB_RELEASE_WINDOW_NS = 4 * PCLK_PERIOD_NS;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int MAX_BEATS = 1024;
  localparam int NEVER = 32'h7fff_ffff;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         rec_valid;
  logic         rec_ready;
  logic [255:0] rec_data;
  logic         chal_valid;
  logic [127:0] chal_data;
  logic         rnd_valid;
  logic         rnd_ready;
  logic [255:0] rnd_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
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
    .test_mode   (test_mode),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // RUN OPTIONS
  string test_name = "workload";
  real   period_ns = 0.937;
  int    seed = 1;
  int    corrupt_beat = -1;  // flips one bit of that beat's expected value

  // CASE DATA
  logic [31:0]  case_pass [0:7];
  logic [255:0] case_record [0:2047];
  logic [127:0] case_challenge [0:255];
  logic [127:0] case_challenge_raw [0:255];
  logic [255:0] case_beat [0:257];
  int           record_base [0:7];
  int           challenge_base [0:7];
  int           beat_base [0:7];

  // PLAN AND PROGRESS
  int plan [$];            // case passes in commit order
  int commit_position;     // next plan entry to commit
  int commits;             // commits since the core reset, counting one in flight
  int committed_records;   // records of those commits
  int records_taken;
  int record_pass;         // plan entry and record of the source
  int record_index;
  bit record_pending;      // rec_valid is up and the record not yet taken
  int beat_pass;           // plan entry and round of the next beat
  int beat_round;
  int beat_number;         // every beat taken in this run
  int claims_taken;        // since the core reset
  int claim_edge [$];
  logic [127:0] claim;
  logic [127:0] point [128];
  int challenge_form;       // 0 as in the case, 1 from challenges_raw.hex, 2 raw forms made here

  // SOURCE AND SINK SETTINGS
  int source_passes;         // plan entries whose records may be offered
  int gap_percent;
  int record_from_edge;
  int ready_percent;
  int ready_from_edge;
  int delay_min;
  int delay_max;
  int beat_delay [0:MAX_BEATS-1];   // -1 draws from delay_min to delay_max
  int beat_hold [0:MAX_BEATS-1];    // cycles rnd_ready stays low once the beat is offered
  int beat_early [0:MAX_BEATS-1];   // offered cycle with a stray challenge, -1 for none
  int beat_extra [0:MAX_BEATS-1];   // cycles from the accepted challenge to a second one, -1 for none
  int pause_beat;            // rnd_ready stays low from this beat on, -1 for never
  bit stray_request;

  // TRANSCRIPT STATE
  int edge_count;
  int next_delay;
  int offered_cycles;
  int chal_due_edge;
  logic [127:0] chal_due_value;
  int chal_due_beat;
  int chal_sent_edge;
  int extra_edge;
  bit awaiting_challenge;

  // RESET STATE
  bit  armed;
  int  core_reset_edge;
  int  reset_take_edge;     // reset edge of the last transfer during a core reset
  int  apb_reset_edge;
  real core_assert_time;
  real core_release_time;
  bit  apb_busy;
  int  apb_max_waits;
  int  errors;

  // REPORTING
  function automatic void fail(input string message);
    errors++;
    $error("BENCH FAIL %s: %s (edge %0d, beat %0d)", test_name, message, edge_count, beat_number);
  endfunction

  function automatic string hex128(input logic [127:0] value);
    return $sformatf("%032h", value);
  endfunction

  // CLOCKS
  task automatic run_clk();
    real high_ns;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  endtask

  // Start pclk off the clk grid, since the two clocks have no fixed phase.
  task automatic run_pclk();
    #3.1;
    forever begin
      #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
    end
  endtask

  // CASE FILES
  task automatic load_case(input string name);
    int records;
    int challenges;
    int beats;
    for (int i = 0; i < 8; i++) case_pass[i] = '0;
    for (int i = 0; i < 2048; i++) case_record[i] = '0;
    for (int i = 0; i < 256; i++) begin
      case_challenge[i] = '0;
      case_challenge_raw[i] = '0;
    end
    for (int i = 0; i < 258; i++) case_beat[i] = '0;
    $readmemh({"tests/cases/", name, "/passes.hex"}, case_pass);
    $readmemh({"tests/cases/", name, "/records.hex"}, case_record);
    $readmemh({"tests/cases/", name, "/challenges.hex"}, case_challenge);
    $readmemh({"tests/cases/", name, "/beats.hex"}, case_beat);
    if (name == "noncanonical") $readmemh({"tests/cases/", name, "/challenges_raw.hex"}, case_challenge_raw);
    records = 0;
    challenges = 0;
    beats = 0;
    for (int i = 0; i < 8; i++) begin
      record_base[i] = records;
      challenge_base[i] = challenges;
      beat_base[i] = beats;
      if (case_pass[i] != 0) begin
        records += pass_records(case_pass[i]);
        challenges += 8 * pass_phases(case_pass[i]);
        beats += 8 * pass_phases(case_pass[i]) + 1;
      end
    end
    if (case_pass[0] == 0) fail({"no passes in case ", name});
  endtask

  function automatic logic [31:0] plan_word(input int position);
    return case_pass[plan[position]];
  endfunction

  function automatic logic [127:0] challenge_for(input int position, input int round);
    int line;
    line = challenge_base[plan[position]] + round;
    case (challenge_form)
      1: return case_challenge_raw[line];
      2: return qm31_raw(case_challenge[line]);
      default: return case_challenge[line];
    endcase
  endfunction

  // Sets a new plan after a reset or between runs of the same case.
  // Every earlier pass must be finished, or discarded by a core reset.
  task automatic start_plan(input int passes [$]);
    plan = passes;
    commits = 0;
    committed_records -= records_taken;
    records_taken = 0;
    commit_position = 0;
    record_pass = 0;
    record_index = 0;
    record_pending = 1'b0;
    beat_pass = 0;
    beat_round = 0;
  endtask

  function automatic int draw_delay(input int number);
    if (number < MAX_BEATS && beat_delay[number] >= 0) return beat_delay[number];
    return $urandom_range(delay_max, delay_min);
  endfunction

  function automatic int hold_of(input int number);
    return (number < MAX_BEATS) ? beat_hold[number] : 0;
  endfunction

  function automatic int early_of(input int number);
    return (number < MAX_BEATS) ? beat_early[number] : -1;
  endfunction

  function automatic int extra_of(input int number);
    return (number < MAX_BEATS) ? beat_extra[number] : -1;
  endfunction

  // BEAT CHECKS
  function automatic logic [127:0] first_claim(input int position);
    logic [127:0] sum;
    int base;
    int table_code;
    base = record_base[plan[position]];
    table_code = pass_table(plan_word(position));
    sum = QM31_ZERO;
    for (int j = 0; j < pass_records(plan_word(position)); j++) begin
      sum = qm31_add(sum, qm31_scale(qm31_reduce(case_record[base + j][255:128]),
                                     table_value(table_code, case_record[base + j][127:0])));
    end
    return sum;
  endfunction

  // A_0 after the last bind is the weight sum against eq of the bound index bits.
  function automatic logic [127:0] final_weight_sum(input int position);
    logic [127:0] sum;
    int base;
    int rounds;
    base = record_base[plan[position]];
    rounds = 8 * pass_phases(plan_word(position));
    sum = QM31_ZERO;
    for (int j = 0; j < pass_records(plan_word(position)); j++) begin
      logic [127:0] term;
      term = qm31_reduce(case_record[base + j][255:128]);
      for (int n = 0; n < rounds; n++) term = qm31_mul(term, qm31_eq_bit(point[n], case_record[base + j][127-n]));
      sum = qm31_add(sum, term);
    end
    return sum;
  endfunction

  function automatic void take_beat(input logic [255:0] data);
    logic [255:0] expected;
    logic [31:0]  word;
    int           rounds;
    string        where;
    if (beat_pass >= plan.size() || beat_pass >= commits) begin
      fail("beat taken with no pass committed");
      beat_number++;
      return;
    end
    word = plan_word(beat_pass);
    rounds = 8 * pass_phases(word);
    where = $sformatf("pass %0d (case pass %0d) beat %0d of %0d", beat_pass, plan[beat_pass], beat_round, rounds);
    if (beat_round == 0) claim = first_claim(beat_pass);
    expected = case_beat[beat_base[plan[beat_pass]] + beat_round];
    if (beat_number == corrupt_beat) expected[0] = ~expected[0];
    if (data !== expected) begin
      fail($sformatf("%s: got %064h, expected %064h", where, data, expected));
    end
    if (!qm31_canonical(data[127:0]) || !qm31_canonical(data[255:128])) begin
      fail($sformatf("%s: value not canonical %064h", where, data));
    end

    if (beat_round < rounds) begin
      logic [127:0] g0;
      logic [127:0] g1;
      logic [127:0] g2;
      logic [127:0] r;
      g0 = data[127:0];
      g2 = data[255:128];
      g1 = qm31_sub(claim, g0);
      r = qm31_reduce(challenge_for(beat_pass, beat_round));
      point[beat_round] = r;
      claim = interpolate(g0, g1, g2, r);
      if (chal_sent_edge != edge_count) begin
        chal_due_edge = edge_count + ((next_delay > 0) ? next_delay : 1);
        chal_due_value = challenge_for(beat_pass, beat_round);
        chal_due_beat = beat_number;
      end
      awaiting_challenge = (chal_sent_edge != edge_count);
      beat_round++;
    end else begin
      logic [127:0] weight_sum;
      if (data[127:0] !== claim) begin
        fail($sformatf("%s: claim %s differs from the round chain %s", where, hex128(data[127:0]), hex128(claim)));
      end
      weight_sum = final_weight_sum(beat_pass);
      if (data[255:128] !== weight_sum) begin
        fail($sformatf("%s: A_0 %s differs from the weight sum %s", where, hex128(data[255:128]), hex128(weight_sum)));
      end
      if (rounds == 128 && qm31_mul(weight_sum, table_at(pass_table(word), point)) !== claim) begin
        fail($sformatf("%s: V differs from A_0 T(r)", where));
      end
      claims_taken++;
      claim_edge.push_back(edge_count);
      beat_pass++;
      beat_round = 0;
    end
    beat_number++;
    next_delay = -1;
    offered_cycles = 0;
  endfunction

  // HANDSHAKE OUTPUTS ON CLOCK EDGES
  // A handshake output that moves between clock edges (for example gated straight by a reset) can be
  // sampled two ways by a neighbour, so each may change only at a rising edge of its own clock.
  realtime clk_rise_time;
  realtime pclk_rise_time;

  always @(posedge clk) clk_rise_time = $realtime;
  always @(posedge pclk) pclk_rise_time = $realtime;

  always @(rec_ready or rnd_valid) begin
    if (armed && $realtime != clk_rise_time) begin
      fail($sformatf("rec_ready %b or rnd_valid %b changed at %0t, not at a clk edge", rec_ready, rnd_valid, $realtime));
    end
  end

  always @(apb_pready) begin
    if (armed && $realtime != pclk_rise_time) begin
      fail($sformatf("apb_pready %b changed at %0t, not at a pclk edge", apb_pready, $realtime));
    end
  end

  // CORE MONITOR
  logic         last_rnd_valid;
  logic         last_rnd_ready;
  logic [255:0] last_rnd_data;

  always @(posedge clk) begin
    edge_count++;
    core_reset_edge = rst_n ? 0 : core_reset_edge + 1;

    if (core_reset_edge >= 4 && (rec_ready || rnd_valid)) begin
      fail($sformatf("rec_ready %b, rnd_valid %b at edge %0d of the core reset", rec_ready, rnd_valid, core_reset_edge));
    end
    if (armed && core_reset_edge == 0) begin
      if (rec_ready && records_taken >= committed_records) fail("rec_ready high with no committed record left");
      if (rnd_valid && beat_pass >= commits) fail("rnd_valid high with no committed pass");
      if (last_rnd_valid && !last_rnd_ready && (!rnd_valid || rnd_data !== last_rnd_data)) begin
        fail("rnd_valid or rnd_data changed before the beat was taken");
      end
    end

    if ((rec_valid && rec_ready) || (rnd_valid && rnd_ready)) begin
      if (core_reset_edge > 0) reset_take_edge = core_reset_edge;
    end

    if (armed && rec_valid && rec_ready) begin
      if (records_taken >= committed_records) fail("record taken beyond the committed passes");
      records_taken++;
      record_pending = 1'b0;
      record_index++;
      if (record_pass < plan.size() && record_index >= pass_records(plan_word(record_pass))) begin
        record_pass++;
        record_index = 0;
      end
    end

    // Outputs before the first reset has acted are not judged.
    if (armed && rnd_valid && rnd_ready) take_beat(rnd_data);

    last_rnd_valid = rnd_valid;
    last_rnd_ready = rnd_ready;
    last_rnd_data = rnd_data;
  end

  // CORE DRIVERS
  // Inputs change on the falling edge, so every decision below sees the outputs of the last rising edge.
  always @(negedge clk) begin
    int  next_edge;
    bit  ready;
    bit  paused;
    bit  round_beat;
    next_edge = edge_count + 1;

    // record source
    if (!record_pending) begin
      if (record_pass < plan.size() && record_pass < source_passes && next_edge >= record_from_edge
          && $urandom_range(99, 0) >= gap_percent) begin
        rec_data = case_record[record_base[plan[record_pass]] + record_index];
        rec_valid = 1'b1;
        record_pending = 1'b1;
      end else begin
        rec_valid = 1'b0;
        rec_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end

    // reduction tree
    paused = pause_beat >= 0 && beat_number >= pause_beat;
    offered_cycles = (rnd_valid && !paused) ? offered_cycles + 1 : 0;
    if (next_delay < 0) next_delay = draw_delay(beat_number);
    ready = !paused && next_edge >= ready_from_edge && $urandom_range(99, 0) < ready_percent;
    if (rnd_valid && offered_cycles <= hold_of(beat_number)) ready = 1'b0;
    rnd_ready = ready;

    // transcript
    round_beat = beat_pass < plan.size() && beat_round < 8 * pass_phases(plan_word(beat_pass));
    chal_valid = 1'b0;
    chal_data = {$urandom, $urandom, $urandom, $urandom};
    if (!rst_n) begin
      chal_due_edge = -1;
      extra_edge = -1;
    end else if (chal_due_edge == next_edge) begin
      chal_valid = 1'b1;
      chal_data = chal_due_value;
      chal_due_edge = -1;
      awaiting_challenge = 1'b0;
      if (extra_of(chal_due_beat) > 0) extra_edge = next_edge + extra_of(chal_due_beat);
    end else if (extra_edge == next_edge) begin
      chal_valid = 1'b1;
      chal_data = qm31_reduce(chal_data);
      extra_edge = -1;
    end else if (rnd_valid && ready && round_beat && next_delay == 0) begin
      chal_valid = 1'b1;
      chal_data = challenge_for(beat_pass, beat_round);
      chal_sent_edge = next_edge;
      if (extra_of(beat_number) > 0) extra_edge = next_edge + extra_of(beat_number);
    end else if (rnd_valid && !ready && offered_cycles == early_of(beat_number)) begin
      chal_valid = 1'b1;
      chal_data = qm31_reduce(chal_data);
    end else if (stray_request && !rnd_valid && !awaiting_challenge && chal_due_edge < 0) begin
      chal_valid = 1'b1;
      chal_data = qm31_reduce(chal_data);
      stray_request = 1'b0;
    end
  end

  // APB MONITOR
  always @(posedge pclk) begin
    apb_reset_edge = presetn ? 0 : apb_reset_edge + 1;
    if (apb_reset_edge >= 4 && apb_pready) fail($sformatf("apb_pready high at edge %0d of the APB reset", apb_reset_edge));
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr,
                              output bit completed, output real start_time);
    int waits;
    while (apb_busy) @(posedge pclk);
    apb_busy = 1'b1;
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    waits = 0;

    // setup phase
    @(negedge pclk);
    start_time = $realtime;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strobe : 4'b0000;
    apb_pprot = 3'($urandom);
    @(posedge pclk);

    // access phase
    if (presetn) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        if (!presetn) break;
        if (apb_pready) begin
          completed = 1'b1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          fail($sformatf("APB access to %03h not ended after %0d wait states", addr, waits));
          break;
        end
      end
    end

    if (completed) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      if (waits == 0) fail($sformatf("APB access to %03h ended without a wait state", addr));
      if (waits > apb_max_waits) apb_max_waits = waits;
      if (slverr && !write && rdata != 0) fail($sformatf("read of %03h with PSLVERR returned %08h", addr, rdata));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  // An access that overlaps a core reset, or begins soon after one, may end with PSLVERR: it is repeated.
  function automatic bit near_core_reset(input real start_time);
    return !rst_n || core_assert_time >= start_time
           || (core_release_time >= 0.0 && start_time < core_release_time + APB_RELEASE_WINDOW_NS);
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit slverr);
    bit  completed;
    real start_time;
    forever begin
      apb_transfer(write, addr, wdata, strobe, rdata, slverr, completed, start_time);
      if (!completed) fail($sformatf("APB access to %03h cut short", addr));
      if (!(slverr && near_core_reset(start_time))) break;
    end
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    bit slverr;
    apb_access(1'b0, addr, '0, 4'b0000, rdata, slverr);
    if (slverr) fail($sformatf("read of %03h ended with PSLVERR", addr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strobe = 4'b1111);
    logic [31:0] rdata;
    bit slverr;
    apb_access(1'b1, addr, wdata, strobe, rdata, slverr);
    if (slverr) fail($sformatf("write of %08h to %03h ended with PSLVERR", wdata, addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if (rdata !== expected) fail($sformatf("%s: %03h reads %08h, expected %08h", what, addr, rdata, expected));
  endtask

  task automatic expect_slverr(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic [3:0] strobe, input string what);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    real start_time;
    apb_transfer(write, addr, wdata, strobe, rdata, slverr, completed, start_time);
    if (!completed || !slverr) fail($sformatf("%s: access to %03h ended without PSLVERR", what, addr));
  endtask

  // PASS CONTROL
  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_slot_free();
    logic [31:0] status;
    for (int poll = 0; ; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (!status[STATUS_SLOT_FULL]) break;
      if (poll > 2000) begin
        fail("commit slot never freed");
        break;
      end
      wait_core_cycles(20);
    end
  endtask

  // Counts the commit before START is sent, because records can be taken before the access ends.
  task automatic commit(input logic [31:0] word, output bit slverr);
    logic [31:0] rdata;
    apb_write(ADDR_CONFIG, word);
    commits++;
    committed_records += pass_records(word);
    apb_access(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, rdata, slverr);
    if (slverr) begin
      commits--;
      committed_records -= pass_records(word);
      if (records_taken > committed_records) fail("records taken after a refused START");
    end
  endtask

  task automatic commit_next();
    bit slverr;
    commit(plan_word(commit_position), slverr);
    if (slverr) fail($sformatf("START of plan entry %0d ended with PSLVERR", commit_position));
    commit_position++;
  endtask

  task automatic commit_all();
    while (commit_position < plan.size()) begin
      wait_slot_free();
      commit_next();
    end
  endtask

  task automatic wait_passes(input int passes, input int cycle_limit);
    int start;
    start = edge_count;
    while (beat_pass < passes) begin
      @(posedge clk);
      if (edge_count - start > cycle_limit) begin
        fail($sformatf("pass %0d not finished after %0d cycles", beat_pass, cycle_limit));
        break;
      end
    end
  endtask

  task automatic run_plan(input int passes [$], input int cycle_limit);
    start_plan(passes);
    commit_all();
    wait_passes(plan.size(), cycle_limit);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; ; poll++) begin
      apb_read(ADDR_STATUS, status);
      if (status == 0) break;
      if (poll > 200) begin
        fail($sformatf("STATUS stays %08h after the last pass", status));
        break;
      end
      wait_core_cycles(20);
    end
  endtask

  task automatic clear_errors(input logic [31:0] expected, input string what);
    expect_read(ADDR_ERROR, expected, what);
    apb_write(ADDR_ERROR, 32'hffff_ffff, 4'b0000);
    expect_read(ADDR_ERROR, expected, {what, ", after a write with no strobes"});
    if (expected != 0) apb_write(ADDR_ERROR, expected);
    expect_read(ADDR_ERROR, 32'h0, {what, ", after the clear"});
  endtask

  task automatic finish_run(input logic [31:0] error_bits);
    wait_idle();
    expect_read(ADDR_ERROR, error_bits, "ERROR at the end");
    expect_read(ADDR_PASS_COUNT, claims_taken, "PASS_COUNT at the end");
    if (records_taken != committed_records) fail($sformatf("%0d of %0d committed records taken", records_taken, committed_records));
    $display("%s: %0d records, %0d beats, %0d claims, at most %0d APB wait states, %0d cycles",
             test_name, records_taken, beat_number, claims_taken, apb_max_waits, edge_count);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  // RESETS
  function automatic real reset_min_ns();
    return (8.0 * period_ns > RESET_MIN_NS) ? 8.0 * period_ns : RESET_MIN_NS;
  endfunction

  function automatic void core_reset_released();
    core_release_time = $realtime;
    commits = 0;
    committed_records = 0;
    records_taken = 0;
    claims_taken = 0;
    awaiting_challenge = 1'b0;
  endfunction

  task automatic core_reset(input real hold_ns);
    rst_n = 1'b0;
    core_assert_time = $realtime;
    #(hold_ns);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  // Returns between edges, with the number of the last rising edge.
  task automatic settle_after_edge(output int edge_before);
    @(posedge clk);
    #(period_ns * 0.2);
    edge_before = edge_count;
  endtask

  task automatic assert_core_reset(input real delay_ns);
    #(delay_ns);
    rst_n = 1'b0;
    core_assert_time = $realtime;
  endtask

  task automatic release_core_reset(input real hold_ns);
    real remaining;
    remaining = hold_ns - ($realtime - core_assert_time);
    if (remaining > 0.0) #(remaining);
    rst_n = 1'b1;
    core_reset_released();
  endtask

  // RUNS
  task automatic run_workload();
    logic [31:0] id;
    load_case("workload");
    delay_min = 16;
    delay_max = 16;
    run_plan('{0, 1}, 400000);
    apb_read(ADDR_ID, id);
    if (claim_edge.size() == 2) $display("FIGURE pass_cycles %0d", claim_edge[1] - claim_edge[0]);
    $display("FIGURE multipliers %0d", id[7:0]);
    finish_run(32'h0);
  endtask

  task automatic run_tables();
    load_case("tables");
    delay_min = 0;
    delay_max = 20;
    run_plan('{0, 1, 2, 3, 4}, 100000);
    finish_run(32'h0);
  endtask

  task automatic run_same_chunk();
    load_case("same_chunk");
    delay_min = 16;
    delay_max = 16;
    run_plan('{0}, 50000);
    finish_run(32'h0);
  endtask

  task automatic run_counts();
    load_case("counts");
    delay_min = 1;
    delay_max = 24;
    run_plan('{0, 1, 2, 3, 4}, 200000);
    finish_run(32'h0);
  endtask

  task automatic run_backpressure();
    load_case("tables");
    delay_min = 0;
    delay_max = 40;
    ready_percent = 40;
    gap_percent = 35;
    run_plan('{4, 0, 3, 1, 2}, 200000);
    finish_run(32'h0);
  endtask

  // Holds every beat from the given one on, and returns once earlier challenges, extra ones included, are out.
  task automatic pause_at(input int number);
    int start;
    pause_beat = number;
    start = edge_count;
    while (beat_number < number || chal_due_edge >= 0 || extra_edge >= 0) begin
      @(posedge clk);
      if (edge_count - start > 100000) begin
        fail($sformatf("beat %0d not reached", number));
        break;
      end
    end
    wait_core_cycles(30);
  endtask

  task automatic send_stray_challenge();
    stray_request = 1'b1;
    wait (!stray_request);
    wait_core_cycles(30);
  endtask

  task automatic run_challenge_timing();
    load_case("counts");
    delay_min = 0;
    delay_max = 30;
    // same edge, then long after
    beat_delay[0] = 0;
    beat_delay[1] = 0;
    beat_delay[2] = 600;
    // early: a stray challenge while the beat waits for rnd_ready
    beat_hold[3] = 40;
    beat_early[3] = 15;
    beat_delay[3] = 4;
    // a second challenge for one beat, after a late one and after one at the same edge
    beat_delay[5] = 3;
    beat_extra[5] = 2;
    beat_delay[8] = 0;
    beat_extra[8] = 1;
    beat_delay[9] = 1;
    beat_extra[9] = 9;
    start_plan('{1, 0});
    commit_all();

    pause_at(3);
    clear_errors(32'h0, "challenges at the beat's edge and long after");
    pause_at(4);
    clear_errors(ERROR_UNEXPECTED, "challenge before the beat was taken");
    pause_at(6);
    clear_errors(ERROR_UNEXPECTED, "second challenge two cycles after the first");
    pause_at(9);
    clear_errors(ERROR_UNEXPECTED, "second challenge one cycle after one at the beat's edge");
    pause_at(10);
    clear_errors(ERROR_UNEXPECTED, "second challenge nine cycles after the first");
    pause_beat = -1;

    wait_passes(1, 100000);
    send_stray_challenge();
    clear_errors(ERROR_UNEXPECTED, "challenge after a claim beat");

    wait_passes(2, 100000);
    wait_idle();
    send_stray_challenge();
    clear_errors(ERROR_UNEXPECTED, "challenge with no pass running");
    finish_run(32'h0);
  endtask

  task automatic write_config_checked(input logic [31:0] value, input logic [3:0] strobe, input logic [31:0] expected);
    apb_write(ADDR_CONFIG, value, strobe);
    expect_read(ADDR_CONFIG, expected, $sformatf("CONFIG after writing %08h with strobes %b", value, strobe));
  endtask

  task automatic run_config();
    logic [31:0] id;
    logic [31:0] status;
    logic [31:0] word;
    bit          seen [0:4];
    load_case("counts");
    delay_min = 120;
    delay_max = 160;
    gap_percent = 50;

    // registers after reset, with a record offered and nothing committed
    start_plan('{2, 1, 0});
    source_passes = 1;
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after reset");
    expect_read(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_read(ADDR_ERROR, 32'h0, "ERROR after reset");
    expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after reset");
    expect_read(ADDR_COMMAND, 32'h0, "COMMAND");
    apb_read(ADDR_ID, id);
    if (id[31:8] != 24'h5ce5_01 || id[7:0] == 0) fail($sformatf("ID reads %08h", id));

    // read-only and unmapped offsets
    expect_slverr(1'b1, ADDR_ID, 32'h0, 4'b1111, "write to ID");
    expect_slverr(1'b1, ADDR_STATUS, 32'h1f, 4'b1111, "write to STATUS");
    expect_slverr(1'b1, ADDR_PASS_COUNT, 32'h5, 4'b1111, "write to PASS_COUNT");
    expect_slverr(1'b0, 12'h018, 32'h0, 4'b0000, "read of 0x018");
    expect_slverr(1'b1, 12'h018, 32'h1, 4'b1111, "write to 0x018");
    expect_slverr(1'b0, 12'hffc, 32'h0, 4'b0000, "read of 0xffc");
    expect_slverr(1'b1, 12'h800, 32'h1, 4'b1111, "write to 0x800");
    expect_slverr(1'b0, 12'h006, 32'h0, 4'b0000, "read of 0x006");
    expect_slverr(1'b1, 12'h005, 32'h0001_0004, 4'b1111, "write to 0x005");
    expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after the refused write");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the refused writes");

    // byte strobes and unused bits
    write_config_checked(32'hffff_ffff, 4'b1111, CONFIG_FIELDS);
    write_config_checked(32'h0, 4'b0000, CONFIG_FIELDS);
    write_config_checked(32'h0, 4'b0001, CONFIG_FIELDS & 32'hffff_ff00);
    write_config_checked(32'h0, 4'b0100, CONFIG_FIELDS & 32'hff00_0000);
    write_config_checked(32'h0, 4'b1000, 32'h0);
    word = plan_word(0);
    write_config_checked(word, 4'b0100, word & 32'h00ff_0000);
    write_config_checked(word, 4'b1011, word);

    // invalid CONFIG, and COMMAND writes that do not commit
    write_config_checked(32'hffff_ffff, 4'b1111, CONFIG_FIELDS);
    expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with table 7 and 2,047 records");
    write_config_checked((word & ~32'h7) | 32'h5, 4'b1111, (word & ~32'h7) | 32'h5);
    expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with table 5");
    write_config_checked(word & 32'h0000_ffff, 4'b1111, word & 32'h0000_ffff);
    expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with no records");
    write_config_checked((word & 32'h0000_ffff) | 32'h0401_0000, 4'b1111, (word & 32'h0000_ffff) | 32'h0401_0000);
    expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START with 1,025 records");
    write_config_checked(word, 4'b1111, word);
    apb_write(ADDR_COMMAND, 32'h1, 4'b1110);
    apb_write(ADDR_COMMAND, 32'hffff_fffe, 4'b1111);
    wait_core_cycles(200);
    expect_read(ADDR_STATUS, 32'h0, "STATUS after writes that do not commit");
    if (records_taken != 0) fail("record taken with no commit");

    // CONFIG writes at every stage of the first pass, and the second pass committed during it
    commit_next();
    for (int i = 0; i < 5; i++) seen[i] = 1'b0;
    while (beat_pass == 0) begin
      apb_read(ADDR_STATUS, status);
      for (int i = STATUS_INGEST; i <= STATUS_WAIT_CHALLENGE; i++) begin
        if (status[i] && !seen[i]) begin
          seen[i] = 1'b1;
          apb_write(ADDR_CONFIG, {5'b0, 11'(17 * i), 8'($urandom), 5'b0, 3'(i + 3)});
        end
      end
      if (seen[STATUS_WAIT_CHALLENGE] && commit_position == 1) begin
        commit_next();
        apb_read(ADDR_STATUS, status);
        if (!status[STATUS_SLOT_FULL]) fail("slot empty after a commit with no record offered");
        expect_slverr(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, "START while the slot is full");
        apb_write(ADDR_CONFIG, 32'h0000_0014);
      end
    end
    for (int i = STATUS_INGEST; i <= STATUS_WAIT_CHALLENGE; i++) begin
      if (!seen[i]) begin
        if (i == STATUS_BUILD) $display("note: STATUS.BUILD not seen during the first pass");
        else fail($sformatf("STATUS bit %0d never seen during the first pass", i));
      end
    end
    if (commit_position == 1) fail("second pass not committed during the first");

    // the rest of the plan
    source_passes = NEVER;
    commit_all();
    wait_passes(plan.size(), 100000);
    wait_idle();
    expect_read(ADDR_PASS_COUNT, 32'd3, "PASS_COUNT after three passes");

    // a core reset with a record offered, and no record taken before START
    start_plan('{2});
    core_reset(100.0);
    wait_core_cycles(300);
    if (records_taken != 0) fail("record taken after a core reset with no commit");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after the core reset");
    expect_read(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after the core reset");
    commit_all();
    wait_passes(1, 100000);
    finish_run(32'h0);
  endtask

  task automatic run_noncanonical();
    load_case("noncanonical");
    delay_min = 2;
    delay_max = 10;
    run_plan('{0}, 50000);
    wait_idle();
    clear_errors(ERROR_WEIGHT, "weights with limbs of p or more");
    challenge_form = 1;
    run_plan('{0}, 50000);
    wait_idle();
    clear_errors(ERROR_WEIGHT | ERROR_CHALLENGE, "challenges from challenges_raw.hex");
    challenge_form = 2;
    run_plan('{0}, 50000);
    finish_run(ERROR_WEIGHT | ERROR_CHALLENGE);
  endtask

  // Offers one record, or lets one beat be taken, at edge OFFSET counted from the first edge of a core reset.
  task automatic run_reset_core();
    int edge_before;
    int target;
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    real start_time;
    load_case("counts");
    delay_min = 16;
    delay_max = 16;

    // record transfers, with the pass of 200 records
    for (int offset = 1; offset <= 5; offset++) begin
      start_plan('{2});
      commit_next();
      while (records_taken < 30 + 11 * offset) @(posedge clk);
      record_from_edge = NEVER;
      while (record_pending) @(posedge clk);
      settle_after_edge(edge_before);
      record_from_edge = edge_before + offset;
      reset_take_edge = 0;
      assert_core_reset(period_ns * 0.1 * offset);
      release_core_reset(reset_min_ns());
      record_from_edge = 0;
      $display("record offered from reset edge %0d, taken at reset edge %0d", offset, reset_take_edge);
    end

    // beat transfers, with the pass of one record
    for (int offset = 1; offset <= 5; offset++) begin
      start_plan('{0});
      commit_next();
      target = 2 + offset % 3;
      forever begin
        settle_after_edge(edge_before);
        if (rnd_valid && beat_round == target) break;
        ready_from_edge = (beat_round < target) ? 0 : NEVER;
      end
      ready_from_edge = edge_before + offset;
      reset_take_edge = 0;
      assert_core_reset(period_ns * 0.12 * offset);
      release_core_reset(reset_min_ns());
      ready_from_edge = 0;
      $display("beat %0d ready from reset edge %0d, taken at reset edge %0d", target, offset, reset_take_edge);
    end

    // APB accesses in flight when the core reset is asserted, which may end either way
    for (int offset = 0; offset < 5; offset++) begin
      start_plan('{0});
      commit_next();
      wait_core_cycles(100);
      fork
        apb_transfer(1'b1, ADDR_CONFIG, 32'h0003_0023, 4'b1111, rdata, slverr, completed, start_time);
        begin
          @(negedge pclk);
          assert_core_reset(4.0 + 6.0 * offset);
        end
      join
      if (!completed) fail("APB access cut by a core reset");
      release_core_reset(reset_min_ns());
      if (slverr) $display("core reset %0d ns into an APB write: PSLVERR", 4 + 6 * offset);
      else $display("core reset %0d ns into an APB write: served", 4 + 6 * offset);
    end

    // a long core reset with APB accesses inside it
    start_plan('{2});
    commit_next();
    while (records_taken < 50) @(posedge clk);
    assert_core_reset(0.0);
    #25.0;
    apb_transfer(1'b1, ADDR_CONFIG, 32'h0003_0023, 4'b1111, rdata, slverr, completed, start_time);
    if (!completed || !slverr) fail("CONFIG write during the core reset ended without PSLVERR");
    apb_transfer(1'b1, ADDR_COMMAND, 32'h1, 4'b0001, rdata, slverr, completed, start_time);
    if (!completed || !slverr) fail("START during the core reset ended without PSLVERR");
    apb_transfer(1'b0, ADDR_ID, 32'h0, 4'b0000, rdata, slverr, completed, start_time);
    if (!completed || !slverr) fail("ID read during the core reset ended without PSLVERR");
    release_core_reset(0.0);
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a write during the core reset");
    wait_core_cycles(200);
    if (records_taken != 0) fail("record taken after a START during the core reset");

    // whole passes after the last reset
    run_plan('{2, 0}, 100000);
    finish_run(32'h0);
  endtask

  // Asserts the APB reset some pclk cycles into an access; a write in flight must be applied whole or not at all.
  task automatic run_reset_apb();
    logic [31:0] config_value;
    logic [31:0] config_new;
    logic [31:0] rdata;
    logic [31:0] id;
    bit          slverr;
    bit          completed;
    real         start_time;
    real         hold_ns;
    load_case("tables");
    delay_min = 8;
    delay_max = 24;
    start_plan('{2, 4});
    commit_next();
    wait_slot_free();
    commit_next();
    apb_read(ADDR_ID, id);
    apb_read(ADDR_CONFIG, config_value);

    for (int offset = 0; offset < 6; offset++) begin
      config_new = {5'b0, 11'(offset + 1), 8'h0, 5'b0, 3'(offset % 5)};
      hold_ns = (offset % 3 == 2) ? 80.0 : reset_min_ns();
      fork
        apb_transfer(offset % 2 == 0, (offset % 2 == 0) ? ADDR_CONFIG : ADDR_STATUS, config_new, 4'b1111,
                     rdata, slverr, completed, start_time);
        begin
          @(negedge pclk);
          #(offset * PCLK_PERIOD_NS + 1.0 + 0.9 * offset);
          presetn = 1'b0;
          #(hold_ns);
          presetn = 1'b1;
        end
      join
      if (completed && slverr) fail("access before the APB reset ended with PSLVERR");
      if (completed) $display("APB reset %0d pclk cycles into an access, after it ended", offset);
      else $display("APB reset %0d pclk cycles into an access, which was cut", offset);
      expect_read(ADDR_ID, id, "first access after the APB reset");
      apb_read(ADDR_CONFIG, rdata);
      if (rdata != config_value && !(offset % 2 == 0 && rdata == config_new)) begin
        fail($sformatf("CONFIG reads %08h after an APB reset, expected %08h or %08h", rdata, config_value, config_new));
      end
      config_value = rdata;
      wait_core_cycles(150);
    end

    wait_passes(2, 100000);
    wait_idle();
    expect_read(ADDR_PASS_COUNT, 32'd2, "PASS_COUNT after APB resets");

    // both resets together
    rst_n = 1'b0;
    presetn = 1'b0;
    core_assert_time = $realtime;
    #(reset_min_ns());
    presetn = 1'b1;
    release_core_reset(0.0);
    start_plan('{0, 1});
    expect_read(ADDR_ID, id, "first access after both resets");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after both resets");
    commit_all();
    wait_passes(2, 100000);
    finish_run(32'h0);
  endtask

  task automatic run_edge();
    load_case("edge");
    delay_min = 16;
    delay_max = 16;
    run_plan('{0, 1}, 200000);
    finish_run(32'h0);
  endtask

  task automatic run_idle_reset();
    int none [$];
    logic [31:0] id;
    int multipliers;
    load_case("counts");
    apb_read(ADDR_ID, id);
    multipliers = int'(id[7:0]);
    delay_min = 0;
    delay_max = 0;
    run_plan('{1}, 100000);
    wait_idle();

    // core reset with every unit idle, then a long idle
    start_plan(none);
    core_reset(reset_min_ns());
    wait_core_cycles(2000);
    send_stray_challenge();
    clear_errors(ERROR_UNEXPECTED, "challenge after a core reset with no pass");

    // both resets through test_mode, which bypasses the synchronizers
    test_mode = 1'b1;
    wait_core_cycles(4);
    rst_n = 1'b0;
    presetn = 1'b0;
    core_assert_time = $realtime;
    release_core_reset(reset_min_ns());
    presetn = 1'b1;
    wait_core_cycles(12);
    test_mode = 1'b0;
    expect_read(ADDR_ID, 32'h5ce5_0100 | 32'(multipliers), "ID after a reset in test mode");
    expect_read(ADDR_CONFIG, CONFIG_RESET, "CONFIG after a reset in test mode");

    // first beat held for a long time, then taken with its challenge at the same edge
    beat_hold[beat_number] = 1500;
    run_plan('{1, 0}, 100000);
    finish_run(32'h0);
  endtask

  // MAIN
  initial begin
    // Design assertions are off until the first reset has acted, because a random start state can trip them.
    $assertoff;
    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    rec_valid = 1'b0;
    rec_data = '0;
    chal_valid = 1'b0;
    chal_data = '0;
    rnd_ready = 1'b0;
    test_mode = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("corrupt_beat=%d", corrupt_beat));
    void'($urandom(seed));

    plan = {};
    commit_position = 0;
    commits = 0;
    committed_records = 0;
    records_taken = 0;
    record_pass = 0;
    record_index = 0;
    record_pending = 1'b0;
    beat_pass = 0;
    beat_round = 0;
    beat_number = 0;
    claims_taken = 0;
    claim = QM31_ZERO;
    challenge_form = 0;
    source_passes = NEVER;
    pause_beat = -1;
    gap_percent = 0;
    record_from_edge = 0;
    ready_percent = 100;
    ready_from_edge = 0;
    delay_min = 16;
    delay_max = 16;
    for (int i = 0; i < MAX_BEATS; i++) begin
      beat_delay[i] = -1;
      beat_hold[i] = 0;
      beat_early[i] = -1;
      beat_extra[i] = -1;
    end
    stray_request = 1'b0;
    edge_count = 0;
    next_delay = -1;
    offered_cycles = 0;
    chal_due_edge = -1;
    chal_due_value = '0;
    chal_due_beat = 0;
    chal_sent_edge = -1;
    extra_edge = -1;
    awaiting_challenge = 1'b0;
    armed = 1'b0;
    core_reset_edge = 0;
    reset_take_edge = 0;
    apb_reset_edge = 0;
    core_assert_time = 0.0;
    core_release_time = -1.0;
    apb_busy = 1'b0;
    apb_max_waits = 0;
    errors = 0;
    last_rnd_valid = 1'b0;
    last_rnd_ready = 1'b0;
    last_rnd_data = '0;

    fork
      run_clk();
      run_pclk();
      begin
        #(period_ns * ((test_name == "workload") ? 600000.0 : 300000.0) + 100000.0);
        fail("watchdog: the run did not finish");
        $finish;
      end
    join_none

    // both resets at the start, a little above the minimum
    #(reset_min_ns() + 12.0);
    presetn = 1'b1;
    rst_n = 1'b1;
    core_release_time = $realtime;
    armed = 1'b1;
    $asserton;
    #(APB_RELEASE_WINDOW_NS + 1.0);

    case (test_name)
      "workload": run_workload();
      "tables": run_tables();
      "same_chunk": run_same_chunk();
      "counts": run_counts();
      "backpressure": run_backpressure();
      "challenge_timing": run_challenge_timing();
      "config": run_config();
      "noncanonical": run_noncanonical();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "edge": run_edge();
      "idle_reset": run_idle_reset();
      default: begin
        fail({"unknown test ", test_name});
        $finish;
      end
    endcase
  end

endmodule
