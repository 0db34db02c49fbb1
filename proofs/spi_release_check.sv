module spi_release_check (
  input logic       spi_sck,
  input logic       frame_rst_n,
  input logic       miso_q,
  input logic [6:0] shift_out
);

  // both flags start clear, so the design may start in any state and a claim
  // is made only after frame_rst_n has been low
  logic window_open = 1'b0;
  logic loaded_in_window = 1'b0;

  // from the reset to the first rising edge after its release
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      window_open <= 1'b1;
    end else begin
      window_open <= 1'b0;
    end
  end

  // samples at the same falling edge as miso_q and shift_out, so it is set
  // when their last load fell inside the window
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      loaded_in_window <= 1'b0;
    end else begin
      loaded_in_window <= window_open;
    end
  end

  // reset value 0, and a load inside the window keeps it
  always_comb begin
    if (!frame_rst_n || loaded_in_window) begin
      transmit_reset_value: assert (miso_q == 1'b0 && shift_out == 7'd0);
    end
  end

  always_comb begin
    falling_edge_in_window: cover (loaded_in_window);
  end

endmodule

bind spi_slave spi_release_check u_release_check (.*);
