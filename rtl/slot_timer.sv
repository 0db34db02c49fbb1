module slot_timer (
  input  logic clk,
  input  logic rst_n,
  output logic slot_last
);

  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // phase 2 is the only state with bit 1 set
  assign slot_last = phase[1];

endmodule
