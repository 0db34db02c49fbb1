`timescale 1ns/1ps

// a stand-in for the chip in which dsp_valid comes from a register that has no reset
// expect dsp_valid unknown
module olr_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        dsp_strobe,
  input  logic        dsp_sync,
  input  logic [7:0]  host_data,
  input  logic        host_valid,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  output logic        dsp_slot,
  output logic        host_ready,
  output logic        host_slot,
  output logic        spi_miso,
  output logic        jtag_tdo
);

  logic strobe_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dsp_data   <= '0;
      dsp_slot   <= 1'b0;
      host_ready <= 1'b0;
      host_slot  <= 1'b0;
    end else begin
      dsp_slot   <= ~dsp_slot;
      host_slot  <= ~host_slot;
      host_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (dsp_strobe) begin
      strobe_seen <= 1'b1;
    end
  end

  assign dsp_valid = strobe_seen;
  assign spi_miso  = 1'b0;
  assign jtag_tdo  = 1'b0;

endmodule
