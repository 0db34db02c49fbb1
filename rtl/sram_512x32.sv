module sram_512x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // functional port, read data on rdata three cycles after req
  input  logic        req,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic [3:0]  byte_en,
  output logic [31:0] rdata,

  // bist port
  input  logic        bist_sel,
  input  logic        bist_active,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_pattern,
  input  logic        bist_check,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [8:0]  addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  byte_en_q;
  logic [31:0] bit_mask;
  logic [31:0] dout;

  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [2:0]  pattern_q;
  logic [2:0]  check_q;
  logic        mismatch;

  logic        read_done;
  logic        input_clk;
  logic        read_clk;
  logic        bist_clk;
  logic        reset_active;

  // high through the core reset, so that the gated registers are clocked
  // while it is asserted and take their reset values in simulation as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_active <= 1'b1;
    end else begin
      reset_active <= 1'b0;
    end
  end

  // functional pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q     <= 1'b0;
      wen_q     <= 1'b0;
      ren_q     <= 1'b0;
      read_done <= 1'b0;
    end else begin
      men_q     <= req;
      wen_q     <= req & we;
      ren_q     <= req & ~we;
      read_done <= ren_q | bist_ren_q;
    end
  end

  // address and data load only with a request
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (req | reset_active),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr_q    <= '0;
      wdata_q   <= '0;
      byte_en_q <= '0;
    end else begin
      addr_q    <= addr;
      wdata_q   <= wdata;
      byte_en_q <= byte_en;
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign bit_mask[lane*8 +: 8] = {8{byte_en_q[lane]}};
  end

  // bist registers run only while the self-test owns the macro
  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_sel | reset_active),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // bist pin registers
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
    end else begin
      bist_men_q  <= bist_active & bist_men;
      bist_wen_q  <= bist_active & bist_wen;
      bist_ren_q  <= bist_active & bist_ren;
      bist_addr_q <= bist_addr;
    end
  end

  // A_CLK and A_BIST_CLK share one net because the Liberty times A_DOUT from A_CLK alone
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (wdata_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_sel),
    .A_BIST_MEN  (bist_men_q),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({32{pattern_q[0]}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read data register at the macro pins, loaded in the cycle after a read
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done | reset_active),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= dout;
    end
  end

  // bist compare, aligned with the read data in rdata
  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_q <= '0;
      check_q   <= '0;
    end else begin
      pattern_q <= {pattern_q[1:0], bist_pattern};
      check_q   <= {check_q[1:0], bist_active & bist_check};
    end
  end

  assign mismatch = |(rdata ^ {32{pattern_q[2]}});

  always_ff @(posedge bist_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check_q[2] && mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
