// One bit of the revision field in the identification register: a tie cell
// of its own, kept by synthesis and layout, so that a metal-only revision
// changes the bit by joining its wire to a tie cell of the other value

module rev_tie #(
  parameter bit VALUE = 1'b0
) (
  output logic z
);

  if (VALUE) begin : g_high
    sg13g2_tiehi u_tie (
      .L_HI (z)
    );
  end else begin : g_low
    sg13g2_tielo u_tie (
      .L_LO (z)
    );
  end

endmodule
