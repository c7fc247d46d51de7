module revision_tie #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] revision
);

  // one kit tie cell for each bit, so a metal-only change can move a bit to a tie cell of the other level
  for (genvar index = 0; index < 16; index++) begin : g_bit
    if (VALUE[index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (
        .H (revision[index])
      );
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (
        .L (revision[index])
      );
    end
  end

endmodule
