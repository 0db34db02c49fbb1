module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic release_q;

  sync_2ff u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (release_q)
  );

  // release_q clears at once when rst_n falls, so assertion needs no clock; in
  // mission modes only the synchronized release reaches the registers
  assign rst_n_sync = test_mode ? rst_n : release_q;

endmodule
