// Shared array of Mersenne-31 multiplier lanes for extension-field products.
module sce_mul_array
  import sce_pkg::*;
#(
  parameter int NUM_MUL = 4,  // lanes, 3 to 6
  parameter int TAG_W = 8
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  input  logic [MUL_CLIENTS-1:0]                req_valid,
  input  logic [MUL_CLIENTS-1:0]                req_ext,    // 1 ext-by-ext, 0 ext-by-base
  input  logic [MUL_CLIENTS-1:0][127:0]         req_a,
  input  logic [MUL_CLIENTS-1:0][127:0]         req_b,      // ext-by-base reads [31:0] only
  input  logic [MUL_CLIENTS-1:0][TAG_W-1:0]     req_tag,
  output logic [MUL_CLIENTS-1:0]                req_ready,
`ifdef SCE_GRADE_9600
  input  logic                                  hold_lower,  // take the checkpoint client only
`endif

  output logic                                  res_valid,
  output logic [MUL_CLIENT_W-1:0]               res_client,
  output logic [TAG_W-1:0]                      res_tag,
  output logic [127:0]                          res_data,

  // The result of the next clock, for clients that register their own copy of the valid
  output logic                                  res_next_valid,
  output logic [MUL_CLIENT_W-1:0]               res_next_client,
  output logic [TAG_W-1:0]                      res_next_tag
);

  localparam int ISSUE_EXT = mul_issue_clocks(NUM_MUL, 1'b1);
  localparam int ISSUE_BASE = mul_issue_clocks(NUM_MUL, 1'b0);
  localparam int LATENCY = MUL_LATENCY;
  localparam int COUNT_W = $clog2(ISSUE_EXT);
  localparam int SLOTS = 1 << COUNT_W;

  // ARBITRATION
  logic                    issue_busy;
  logic [COUNT_W-1:0]      issue_count;
  logic                    issue_last;
  logic                    issue_free;
  logic                    accept;
  logic [MUL_CLIENTS-1:0]  grant;
  logic [MUL_CLIENT_W-1:0] grant_client;

  logic                    job_ext;
  logic [127:0]            job_a;
  logic [127:0]            job_b;
  logic [TAG_W-1:0]        job_tag;
  logic [MUL_CLIENT_W-1:0] job_client;

  assign issue_last = issue_busy && (issue_count == (job_ext ? COUNT_W'(ISSUE_EXT - 1) : COUNT_W'(ISSUE_BASE - 1)));
  // No job is taken in reset, because the reset would drop it after the handshake.
  assign issue_free = !rst && (!issue_busy || issue_last);

  always_comb begin
    grant = '0;
    grant_client = '0;
    for (int i = MUL_CLIENTS - 1; i >= 0; i--) begin
      if (req_valid[i]) begin
        grant = MUL_CLIENTS'(1) << i;
        grant_client = MUL_CLIENT_W'(i);
      end
    end
  end

  // A job taken in the clocks before a checkpoint request would hold the lanes for up to three
  // clocks more, so in the grade the other clients wait while a challenge travels to the checkpoints.
  for (genvar i = 0; i < MUL_CLIENTS; i++) begin : g_ready
    if (i == 0) begin : g_first
      assign req_ready[i] = issue_free;
    end else begin : g_rest
`ifdef SCE_GRADE_9600
      assign req_ready[i] = issue_free && !hold_lower && !(|req_valid[i-1:0]);
`else
      assign req_ready[i] = issue_free && !(|req_valid[i-1:0]);
`endif
    end
  end

`ifdef SCE_GRADE_9600
  assign accept = issue_free && (req_valid[0] || (!hold_lower && (|req_valid)));
`else
  assign accept = issue_free && (|req_valid);
`endif

  // JOB REGISTER
  logic                    pick_ext;
  logic [127:0]            pick_a;
  logic [127:0]            pick_b;
  logic [TAG_W-1:0]        pick_tag;

`ifdef SCE_GRADE_9600
  // The last client's request comes from across the die and is the latest. It enters at the final
  // mux, which the other clients' valids choose, so that its valid stays off the data path and
  // its data passes one gate here. With no request at all the pick is unused.
  logic higher_valid;

  assign higher_valid = |req_valid[MUL_CLIENTS-2:0];

  always_comb begin
    pick_ext = 1'b0;
    pick_a = '0;
    pick_b = '0;
    pick_tag = '0;
    for (int i = 0; i < MUL_CLIENTS - 1; i++) begin
      pick_ext = pick_ext | (req_ext[i] & grant[i]);
      pick_a = pick_a | (req_a[i] & {128{grant[i]}});
      pick_b = pick_b | (req_b[i] & {128{grant[i]}});
      pick_tag = pick_tag | (req_tag[i] & {TAG_W{grant[i]}});
    end
    if (!higher_valid) begin
      pick_ext = req_ext[MUL_CLIENTS-1];
      pick_a = req_a[MUL_CLIENTS-1];
      pick_b = req_b[MUL_CLIENTS-1];
      pick_tag = req_tag[MUL_CLIENTS-1];
    end
  end
`else
  always_comb begin
    pick_ext = 1'b0;
    pick_a = '0;
    pick_b = '0;
    pick_tag = '0;
    for (int i = 0; i < MUL_CLIENTS; i++) begin
      pick_ext = pick_ext | (req_ext[i] & grant[i]);
      pick_a = pick_a | (req_a[i] & {128{grant[i]}});
      pick_b = pick_b | (req_b[i] & {128{grant[i]}});
      pick_tag = pick_tag | (req_tag[i] & {TAG_W{grant[i]}});
    end
  end
`endif

  always_ff @(posedge clk) begin
    if (accept) begin
      job_ext <= pick_ext;
      job_a <= pick_a;
      job_b <= pick_b;
      job_tag <= pick_tag;
      job_client <= grant_client;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy <= 1'b0;
      issue_count <= '0;
    end else if (accept) begin
      issue_busy <= 1'b1;
      issue_count <= '0;
    end else if (issue_busy) begin
      issue_busy <= !issue_last;
      issue_count <= issue_count + 1'b1;
    end
  end

  // Next count and job kind, from which the lanes register their operand selects
  logic                    ext_next;
  logic [COUNT_W-1:0]      count_next;

  assign ext_next = accept ? pick_ext : job_ext;

  always_comb begin
    if (rst || accept) begin
      count_next = '0;
    end else if (issue_busy) begin
      count_next = issue_count + 1'b1;
    end else begin
      count_next = issue_count;
    end
  end

  // OPERANDS
  // The Karatsuba sums are taken in the first issue clock. Products 8 to 11 use them
  // and are never issued before the second clock while NUM_MUL is at most 8.
  logic [31:0] job_a_coeff [0:3];
  logic [31:0] job_b_coeff [0:3];
  logic [31:0] sum_a [0:1];
  logic [31:0] sum_b [0:1];
  logic [31:0] ext_x [0:MUL_PRODUCTS_EXT-1];
  logic [31:0] ext_y [0:MUL_PRODUCTS_EXT-1];

  for (genvar c = 0; c < 4; c++) begin : g_coeff
    assign job_a_coeff[c] = job_a[32*c +: 32];
    assign job_b_coeff[c] = job_b[32*c +: 32];
  end

`ifdef SCE_GRADE_9600
  // The sums follow the job register in every clock, without a load enable on the add's path. The
  // job register holds through a job's issue, so from the second clock on they are that job's.
  always_ff @(posedge clk) begin
    sum_a[0] <= fp_add(job_a_coeff[0], job_a_coeff[2]);
    sum_a[1] <= fp_add(job_a_coeff[1], job_a_coeff[3]);
    sum_b[0] <= fp_add(job_b_coeff[0], job_b_coeff[2]);
    sum_b[1] <= fp_add(job_b_coeff[1], job_b_coeff[3]);
  end
`else
  always_ff @(posedge clk) begin
    if (issue_busy && job_ext && issue_count == '0) begin
      sum_a[0] <= fp_add(job_a_coeff[0], job_a_coeff[2]);
      sum_a[1] <= fp_add(job_a_coeff[1], job_a_coeff[3]);
      sum_b[0] <= fp_add(job_b_coeff[0], job_b_coeff[2]);
      sum_b[1] <= fp_add(job_b_coeff[1], job_b_coeff[3]);
    end
  end
`endif

  // Product order: A0 B0 as products 0 to 3, A1 B1 as 4 to 7, (A0 + A1)(B0 + B1) as 8 to 11,
  // each CM31 product as x0 y0, x1 y1, x0 y1, x1 y0.
  assign ext_x[0] = job_a_coeff[0];
  assign ext_y[0] = job_b_coeff[0];
  assign ext_x[1] = job_a_coeff[1];
  assign ext_y[1] = job_b_coeff[1];
  assign ext_x[2] = job_a_coeff[0];
  assign ext_y[2] = job_b_coeff[1];
  assign ext_x[3] = job_a_coeff[1];
  assign ext_y[3] = job_b_coeff[0];
  assign ext_x[4] = job_a_coeff[2];
  assign ext_y[4] = job_b_coeff[2];
  assign ext_x[5] = job_a_coeff[3];
  assign ext_y[5] = job_b_coeff[3];
  assign ext_x[6] = job_a_coeff[2];
  assign ext_y[6] = job_b_coeff[3];
  assign ext_x[7] = job_a_coeff[3];
  assign ext_y[7] = job_b_coeff[2];
  assign ext_x[8] = sum_a[0];
  assign ext_y[8] = sum_b[0];
  assign ext_x[9] = sum_a[1];
  assign ext_y[9] = sum_b[1];
  assign ext_x[10] = sum_a[0];
  assign ext_y[10] = sum_b[1];
  assign ext_x[11] = sum_a[1];
  assign ext_y[11] = sum_b[0];

  // LANES
  logic [NUM_MUL-1:0] lane_issue;
  logic [NUM_MUL-1:0] lane_stage1;
  logic [NUM_MUL-1:0] lane_stage2;
`ifdef SCE_GRADE_9600
  logic [NUM_MUL-1:0] lane_operand;
  logic [NUM_MUL-1:0] lane_stage3;
`endif
  logic [NUM_MUL-1:0] lane_enable;
  logic [NUM_MUL-1:0] lane_clk;
  logic [31:0]        lane_x [0:NUM_MUL-1];
  logic [31:0]        lane_y [0:NUM_MUL-1];
  logic [31:0]        lane_product [0:NUM_MUL-1];

  for (genvar j = 0; j < NUM_MUL; j++) begin : g_lane
    logic [31:0]  ext_x_slot [0:SLOTS-1];
    logic [31:0]  ext_y_slot [0:SLOTS-1];
    logic [31:0]  base_x_slot [0:SLOTS-1];
    logic [SLOTS-1:0] ext_used;
    logic [SLOTS-1:0] base_used;
    logic [SLOTS-1:0] x_ext_pick;
    logic [SLOTS-1:0] y_ext_pick;
    logic [SLOTS-1:0] x_base_pick;
    logic             y_base_pick;
    logic [31:0]  x_value;
    logic [31:0]  y_value;

    // The operand selects are registered one-hot, a copy for each operand, so that the count's
    // decode stays off the path into the first adder rows.
    for (genvar k = 0; k < SLOTS; k++) begin : g_slot
      localparam int PRODUCT = k * NUM_MUL + j;
      if (PRODUCT < MUL_PRODUCTS_EXT) begin : g_ext
        logic x_pick;
        logic y_pick;
        always_ff @(posedge clk) begin
          x_pick <= ext_next && count_next == COUNT_W'(k);
          y_pick <= ext_next && count_next == COUNT_W'(k);
        end
        assign ext_x_slot[k] = ext_x[PRODUCT];
        assign ext_y_slot[k] = ext_y[PRODUCT];
        assign ext_used[k] = 1'b1;
        assign x_ext_pick[k] = x_pick;
        assign y_ext_pick[k] = y_pick;
      end else begin : g_ext_idle
        assign ext_x_slot[k] = '0;
        assign ext_y_slot[k] = '0;
        assign ext_used[k] = 1'b0;
        assign x_ext_pick[k] = 1'b0;
        assign y_ext_pick[k] = 1'b0;
      end
      if (PRODUCT < MUL_PRODUCTS_BASE) begin : g_base
        logic x_pick;
        always_ff @(posedge clk) begin
          x_pick <= !ext_next && count_next == COUNT_W'(k);
        end
        assign base_x_slot[k] = job_a_coeff[PRODUCT];
        assign base_used[k] = 1'b1;
        assign x_base_pick[k] = x_pick;
      end else begin : g_base_idle
        assign base_x_slot[k] = '0;
        assign base_used[k] = 1'b0;
        assign x_base_pick[k] = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      y_base_pick <= !ext_next;
    end

    always_comb begin
      x_value = '0;
      y_value = {32{y_base_pick}} & job_b_coeff[0];
      for (int k = 0; k < SLOTS; k++) begin
        x_value = x_value | ({32{x_ext_pick[k]}} & ext_x_slot[k]) | ({32{x_base_pick[k]}} & base_x_slot[k]);
        y_value = y_value | ({32{y_ext_pick[k]}} & ext_y_slot[k]);
      end
    end

`ifdef SCE_GRADE_9600
    // OPERAND REGISTERS
    // The selected operands are registered on the lane clock, so that the pick and the job
    // register's fan-out take a clock of their own ahead of the partial products.
    logic [31:0] operand_x;
    logic [31:0] operand_y;

    always_ff @(posedge lane_clk[j]) begin
      operand_x <= x_value;
      operand_y <= y_value;
    end

    assign lane_x[j] = operand_x;
    assign lane_y[j] = operand_y;
`else
    assign lane_x[j] = x_value;
    assign lane_y[j] = y_value;
`endif
    assign lane_issue[j] = issue_busy && (job_ext ? ext_used[issue_count] : base_used[issue_count]);

    always_ff @(posedge clk) begin
      if (!rst && issue_busy) begin
        assert ({x_ext_pick, y_ext_pick} == {2{job_ext ? ext_used & (SLOTS'(1) << issue_count) : SLOTS'(0)}})
          else $error("multiplier array: lane %0d extension select differs from its decode", j);
        assert ({x_base_pick, y_base_pick} == {job_ext ? SLOTS'(0) : base_used & (SLOTS'(1) << issue_count), !job_ext})
          else $error("multiplier array: lane %0d base select differs from its decode", j);
      end
    end

    // The enable is forced on in reset so that every gated flop sees the clock.
`ifdef SCE_GRADE_9600
    assign lane_enable[j] = rst || lane_issue[j] || lane_operand[j] || lane_stage1[j] || lane_stage2[j] || lane_stage3[j];
`else
    assign lane_enable[j] = rst || lane_issue[j] || lane_stage1[j] || lane_stage2[j];
`endif

    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[j]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[j])
    );

    sce_mul31 u_mul (
      .clk     (lane_clk[j]),
      .a       (lane_x[j]),
      .b       (lane_y[j]),
      .product (lane_product[j])
    );
  end

  // LANE PIPELINE CONTROL
`ifdef SCE_GRADE_9600
  logic                    operand_valid;
  logic                    operand_last;
  logic [COUNT_W-1:0]      operand_count;
  logic                    operand_ext;
  logic [TAG_W-1:0]        operand_tag;
  logic [MUL_CLIENT_W-1:0] operand_client;
`endif
  logic                    stage1_valid;
  logic                    stage2_valid;
  logic                    stage3_valid;
  logic                    stage1_last;
  logic                    stage2_last;
  logic                    stage3_last;
  logic [COUNT_W-1:0]      stage1_count;
  logic [COUNT_W-1:0]      stage2_count;
  logic [COUNT_W-1:0]      stage3_count;
  logic                    stage1_ext;
  logic                    stage2_ext;
  logic                    stage3_ext;
  logic [TAG_W-1:0]        stage1_tag;
  logic [TAG_W-1:0]        stage2_tag;
  logic [TAG_W-1:0]        stage3_tag;
  logic [MUL_CLIENT_W-1:0] stage1_client;
  logic [MUL_CLIENT_W-1:0] stage2_client;
  logic [MUL_CLIENT_W-1:0] stage3_client;

`ifdef SCE_GRADE_9600
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      lane_operand <= '0;
      lane_stage1 <= '0;
      lane_stage2 <= '0;
      lane_stage3 <= '0;
    end else begin
      operand_valid <= issue_busy;
      stage1_valid <= operand_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      lane_operand <= lane_issue;
      lane_stage1 <= lane_operand;
      lane_stage2 <= lane_stage1;
      lane_stage3 <= lane_stage2;
    end
  end

  always_ff @(posedge clk) begin
    operand_last <= issue_last;
    stage1_last <= operand_last;
    stage2_last <= stage1_last;
    stage3_last <= stage2_last;
    operand_count <= issue_count;
    stage1_count <= operand_count;
    stage2_count <= stage1_count;
    stage3_count <= stage2_count;
    operand_ext <= job_ext;
    stage1_ext <= operand_ext;
    stage2_ext <= stage1_ext;
    stage3_ext <= stage2_ext;
    operand_tag <= job_tag;
    stage1_tag <= operand_tag;
    stage2_tag <= stage1_tag;
    stage3_tag <= stage2_tag;
    operand_client <= job_client;
    stage1_client <= operand_client;
    stage2_client <= stage1_client;
    stage3_client <= stage2_client;
  end
`else
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      lane_stage1 <= '0;
      lane_stage2 <= '0;
    end else begin
      stage1_valid <= issue_busy;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      lane_stage1 <= lane_issue;
      lane_stage2 <= lane_stage1;
    end
  end

  always_ff @(posedge clk) begin
    stage1_last <= issue_last;
    stage2_last <= stage1_last;
    stage3_last <= stage2_last;
    stage1_count <= issue_count;
    stage2_count <= stage1_count;
    stage3_count <= stage2_count;
    stage1_ext <= job_ext;
    stage2_ext <= stage1_ext;
    stage3_ext <= stage2_ext;
    stage1_tag <= job_tag;
    stage2_tag <= stage1_tag;
    stage3_tag <= stage2_tag;
    stage1_client <= job_client;
    stage2_client <= stage1_client;
    stage3_client <= stage2_client;
  end
`endif

  // PRODUCT HOLD
  // Products of earlier issue clocks wait here. Those of the last clock go straight to the combine.
  logic [30:0] held [0:MUL_PRODUCTS_EXT-1];
  logic [30:0] view [0:MUL_PRODUCTS_EXT-1];

  for (genvar p = 0; p < MUL_PRODUCTS_EXT; p++) begin : g_hold
    localparam int CLOCK = p / NUM_MUL;
    localparam int LANE = p % NUM_MUL;
    logic arriving;

    assign arriving = stage3_count == COUNT_W'(CLOCK);
    assign view[p] = arriving ? lane_product[LANE][30:0] : held[p];

    always_ff @(posedge clk) begin
      if (stage3_valid && arriving) begin
        held[p] <= lane_product[LANE][30:0];
      end
    end
  end

  // COMBINE
  // Each output coefficient is a signed sum of six products, kept in carry-save form here.
  // Negation is the bitwise complement and doubling a rotation, both modulo P.
  logic        combine_fire;
  logic [30:0] operand [0:3][0:5];

  assign combine_fire = stage3_valid && stage3_last;

  // c0 = M0r + 2 M1r - M1i, or product 0 for ext-by-base
  assign operand[0][0] = view[0];
  assign operand[0][1] = stage3_ext ? ~view[1] : '0;
  assign operand[0][2] = stage3_ext ? {view[4][29:0], view[4][30]} : '0;
  assign operand[0][3] = stage3_ext ? ~{view[5][29:0], view[5][30]} : '0;
  assign operand[0][4] = stage3_ext ? ~view[6] : '0;
  assign operand[0][5] = stage3_ext ? ~view[7] : '0;

  // c1 = M0i + M1r + 2 M1i, or product 1
  assign operand[1][0] = stage3_ext ? view[2] : view[1];
  assign operand[1][1] = stage3_ext ? view[3] : '0;
  assign operand[1][2] = stage3_ext ? view[4] : '0;
  assign operand[1][3] = stage3_ext ? ~view[5] : '0;
  assign operand[1][4] = stage3_ext ? {view[6][29:0], view[6][30]} : '0;
  assign operand[1][5] = stage3_ext ? {view[7][29:0], view[7][30]} : '0;

  // c2 = M2r - M0r - M1r, or product 2
  assign operand[2][0] = stage3_ext ? view[8] : view[2];
  assign operand[2][1] = stage3_ext ? ~view[9] : '0;
  assign operand[2][2] = stage3_ext ? ~view[0] : '0;
  assign operand[2][3] = stage3_ext ? view[1] : '0;
  assign operand[2][4] = stage3_ext ? ~view[4] : '0;
  assign operand[2][5] = stage3_ext ? view[5] : '0;

  // c3 = M2i - M0i - M1i, or product 3
  assign operand[3][0] = stage3_ext ? view[10] : view[3];
  assign operand[3][1] = stage3_ext ? view[11] : '0;
  assign operand[3][2] = stage3_ext ? ~view[2] : '0;
  assign operand[3][3] = stage3_ext ? ~view[3] : '0;
  assign operand[3][4] = stage3_ext ? ~view[6] : '0;
  assign operand[3][5] = stage3_ext ? ~view[7] : '0;

  logic                    combine_valid;
  logic [TAG_W-1:0]        combine_tag;
  logic [MUL_CLIENT_W-1:0] combine_client;
  logic [30:0]             combine_sum [0:3];
  logic [30:0]             combine_carry [0:3];

  for (genvar c = 0; c < 4; c++) begin : g_combine
    logic [61:0] first_a;
    logic [61:0] first_b;
    logic [61:0] second;
    logic [61:0] third;

    assign first_a = fp_csa(operand[c][0], operand[c][1], operand[c][2]);
    assign first_b = fp_csa(operand[c][3], operand[c][4], operand[c][5]);
    assign second = fp_csa(first_a[30:0], first_a[61:31], first_b[30:0]);
    assign third = fp_csa(second[30:0], second[61:31], first_b[61:31]);

    always_ff @(posedge clk) begin
      if (combine_fire) begin
        combine_sum[c] <= third[30:0];
        combine_carry[c] <= third[61:31];
      end
    end

`ifdef SCE_GRADE_9600
    // The combine registers change only when a result fires, so the final add holds its value
    // between results without a load enable on its path.
    always_ff @(posedge clk) begin
      res_data[32*c +: 32] <= fp_add_wide(combine_sum[c], combine_carry[c]);
    end
`else
    always_ff @(posedge clk) begin
      if (combine_valid) begin
        res_data[32*c +: 32] <= fp_add_wide(combine_sum[c], combine_carry[c]);
      end
    end
`endif
  end

  always_ff @(posedge clk) begin
    if (combine_fire) begin
      combine_tag <= stage3_tag;
      combine_client <= stage3_client;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (rst) begin
      combine_valid <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      combine_valid <= combine_fire;
      res_valid <= combine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (combine_valid) begin
      res_tag <= combine_tag;
      res_client <= combine_client;
    end
  end

  assign res_next_valid = combine_valid;
  assign res_next_client = combine_client;
  assign res_next_tag = combine_tag;

endmodule
