// Tie cell of the kit behind a wrapper, one bit of a constant
module cwd_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic out
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_cell (
      .L_HI (out)
    );
  end else begin : g_low
    sg13g2_tielo u_cell (
      .L_LO (out)
    );
  end

endmodule
