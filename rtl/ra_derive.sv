module ra_derive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        start,
  input  logic [15:0] load_total,
  input  logic        bit_swap,
  input  logic [15:0] active_l,
  input  logic [7:0]  check_r,
  input  logic [7:0]  check_d,
  output logic        done,
  output logic        fail,
  output logic [3:0]  reason,
  output logic [4:0]  derived_m,
  output logic [7:0]  derived_n,
  output logic [7:0]  derived_p,
  output logic [7:0]  derived_dinv
);

  typedef enum logic [2:0] {
    IDLE,
    DIVIDE_M,
    DIVIDE_N,
    CHECK_P,
    DIVIDE_D,
    SEARCH,
    MULTIPLY,
    FINISH
  } phase_t;

  localparam logic [3:0] REASON_LOAD_TOTAL = 4'd3;
  localparam logic [3:0] REASON_CODEWORD   = 4'd4;
  localparam logic [3:0] REASON_COPRIME    = 4'd5;
  localparam logic [3:0] REASON_DEPTH      = 4'd6;
  localparam logic [3:0] REASON_BIT_SWAP   = 4'd7;
  localparam logic [3:0] REASON_PARAMETERS = 4'd8;

  // largest (D - 1)(I - 1) the interleaver store takes
  localparam logic [15:0] DEPTH_LIMIT = 16'd16256;

  phase_t      phase;
  logic        gated_clk;
  logic [3:0]  step;
  logic [15:0] quotient;
  logic [7:0]  remainder;
  logic [7:0]  divisor;
  logic [7:0]  search_value;
  logic [7:0]  search_step;
  logic [15:0] product;

  logic [8:0]  remainder_shift;
  logic [9:0]  difference;
  logic        fits;
  logic [15:0] quotient_next;
  logic [7:0]  remainder_next;
  logic [8:0]  search_sum;
  logic [7:0]  search_next;
  logic [15:0] product_next;
  logic [8:0]  payload_margin;

  // datapath runs only while deriving
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || phase != IDLE),
    .test_enable (clock_gate_test),
    .gated_clk   (gated_clk)
  );

  // restoring divider step
  always_comb begin
    remainder_shift = {remainder, quotient[15]};
    difference      = {1'b0, remainder_shift} - {2'b00, divisor};
    fits            = !difference[9];
    quotient_next   = {quotient[14:0], fits};
    remainder_next  = fits ? difference[7:0] : remainder_shift[7:0];
  end

  // inverse search and depth product
  always_comb begin
    search_sum     = {1'b0, search_value} + {1'b0, remainder};
    search_next    = (search_sum >= {1'b0, derived_n}) ? 8'(search_sum - {1'b0, derived_n}) : search_sum[7:0];
    product_next   = {product[14:0], 1'b0} + (quotient[7] ? {8'd0, divisor} : 16'd0);
    payload_margin = {1'b0, derived_n} - {1'b0, check_r} - 9'd3;
  end

  assign done = phase == FINISH;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      step         <= 4'd0;
      quotient     <= 16'd0;
      remainder    <= 8'd0;
      divisor      <= 8'd0;
      search_value <= 8'd0;
      search_step  <= 8'd0;
      product      <= 16'd0;
      fail         <= 1'b0;
      reason       <= 4'd0;
      derived_m    <= 5'd0;
      derived_n    <= 8'd0;
      derived_p    <= 8'd0;
      derived_dinv <= 8'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (start) begin
            fail   <= 1'b1;
            step   <= 4'd0;
            if (load_total[2:0] != 3'd0) begin
              reason <= REASON_LOAD_TOTAL;
              phase  <= FINISH;
            end else if (bit_swap && load_total != active_l) begin
              reason <= REASON_BIT_SWAP;
              phase  <= FINISH;
            end else if (check_r[0] || check_r > 8'd16 || check_d == 8'd0) begin
              reason <= REASON_PARAMETERS;
              phase  <= FINISH;
            end else if (load_total == 16'd0) begin
              reason <= REASON_CODEWORD;
              phase  <= FINISH;
            end else begin
              // M = ceil(B / 255) as floor((B + 254) / 255)
              fail      <= 1'b0;
              reason    <= 4'd0;
              quotient  <= {3'b000, load_total[15:3]} + 16'd254;
              remainder <= 8'd0;
              divisor   <= 8'd255;
              phase     <= DIVIDE_M;
            end
          end
        end

        DIVIDE_M: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            derived_m <= quotient_next[4:0];
            quotient  <= {3'b000, load_total[15:3]};
            remainder <= 8'd0;
            divisor   <= {3'b000, quotient_next[4:0]};
            phase     <= DIVIDE_N;
          end else begin
            quotient  <= quotient_next;
            remainder <= remainder_next;
          end
        end

        DIVIDE_N: begin
          step <= step + 4'd1;
          if (step == 4'd15) begin
            derived_n <= quotient_next[7:0];
            phase     <= CHECK_P;
          end else begin
            quotient  <= quotient_next;
            remainder <= remainder_next;
          end
        end

        // P = N - 2 - R must be at least 1
        CHECK_P: begin
          if (payload_margin[8]) begin
            fail   <= 1'b1;
            reason <= REASON_CODEWORD;
            phase  <= FINISH;
          end else begin
            derived_p <= payload_margin[7:0] + 8'd1;
            quotient  <= {8'd0, check_d};
            remainder <= 8'd0;
            divisor   <= derived_n;
            phase     <= DIVIDE_D;
          end
        end

        // D mod I, then the search below keeps it in remainder
        DIVIDE_D: begin
          step      <= step + 4'd1;
          quotient  <= quotient_next;
          remainder <= remainder_next;
          if (step == 4'd15) begin
            search_value <= remainder_next;
            search_step  <= 8'd1;
            phase        <= SEARCH;
          end
        end

        // the search walks x = 1 .. I - 1 and keeps x D mod I by addition,
        // so it finds an inverse exactly when gcd(D, I) = 1
        SEARCH: begin
          if (search_value == 8'd1) begin
            derived_dinv   <= search_step;
            quotient[7:0]  <= derived_n - 8'd1;
            divisor        <= check_d - 8'd1;
            product        <= 16'd0;
            step           <= 4'd0;
            phase          <= MULTIPLY;
          end else if (search_step == derived_n - 8'd1) begin
            fail   <= 1'b1;
            reason <= REASON_COPRIME;
            phase  <= FINISH;
          end else begin
            search_value <= search_next;
            search_step  <= search_step + 8'd1;
          end
        end

        // (D - 1)(I - 1) by shift and add, most significant bit first
        MULTIPLY: begin
          step     <= step + 4'd1;
          product  <= product_next;
          quotient <= {quotient[14:0], 1'b0};
          if (step == 4'd7) begin
            if (product_next > DEPTH_LIMIT) begin
              fail   <= 1'b1;
              reason <= REASON_DEPTH;
            end
            phase <= FINISH;
          end
        end

        FINISH: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

endmodule
