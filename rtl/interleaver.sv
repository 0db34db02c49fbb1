module interleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        scan_en,

  input  logic [7:0]  coded_data,
  input  logic        coded_valid,
  output logic        coded_ready,
  input  logic        coded_first,
  input  logic        coded_tag,

  output logic [7:0]  line_data,
  output logic        line_valid,
  input  logic        line_ready,
  input  logic        line_symbol_end,

  input  logic        trigger_interleaver,
  input  logic [7:0]  pending_n,
  input  logic [7:0]  pending_d,
  input  logic [7:0]  pending_dinv,
  input  logic        pending_framing_change,
  input  logic        pending_interleaver_change,
  output logic [19:0] cut_position,
  output logic        cut_valid,
  output logic        interleaver_transition_busy,

  output logic        interleaver_mem0_req,
  output logic        interleaver_mem0_we,
  output logic [9:0]  interleaver_mem0_addr,
  output logic [63:0] interleaver_mem0_wdata,
  output logic [7:0]  interleaver_mem0_byte_en,
  input  logic [63:0] interleaver_mem0_rdata,

  output logic        interleaver_mem1_req,
  output logic        interleaver_mem1_we,
  output logic [9:0]  interleaver_mem1_addr,
  output logic [63:0] interleaver_mem1_wdata,
  output logic [7:0]  interleaver_mem1_byte_en,
  input  logic [63:0] interleaver_mem1_rdata,

  output logic        interleaver_mem2_req,
  output logic        interleaver_mem2_we,
  output logic [9:0]  interleaver_mem2_addr,
  output logic [63:0] interleaver_mem2_wdata,
  output logic [7:0]  interleaver_mem2_byte_en,
  input  logic [63:0] interleaver_mem2_rdata,

  output logic        interleaver_mem3_req,
  output logic        interleaver_mem3_we,
  output logic [9:0]  interleaver_mem3_addr,
  output logic [63:0] interleaver_mem3_wdata,
  output logic [7:0]  interleaver_mem3_byte_en,
  input  logic [63:0] interleaver_mem3_rdata
);

  localparam logic [3:0]  FIFO_DEPTH = 4'd8;
  localparam logic [19:0] WRITE_AHEAD = 20'd64;
  localparam logic [19:0] CUT_LEAD = 20'd1024;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT_CUT,
    PHASE_SWITCH,
    PHASE_DRAIN
  } phase_t;

  // transition control
  logic        trigger_q;
  phase_t      phase;
  logic        tag;
  logic        interleaver_change;
  logic [19:0] offset;
  logic [19:0] next_offset;
  logic [19:0] cut_start;
  logic [19:0] switch_slot;
  logic        start_transition;
  logic        cut_seen;
  logic        transition_clk;
  logic        cut_clk;

  // next set
  logic [7:0]  next_length;
  logic [7:0]  next_dinv;
  logic [7:0]  next_depth_less_one;
  logic [3:0]  multiply_count;
  logic [7:0]  multiplier;
  logic [15:0] dinv_shifted;
  logic [15:0] length_shifted;
  logic [15:0] dinv_product;
  logic [15:0] length_product;
  logic        next_set_clk;

  // active schedule
  logic [7:0]  length;
  logic [7:0]  dinv;
  logic [19:0] step;
  logic [19:0] step_wrap;
  logic [13:0] span;
  logic [19:0] epoch_start;
  logic [13:0] startup_count;
  logic        schedule_clk;
  logic        reset_active;

  // address generator
  logic [19:0] slot_count;
  logic [7:0]  branch;
  logic [19:0] byte_position;
  logic [8:0]  branch_sum;
  logic        branch_wrap;
  logic [7:0]  branch_next;
  logic [19:0] position_plain;
  logic [19:0] position_wrapped;
  logic [19:0] position_from_start;
  logic [19:0] position_from_cut;
  logic [19:0] position_from_committed;
  logic [19:0] position_from_input;
  logic        gap_slot;
  logic        late_slot;
  logic        idle_slot;
  logic        byte_stored;
  logic        at_switch;
  logic        switch_now;
  logic        decide;
  logic        read_decided;
  logic        flush_request;
  logic [1:0]  read_bank;

  // writer
  logic [19:0] input_count;
  logic [19:0] committed_count;
  logic        accept;
  logic [2:0]  lane;
  logic [7:0]  lane_bit;
  logic [7:0]  gather_data [8];
  logic [7:0]  gather_mask;
  logic [11:0] gather_word;
  logic [63:0] hold_data;
  logic [7:0]  hold_mask;
  logic [11:0] hold_word;
  logic [19:0] hold_end;
  logic        hold_valid;
  logic        hold_valid_next;
  logic        gather_full_next;
  logic        move;
  logic        write_go;
  logic [19:0] room_idle;
  logic [19:0] room_accept;
  logic [19:0] room_cut;
  logic        room_next;
  logic        gather_clk;
  logic        hold_clk;

  // memory ports
  logic        bank_req [4];
  logic        bank_we [4];
  logic [9:0]  bank_addr [4];
  logic [63:0] bank_rdata [4];

  // read pipeline and output fifo
  logic        token_valid [4];
  logic        token_read [4];
  logic [1:0]  token_bank [4];
  logic [2:0]  token_lane [4];
  logic [63:0] read_word;
  logic [7:0]  push_data;
  logic        push;
  logic        pop;
  logic [7:0]  fifo_data [8];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  fifo_count;
  logic [3:0]  reserved_count;
  logic        fifo_clk;

  // line position
  logic [19:0] line_count;
  logic [19:0] symbol_start;

  // high through the core reset, so that the gated registers are clocked
  // while it is asserted and take their reset values in simulation as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_active <= 1'b1;
    end else begin
      reset_active <= 1'b0;
    end
  end

  // trigger and cut
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_q <= 1'b0;
    end else begin
      trigger_q <= trigger_interleaver;
    end
  end

  assign start_transition = trigger_q && pending_framing_change && (phase == PHASE_IDLE);
  assign accept = coded_valid && coded_ready;
  assign cut_seen = accept && coded_first && (coded_tag != tag) && (phase == PHASE_WAIT_CUT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_valid <= 1'b0;
    end else begin
      cut_valid <= start_transition;
    end
  end

  // transition registers, clocked only as a transition starts
  clock_gate u_transition_gate (
    .clk         (clk),
    .enable      (start_transition | reset_active),
    .test_enable (scan_en),
    .gated_clk   (transition_clk)
  );

  always_ff @(posedge transition_clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_position <= '0;
      interleaver_change <= 1'b0;
      next_offset <= '0;
    end else if (start_transition) begin
      cut_position <= symbol_start + CUT_LEAD - offset;
      interleaver_change <= pending_interleaver_change;
      next_offset <= pending_interleaver_change ? offset + 20'(span) : offset;
    end
  end

  // epoch registers, clocked only while the cut is awaited
  clock_gate u_cut_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_WAIT_CUT) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (cut_clk)
  );

  always_ff @(posedge cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
      offset <= '0;
      cut_start <= '0;
      switch_slot <= '0;
    end else if (cut_seen) begin
      tag <= ~tag;
      offset <= next_offset;
      cut_start <= input_count;
      switch_slot <= input_count + next_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start_transition) begin
            phase <= PHASE_WAIT_CUT;
          end
        end
        PHASE_WAIT_CUT: begin
          if (cut_seen) begin
            phase <= interleaver_change ? PHASE_SWITCH : PHASE_DRAIN;
          end
        end
        PHASE_SWITCH: begin
          if (switch_now) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          if (pop && line_count == switch_slot) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  assign interleaver_transition_busy = phase != PHASE_IDLE;

  // next set and its products, clocked only while they change
  clock_gate u_next_set_gate (
    .clk         (clk),
    .enable      (start_transition | (multiply_count != 4'd0) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (next_set_clk)
  );

  always_ff @(posedge next_set_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_length <= 8'd255;
      next_dinv <= 8'd1;
      next_depth_less_one <= '0;
      multiply_count <= '0;
      multiplier <= '0;
      dinv_shifted <= '0;
      length_shifted <= '0;
      dinv_product <= '0;
      length_product <= '0;
    end else if (start_transition) begin
      next_length <= pending_n;
      next_dinv <= pending_dinv;
      next_depth_less_one <= pending_d - 8'd1;
      multiply_count <= 4'd8;
      multiplier <= pending_d - 8'd1;
      dinv_shifted <= {8'd0, pending_dinv};
      length_shifted <= {8'd0, pending_n};
      dinv_product <= '0;
      length_product <= '0;
    end else if (multiply_count != 4'd0) begin
      multiply_count <= multiply_count - 4'd1;
      multiplier <= multiplier >> 1;
      dinv_shifted <= dinv_shifted << 1;
      length_shifted <= length_shifted << 1;
      if (multiplier[0]) begin
        dinv_product <= dinv_product + dinv_shifted;
        length_product <= length_product + length_shifted;
      end
    end
  end

  // address generator, one slot a cycle
  assign branch_sum = {1'b0, branch} + {1'b0, dinv};
  assign branch_wrap = branch_sum >= {1'b0, length};
  assign branch_next = branch_wrap ? 8'(branch_sum - {1'b0, length}) : branch_sum[7:0];
  assign position_plain = byte_position + step;
  assign position_wrapped = byte_position + step_wrap;

  assign position_from_start = byte_position - epoch_start;
  assign position_from_cut = byte_position - cut_start;
  assign position_from_committed = byte_position - committed_count;
  assign position_from_input = byte_position - input_count;

  assign gap_slot = (startup_count != 14'd0) && position_from_start[19];
  assign late_slot = (phase == PHASE_SWITCH) && !position_from_cut[19];
  assign idle_slot = gap_slot || late_slot;
  assign byte_stored = position_from_committed[19];
  // the slot at the switch waits one cycle while the new schedule loads
  assign at_switch = (phase == PHASE_SWITCH) && (slot_count == switch_slot);
  assign switch_now = at_switch && (multiply_count == 4'd0);
  assign decide = !at_switch && (reserved_count != FIFO_DEPTH) && (idle_slot || byte_stored);
  assign read_decided = decide && !idle_slot;
  assign flush_request = !at_switch && !idle_slot && !byte_stored && position_from_input[19];
  assign read_bank = byte_position[4:3];

  // schedule of the epoch, clocked only in the switch phase
  clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      ((phase == PHASE_SWITCH) | reset_active),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= 8'd255;
      dinv <= 8'd1;
      step <= 20'd1;
      step_wrap <= 20'd1;
      span <= '0;
      epoch_start <= '0;
    end else if (switch_now) begin
      length <= next_length;
      dinv <= next_dinv;
      step <= 20'd1 - 20'(dinv_product);
      step_wrap <= 20'd1 - 20'(dinv_product) + 20'(length_product);
      span <= 14'(length_product - 16'(next_depth_less_one));
      epoch_start <= cut_start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
      slot_count <= '0;
      branch <= '0;
      byte_position <= '0;
    end else if (switch_now) begin
      // the gap check runs for 16,383 slots, past the largest start-up span of 16,256, and then stops so that
      // the position difference of a long epoch never wraps
      startup_count <= '1;
      branch <= '0;
      byte_position <= cut_start;
    end else if (decide) begin
      slot_count <= slot_count + 20'd1;
      branch <= branch_next;
      byte_position <= branch_wrap ? position_wrapped : position_plain;
      if (startup_count != 14'd0) begin
        startup_count <= startup_count - 14'd1;
      end
    end
  end

  // input bytes gathered into words
  assign lane = input_count[2:0];
  assign lane_bit = 8'd1 << lane;
  assign move = (gather_mask != 8'd0) && !hold_valid && (gather_mask[7] || flush_request);
  assign write_go = hold_valid && !(read_decided && (read_bank == hold_word[1:0]));

  clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (clock_gate_test),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 8; index++) begin
        gather_data[index] <= '0;
      end
      gather_word <= '0;
    end else if (accept) begin
      gather_data[lane] <= coded_data;
      gather_word <= input_count[14:3];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_count <= '0;
      gather_mask <= '0;
    end else begin
      if (accept) begin
        input_count <= input_count + 20'd1;
      end
      if (move) begin
        gather_mask <= accept ? lane_bit : 8'd0;
      end else if (accept) begin
        gather_mask <= gather_mask | lane_bit;
      end
    end
  end

  // the hold register is also the write data of every bank, so it reloads only after its write has left
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (clock_gate_test),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
      hold_mask <= '0;
      hold_word <= '0;
      hold_end <= '0;
    end else begin
      hold_data <= {gather_data[7], gather_data[6], gather_data[5], gather_data[4],
                    gather_data[3], gather_data[2], gather_data[1], gather_data[0]};
      hold_mask <= gather_mask;
      hold_word <= gather_word;
      hold_end <= input_count;
    end
  end

  assign hold_valid_next = move || (hold_valid && !write_go);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      committed_count <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      if (write_go) begin
        committed_count <= hold_end;
      end
    end
  end

  // input flow control, computed for the next cycle's byte against the line count of this cycle
  assign room_idle = input_count + offset - line_count - (WRITE_AHEAD + 20'd1);
  assign room_accept = input_count + offset - line_count - WRITE_AHEAD;
  assign room_cut = input_count + next_offset - line_count - WRITE_AHEAD;

  always_comb begin
    if (cut_seen) begin
      room_next = room_cut[19];
    end else if (accept) begin
      room_next = room_accept[19];
    end else begin
      room_next = room_idle[19];
    end
  end

  assign gather_full_next = move ? (accept && lane == 3'd7) : (gather_mask[7] || (accept && lane == 3'd7));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_ready <= 1'b0;
    end else begin
      coded_ready <= room_next && !(gather_full_next && hold_valid_next);
    end
  end

  // memory requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_req[bank] <= 1'b0;
        bank_we[bank] <= 1'b0;
        bank_addr[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_req[bank] <= (read_decided && read_bank == 2'(bank)) || (write_go && hold_word[1:0] == 2'(bank));
        bank_we[bank] <= write_go && hold_word[1:0] == 2'(bank);
        if (read_decided && read_bank == 2'(bank)) begin
          bank_addr[bank] <= byte_position[14:5];
        end else if (write_go && hold_word[1:0] == 2'(bank)) begin
          bank_addr[bank] <= hold_word[11:2];
        end
      end
    end
  end

  assign interleaver_mem0_req = bank_req[0];
  assign interleaver_mem0_we = bank_we[0];
  assign interleaver_mem0_addr = bank_addr[0];
  assign interleaver_mem0_wdata = hold_data;
  assign interleaver_mem0_byte_en = hold_mask;
  assign bank_rdata[0] = interleaver_mem0_rdata;

  assign interleaver_mem1_req = bank_req[1];
  assign interleaver_mem1_we = bank_we[1];
  assign interleaver_mem1_addr = bank_addr[1];
  assign interleaver_mem1_wdata = hold_data;
  assign interleaver_mem1_byte_en = hold_mask;
  assign bank_rdata[1] = interleaver_mem1_rdata;

  assign interleaver_mem2_req = bank_req[2];
  assign interleaver_mem2_we = bank_we[2];
  assign interleaver_mem2_addr = bank_addr[2];
  assign interleaver_mem2_wdata = hold_data;
  assign interleaver_mem2_byte_en = hold_mask;
  assign bank_rdata[2] = interleaver_mem2_rdata;

  assign interleaver_mem3_req = bank_req[3];
  assign interleaver_mem3_we = bank_we[3];
  assign interleaver_mem3_addr = bank_addr[3];
  assign interleaver_mem3_wdata = hold_data;
  assign interleaver_mem3_byte_en = hold_mask;
  assign bank_rdata[3] = interleaver_mem3_rdata;

  // slot tokens, aligned with the read data four cycles after the decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 4; stage++) begin
        token_valid[stage] <= 1'b0;
        token_read[stage] <= 1'b0;
        token_bank[stage] <= '0;
        token_lane[stage] <= '0;
      end
    end else begin
      token_valid[0] <= decide;
      token_read[0] <= read_decided;
      token_bank[0] <= read_bank;
      token_lane[0] <= byte_position[2:0];
      for (int stage = 1; stage < 4; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
        token_read[stage] <= token_read[stage-1];
        token_bank[stage] <= token_bank[stage-1];
        token_lane[stage] <= token_lane[stage-1];
      end
    end
  end

  assign read_word = bank_rdata[token_bank[3]];
  assign push = token_valid[3];
  assign push_data = token_read[3] ? read_word[8*token_lane[3] +: 8] : 8'd0;

  // output fifo
  assign line_valid = fifo_count != 4'd0;
  assign line_data = fifo_data[read_pointer];
  assign pop = line_valid && line_ready;

  clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (clock_gate_test),
    .gated_clk   (fifo_clk)
  );

  always_ff @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 8; entry++) begin
        fifo_data[entry] <= '0;
      end
    end else if (push) begin
      fifo_data[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      reserved_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
      reserved_count <= reserved_count + 4'(decide) - 4'(pop);
    end
  end

  // line position and symbol start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_count <= '0;
      symbol_start <= '0;
    end else if (pop) begin
      line_count <= line_count + 20'd1;
      if (line_symbol_end) begin
        symbol_start <= line_count + 20'd1;
      end
    end
  end

endmodule
