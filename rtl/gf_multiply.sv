module gf_multiply (
  input  logic [7:0] coefficient,
  input  logic [7:0] value,
  output logic [7:0] product
);

  // field polynomial x^8 + x^4 + x^3 + x^2 + 1
  localparam logic [7:0] REDUCTION = 8'h1D;

  logic [7:0] multiple [8];

  // coefficient times x^k, which settles while value is still on its way
  always_comb begin
    multiple[0] = coefficient;
    for (int k = 1; k < 8; k++) begin
      multiple[k] = {multiple[k-1][6:0], 1'b0} ^ (multiple[k-1][7] ? REDUCTION : 8'h00);
    end
  end

  always_comb begin
    product = '0;
    for (int k = 0; k < 8; k++) begin
      product = product ^ (multiple[k] & {8{value[k]}});
    end
  end

endmodule
