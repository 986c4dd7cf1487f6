// Challenge capture and acceptance, and the prefix checkpoints beside the multiplier array.
module sce_prefix
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // CHALLENGE LINK
  input  logic                    chal_valid,
  input  logic [127:0]            chal_data,

  // ROUND SIDE
  input  logic                    beat_taken,     // a round beat was taken at the last edge
  input  logic [2:0]              table_code,     // taken at ck_clear
  input  logic                    ck_clear,
  input  logic                    ck_y,
  input  logic [5:0]              ck_pair,
  output logic                    chal_accept,
  output qm31_t                   chal_value,
  output logic                    ck_busy,
  output qm31_t                   ck_bl,          // BW_c for the bitwise tables, else LT_c
  output qm31_t                   ck_eq,
  output qm31_t                   ck_xr,          // r_x rotated by the pair for the bitwise tables, else PX
  output logic                    wait_challenge,
  output logic                    chal_noncanonical,
  output logic                    chal_unexpected,

  // MULTIPLIER ARRAY
  output logic                    mul_valid,
  output logic                    mul_ext,
  output qm31_t                   mul_a,
  output qm31_t                   mul_b,
  input  logic                    mul_ready,
`ifdef SCE_GRADE_9600
  output logic                    mul_hold,       // a challenge is on its way to the checkpoints
`endif
  input  logic                    res_valid,
  input  logic [MUL_CLIENT_W-1:0] res_client,
  input  qm31_t                   res_data,
  input  logic                    res_next_valid,  // the next clock's result, for a registered valid
  input  logic [MUL_CLIENT_W-1:0] res_next_client
);

  localparam qm31_t ONE = 128'd1;
  localparam int BOUND = 21;                // clocks from the sampling edge to updated checkpoints

  // CAPTURE
  // The input flops sit at the notch and sample every cycle. One register stage carries them here.
  logic          capture_valid;
  logic [127:0]  capture_data;
  logic          transport_valid;
  logic [127:0]  transport_data;
  logic          beat_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      transport_valid <= 1'b0;
      beat_seen <= 1'b0;
    end else begin
      capture_valid <= chal_valid;
      transport_valid <= capture_valid;
      beat_seen <= beat_taken;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= chal_data;
    transport_data <= capture_data;
  end

  // ACCEPTANCE
  // A limb v of p or more becomes (v mod 2^31) + (v div 2^31), where 2^31 itself folds to 1.
  logic          expecting;
  logic          window;
  logic          accept_now;
  qm31_t         reduced;
  logic          noncanonical;

  assign window = expecting || beat_seen;
  assign accept_now = transport_valid && window;
  assign wait_challenge = window;

`ifdef SCE_GRADE_9600
  // The array takes no job from another client from the clock after a challenge is captured that the
  // window will accept, so that a job already in issue delays the first checkpoint request by one
  // clock at most. A challenge outside the window holds nothing. The capture stage is qualified by the
  // window that the next clock will have (expecting's and beat_seen's next values), the transport
  // stage by the window itself.
  logic          window_next;

  assign window_next = (window && !transport_valid) || beat_taken;
  assign mul_hold = (capture_valid && window_next) || accept_now;
`endif

  always_comb begin
    noncanonical = 1'b0;
    for (int c = 0; c < 4; c++) begin
      logic [31:0] limb;
      logic [31:0] folded;
      limb = transport_data[32*c +: 32];
      folded = {1'b0, limb[30:0]} + {31'd0, limb[31]};
      if (folded[31]) begin
        reduced[32*c +: 32] = 32'd1;
      end else if (&folded[30:0]) begin
        reduced[32*c +: 32] = 32'd0;
      end else begin
        reduced[32*c +: 32] = folded;
      end
      noncanonical = noncanonical || !fp_is_canonical(limb);
    end
  end

  logic          accepted_y;
  logic [4:0]    accepted_shift;
  logic [4:0]    pair_shift;
  logic          value_clk;

  assign pair_shift = (ck_pair >= 6'd62) ? 5'(ck_pair - 6'd62) : (ck_pair >= 6'd31) ? 5'(ck_pair - 6'd31) : ck_pair[4:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      expecting <= 1'b0;
      chal_accept <= 1'b0;
      chal_noncanonical <= 1'b0;
      chal_unexpected <= 1'b0;
    end else begin
      expecting <= window && !accept_now;
      chal_accept <= accept_now;
      chal_noncanonical <= accept_now && noncanonical;
      chal_unexpected <= transport_valid && !window;
    end
  end

  sce_clock_gate u_value_gate (
    .clk         (clk),
    .enable      (rst || accept_now),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    chal_value <= reduced;
    accepted_y <= ck_y;
    accepted_shift <= pair_shift;
  end

  // PRODUCTS
  // After an x challenge the bitwise tables need RX = r_x 2^m, a product by a base element, and
  // EQ and LTU need PX = EQ_c r_x. After a y challenge the bitwise tables need P = RX r_y, and for
  // OR and XOR also r_y 2^m. EQ and LTU need PX r_y and then EQ_c r_y.
  // The bitwise tables never read LT_c or PX, and EQ and LTU never read BW_c or RX, so each
  // pair shares a register.
  logic [2:0]    pass_table;
  logic          bitwise;
  logic          two_products;
  logic          second_request;
  logic          base_request;
  logic [1:0]    requests_left;
  logic [1:0]    results_left;
  logic          result_mine;
  logic          y_pending;
  logic [31:0]   pair_power;

  always_ff @(posedge clk) begin
    if (ck_clear) begin
      pass_table <= table_code;
    end
  end

  assign bitwise = pass_table < 3'd3;
  assign two_products = accepted_y && !(bitwise && pass_table == 3'd0);
  assign second_request = two_products && requests_left == 2'd1;
  assign base_request = bitwise && (!accepted_y || second_request);
  assign pair_power = 32'd1 << accepted_shift;
`ifdef SCE_GRADE_9600
  assign mul_valid = chal_accept || requests_left != 2'd0;
`else
  assign result_mine = res_valid && res_client == MUL_CLIENT_W'(MUL_CLIENT_CHECKPOINT);
  assign mul_valid = requests_left != 2'd0;
`endif
  assign mul_ext = !base_request;
  assign mul_b = {chal_value[127:32], base_request ? pair_power : chal_value[31:0]};

  always_comb begin
    if (base_request) begin
      mul_a = chal_value;
    end else if (accepted_y && !second_request) begin
      mul_a = ck_xr;
    end else begin
      mul_a = ck_eq;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      requests_left <= '0;
      results_left <= '0;
      y_pending <= 1'b0;
    end else begin
      if (chal_accept) begin
`ifdef SCE_GRADE_9600
        requests_left <= (two_products ? 2'd2 : 2'd1) - 2'(mul_ready);
`else
        requests_left <= two_products ? 2'd2 : 2'd1;
`endif
        results_left <= two_products ? 2'd2 : 2'd1;
        y_pending <= accepted_y;
      end else begin
        requests_left <= requests_left - 2'(mul_valid && mul_ready);
        results_left <= results_left - 2'(result_mine);
        if (result_mine && results_left == 2'd1) begin
          y_pending <= 1'b0;
        end
      end
    end
  end

  assign ck_busy = chal_accept || (results_left != 2'd0);

  // UPDATE ARITHMETIC
  // Two units apply each result in the clock it arrives. A partial sum waits in a checkpoint
  // register that nothing reads before the update ends:
  //   OR, XOR:  P gives EQ_c = BW_c - P (or - 2P), then r_y 2^m gives BW_c = EQ_c + RX + r_y 2^m
  //   AND:      P gives BW_c + P
  //   EQ, LTU:  P1 = PX r_y gives EQ_c = 2 P1 - PX + EQ_c and LT_c = LT_c - P1,
  //             P2 = EQ_c r_y (requested before P1 returns) gives EQ_c - P2 and LT_c + P2
  logic          second_result;
  logic          result_px;
  logic          result_update;
  qm31_t         fold_out;
  qm31_t         add_out;
  qm31_t         bl_update;

  // Results return in request order, so the count of those outstanding names the next one and
  // keeps the tag off the update path.
  assign second_result = two_products && results_left == 2'd1;
  assign result_px = result_mine && !y_pending;
  assign result_update = result_mine && y_pending;

  // Operand selects of the update
  typedef struct packed {
    logic first_bl;                         // first operand BL_c, else EQ_c
    logic second_xr;
    logic second_not_xr;
    logic third_rotate;
    logic third_invert;
    logic add_invert;
    logic bl_fold;                          // BL_c takes the fold, else the plain add
  } update_select_t;

  function automatic update_select_t update_select(input logic bitwise_table, input logic second,
                                                   input logic [2:0] table_sel);
    update_select_t s;
    s.first_bl = bitwise_table && !second;
    s.second_xr = bitwise_table && second;
    s.second_not_xr = !bitwise_table && !second;
    s.third_rotate = !second && !(bitwise_table && table_sel != 3'd2);
    s.third_invert = bitwise_table ? (!second && table_sel != 3'd0) : second;
    s.add_invert = !second;
    s.bl_fold = bitwise_table;
    return s;
  endfunction

  // Decoded from the outstanding count and the table, the selects reach every bit of the four
  // limbs. They are registered a clock ahead from the next values of those registers, one copy
  // for each limb, so that the adds start at a flop.
  logic [2:0]     table_next;
  logic           accepted_y_next;
  logic           two_products_next;
  logic [1:0]     results_next;
  update_select_t select_next;
  update_select_t limb_select [0:3];

  assign table_next = ck_clear ? table_code : pass_table;
`ifdef SCE_GRADE_9600
  // The reset is left out of the next values, because no update can come between a reset and the
  // next accepted challenge, and acceptance loads them.
  assign accepted_y_next = accept_now ? ck_y : accepted_y;
`else
  assign accepted_y_next = (rst || accept_now) ? ck_y : accepted_y;
`endif
  assign two_products_next = accepted_y_next && table_next != 3'd0;
  assign select_next = update_select(table_next < 3'd3, two_products_next && results_next == 2'd1, table_next);

`ifdef SCE_GRADE_9600
  always_comb begin
    if (chal_accept) begin
      results_next = two_products ? 2'd2 : 2'd1;
    end else begin
      results_next = results_left - 2'(result_mine);
    end
  end
`else
  always_comb begin
    if (rst) begin
      results_next = '0;
    end else if (chal_accept) begin
      results_next = two_products ? 2'd2 : 2'd1;
    end else begin
      results_next = results_left - 2'(result_mine);
    end
  end
`endif

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      limb_select[c] <= select_next;
    end
  end

`ifdef SCE_GRADE_9600
  // RESULT REGISTER
  // The product is registered beside the checkpoints, so that the wire from the array and the update
  // fall in different clocks, and the update with every count follows a clock after res_valid. The
  // register holds the product as the update's third operand, rotated and complemented in the
  // clock of the wire. Results for the checkpoints come at least a clock apart, and each update is
  // read and written in one clock, so the next update reads the new values without forwarding.
  logic           result_seen;
  update_select_t operand_select;
  logic [30:0]    result_operand [0:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_seen <= 1'b0;
      result_mine <= 1'b0;
    end else begin
      result_seen <= res_next_valid && res_next_client == MUL_CLIENT_W'(MUL_CLIENT_CHECKPOINT);
      result_mine <= result_seen;
    end
  end

  assign operand_select = update_select(bitwise, two_products && results_next == 2'd1, pass_table);

  // Products for r_x and PX go to XR as they come.
  always_ff @(posedge clk) begin
    if (result_seen) begin
      for (int c = 0; c < 4; c++) begin
        logic [30:0] product;
        product = res_data[32*c +: 31];
        if (y_pending && operand_select.third_rotate) begin
          product = {product[29:0], product[30]};
        end
        result_operand[c] <= product ^ {31{y_pending && operand_select.third_invert}};
      end
    end
  end

  // The add's operand is the third one turned back: -P1 against 2 P1, and P2 against -P2.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      update_select_t s;
      logic [30:0] first;
      logic [30:0] second;
      logic [30:0] third;
      logic [30:0] addend;
      logic [61:0] csa;

      s = limb_select[c];
      third = result_operand[c];
      first = s.first_bl ? ck_bl[32*c +: 31] : ck_eq[32*c +: 31];
      second = ({31{s.second_xr}} & ck_xr[32*c +: 31]) | ({31{s.second_not_xr}} & ~ck_xr[32*c +: 31]);
      addend = ~(s.third_rotate ? {third[0], third[30:1]} : third);
      csa = fp_csa(first, second, third);
      fold_out[32*c +: 32] = fp_add_wide(csa[30:0], csa[61:31]);
      add_out[32*c +: 32] = fp_add_wide(ck_bl[32*c +: 31], addend);
      bl_update[32*c +: 32] = s.bl_fold ? fold_out[32*c +: 32] : add_out[32*c +: 32];
    end
  end
`else
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      update_select_t s;
      logic [30:0] product;
      logic [30:0] first;
      logic [30:0] second;
      logic [30:0] third;
      logic [61:0] csa;

      s = limb_select[c];
      product = res_data[32*c +: 31];
      first = s.first_bl ? ck_bl[32*c +: 31] : ck_eq[32*c +: 31];
      second = ({31{s.second_xr}} & ck_xr[32*c +: 31]) | ({31{s.second_not_xr}} & ~ck_xr[32*c +: 31]);
      third = s.third_rotate ? {product[29:0], product[30]} : product;
      third = third ^ {31{s.third_invert}};
      csa = fp_csa(first, second, third);
      fold_out[32*c +: 32] = fp_add_wide(csa[30:0], csa[61:31]);
      add_out[32*c +: 32] = fp_add_wide(ck_bl[32*c +: 31], product ^ {31{s.add_invert}});
      bl_update[32*c +: 32] = s.bl_fold ? fold_out[32*c +: 32] : add_out[32*c +: 32];
    end
  end
`endif

  // CHECKPOINT REGISTERS, each behind its own clock gate
  logic          load_bl;
  logic          load_eq;
  logic          load_xr;
  logic [2:0]    group_clk;

  assign load_bl = ck_clear || (result_update && (!bitwise || !two_products || second_result));
  assign load_eq = ck_clear || (result_update && (!bitwise || (two_products && !second_result)));
  assign load_xr = ck_clear || result_px;

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic enable;
    assign enable = (g == 0) ? load_bl : (g == 1) ? load_eq : load_xr;
    sce_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );
  end

  always_ff @(posedge group_clk[0]) begin
    if (ck_clear) begin
      ck_bl <= '0;
    end else begin
      ck_bl <= bl_update;
    end
  end

  always_ff @(posedge group_clk[1]) begin
    ck_eq <= ck_clear ? ONE : fold_out;
  end

  always_ff @(posedge group_clk[2]) begin
`ifdef SCE_GRADE_9600
    for (int c = 0; c < 4; c++) begin
      ck_xr[32*c +: 32] <= ck_clear ? '0 : {1'b0, result_operand[c]};
    end
`else
    ck_xr <= ck_clear ? '0 : res_data;
`endif
  end

  // CHALLENGE TO CHECKPOINT BOUND
  logic [4:0]    age;

  always_ff @(posedge clk) begin
    if (rst) begin
      age <= '0;
    end else if (accept_now) begin
      age <= 5'd2;
    end else if (age != 5'd31) begin
      age <= age + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && result_update && results_left == 2'd1) begin
      assert (age < 5'(BOUND))
        else $error("checkpoints updated %0d cycles after the y challenge", age + 5'd1);
    end
    if (!rst && accept_now) begin
      assert (!ck_busy)
        else $error("challenge accepted while the checkpoints update");
    end
    if (!rst && result_update && !bitwise && !second_result) begin
      assert (requests_left == 2'd0)
        else $error("EQ_c overwritten before its product was issued");
    end
    if (!rst && result_update) begin
      for (int c = 0; c < 4; c++) begin
        assert (limb_select[c] == update_select(bitwise, second_result, pass_table))
          else $error("prefix: update select of limb %0d differs from its decode", c);
      end
    end
  end

endmodule
