// Three-stage multiplier modulo 2^31 - 1.
module sce_mul31 (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] product
);

  import sce_pkg::*;

  // Partial product i is a rotated left by i, because 2^31 = 1 modulo P. Every row
  // then stays 31 bits wide, and the carry-save tree wraps its carries instead of growing.
  localparam int ROWS = 31;
  localparam int STAGE1_ROWS = 7;
  localparam int STAGE2_ROWS = 2;

  typedef logic [ROWS-1:0][30:0] rows_t;

  // One carry-save level over the first count rows
  function automatic rows_t csa_level(input rows_t rows, input int count);
    rows_t next;
    int    groups;
    next = '0;
    groups = count / 3;
    for (int g = 0; g < groups; g++) begin
      logic [61:0] carry_sum;
      carry_sum = fp_csa(rows[3*g], rows[3*g+1], rows[3*g+2]);
      next[2*g] = carry_sum[30:0];
      next[2*g+1] = carry_sum[61:31];
    end
    for (int r = 0; r < count % 3; r++) begin
      next[2*groups+r] = rows[3*groups+r];
    end
    return next;
  endfunction

  rows_t partial;
  rows_t level1;
  rows_t level2;
  rows_t level3;
  rows_t level4;
  rows_t level5;
  rows_t level6;
  rows_t level7;
  rows_t level8;
  rows_t stage1_wide;

  logic [STAGE1_ROWS-1:0][30:0] stage1_rows;
  logic [STAGE2_ROWS-1:0][30:0] stage2_rows;

  // PARTIAL PRODUCTS
  for (genvar i = 0; i < ROWS; i++) begin : g_partial
    logic [61:0] doubled;
    assign doubled = {a[30:0], a[30:0]} << i;
    assign partial[i] = doubled[61:31] & {31{b[i]}};
  end

  // STAGE 1: 31 TO 7 ROWS
  assign level1 = csa_level(partial, 31);
  assign level2 = csa_level(level1, 21);
  assign level3 = csa_level(level2, 14);
  assign level4 = csa_level(level3, 10);

  always_ff @(posedge clk) begin
    stage1_rows <= level4[STAGE1_ROWS-1:0];
  end

  // STAGE 2: 7 TO 2 ROWS
  assign stage1_wide = {{((ROWS - STAGE1_ROWS) * 31){1'b0}}, stage1_rows};
  assign level5 = csa_level(stage1_wide, 7);
  assign level6 = csa_level(level5, 5);
  assign level7 = csa_level(level6, 4);
  assign level8 = csa_level(level7, 3);

  always_ff @(posedge clk) begin
    stage2_rows <= level8[STAGE2_ROWS-1:0];
  end

  // STAGE 3: FINAL ADD AND FOLD
  always_ff @(posedge clk) begin
    product <= fp_add_wide(stage2_rows[0], stage2_rows[1]);
  end

endmodule
