// the kit's latch clock gate, turned into enables by gated_to_enable.py
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic CLK,
  input  logic GATE,
  input  logic SCE
);
endmodule

// The macros keep the output register of the kit's model, which changes only
// at an edge with MEN and REN. The array is cut out: its pins are compared
// between the two designs and the data of each read is a free input that both
// designs share. Address, data and mask reach the array only with their
// port's MEN (and WEN), which the macro ignores otherwise, because the
// wrappers' address, data and mask registers have no reset and start free. The register also loads at the first edge, so that both
// designs see one power-up value. The wrappers tie A_BIST_CLK to A_CLK, and
// the register takes A_CLK alone.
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

  logic        read;
  logic        loaded = 1'b0;
  logic [63:0] data;

  sram_array_1024x64 u_array (
    .A_CLK,
    .A_MEN,
    .A_WEN,
    .A_REN,
    .A_ADDR      (A_MEN ? A_ADDR : '0),
    .A_DIN       (A_MEN && A_WEN ? A_DIN : '0),
    .A_DLY,
    .A_BM        (A_MEN && A_WEN ? A_BM : '0),
    .A_BIST_CLK,
    .A_BIST_EN,
    .A_BIST_MEN,
    .A_BIST_WEN,
    .A_BIST_REN,
    .A_BIST_ADDR (A_BIST_MEN ? A_BIST_ADDR : '0),
    .A_BIST_DIN  (A_BIST_MEN && A_BIST_WEN ? A_BIST_DIN : '0),
    .A_BIST_BM   (A_BIST_MEN && A_BIST_WEN ? A_BIST_BM : '0),
    .data
  );

  assign read  = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

  always_ff @(posedge A_CLK) begin
    loaded <= 1'b1;
    if (read || !loaded) A_DOUT <= data;
  end

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic        read;
  logic        loaded = 1'b0;
  logic [31:0] data;

  sram_array_512x32 u_array (
    .A_CLK,
    .A_MEN,
    .A_WEN,
    .A_REN,
    .A_ADDR      (A_MEN ? A_ADDR : '0),
    .A_DIN       (A_MEN && A_WEN ? A_DIN : '0),
    .A_DLY,
    .A_BM        (A_MEN && A_WEN ? A_BM : '0),
    .A_BIST_CLK,
    .A_BIST_EN,
    .A_BIST_MEN,
    .A_BIST_WEN,
    .A_BIST_REN,
    .A_BIST_ADDR (A_BIST_MEN ? A_BIST_ADDR : '0),
    .A_BIST_DIN  (A_BIST_MEN && A_BIST_WEN ? A_BIST_DIN : '0),
    .A_BIST_BM   (A_BIST_MEN && A_BIST_WEN ? A_BIST_BM : '0),
    .data
  );

  assign read  = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

  always_ff @(posedge A_CLK) begin
    loaded <= 1'b1;
    if (read || !loaded) A_DOUT <= data;
  end

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic        read;
  logic        loaded = 1'b0;
  logic [31:0] data;

  sram_array_256x32 u_array (
    .A_CLK,
    .A_MEN,
    .A_WEN,
    .A_REN,
    .A_ADDR      (A_MEN ? A_ADDR : '0),
    .A_DIN       (A_MEN && A_WEN ? A_DIN : '0),
    .A_DLY,
    .A_BM        (A_MEN && A_WEN ? A_BM : '0),
    .A_BIST_CLK,
    .A_BIST_EN,
    .A_BIST_MEN,
    .A_BIST_WEN,
    .A_BIST_REN,
    .A_BIST_ADDR (A_BIST_MEN ? A_BIST_ADDR : '0),
    .A_BIST_DIN  (A_BIST_MEN && A_BIST_WEN ? A_BIST_DIN : '0),
    .A_BIST_BM   (A_BIST_MEN && A_BIST_WEN ? A_BIST_BM : '0),
    .data
  );

  assign read  = A_BIST_EN ? A_BIST_MEN & A_BIST_REN : A_MEN & A_REN;

  always_ff @(posedge A_CLK) begin
    loaded <= 1'b1;
    if (read || !loaded) A_DOUT <= data;
  end

endmodule

module sram_array_1024x64 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [9:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [9:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM,
  output logic [63:0] data
);
endmodule

module sram_array_512x32 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  output logic [31:0] data
);
endmodule

module sram_array_256x32 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  output logic [31:0] data
);
endmodule

// tie cells of the version field
module sg13g2_tiehi (
  output logic L_HI
);

  assign L_HI = 1'b1;

endmodule

module sg13g2_tielo (
  output logic L_LO
);

  assign L_LO = 1'b0;

endmodule
