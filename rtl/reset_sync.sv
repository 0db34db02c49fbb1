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

  // rst_n gates the output directly, so the reset asserts without waiting on the flops
  // and a change of test_mode cannot glitch it while rst_n is low.
  assign rst_n_sync = rst_n & (test_mode | release_q);

endmodule
