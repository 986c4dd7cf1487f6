// Lookup-argument sumcheck slice.
module sce_slice
  import sce_pkg::*;
#(
  parameter int NUM_MUL = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [255:0] rec_data,

  input  logic         chal_valid,
  input  logic [127:0] chal_data,

  output logic         rnd_valid,
  input  logic         rnd_ready,
  output logic [255:0] rnd_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 8'd0;

  // RESETS
  logic rst;
  logic rst_early;
  logic prst;
  logic prst_early;

  sce_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (rst),
    .rst_early (rst_early)
  );

  sce_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_out   (prst),
    .rst_early (prst_early)
  );

  // APB
  logic        access;
  logic        access_write;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;
  logic [3:0]  access_strb;
  logic [31:0] access_rdata;
  logic        access_error;

  sce_apb_bridge u_apb_bridge (
    .pclk         (pclk),
    .prst         (prst),
    .prst_early   (prst_early),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .rst          (rst),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_strb  (access_strb),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  logic        commit;
  logic [2:0]  commit_table;
  logic [3:0]  commit_phases_m1;
  logic [10:0] commit_records;
  logic        slot_full;
  logic        ingest_active;
  logic        building;
  logic        rounds_active;
  logic        wait_challenge;
  logic        weight_noncanonical;
  logic        chal_noncanonical;
  logic        chal_unexpected;
  logic        claim_taken;

  sce_apb_regs #(
    .NUM_MUL (NUM_MUL)
  ) u_apb_regs (
    .clk                   (clk),
    .rst                   (rst),
    .access                (access),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_strb           (access_strb),
    .access_rdata          (access_rdata),
    .access_error          (access_error),
    .commit                (commit),
    .commit_table          (commit_table),
    .commit_phases_m1      (commit_phases_m1),
    .commit_records        (commit_records),
    .slot_full             (slot_full),
    .status_ingest         (ingest_active),
    .status_build          (building),
    .status_rounds         (rounds_active),
    .status_wait_challenge (wait_challenge),
    .weight_noncanonical   (weight_noncanonical),
    .chal_noncanonical     (chal_noncanonical),
    .chal_unexpected       (chal_unexpected),
    .claim_taken           (claim_taken)
  );

  // SEQUENCER
  logic        ingest_allow;
  logic [10:0] slot_records;
  logic        ingest_take;
  logic        ingest_done;
  logic        build_start;
  logic [3:0]  build_phase;
  logic [2:0]  build_table;
  logic [10:0] build_records;
  logic [3:0]  build_phases_m1;
  logic        build_bank;
  logic        build_done;
  logic        phase_start;
  logic [2:0]  phase_table;
  logic [3:0]  phase_index;
  logic        phase_last;
  logic        phase_bank;
  logic        phase_done;

  sce_sequencer u_sequencer (
    .clk              (clk),
    .rst              (rst),
    .commit           (commit),
    .commit_table     (commit_table),
    .commit_phases_m1 (commit_phases_m1),
    .commit_records   (commit_records),
    .slot_full        (slot_full),
    .ingest_allow     (ingest_allow),
    .slot_records     (slot_records),
    .ingest_take      (ingest_take),
    .ingest_done      (ingest_done),
    .build_start      (build_start),
    .build_phase      (build_phase),
    .build_table      (build_table),
    .build_records    (build_records),
    .build_phases_m1  (build_phases_m1),
    .build_bank       (build_bank),
    .build_done       (build_done),
    .phase_start      (phase_start),
    .phase_table      (phase_table),
    .phase_index      (phase_index),
    .phase_last       (phase_last),
    .phase_bank       (phase_bank),
    .phase_done       (phase_done),
    .rounds_active    (rounds_active)
  );

  // MULTIPLIER ARRAY
  logic [MUL_CLIENTS-1:0]        mul_valid;
  logic [MUL_CLIENTS-1:0]        mul_ext;
  logic [MUL_CLIENTS-1:0][127:0] mul_a;
  logic [MUL_CLIENTS-1:0][127:0] mul_b;
  logic [MUL_CLIENTS-1:0][7:0]   mul_tag;
  logic [MUL_CLIENTS-1:0]        mul_ready;
  logic                          res_valid;
  logic [MUL_CLIENT_W-1:0]       res_client;
  logic [7:0]                    res_tag;
  logic [127:0]                  res_data;
  logic                          res_next_valid;
  logic [MUL_CLIENT_W-1:0]       res_next_client;
  logic [7:0]                    res_next_tag;
`ifdef SCE_GRADE_9600
  logic                          mul_hold;
`endif

  sce_mul_array #(
    .NUM_MUL (NUM_MUL)
  ) u_mul_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .req_valid  (mul_valid),
    .req_ext    (mul_ext),
    .req_a      (mul_a),
    .req_b      (mul_b),
    .req_tag    (mul_tag),
    .req_ready  (mul_ready),
`ifdef SCE_GRADE_9600
    .hold_lower (mul_hold),
`endif
    .res_valid  (res_valid),
    .res_client (res_client),
    .res_tag    (res_tag),
    .res_data   (res_data),
    .res_next_valid  (res_next_valid),
    .res_next_client (res_next_client),
    .res_next_tag    (res_next_tag)
  );

  // RECORDS AND CYCLE STORE
  logic         ingest_store_valid;
  logic [9:0]   ingest_store_record;
  logic [127:0] ingest_store_index;
  logic [127:0] ingest_store_weight;
  logic         cycle_read_valid;
  logic [9:0]   cycle_read_record;
  logic         cycle_read_done;
  logic [127:0] cycle_read_index;
  logic [127:0] cycle_read_weight;
  logic         cycle_write_valid;
  logic [9:0]   cycle_write_record;
  logic [127:0] cycle_write_weight;

  sce_ingest u_ingest (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .rec_valid           (rec_valid),
    .rec_ready           (rec_ready),
    .rec_data            (rec_data),
    .ingest_allow        (ingest_allow),
    .cfg_records         (slot_records),
    .ingest_take         (ingest_take),
    .ingest_done         (ingest_done),
    .ingest_active       (ingest_active),
    .weight_noncanonical (weight_noncanonical),
    .store_valid         (ingest_store_valid),
    .store_record        (ingest_store_record),
    .store_index         (ingest_store_index),
    .store_weight        (ingest_store_weight)
  );

  sce_cycle_store u_cycle_store (
    .clk           (clk),
    .rst           (rst),
    .ingest_valid  (ingest_store_valid),
    .ingest_record (ingest_store_record),
    .ingest_index  (ingest_store_index),
    .ingest_weight (ingest_store_weight),
    .read_valid    (cycle_read_valid),
    .read_record   (cycle_read_record),
    .read_done     (cycle_read_done),
    .read_index    (cycle_read_index),
    .read_weight   (cycle_read_weight),
    .write_valid   (cycle_write_valid),
    .write_record  (cycle_write_record),
    .write_weight  (cycle_write_weight)
  );

  // SUFFIX BUILDER AND STORE
  logic [1:0][3:0]        build_store_valid;
  logic [1:0][3:0]        build_store_write;
  logic [1:0][3:0][7:0]   build_store_addr;
  logic [1:0][3:0][127:0] build_store_wdata;
  logic [1:0][3:0]        build_store_rvalid;
  logic [1:0][3:0]        round_store_valid;
  logic [1:0][3:0]        round_store_write;
  logic [1:0][3:0][7:0]   round_store_addr;
  logic [1:0][3:0][127:0] round_store_wdata;
  logic [1:0][3:0][127:0] store_rdata;
  logic                   round_bank;
  logic [3:0]             round_req;
  logic [3:0]             round_we;
  logic [3:0][7:0]        round_addr;
  logic [3:0][127:0]      round_wdata;
  logic [3:0][127:0]      round_rdata;

  sce_suffix_builder #(
    .NUM_MUL (NUM_MUL)
  ) u_suffix_builder (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .build_start     (build_start),
    .build_phase     (build_phase),
    .build_table     (build_table),
    .build_records   (build_records),
    .build_phases_m1 (build_phases_m1),
    .build_bank      (build_bank),
    .build_busy      (building),
    .build_done      (build_done),
    .read_valid      (cycle_read_valid),
    .read_record     (cycle_read_record),
    .read_done       (cycle_read_done),
    .read_index      (cycle_read_index),
    .read_weight     (cycle_read_weight),
    .write_valid     (cycle_write_valid),
    .write_record    (cycle_write_record),
    .write_weight    (cycle_write_weight),
    .store_valid     (build_store_valid),
    .store_write     (build_store_write),
    .store_addr      (build_store_addr),
    .store_wdata     (build_store_wdata),
    .store_rvalid    (build_store_rvalid),
    .store_rdata     (store_rdata),
    .mul_req_valid   (mul_valid[MUL_CLIENT_BUILD]),
    .mul_req_ext     (mul_ext[MUL_CLIENT_BUILD]),
    .mul_req_a       (mul_a[MUL_CLIENT_BUILD]),
    .mul_req_b       (mul_b[MUL_CLIENT_BUILD]),
    .mul_req_tag     (mul_tag[MUL_CLIENT_BUILD]),
    .mul_req_ready   (mul_ready[MUL_CLIENT_BUILD]),
    .mul_res_valid   (res_valid),
    .mul_res_client  (res_client),
    .mul_res_tag     (res_tag),
    .mul_res_data    (res_data),
    .mul_res_next_valid  (res_next_valid),
    .mul_res_next_client (res_next_client),
    .mul_res_next_tag    (res_next_tag)
  );

  // The round side drives the lanes of its own bank only
  for (genvar b = 0; b < 2; b++) begin : g_round_bank
    assign round_store_valid[b] = (round_bank == 1'(b)) ? round_req : 4'd0;
    assign round_store_write[b] = round_we;
    assign round_store_addr[b] = round_addr;
    assign round_store_wdata[b] = round_wdata;
  end

  assign round_rdata = store_rdata[round_bank];

  sce_suffix_store u_suffix_store (
    .clk          (clk),
    .rst          (rst),
    .build_valid  (build_store_valid),
    .build_write  (build_store_write),
    .build_addr   (build_store_addr),
    .build_wdata  (build_store_wdata),
    .build_rvalid (build_store_rvalid),
    .round_valid  (round_store_valid),
    .round_write  (round_store_write),
    .round_addr   (round_store_addr),
    .round_wdata  (round_store_wdata),
    .round_rvalid (),
    .rdata        (store_rdata)
  );

  // CHECKPOINTS AND ROUNDS
  logic        chal_accept;
  qm31_t       chal_value;
  logic        ck_busy;
  qm31_t       ck_bl;
  qm31_t       ck_eq;
  qm31_t       ck_xr;
  logic        ck_clear;
  logic        ck_y;
  logic [5:0]  ck_pair;
  logic        beat_taken;
  qm31_t       job_a;
  qm31_t       job_b;
  logic        term_tag;

  sce_prefix u_prefix (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .chal_valid        (chal_valid),
    .chal_data         (chal_data),
    .beat_taken        (beat_taken),
    .table_code        (phase_table),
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
    .mul_valid         (mul_valid[MUL_CLIENT_CHECKPOINT]),
    .mul_ext           (mul_ext[MUL_CLIENT_CHECKPOINT]),
    .mul_a             (mul_a[MUL_CLIENT_CHECKPOINT]),
    .mul_b             (mul_b[MUL_CLIENT_CHECKPOINT]),
    .mul_ready         (mul_ready[MUL_CLIENT_CHECKPOINT]),
`ifdef SCE_GRADE_9600
    .mul_hold          (mul_hold),
`endif
    .res_valid         (res_valid),
    .res_client        (res_client),
    .res_data          (res_data),
    .res_next_valid    (res_next_valid),
    .res_next_client   (res_next_client)
  );

  assign mul_tag[MUL_CLIENT_CHECKPOINT] = 8'd0;

  sce_round_acc #(
    .NUM_MUL (NUM_MUL)
  ) u_round_acc (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .phase_start (phase_start),
    .phase_table (phase_table),
    .phase_index (phase_index),
    .phase_last  (phase_last),
    .phase_bank  (phase_bank),
    .phase_done  (phase_done),
    .claim_taken (claim_taken),
    .store_bank  (round_bank),
    .store_req   (round_req),
    .store_we    (round_we),
    .store_addr  (round_addr),
    .store_wdata (round_wdata),
    .store_rdata (round_rdata),
    .chal_accept (chal_accept),
    .chal_value  (chal_value),
    .ck_busy     (ck_busy),
    .ck_bl       (ck_bl),
    .ck_eq       (ck_eq),
    .ck_xr       (ck_xr),
    .ck_clear    (ck_clear),
    .ck_y        (ck_y),
    .ck_pair     (ck_pair),
    .beat_taken  (beat_taken),
    .bind_valid  (mul_valid[MUL_CLIENT_BIND]),
    .table_valid (mul_valid[MUL_CLIENT_TABLE]),
    .job_a       (job_a),
    .job_b       (job_b),
    .bind_ready  (mul_ready[MUL_CLIENT_BIND]),
    .table_ready (mul_ready[MUL_CLIENT_TABLE]),
    .term_valid  (mul_valid[MUL_CLIENT_ROUND]),
    .term_a      (mul_a[MUL_CLIENT_ROUND]),
    .term_b      (mul_b[MUL_CLIENT_ROUND]),
    .term_tag    (term_tag),
    .term_ready  (mul_ready[MUL_CLIENT_ROUND]),
    .res_valid   (res_valid),
    .res_client  (res_client),
    .res_tag     (res_tag[0]),
    .res_data    (res_data),
    .res_next_valid  (res_next_valid),
    .res_next_client (res_next_client),
    .res_next_tag    (res_next_tag[0]),
    .rnd_valid   (rnd_valid),
    .rnd_data    (rnd_data),
    .rnd_ready   (rnd_ready)
  );

  assign mul_ext[MUL_CLIENT_BIND] = 1'b1;
  assign mul_ext[MUL_CLIENT_ROUND] = 1'b1;
  assign mul_ext[MUL_CLIENT_TABLE] = 1'b1;
  assign mul_a[MUL_CLIENT_BIND] = job_a;
  assign mul_b[MUL_CLIENT_BIND] = job_b;
  assign mul_tag[MUL_CLIENT_BIND] = 8'd0;
  assign mul_tag[MUL_CLIENT_ROUND] = {7'd0, term_tag};
  assign mul_a[MUL_CLIENT_TABLE] = job_a;
  assign mul_b[MUL_CLIENT_TABLE] = job_b;
  assign mul_tag[MUL_CLIENT_TABLE] = 8'd0;

endmodule
