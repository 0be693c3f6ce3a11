module qm_revision #(
  parameter logic [7:0] REVISION = 8'h01
) (
  output logic [7:0] revision
);

  // one tie cell a bit, so that a revision in metal moves a bit to another cell's net
  for (genvar i = 0; i < 8; i++) begin : g_bit
    if (REVISION[i]) begin : g_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H(revision[i])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L(revision[i])
      );
    end
  end

endmodule
