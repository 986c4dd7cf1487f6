module field_tb;

  import sce_pkg::*;

  localparam longint MODULUS = 64'h7fff_ffff;

  int errors = 0;
  int checks = 0;

  function automatic logic [31:0] random_element();
    case ($urandom_range(0, 7))
      0: return 32'd0;
      1: return 32'd1;
      2: return 32'h7fff_fffe;
      3: return 32'h4000_0000;
      default: return $urandom_range(32'h7fff_fffe, 0);
    endcase
  endfunction

  task automatic check(input string name, input logic [31:0] got, input longint expected);
    checks++;
    if (got !== expected[31:0]) begin
      $display("ERROR %s: got %h, expected %h", name, got, expected[31:0]);
      errors++;
    end
  endtask

  initial begin
    for (int trial = 0; trial < 20000; trial++) begin
      logic [31:0]  a;
      logic [31:0]  b;
      logic [30:0]  x;
      logic [30:0]  y;
      logic [30:0]  z;
      logic [61:0]  carry_sum;
      logic [4:0]   k;
      logic [127:0] qa;
      logic [127:0] qb;
      logic [127:0] qr;

      // BASE FIELD
      a = random_element();
      b = random_element();
      k = 5'($urandom_range(0, 30));
      check("fp_add", fp_add(a, b), (longint'(a) + longint'(b)) % MODULUS);
      check("fp_sub", fp_sub(a, b), (longint'(a) + MODULUS - longint'(b)) % MODULUS);
      check("fp_neg", fp_neg(a), (MODULUS - longint'(a)) % MODULUS);
      check("fp_double", fp_double(a), (2 * longint'(a)) % MODULUS);
      check("fp_mul_pow2", fp_mul_pow2(a, k), (longint'(a) << k) % MODULUS);
      checks++;
      if (fp_is_canonical(a) !== 1'b1 || fp_is_canonical(32'h7fff_ffff) !== 1'b0 || fp_is_canonical(a | 32'h8000_0000) !== 1'b0) begin
        $display("ERROR fp_is_canonical: %h", a);
        errors++;
      end

      // ANY 31-BIT RESIDUES
      x = ($urandom_range(0, 3) == 0) ? '1 : 31'($urandom());
      y = ($urandom_range(0, 3) == 0) ? '1 : 31'($urandom());
      z = ($urandom_range(0, 3) == 0) ? '1 : 31'($urandom());
      check("fp_add_wide", fp_add_wide(x, y), (longint'(x) + longint'(y)) % MODULUS);
      carry_sum = fp_csa(x, y, z);
      check("fp_csa", fp_add_wide(carry_sum[30:0], carry_sum[61:31]), (longint'(x) + longint'(y) + longint'(z)) % MODULUS);

      // EXTENSION FIELD
      qa = {random_element(), random_element(), random_element(), random_element()};
      qb = {random_element(), random_element(), random_element(), random_element()};
      qr = qm31_add(qa, qb);
      for (int c = 0; c < 4; c++) check("qm31_add", qr[32*c +: 32], (longint'(qa[32*c +: 32]) + longint'(qb[32*c +: 32])) % MODULUS);
      qr = qm31_sub(qa, qb);
      for (int c = 0; c < 4; c++) check("qm31_sub", qr[32*c +: 32], (longint'(qa[32*c +: 32]) + MODULUS - longint'(qb[32*c +: 32])) % MODULUS);
      qr = qm31_neg(qa);
      for (int c = 0; c < 4; c++) check("qm31_neg", qr[32*c +: 32], (MODULUS - longint'(qa[32*c +: 32])) % MODULUS);
      qr = qm31_mul_pow2(qa, k);
      for (int c = 0; c < 4; c++) check("qm31_mul_pow2", qr[32*c +: 32], (longint'(qa[32*c +: 32]) << k) % MODULUS);
      qr = qm31_double(qa);
      for (int c = 0; c < 4; c++) check("qm31_double", qr[32*c +: 32], (2 * longint'(qa[32*c +: 32])) % MODULUS);
    end

    // The sum of two all-ones residues is the one case that folds to P
    check("fp_add_wide full", fp_add_wide('1, '1), 0);

    $display("%0d checks", checks);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("field_tb failed");
    end
    $finish;
  end

endmodule
