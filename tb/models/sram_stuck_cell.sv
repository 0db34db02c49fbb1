`timescale 1ns/1ps

module sram_stuck_cell #(
  parameter int WIDTH        = 32,
  parameter int ADDRESS_BITS = 9
) (
  input  logic [ADDRESS_BITS-1:0] address,
  input  logic [WIDTH-1:0]        data_in,
  input  logic [WIDTH-1:0]        mask_in,
  output logic [WIDTH-1:0]        data_out,
  output logic [WIDTH-1:0]        mask_out
);

  int  macro = -1;
  logic hit;

  initial
    macro = olr_tb_pkg::macro_of($sformatf("%m"));

  // every write to the faulty word stores the stuck value in its bit, whatever the mask
  assign hit = macro >= 0 && macro == olr_tb_pkg::fault_macro && int'(address) == olr_tb_pkg::fault_word;

  always_comb begin
    data_out = data_in;
    mask_out = mask_in;
    if (hit) begin
      data_out[olr_tb_pkg::fault_bit] = olr_tb_pkg::fault_value;
      mask_out[olr_tb_pkg::fault_bit] = 1'b1;
    end
  end

endmodule
