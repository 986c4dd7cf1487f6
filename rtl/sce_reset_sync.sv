// Reset synchronizer for an active-low reset from outside the clock domain.
module sce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out,
  output logic rst_early
);

  // Assertion and release both pass through the synchronizer, because ASAP7 scan flops
  // have no asynchronous set or clear. The reset must stay low for at least three clocks.
  logic meta;
  logic held;
  logic late;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    held <= meta;
    late <= held;
  end

  // OUTPUTS
  // Only held and late drive logic, since meta can be metastable.
  // rst_early rises one clock ahead of rst_out so that handshake flops drop ready and valid
  // before the logic behind them is reset, and it falls with rst_out so that no transfer
  // completes into logic that is still in reset.
  // In test mode the input drives both outputs directly so that scan controls the reset.
  assign rst_out = test_mode ? ~rst_n_in : late;
  assign rst_early = test_mode ? ~rst_n_in : (held | late);

endmodule
