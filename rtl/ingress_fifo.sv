module ingress_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        fifo_wr,
  input  logic [7:0]  fifo_wr_data,
  output logic [12:0] fifo_free,
  output logic [12:0] fifo_level,

  input  logic        fifo_pop,
  output logic [7:0]  fifo_data,
  output logic        fifo_data_valid,

  output logic        fifo_mem0_req,
  output logic        fifo_mem0_we,
  output logic [8:0]  fifo_mem0_addr,
  output logic [31:0] fifo_mem0_wdata,
  output logic [3:0]  fifo_mem0_byte_en,
  input  logic [31:0] fifo_mem0_rdata,

  output logic        fifo_mem1_req,
  output logic        fifo_mem1_we,
  output logic [8:0]  fifo_mem1_addr,
  output logic [31:0] fifo_mem1_wdata,
  output logic [3:0]  fifo_mem1_byte_en,
  input  logic [31:0] fifo_mem1_rdata
);

  // pop to fifo_data: one cycle of delayed issue, three of memory, one to load
  // the word register and one output register
  localparam int POP_STAGES = 5;

  logic [11:0] write_pointer;
  logic [11:0] read_pointer;

  logic [9:0]  write_word;
  logic [1:0]  write_lane;
  logic [3:0]  write_lane_select;
  logic [9:0]  read_word;

  logic        read_due;
  logic        read_waiting;
  logic [9:0]  waiting_word;
  logic        read_wanted;
  logic [9:0]  wanted_word;
  logic        read_conflict;
  logic        read_issue;
  logic        current_slot;
  logic        pop_slot;
  logic        issue_slot;

  logic [9:0]  slot_word [2];
  logic [3:0]  slot_patched [2];
  logic [31:0] slot_data [2];
  logic [1:0]  slot_hit;

  logic [2:0]  return_valid;
  logic [2:0]  return_slot;
  logic [2:0]  return_bank;
  logic [31:0] return_data;

  logic [POP_STAGES-1:0] pop_valid;
  logic [POP_STAGES-1:0] pop_slot_stage;
  logic [1:0]  pop_lane_stage [POP_STAGES];
  logic        deliver_slot;
  logic [1:0]  deliver_lane;
  logic [31:0] deliver_word;

  // byte addresses: bit 11 the bank, bits 10:2 the word, bits 1:0 the lane
  assign write_word = write_pointer[11:2];
  assign write_lane = write_pointer[1:0];
  assign read_word  = read_pointer[11:2];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      write_lane_select[lane] = write_lane == 2'(lane);
    end
  end

  // pointers and counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_level    <= '0;
      fifo_free     <= 13'd4096;
    end else begin
      if (fifo_wr) begin
        write_pointer <= write_pointer + 12'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 12'd1;
      end
      fifo_level <= fifo_level + 13'(fifo_wr) - 13'(fifo_pop);
      fifo_free  <= fifo_free - 13'(fifo_wr) + 13'(fifo_data_valid);
    end
  end

  // word reads
  // a pop that enters a new word reads it once into a word register, and later
  // host writes to that word are patched into the register. these reads are at
  // least four cycles apart and host writes three, so a read delayed by a write
  // to its bank never meets the next read
  assign read_due      = fifo_pop && (read_pointer[1:0] == 2'd0);
  assign read_wanted   = read_due || read_waiting;
  assign wanted_word   = read_waiting ? waiting_word : read_word;
  assign read_conflict = fifo_wr && (write_pointer[11] == wanted_word[9]);
  assign read_issue    = read_wanted && !read_conflict;
  assign pop_slot      = read_due ? !current_slot : current_slot;
  assign issue_slot    = read_waiting ? current_slot : !current_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      waiting_word <= '0;
      current_slot <= 1'b0;
    end else begin
      read_waiting <= read_wanted && read_conflict;
      if (read_due) begin
        waiting_word <= read_word;
        current_slot <= !current_slot;
      end
    end
  end

  // memory ports, a host write goes before a read of its bank
  always_comb begin
    fifo_mem0_req     = (fifo_wr && !write_pointer[11]) || (read_issue && !wanted_word[9]);
    fifo_mem0_we      = fifo_wr && !write_pointer[11];
    fifo_mem0_addr    = fifo_mem0_we ? write_word[8:0] : wanted_word[8:0];
    fifo_mem0_wdata   = {4{fifo_wr_data}};
    fifo_mem0_byte_en = write_lane_select;

    fifo_mem1_req     = (fifo_wr && write_pointer[11]) || (read_issue && wanted_word[9]);
    fifo_mem1_we      = fifo_wr && write_pointer[11];
    fifo_mem1_addr    = fifo_mem1_we ? write_word[8:0] : wanted_word[8:0];
    fifo_mem1_wdata   = {4{fifo_wr_data}};
    fifo_mem1_byte_en = write_lane_select;
  end

  // read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
      return_slot  <= '0;
      return_bank  <= '0;
    end else begin
      return_valid <= {return_valid[1:0], read_issue};
      return_slot  <= {return_slot[1:0], issue_slot};
      return_bank  <= {return_bank[1:0], wanted_word[9]};
    end
  end

  assign return_data = return_bank[2] ? fifo_mem1_rdata : fifo_mem0_rdata;

  // word registers
  // a lane written after its read was issued keeps the host byte, because the
  // read returns the lane as it was before that write
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_hit[slot] = fifo_wr && (slot_word[slot] == write_word);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 2; slot++) begin
        slot_word[slot]    <= '0;
        slot_patched[slot] <= '0;
        slot_data[slot]    <= '0;
      end
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (read_issue && (issue_slot == 1'(slot))) begin
          slot_word[slot]    <= wanted_word;
          slot_patched[slot] <= '0;
        end else if (slot_hit[slot]) begin
          slot_patched[slot] <= slot_patched[slot] | write_lane_select;
        end

        for (int lane = 0; lane < 4; lane++) begin
          if (slot_hit[slot] && write_lane_select[lane]) begin
            slot_data[slot][lane*8 +: 8] <= fifo_wr_data;
          end else if (return_valid[2] && (return_slot[2] == 1'(slot)) && !slot_patched[slot][lane]) begin
            slot_data[slot][lane*8 +: 8] <= return_data[lane*8 +: 8];
          end
        end
      end
    end
  end

  // pop pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid      <= '0;
      pop_slot_stage <= '0;
      for (int stage = 0; stage < POP_STAGES; stage++) begin
        pop_lane_stage[stage] <= '0;
      end
    end else begin
      pop_valid         <= {pop_valid[POP_STAGES-2:0], fifo_pop};
      pop_slot_stage    <= {pop_slot_stage[POP_STAGES-2:0], pop_slot};
      pop_lane_stage[0] <= read_pointer[1:0];
      for (int stage = 1; stage < POP_STAGES; stage++) begin
        pop_lane_stage[stage] <= pop_lane_stage[stage-1];
      end
    end
  end

  assign deliver_slot = pop_slot_stage[POP_STAGES-1];
  assign deliver_lane = pop_lane_stage[POP_STAGES-1];
  assign deliver_word = slot_data[deliver_slot];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_data       <= '0;
      fifo_data_valid <= 1'b0;
    end else begin
      fifo_data_valid <= pop_valid[POP_STAGES-1];
      if (pop_valid[POP_STAGES-1]) begin
        fifo_data <= deliver_word[deliver_lane*8 +: 8];
      end
    end
  end

endmodule
