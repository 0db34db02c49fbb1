module revision_bits (
  output logic [31:28] version
);

  // a metal change sets a bit by moving its net to a cell of the other kind
  sg13g2_tiehi u_bit_28 (
    .L_HI (version[28])
  );

  sg13g2_tielo u_bit_29 (
    .L_LO (version[29])
  );

  sg13g2_tielo u_bit_30 (
    .L_LO (version[30])
  );

  sg13g2_tielo u_bit_31 (
    .L_LO (version[31])
  );

endmodule
