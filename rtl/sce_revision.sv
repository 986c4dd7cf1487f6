// Revision byte of the ID register, one kept tie cell a bit.
// Each bit is driven by a tie cell of its own that synthesis keeps, so that the byte is not folded
// into the read multiplexer. The layout places a spare tie of the other polarity beside each one, and a
// later revision of function flips a bit by moving its wire from one tie to the other, in metal alone.
module sce_revision #(
  parameter logic [7:0] VALUE = 8'h01
) (
  output logic [7:0] revision
);

  for (genvar b = 0; b < 8; b++) begin : g_bit
    if (VALUE[b]) begin : g_high
      (* dont_touch = "true" *)
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[b])
      );
    end else begin : g_low
      (* dont_touch = "true" *)
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[b])
      );
    end
  end

endmodule
