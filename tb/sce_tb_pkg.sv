package sce_tb_pkg;

  localparam logic [31:0] P = 32'h7fff_ffff;
  localparam logic [31:0] HALF = 32'h4000_0000;  // 2^30, the inverse of 2 mod p

  localparam logic [127:0] QM31_ZERO = 128'd0;
  localparam logic [127:0] QM31_ONE = 128'd1;
  localparam logic [127:0] QM31_TWO = 128'd2;

  localparam int TABLE_AND = 0;
  localparam int TABLE_OR = 1;
  localparam int TABLE_XOR = 2;
  localparam int TABLE_EQ = 3;
  localparam int TABLE_LTU = 4;

  // BASE FIELD
  function automatic logic [31:0] base_reduce(input logic [31:0] value);
    logic [32:0] sum;
    sum = {2'b0, value[30:0]} + {32'b0, value[31]};
    if (sum >= {1'b0, P}) sum = sum - {1'b0, P};
    return sum[31:0];
  endfunction

  function automatic logic [31:0] base_add(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, P}) sum = sum - {1'b0, P};
    return sum[31:0];
  endfunction

  function automatic logic [31:0] base_sub(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] diff;
    diff = {1'b0, a} + {1'b0, P} - {1'b0, b};
    if (diff >= {1'b0, P}) diff = diff - {1'b0, P};
    return diff[31:0];
  endfunction

  function automatic logic [31:0] base_mul(input logic [31:0] a, input logic [31:0] b);
    logic [63:0] product;
    logic [32:0] folded;
    product = 64'(a) * 64'(b);
    product = {33'b0, product[30:0]} + (product >> 31);
    folded = {2'b0, product[30:0]} + 33'(product >> 31);
    if (folded >= {1'b0, P}) folded = folded - {1'b0, P};
    return folded[31:0];
  endfunction

  function automatic logic [31:0] base_power_of_two(input int exponent);
    return 32'd1 << (exponent % 31);
  endfunction

  function automatic logic [31:0] base_from_u64(input logic [63:0] value);
    return 32'(value % 64'(P));
  endfunction

  // CM31 AND QM31
  function automatic logic [63:0] cm31_mul(input logic [63:0] a, input logic [63:0] b);
    logic [31:0] real_part;
    logic [31:0] imag_part;
    real_part = base_sub(base_mul(a[31:0], b[31:0]), base_mul(a[63:32], b[63:32]));
    imag_part = base_add(base_mul(a[31:0], b[63:32]), base_mul(a[63:32], b[31:0]));
    return {imag_part, real_part};
  endfunction

  function automatic logic [63:0] cm31_add(input logic [63:0] a, input logic [63:0] b);
    return {base_add(a[63:32], b[63:32]), base_add(a[31:0], b[31:0])};
  endfunction

  function automatic logic [127:0] qm31_add(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] sum;
    for (int limb = 0; limb < 4; limb++) sum[32*limb +: 32] = base_add(a[32*limb +: 32], b[32*limb +: 32]);
    return sum;
  endfunction

  function automatic logic [127:0] qm31_sub(input logic [127:0] a, input logic [127:0] b);
    logic [127:0] diff;
    for (int limb = 0; limb < 4; limb++) diff[32*limb +: 32] = base_sub(a[32*limb +: 32], b[32*limb +: 32]);
    return diff;
  endfunction

  function automatic logic [127:0] qm31_scale(input logic [127:0] a, input logic [31:0] s);
    logic [127:0] product;
    for (int limb = 0; limb < 4; limb++) product[32*limb +: 32] = base_mul(a[32*limb +: 32], s);
    return product;
  endfunction

  // (A0 + A1 u)(B0 + B1 u) = A0 B0 + (2 + i) A1 B1 + (A0 B1 + A1 B0) u
  function automatic logic [127:0] qm31_mul(input logic [127:0] a, input logic [127:0] b);
    logic [63:0] low;
    logic [63:0] high;
    logic [63:0] square;
    low = cm31_mul(a[63:0], b[63:0]);
    square = cm31_mul(cm31_mul(a[127:64], b[127:64]), {32'd1, 32'd2});
    high = cm31_add(cm31_mul(a[63:0], b[127:64]), cm31_mul(a[127:64], b[63:0]));
    return {high, cm31_add(low, square)};
  endfunction

  function automatic logic [127:0] qm31_reduce(input logic [127:0] a);
    logic [127:0] reduced;
    for (int limb = 0; limb < 4; limb++) reduced[32*limb +: 32] = base_reduce(a[32*limb +: 32]);
    return reduced;
  endfunction

  // Every limb v written as v + p, and a limb of 1 as 2^32 - 1, which reduce back to v.
  function automatic logic [127:0] qm31_raw(input logic [127:0] a);
    logic [127:0] raw;
    for (int limb = 0; limb < 4; limb++) begin
      if (a[32*limb +: 32] == 32'd1) raw[32*limb +: 32] = 32'hffff_ffff;
      else raw[32*limb +: 32] = a[32*limb +: 32] + P;
    end
    return raw;
  endfunction

  function automatic bit qm31_canonical(input logic [127:0] a);
    for (int limb = 0; limb < 4; limb++) if (a[32*limb +: 32] >= P) return 1'b0;
    return 1'b1;
  endfunction

  // eq(r, b) for a bound variable r and a bit b
  function automatic logic [127:0] qm31_eq_bit(input logic [127:0] r, input bit b);
    return b ? r : qm31_sub(QM31_ONE, r);
  endfunction

  // SUMCHECK ROUND
  // g(r) through g(0), g(1), g(2) with the Lagrange basis of the nodes 0, 1, 2
  function automatic logic [127:0] interpolate(input logic [127:0] g0, input logic [127:0] g1,
                                               input logic [127:0] g2, input logic [127:0] r);
    logic [127:0] r_minus_one;
    logic [127:0] r_minus_two;
    logic [127:0] term0;
    logic [127:0] term1;
    logic [127:0] term2;
    r_minus_one = qm31_sub(r, QM31_ONE);
    r_minus_two = qm31_sub(r, QM31_TWO);
    term0 = qm31_scale(qm31_mul(g0, qm31_mul(r_minus_one, r_minus_two)), HALF);
    term1 = qm31_mul(g1, qm31_mul(r, r_minus_two));
    term2 = qm31_scale(qm31_mul(g2, qm31_mul(r, r_minus_one)), HALF);
    return qm31_add(qm31_sub(term0, term1), term2);
  endfunction

  // TABLES
  function automatic logic [63:0] operand_x(input logic [127:0] index);
    logic [63:0] x;
    for (int m = 0; m < 64; m++) x[m] = index[2*m+1];
    return x;
  endfunction

  function automatic logic [63:0] operand_y(input logic [127:0] index);
    logic [63:0] y;
    for (int m = 0; m < 64; m++) y[m] = index[2*m];
    return y;
  endfunction

  function automatic logic [31:0] table_value(input int table_code, input logic [127:0] index);
    logic [63:0] x;
    logic [63:0] y;
    x = operand_x(index);
    y = operand_y(index);
    case (table_code)
      TABLE_AND: return base_from_u64(x & y);
      TABLE_OR: return base_from_u64(x | y);
      TABLE_XOR: return base_from_u64(x ^ y);
      TABLE_EQ: return (x == y) ? 32'd1 : 32'd0;
      default: return (x < y) ? 32'd1 : 32'd0;
    endcase
  endfunction

  // Multilinear extension of the table at a full point, challenge n binding index bit 127 - n.
  function automatic logic [127:0] table_at(input int table_code, input logic [127:0] point [128]);
    logic [127:0] bitwise;
    logic [127:0] less;
    logic [127:0] equal;
    bitwise = QM31_ZERO;
    less = QM31_ZERO;
    equal = QM31_ONE;
    for (int m = 63; m >= 0; m--) begin
      logic [127:0] rx;
      logic [127:0] ry;
      logic [127:0] both;
      logic [127:0] op;
      logic [127:0] pair_eq;
      rx = point[2*(63-m)];
      ry = point[2*(63-m)+1];
      both = qm31_mul(rx, ry);
      case (table_code)
        TABLE_AND: op = both;
        TABLE_OR: op = qm31_sub(qm31_add(rx, ry), both);
        default: op = qm31_sub(qm31_add(rx, ry), qm31_add(both, both));
      endcase
      bitwise = qm31_add(bitwise, qm31_scale(op, base_power_of_two(m)));
      pair_eq = qm31_add(both, qm31_mul(qm31_sub(QM31_ONE, rx), qm31_sub(QM31_ONE, ry)));
      less = qm31_add(less, qm31_mul(equal, qm31_mul(qm31_sub(QM31_ONE, rx), ry)));
      equal = qm31_mul(equal, pair_eq);
    end
    case (table_code)
      TABLE_EQ: return equal;
      TABLE_LTU: return less;
      default: return bitwise;
    endcase
  endfunction

  // PASS WORD
  function automatic int pass_table(input logic [31:0] word);
    return int'(word[2:0]);
  endfunction

  function automatic int pass_phases(input logic [31:0] word);
    return int'(word[7:4]) + 1;
  endfunction

  function automatic int pass_records(input logic [31:0] word);
    return int'(word[26:16]);
  endfunction

endpackage
