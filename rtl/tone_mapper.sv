module tone_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        strobe_pulse,
  input  logic        slot_last,
  output logic [31:0] tone_word,
  output logic        tone_valid,
  input  logic [7:0]  line_data,
  input  logic        line_valid,
  output logic        line_ready,
  output logic        line_symbol_end,
  input  logic        trigger_mapper,
  input  logic        swap_next,
  input  logic [12:0] pending_bytes,
  output logic        table_mem0_req,
  output logic        table_mem0_we,
  output logic [9:0]  table_mem0_addr,
  output logic [63:0] table_mem0_wdata,
  output logic [7:0]  table_mem0_byte_en,
  input  logic [63:0] table_mem0_rdata,
  output logic        table_mem1_req,
  output logic        table_mem1_we,
  output logic [9:0]  table_mem1_addr,
  output logic [63:0] table_mem1_wdata,
  output logic [7:0]  table_mem1_byte_en,
  input  logic [63:0] table_mem1_rdata,
  input  logic        table_req,
  input  logic        table_we,
  input  logic        table_bank,
  input  logic [9:0]  table_addr,
  input  logic [63:0] table_wdata,
  input  logic [7:0]  table_byte_en,
  output logic        table_grant,
  output logic [63:0] table_rdata,
  output logic        table_rdata_valid,
  output logic        active_bank,
  output logic        table_active,
  output logic        strobe_early,
  output logic        strobe_missing,
  output logic        underrun
);

  localparam logic [11:0] LAST_TONE        = 12'd4095;
  localparam logic [11:0] LAST_WORD_TONE   = 12'd4092;
  localparam logic [9:0]  LAST_WORD        = 10'd1023;
  localparam logic [13:0] STROBE_GAP_SLOTS = 14'd8833;

  logic        trigger_local;
  logic [12:0] active_bytes;

  logic        slot_first;
  logic        slot_middle;

  logic        burst_start;
  logic        burst_running;
  logic        burst_wait;
  logic        burst_new;
  logic        reads_done;
  logic        step;
  logic [11:0] tone_index;
  logic [1:0]  word_slot;
  logic [9:0]  word_index;
  logic [12:0] symbol_bytes;

  logic        wanted_bank;
  logic        fetch_open;
  logic        fetch_first;
  logic        fetch_burst;
  logic        burst_read;
  logic        prefetch_issued;
  logic        prefetch_bank;
  logic        mapper_req;
  logic        mapper_bank;
  logic [9:0]  mapper_addr;
  logic        mapper_select0;
  logic        mapper_select1;
  logic        control_select0;
  logic        control_select1;

  logic [2:0]  return_valid;
  logic [2:0]  return_bank;
  logic [63:0] return_data;
  logic        next_load;
  logic        current_load;
  logic        next_word_clk;
  logic        current_word_clk;
  logic [63:0] next_word;
  logic [47:0] current_word;
  logic [2:0]  control_return_valid;
  logic [2:0]  control_return_bank;

  logic [15:0] entry;
  logic [3:0]  tone_load;
  logic [11:0] tone_gain;
  logic [14:0] tone_mask;
  logic [14:0] tone_bits;
  logic        short;
  logic [3:0]  missing_bits;
  logic [1:0]  fill_bytes;
  logic [1:0]  added_bytes;
  logic [31:0] bit_buffer;
  logic [31:0] merged_buffer;
  logic [5:0]  fill_level;

  logic        line_known;
  logic        bytes_pending;
  logic [12:0] line_remaining;
  logic [1:0]  prefetch_count;
  logic [13:0] debt;
  logic [1:0]  fill_pending;
  logic        owed;
  logic        line_last;
  logic        pop;
  logic        drop;
  logic        append;

  logic [13:0] gap_slots;
  logic        gap_watch;

  // swap registers on the ungated clock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_local <= 1'b0;
      active_bank   <= 1'b0;
      table_active  <= 1'b0;
      active_bytes  <= '0;
    end else begin
      trigger_local <= trigger_mapper;
      if (trigger_local) begin
        active_bank  <= ~active_bank;
        table_active <= 1'b1;
        active_bytes <= pending_bytes;
      end
    end
  end

  // slot phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_first  <= 1'b0;
      slot_middle <= 1'b0;
    end else begin
      slot_first  <= slot_last;
      slot_middle <= slot_first;
    end
  end

  // burst control
  assign burst_start  = strobe_pulse & ~burst_running & (table_active | swap_next);
  assign strobe_early = strobe_pulse & burst_running;
  assign step         = slot_middle & burst_running & ~burst_wait;
  assign word_slot    = tone_index[1:0];
  assign word_index   = tone_index[11:2];

  // the first step waits for the middle cycle of the slot after the strobe, which puts tone 0 at E + 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_running <= 1'b0;
      burst_wait    <= 1'b0;
      burst_new     <= 1'b0;
      reads_done    <= 1'b0;
      tone_index    <= '0;
      symbol_bytes  <= '0;
    end else begin
      burst_new <= burst_start;
      if (burst_start) begin
        burst_running <= 1'b1;
        burst_wait    <= 1'b1;
        reads_done    <= 1'b0;
        tone_index    <= '0;
        symbol_bytes  <= swap_next ? pending_bytes : active_bytes;
      end else begin
        if (slot_middle) begin
          burst_wait <= 1'b0;
        end
        if (step) begin
          tone_index <= tone_index + 12'd1;
          if (tone_index == LAST_TONE) begin
            burst_running <= 1'b0;
          end
          if (tone_index == LAST_WORD_TONE) begin
            reads_done <= 1'b1;
          end
        end
      end
    end
  end

  // table reads
  assign wanted_bank = active_bank ^ swap_next;
  assign fetch_open  = ~burst_running | reads_done;
  assign fetch_first = fetch_open & (table_active | swap_next) & ~(prefetch_issued & (prefetch_bank == wanted_bank));
  assign fetch_burst = step & (word_slot == 2'd1) & (word_index != LAST_WORD);
  assign mapper_req  = fetch_first | burst_read;
  assign mapper_bank = burst_read ? active_bank : wanted_bank;
  assign mapper_addr = burst_read ? word_index + 10'd1 : 10'd0;

  // the next word is read in the cycle after the step of tone 4w + 1, which keeps the step logic off the table port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_read <= 1'b0;
    end else begin
      burst_read <= fetch_burst;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_issued <= 1'b0;
      prefetch_bank   <= 1'b0;
    end else if (fetch_first) begin
      prefetch_issued <= 1'b1;
      prefetch_bank   <= wanted_bank;
    end else if (step && tone_index == '0) begin
      prefetch_issued <= 1'b0;
    end
  end

  // table port arbitration
  assign table_grant     = table_req & ~(mapper_req & (mapper_bank == table_bank));
  assign mapper_select0  = mapper_req & ~mapper_bank;
  assign mapper_select1  = mapper_req & mapper_bank;
  assign control_select0 = table_grant & ~table_bank;
  assign control_select1 = table_grant & table_bank;

  assign table_mem0_req     = mapper_select0 | control_select0;
  assign table_mem0_we      = control_select0 & table_we;
  assign table_mem0_addr    = mapper_select0 ? mapper_addr : table_addr;
  assign table_mem0_wdata   = table_wdata;
  assign table_mem0_byte_en = table_byte_en;

  assign table_mem1_req     = mapper_select1 | control_select1;
  assign table_mem1_we      = control_select1 & table_we;
  assign table_mem1_addr    = mapper_select1 ? mapper_addr : table_addr;
  assign table_mem1_wdata   = table_wdata;
  assign table_mem1_byte_en = table_byte_en;

  // read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid         <= '0;
      return_bank          <= '0;
      control_return_valid <= '0;
      control_return_bank  <= '0;
    end else begin
      return_valid         <= {return_valid[1:0], mapper_req};
      return_bank          <= {return_bank[1:0], mapper_bank};
      control_return_valid <= {control_return_valid[1:0], table_grant & ~table_we};
      control_return_bank  <= {control_return_bank[1:0], table_bank};
    end
  end

  assign table_rdata       = control_return_bank[2] ? table_mem1_rdata : table_mem0_rdata;
  assign table_rdata_valid = control_return_valid[2];

  // returns come back in request order, so a word 0 of a bank that is no longer predicted is overwritten in time
  assign return_data  = return_bank[2] ? table_mem1_rdata : table_mem0_rdata;
  assign next_load    = return_valid[2];
  assign current_load = step & (word_slot == 2'd0);

  clock_gate u_next_word_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (clock_gate_test),
    .gated_clk   (next_word_clk)
  );

  clock_gate u_current_word_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (clock_gate_test),
    .gated_clk   (current_word_clk)
  );

  always_ff @(posedge next_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_word <= '0;
    end else begin
      next_word <= return_data;
    end
  end

  always_ff @(posedge current_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_word <= '0;
    end else begin
      current_word <= next_word[63:16];
    end
  end

  // tone entry and bits
  always_comb begin
    case (word_slot)
      2'd0:    entry = next_word[15:0];
      2'd1:    entry = current_word[15:0];
      2'd2:    entry = current_word[31:16];
      default: entry = current_word[47:32];
    endcase
  end

  assign tone_load = entry[15:12];
  assign tone_gain = entry[11:0];
  assign tone_mask = ~(15'h7fff << tone_load);
  assign tone_bits = bit_buffer[14:0] & tone_mask;

  // a short buffer is topped up with zero bytes, and the line bytes they stand for are dropped later
  assign short        = fill_level < {2'b00, tone_load};
  assign missing_bits = tone_load - fill_level[3:0];
  always_comb begin
    if (!step || !short) begin
      fill_bytes = 2'd0;
    end else if (missing_bits > 4'd8) begin
      fill_bytes = 2'd2;
    end else begin
      fill_bytes = 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_word  <= '0;
      tone_valid <= 1'b0;
      underrun   <= 1'b0;
    end else begin
      tone_valid <= step;
      underrun   <= step & short;
      if (step) begin
        tone_word <= {tone_index == '0, tone_load, tone_gain, tone_bits};
      end
    end
  end

  // bit buffer
  assign added_bytes   = fill_bytes | {1'b0, append};
  assign merged_buffer = append ? bit_buffer | ({24'd0, line_data} << fill_level[4:0]) : bit_buffer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bit_buffer <= '0;
      fill_level <= '0;
    end else if (step || append) begin
      bit_buffer <= step ? merged_buffer >> tone_load : merged_buffer;
      fill_level <= fill_level + {1'b0, added_bytes, 3'b000} - (step ? {2'b00, tone_load} : 6'd0);
    end
  end

  // line stream
  // until a symbol's byte count is known only two of its bytes are taken, because every valid table has B >= 3
  assign owed            = (debt != '0) | (fill_pending != 2'd0);
  assign line_last       = line_known & (line_remaining == 13'd1);
  assign line_ready      = (line_known | ~prefetch_count[1]) & (owed | (fill_level <= 6'd24));
  assign line_symbol_end = line_ready & line_last;
  assign pop             = line_valid & line_ready;
  assign append          = pop & ~owed & ~(step & short);
  assign drop            = pop & ~append;

  // a fill reaches the debt one cycle late, less any byte dropped in its own step, so the counter sees only early inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      debt         <= '0;
      fill_pending <= '0;
    end else begin
      debt         <= debt + {12'd0, fill_pending} - {13'd0, pop & owed};
      fill_pending <= fill_bytes - {1'b0, drop & ~owed};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_known     <= 1'b0;
      bytes_pending  <= 1'b0;
      line_remaining <= '0;
      prefetch_count <= '0;
    end else if (line_known) begin
      if (pop && line_last) begin
        if (bytes_pending || burst_new) begin
          line_remaining <= symbol_bytes;
          bytes_pending  <= 1'b0;
        end else begin
          line_known <= 1'b0;
        end
      end else begin
        if (pop) begin
          line_remaining <= line_remaining - 13'd1;
        end
        if (burst_new) begin
          bytes_pending <= 1'b1;
        end
      end
    end else if (burst_new) begin
      line_known     <= 1'b1;
      line_remaining <= symbol_bytes - {11'd0, prefetch_count} - {12'd0, pop};
      prefetch_count <= '0;
    end else if (pop) begin
      prefetch_count <= prefetch_count + 2'd1;
    end
  end

  // strobe watchdog
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_slots      <= '0;
      gap_watch      <= 1'b0;
      strobe_missing <= 1'b0;
    end else begin
      strobe_missing <= gap_watch & slot_first & (gap_slots == STROBE_GAP_SLOTS) & ~strobe_pulse;
      if (strobe_pulse) begin
        gap_slots <= '0;
        gap_watch <= 1'b1;
      end else if (gap_watch) begin
        if (slot_first && gap_slots == STROBE_GAP_SLOTS) begin
          gap_watch <= 1'b0;
        end else if (slot_last) begin
          gap_slots <= gap_slots + 14'd1;
        end
      end
    end
  end

endmodule
