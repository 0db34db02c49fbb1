module mbist_engine #(
  parameter int          MACROS         = 1,
  // address width of each macro, four bits per macro, macro 0 in the low bits
  parameter logic [19:0] ADDRESS_WIDTHS = 20'd10
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              abort,
  output logic              done,
  output logic [MACROS-1:0] active,
  output logic              men,
  output logic              wen,
  output logic              ren,
  output logic [9:0]        addr,
  output logic              pattern,
  output logic              check
);

  // cycles from the last operation until its compare has landed in the wrapper
  localparam logic [2:0] DRAIN_CYCLES = 3'd4;
  localparam int MACRO_BITS = (MACROS > 1) ? $clog2(MACROS) : 1;

  logic                  running;
  logic [MACRO_BITS-1:0] macro;
  logic [2:0]            element;
  logic                  second;
  logic [9:0]            address;
  logic [2:0]            drain;

  logic [9:0]            last_address;
  logic                  descending;
  logic                  two_operations;
  logic                  read;
  logic                  value;
  logic                  word_done;
  logic                  element_done;
  logic                  last_macro;

  // last address of the macro under test
  always_comb begin
    last_address = '0;
    for (int k = 0; k < MACROS; k++) begin
      if (macro == MACRO_BITS'(k)) begin
        last_address = 10'((11'd1 << ADDRESS_WIDTHS[4*k +: 4]) - 11'd1);
      end
    end
  end

  // march c- element decode
  assign descending     = (element == 3'd3) || (element == 3'd4);
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign read           = (element == 3'd5) || (two_operations && !second);
  assign word_done      = !two_operations || second;
  assign element_done   = descending ? (address == '0) : (address == last_address);
  assign last_macro     = macro == MACRO_BITS'(MACROS - 1);

  // read expects, write stores: r0 w1 in elements 1 and 3, r1 w0 in 2 and 4
  always_comb begin
    if (!two_operations) begin
      value = 1'b0;
    end else if (second) begin
      value = (element == 3'd1) || (element == 3'd3);
    end else begin
      value = (element == 3'd2) || (element == 3'd4);
    end
  end

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      macro   <= '0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
      drain   <= '0;
      done    <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      drain   <= '0;
      done    <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      macro   <= '0;
      element <= '0;
      second  <= 1'b0;
      address <= '0;
      drain   <= '0;
      done    <= 1'b0;
    end else if (running) begin
      if (!word_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!element_done) begin
          address <= descending ? address - 10'd1 : address + 10'd1;
        end else if (element != 3'd5) begin
          element <= element + 3'd1;
          address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
        end else if (!last_macro) begin
          macro   <= macro + 1'b1;
          element <= '0;
          address <= '0;
        end else begin
          running <= 1'b0;
          drain   <= DRAIN_CYCLES;
        end
      end
    end else if (drain != '0) begin
      drain <= drain - 3'd1;
      done  <= drain == 3'd1;
    end
  end

  // operation registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active  <= '0;
      men     <= 1'b0;
      wen     <= 1'b0;
      ren     <= 1'b0;
      addr    <= '0;
      pattern <= 1'b0;
    end else begin
      for (int k = 0; k < MACROS; k++) begin
        active[k] <= running && !abort && (macro == MACRO_BITS'(k));
      end
      men     <= running && !abort;
      wen     <= running && !abort && !read;
      ren     <= running && !abort && read;
      addr    <= address;
      pattern <= running && value;
    end
  end

  // every read is compared
  assign check = ren;

endmodule
