module reset_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic       clk = 1'b0;
  logic       rst_n_in = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_out;
  logic       rst_early;
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic       sampled [0:2];
  logic [3:0] sync_sampled [0:1];
  int         cycle = 0;
  int         errors = 0;
  int         assertions = 0;

  always #0.5 clk = ~clk;

  sce_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_out   (rst_out),
    .rst_early (rst_early)
  );

  sce_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  // STIMULUS
  // The reset input changes away from the clock edges, as an outside reset does.
  initial begin
    repeat (3000) begin
      #($urandom_range(1, 9) * 1.0 + 0.3);
      if ($urandom_range(0, 3) == 0) begin
        rst_n_in = ~rst_n_in;
      end
      sync_d = 4'($urandom());
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    test_mode <= cycle >= 2000 && cycle < 2200;
  end

  // CHECKS
  always @(posedge clk) begin
    if (test_mode) begin
      if (rst_out !== !rst_n_in || rst_early !== !rst_n_in) begin
        $display("ERROR cycle %0d: test mode bypass gave rst_out %b rst_early %b for rst_n_in %b", cycle, rst_out, rst_early, rst_n_in);
        errors++;
      end
    end else if (cycle >= 4 && !$past(test_mode, 3)) begin
      if (rst_out !== !sampled[2]) begin
        $display("ERROR cycle %0d: rst_out %b, expected %b", cycle, rst_out, !sampled[2]);
        errors++;
      end
      if (rst_early !== (!sampled[1] || !sampled[2])) begin
        $display("ERROR cycle %0d: rst_early %b, expected %b", cycle, rst_early, !sampled[1] || !sampled[2]);
        errors++;
      end
      if (rst_early && !rst_out) begin
        assertions++;
      end
    end
    if (cycle >= 3 && sync_q !== sync_sampled[1]) begin
      $display("ERROR cycle %0d: sync q %h, expected %h", cycle, sync_q, sync_sampled[1]);
      errors++;
    end
    sampled[2] <= sampled[1];
    sampled[1] <= sampled[0];
    sampled[0] <= rst_n_in;
    sync_sampled[1] <= sync_sampled[0];
    sync_sampled[0] <= sync_d;
  end

  initial begin
    wait (cycle == 3000);
    $display("%0d clocks with rst_early ahead of rst_out", assertions);
    if (errors == 0 && assertions > 20) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
      $error("reset_sync_tb failed");
    end
    $finish;
  end

endmodule
