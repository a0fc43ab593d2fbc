// One bit of the metal revision, driven by its own tie cell.
module epq_revision_tie #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  // A kit cell rather than a constant, so that synthesis cannot fold the bit
  // into the read path and a metal change alone can move it to a partner tie.
  if (VALUE) begin : g_high
    TIEHIx1_ASAP7_75t_R u_tie (
      .H (value)
    );
  end else begin : g_low
    TIELOx1_ASAP7_75t_R u_tie (
      .L (value)
    );
  end

endmodule
