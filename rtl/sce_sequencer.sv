// Pass and phase control: commit slot, build and round contexts, bank alternation.
module sce_sequencer (
  input  logic        clk,
  input  logic        rst,

  // COMMIT SLOT
  input  logic        commit,
  input  logic [2:0]  commit_table,
  input  logic [3:0]  commit_phases_m1,
  input  logic [10:0] commit_records,
  output logic        slot_full,

  // INGEST
  output logic        ingest_allow,
  output logic [10:0] slot_records,
  input  logic        ingest_take,
  input  logic        ingest_done,

  // BUILD
  output logic        build_start,
  output logic [3:0]  build_phase,
  output logic [2:0]  build_table,
  output logic [10:0] build_records,
  output logic [3:0]  build_phases_m1,
  output logic        build_bank,
  input  logic        build_done,

  // ROUNDS
  output logic        phase_start,
  output logic [2:0]  phase_table,
  output logic [3:0]  phase_index,
  output logic        phase_last,
  output logic        phase_bank,
  input  logic        phase_done,
  output logic        rounds_active
);

  // COMMIT SLOT
  logic [2:0]  slot_table;
  logic [3:0]  slot_phases_m1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_full <= 1'b0;
    end else if (commit) begin
      slot_full <= 1'b1;
    end else if (ingest_take) begin
      slot_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit && !slot_full) begin
      slot_table <= commit_table;
      slot_phases_m1 <= commit_phases_m1;
      slot_records <= commit_records;
    end
  end

  // BUILD-SIDE CONTEXT
  // A pass holds it from its first record until its last build is done and its rounds have
  // started, so at most one pass is being built while another finishes its rounds.
  logic        build_valid;
  logic        build_copied;               // the round side has taken the context
  logic        build_reads_done;           // the last build has read the cycle store
  logic        build_waiting;              // phase 0 built, rounds not started
  logic        build_busy;
  logic        build_request;
  logic [3:0]  build_next;

  assign ingest_allow = slot_full && !build_valid;

  // ROUND-SIDE CONTEXT
  logic        round_valid;
  logic [3:0]  round_phases_m1;
  logic        round_take;

  assign round_take = !round_valid && build_waiting;
  assign rounds_active = round_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      build_valid <= 1'b0;
      build_copied <= 1'b0;
      build_reads_done <= 1'b0;
      build_waiting <= 1'b0;
      build_busy <= 1'b0;
      build_request <= 1'b0;
      build_next <= '0;
      build_start <= 1'b0;
      build_bank <= 1'b0;
      build_phase <= '0;
      build_table <= '0;
      build_records <= '0;
      build_phases_m1 <= '0;
      round_valid <= 1'b0;
      round_phases_m1 <= '0;
      phase_start <= 1'b0;
      phase_table <= '0;
      phase_index <= '0;
      phase_last <= 1'b0;
      phase_bank <= 1'b0;
    end else begin
      build_start <= 1'b0;
      phase_start <= 1'b0;

      // First record takes the slot
      if (ingest_take) begin
        build_valid <= 1'b1;
        build_copied <= 1'b0;
        build_reads_done <= 1'b0;
        build_table <= slot_table;
        build_records <= slot_records;
        build_phases_m1 <= slot_phases_m1;
        build_next <= '0;
      end

      // Build requests
      if (ingest_done) begin
        build_request <= 1'b1;
      end
      if (phase_done && phase_index != round_phases_m1) begin
        build_request <= 1'b1;
      end
      if (build_request && !build_busy) begin
        build_request <= 1'b0;
        build_busy <= 1'b1;
        build_start <= 1'b1;
        build_phase <= build_next;
        build_bank <= !build_bank;
        build_next <= build_next + 4'd1;
      end
      if (build_done) begin
        build_busy <= 1'b0;
        if (build_phase == build_phases_m1) begin
          build_reads_done <= 1'b1;
        end
        if (build_phase == 4'd0) begin
          build_waiting <= 1'b1;
        end else begin
          phase_start <= 1'b1;
          phase_index <= build_phase;
          phase_last <= build_phase == round_phases_m1;
          phase_bank <= build_bank;
        end
      end

      // Phase 0 of the next pass once the round side is free
      if (round_take) begin
        build_waiting <= 1'b0;
        build_copied <= 1'b1;
        round_valid <= 1'b1;
        round_phases_m1 <= build_phases_m1;
        phase_start <= 1'b1;
        phase_table <= build_table;
        phase_index <= '0;
        phase_last <= build_phases_m1 == 4'd0;
        phase_bank <= build_bank;
      end
      if (build_valid && build_copied && build_reads_done) begin
        build_valid <= 1'b0;
      end

      // Claim taken
      if (phase_done && phase_index == round_phases_m1) begin
        round_valid <= 1'b0;
      end
    end
  end

endmodule
