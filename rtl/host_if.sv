module host_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        slot_last,
  input  logic [7:0]  host_data_in,
  input  logic        host_valid_in,
  output logic        host_ready_out,
  output logic        host_slot_out,
  output logic        fifo_wr,
  output logic [7:0]  fifo_wr_data,
  input  logic [12:0] fifo_free,
  output logic        host_overflow
);

  logic        slots_running;
  logic        capture_cycle;
  logic [7:0]  host_data_q;
  logic        host_valid_q;
  logic        ready_previous;
  logic        byte_permitted;
  logic [12:0] free_needed;
  logic        ready_next;

  // room for the byte this decision permits and for the two permitted before it
  // that have not reached the fifo yet (slots k and k + 1)
  assign free_needed = 13'd1 + 13'(host_ready_out) + 13'(ready_previous);
  assign ready_next  = slots_running && (fifo_free >= free_needed);

  // port registers, loaded at the slot boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_data_q    <= '0;
      host_valid_q   <= 1'b0;
      host_ready_out <= 1'b0;
      host_slot_out  <= 1'b0;
    end else if (slot_last) begin
      host_data_q    <= host_data_in;
      host_valid_q   <= host_valid_in;
      host_ready_out <= ready_next;
      host_slot_out  <= !host_slot_out;
    end
  end

  // permission of the captured byte
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_previous <= 1'b0;
      byte_permitted <= 1'b0;
    end else if (slot_last) begin
      ready_previous <= host_ready_out;
      byte_permitted <= ready_previous;
    end
  end

  // the inputs sampled at the first boundary belong to no slot and are ignored
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_running <= 1'b0;
      capture_cycle <= 1'b0;
    end else begin
      capture_cycle <= slot_last && slots_running;
      if (slot_last) begin
        slots_running <= 1'b1;
      end
    end
  end

  assign fifo_wr       = capture_cycle && host_valid_q && byte_permitted;
  assign fifo_wr_data  = host_data_q;
  assign host_overflow = capture_cycle && host_valid_q && !byte_permitted;

endmodule
