// the chip's top with its core left out
module olr_chip (
  input  wire clk,
  output wire dsp_valid
);
  assign dsp_valid = 1'b0;
endmodule
