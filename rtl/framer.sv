module framer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic [12:0] fifo_level,
  output logic        fifo_pop,
  input  logic [7:0]  fifo_data,
  input  logic        fifo_data_valid,

  output logic [7:0]  frame_data,
  output logic        frame_valid,
  input  logic        frame_ready,
  output logic        frame_first,
  output logic        frame_tag,
  output logic [7:0]  frame_length,
  output logic [4:0]  frame_check,

  input  logic        trigger_framer,
  input  logic [7:0]  pending_n,
  input  logic [7:0]  pending_p,
  input  logic [4:0]  pending_r,
  input  logic        pending_framing_change,
  input  logic [19:0] cut_position,
  input  logic        cut_valid,
  output logic        framer_transition_busy
);

  // payload bytes popped and not yet sent, enough to cover the fifo latency
  localparam int PAYLOAD_DEPTH = 8;

  logic [7:0]  active_n;
  logic [7:0]  active_p;
  logic [4:0]  active_r;
  logic        active_tag;
  logic [7:0]  next_n;
  logic [7:0]  next_p;
  logic [4:0]  next_r;
  logic        trigger_q;
  logic        arming;
  logic        armed;
  logic [19:0] cut_position_q;
  logic        cut_seen;
  logic        cut_known;
  logic        at_cut;
  logic [19:0] cut_distance;

  logic        start_q;
  logic [19:0] position;
  logic [6:0]  codeword_count;

  logic        switch_set;
  logic [7:0]  start_n;
  logic [7:0]  start_p;
  logic [4:0]  start_r;
  logic        start_tag;
  logic [7:0]  start_payload;

  logic        in_codeword;
  logic [7:0]  byte_index;
  logic [7:0]  last_index;
  logic [7:0]  payload_end;
  logic [7:0]  payload_count;
  logic [7:0]  pops_remaining;
  logic [3:0]  payload_held;

  logic        output_free;
  logic        start;
  logic        byte_is_payload;
  logic        byte_available;
  logic        load_byte;
  logic        consume;
  logic [7:0]  next_byte;

  logic        payload_clk;
  logic [7:0]  payload_buffer [PAYLOAD_DEPTH];
  logic [3:0]  payload_write;
  logic [3:0]  payload_read;
  logic        payload_empty;

  // next set
  assign arming = trigger_q && pending_framing_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
      next_n    <= 8'd255;
      next_p    <= 8'd253;
      next_r    <= '0;
    end else begin
      trigger_q <= trigger_framer;
      if (arming) begin
        next_n <= pending_n;
        next_p <= pending_p;
        next_r <= pending_r;
      end
    end
  end

  // cut
  // position moves one cycle after a start and at_cut one cycle later, still
  // ahead of the next start, which is at least four cycles on. a new cut is
  // used one cycle after it is stored, once its at_cut has settled
  assign cut_distance = position - cut_position_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed                  <= 1'b0;
      cut_position_q         <= '0;
      cut_seen               <= 1'b0;
      cut_known              <= 1'b0;
      at_cut                 <= 1'b0;
      framer_transition_busy <= 1'b0;
    end else begin
      cut_seen <= cut_valid && (armed || arming);
      at_cut   <= !cut_distance[19];
      if (cut_valid && (armed || arming)) begin
        cut_position_q <= cut_position;
      end
      if (start && switch_set) begin
        armed                  <= 1'b0;
        cut_known              <= 1'b0;
        framer_transition_busy <= 1'b0;
      end else begin
        if (arming) begin
          armed                  <= 1'b1;
          framer_transition_busy <= 1'b1;
        end
        if (cut_seen) begin
          cut_known <= 1'b1;
        end
      end
    end
  end

  // set of the codeword that starts
  assign switch_set    = armed && cut_known && at_cut;
  assign start_n       = switch_set ? next_n : active_n;
  assign start_p       = switch_set ? next_p : active_p;
  assign start_r       = switch_set ? next_r : active_r;
  assign start_tag     = switch_set ? !active_tag : active_tag;
  assign start_payload = (fifo_level < 13'(start_p)) ? fifo_level[7:0] : start_p;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_n       <= 8'd255;
      active_p       <= 8'd253;
      active_r       <= '0;
      active_tag     <= 1'b0;
      start_q        <= 1'b0;
      position       <= '0;
      codeword_count <= '0;
    end else begin
      start_q <= start;
      if (start) begin
        active_n   <= start_n;
        active_p   <= start_p;
        active_r   <= start_r;
        active_tag <= start_tag;
      end
      if (start_q) begin
        position <= position + 20'(active_n);
      end
      if (load_byte && (byte_index == last_index)) begin
        codeword_count <= codeword_count + 7'd1;
      end
    end
  end

  // byte sequence
  // a codeword starts only into an empty output register while the encoder has
  // a free buffer, to keep the framer at most one codeword ahead of the buffers
  assign output_free     = !frame_valid || frame_ready;
  assign start           = !in_codeword && !frame_valid && frame_ready;
  assign byte_is_payload = (byte_index != 8'd1) && (byte_index < payload_end);
  assign byte_available  = !byte_is_payload || !payload_empty;
  assign load_byte       = in_codeword && output_free && byte_available;
  assign consume         = load_byte && byte_is_payload;

  always_comb begin
    if (byte_index == 8'd1) begin
      next_byte = payload_count;
    end else if (byte_is_payload) begin
      next_byte = payload_buffer[payload_read[2:0]];
    end else begin
      next_byte = 8'h00;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_codeword   <= 1'b0;
      byte_index    <= '0;
      last_index    <= '0;
      payload_end   <= '0;
      payload_count <= '0;
    end else if (start) begin
      in_codeword   <= 1'b1;
      byte_index    <= 8'd1;
      last_index    <= start_p + 8'd1;
      payload_end   <= start_payload + 8'd2;
      payload_count <= start_payload;
    end else if (load_byte) begin
      byte_index <= byte_index + 8'd1;
      if (byte_index == last_index) begin
        in_codeword <= 1'b0;
      end
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_data   <= '0;
      frame_valid  <= 1'b0;
      frame_first  <= 1'b0;
      frame_tag    <= 1'b0;
      frame_length <= '0;
      frame_check  <= '0;
    end else if (start) begin
      frame_data   <= {start_tag, codeword_count};
      frame_valid  <= 1'b1;
      frame_first  <= 1'b1;
      frame_tag    <= start_tag;
      frame_length <= start_p + 8'd2;
      frame_check  <= start_r;
    end else if (output_free) begin
      frame_valid <= load_byte;
      if (load_byte) begin
        frame_data  <= next_byte;
        frame_first <= 1'b0;
      end
    end
  end

  // payload pops
  assign fifo_pop = (pops_remaining != 8'd0) && (payload_held < 4'(PAYLOAD_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pops_remaining <= '0;
      payload_held   <= '0;
    end else begin
      if (start) begin
        pops_remaining <= start_payload;
      end else if (fifo_pop) begin
        pops_remaining <= pops_remaining - 8'd1;
      end
      payload_held <= payload_held + 4'(fifo_pop) - 4'(consume);
    end
  end

  // payload buffer
  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (fifo_data_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PAYLOAD_DEPTH; entry++) begin
        payload_buffer[entry] <= '0;
      end
    end else if (fifo_data_valid) begin
      payload_buffer[payload_write[2:0]] <= fifo_data;
    end
  end

  assign payload_empty = payload_write == payload_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      payload_write <= '0;
      payload_read  <= '0;
    end else begin
      if (fifo_data_valid) begin
        payload_write <= payload_write + 4'd1;
      end
      if (consume) begin
        payload_read <= payload_read + 4'd1;
      end
    end
  end

endmodule
