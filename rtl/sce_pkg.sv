// Field constants, types and single-cycle arithmetic for the Mersenne-31 field and its extensions.
package sce_pkg;

  // FIELD
  localparam logic [31:0] P = 32'h7fff_ffff;

  typedef logic [31:0] fp_t;     // base element, bit 31 zero, below P
  typedef logic [127:0] qm31_t;  // {c3, c2, c1, c0} for (c0 + c1 i) + (c2 + c3 i) u

  // MEMORIES
  localparam int SRAM_READ_LATENCY = 3;  // request cycle to registered read data, through channel flops

  // MULTIPLIER ARRAY
  localparam int MUL_CLIENTS = 5;
  localparam int MUL_CLIENT_W = 3;
  localparam int MUL_CLIENT_CHECKPOINT = 0;
  localparam int MUL_CLIENT_BIND = 1;
  localparam int MUL_CLIENT_ROUND = 2;
  localparam int MUL_CLIENT_TABLE = 3;
  localparam int MUL_CLIENT_BUILD = 4;
  localparam int MUL_PRODUCTS_EXT = 12;
  localparam int MUL_PRODUCTS_BASE = 4;
`ifdef SCE_GRADE_9600
  localparam int MUL_LANE_STAGES = 4;  // operand register ahead of the multiplier's three
`else
  localparam int MUL_LANE_STAGES = 3;
`endif
  localparam int MUL_COMBINE_STAGES = 2;
  localparam int MUL_LATENCY = MUL_LANE_STAGES + MUL_COMBINE_STAGES;  // last issue clock to res_valid

  // Issue clocks of one job on num_mul lanes
  function automatic int mul_issue_clocks(input int num_mul, input bit ext);
    int products;
    products = ext ? MUL_PRODUCTS_EXT : MUL_PRODUCTS_BASE;
    return (products + num_mul - 1) / num_mul;
  endfunction

  // Clocks from the accepting edge's cycle to res_valid
  function automatic int mul_job_clocks(input int num_mul, input bit ext);
    return mul_issue_clocks(num_mul, ext) + MUL_LATENCY;
  endfunction

  // BASE FIELD
  function automatic logic fp_is_canonical(input fp_t a);  // bit 31 clear and a below P
    return !a[31] && !(&a[30:0]);
  endfunction

  // The folded sum is all ones only when x and y are both all ones, so that case is
  // detected on the inputs, in parallel with the adder.
  function automatic fp_t fp_add_wide(input logic [30:0] x, input logic [30:0] y);  // x + y for any 31-bit residues, canonical out
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    logic [30:0] folded;
    logic        both_full;
    sum = {1'b0, x} + {1'b0, y};
    sum_plus_one = {1'b0, x} + {1'b0, y} + 32'd1;
    both_full = &x && &y;
    folded = sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0];
    return {1'b0, folded & {31{!both_full}}};
  endfunction

  function automatic fp_t fp_add(input fp_t a, input fp_t b);  // a + b, canonical in and out
    logic [31:0] sum;
    logic [31:0] sum_plus_one;
    sum = {1'b0, a[30:0]} + {1'b0, b[30:0]};
    sum_plus_one = {1'b0, a[30:0]} + {1'b0, b[30:0]} + 32'd1;
    return {1'b0, sum_plus_one[31] ? sum_plus_one[30:0] : sum[30:0]};
  endfunction

  function automatic fp_t fp_sub(input fp_t a, input fp_t b);  // a - b, canonical in and out
    return fp_add(a, {1'b0, ~b[30:0]});
  endfunction

  function automatic fp_t fp_neg(input fp_t a);  // -a, zero stays zero
    return (a[30:0] == '0) ? '0 : {1'b0, ~a[30:0]};
  endfunction

  function automatic fp_t fp_mul_pow2(input fp_t a, input logic [4:0] k);  // a * 2^k for k in 0..30, a rotation
    logic [61:0] doubled;
    doubled = {a[30:0], a[30:0]} << k;
    return {1'b0, doubled[61:31]};
  endfunction

  function automatic fp_t fp_double(input fp_t a);  // 2a
    return {1'b0, a[29:0], a[30]};
  endfunction

  // Carry-save step modulo P. The carry out of bit 30 weighs 2^31 = 1, so it wraps to bit 0.
  function automatic logic [61:0] fp_csa(input logic [30:0] x, input logic [30:0] y, input logic [30:0] z);  // {carry, sum}
    logic [30:0] sum;
    logic [30:0] majority;
    sum = x ^ y ^ z;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[29:0], majority[30], sum};
  endfunction

  // EXTENSION FIELD
  function automatic qm31_t qm31_add(input qm31_t a, input qm31_t b);  // a + b per coefficient
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_add(a[32*c +: 32], b[32*c +: 32]);
    end
    return result;
  endfunction

  function automatic qm31_t qm31_sub(input qm31_t a, input qm31_t b);  // a - b per coefficient
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_sub(a[32*c +: 32], b[32*c +: 32]);
    end
    return result;
  endfunction

  function automatic qm31_t qm31_neg(input qm31_t a);  // -a per coefficient
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_neg(a[32*c +: 32]);
    end
    return result;
  endfunction

  function automatic qm31_t qm31_mul_pow2(input qm31_t a, input logic [4:0] k);  // a * 2^k per coefficient, k in 0..30
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_mul_pow2(a[32*c +: 32], k);
    end
    return result;
  endfunction

  function automatic qm31_t qm31_double(input qm31_t a);  // 2a per coefficient
    qm31_t result;
    for (int c = 0; c < 4; c++) begin
      result[32*c +: 32] = fp_double(a[32*c +: 32]);
    end
    return result;
  endfunction

  // SPEED GRADE
  // The 1.2 GHz grade is this RTL with SCE_GRADE_9600 defined.
`ifdef SCE_GRADE_9600
  localparam bit GRADE_9600 = 1'b1;
`else
  localparam bit GRADE_9600 = 1'b0;
`endif

endpackage
