`timescale 1ns/1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] din;
  logic [63:0] bm;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  // stuck cell on both ports
  sram_stuck_cell #(.WIDTH(64), .ADDRESS_BITS(10)) u_functional_fault (
    .address  (A_ADDR),
    .data_in  (A_DIN),
    .mask_in  (A_BM),
    .data_out (din),
    .mask_out (bm)
  );

  sram_stuck_cell #(.WIDTH(64), .ADDRESS_BITS(10)) u_bist_fault (
    .address  (A_BIST_ADDR),
    .data_in  (A_BIST_DIN),
    .mask_in  (A_BIST_BM),
    .data_out (bist_din),
    .mask_out (bist_bm)
  );

  // the kit's behavioural core
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (10)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (din),
    .A_DOUT      (A_DOUT),
    .A_BM        (bm),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

endmodule
