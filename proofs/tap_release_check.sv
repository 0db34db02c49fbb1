module tap_release_check (
  input logic jtag_tck,
  input logic jtag_trst_n,
  input logic in_reset_state,
  input logic tdo_q
);

  // both flags start clear, so the design may start in any state and a claim
  // is made only after jtag_trst_n has been low
  logic window_open = 1'b0;
  logic loaded_in_reset_state = 1'b0;

  // from the reset to the first rising edge after its release
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      window_open <= 1'b1;
    end else begin
      window_open <= 1'b0;
    end
  end

  // samples at the same falling edge as tdo_q, so it is set when tdo_q last
  // loaded with the controller in test-logic-reset
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      loaded_in_reset_state <= 1'b0;
    end else begin
      loaded_in_reset_state <= in_reset_state;
    end
  end

  always_comb begin
    if (window_open) begin
      reset_state_held: assert (in_reset_state);
    end
    if (!jtag_trst_n || loaded_in_reset_state) begin
      tdo_reset_value: assert (tdo_q == 1'b0);
    end
  end

  always_comb begin
    falling_edge_in_window: cover (window_open && loaded_in_reset_state);
  end

endmodule

bind jtag_tap tap_release_check u_release_check (
  .jtag_tck       (jtag_tck),
  .jtag_trst_n    (jtag_trst_n),
  .in_reset_state (state == TEST_LOGIC_RESET),
  .tdo_q          (tdo_q)
);
