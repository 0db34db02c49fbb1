module ra_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        shadow_bank,
  input  logic        write_start,
  input  logic [11:0] write_tone,
  input  logic [12:0] write_count,
  input  logic [15:0] write_entry,
  output logic        write_busy,
  input  logic        scan_start,
  output logic        scan_done,
  output logic [15:0] scan_load_total,
  output logic        scan_fail,
  output logic [3:0]  scan_reason,
  input  logic        copy_start,
  output logic        copy_done,
  output logic        table_req,
  output logic        table_we,
  output logic        table_bank,
  output logic [9:0]  table_addr,
  output logic [63:0] table_wdata,
  output logic [7:0]  table_byte_en,
  input  logic        table_grant,
  input  logic [63:0] table_rdata,
  input  logic        table_rdata_valid
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    SCAN,
    COPY_READ,
    COPY_WAIT,
    COPY_WRITE
  } mode_t;

  localparam logic [3:0] REASON_LOAD = 4'd1;
  localparam logic [3:0] REASON_GAIN = 4'd2;

  mode_t       mode;
  logic        request_free;
  logic        request_taken;
  logic        capture;
  logic        data_clk;

  logic [11:0] write_next;
  logic [12:0] write_left;
  logic [1:0]  write_lane;
  logic [2:0]  lane_room;
  logic [2:0]  write_span;
  logic [7:0]  write_mask;

  logic        word_valid;
  logic [9:0]  scan_count;
  logic [3:0]  entry_load [4];
  logic [3:0]  entry_bad_load;
  logic [3:0]  entry_bad_gain;
  logic [5:0]  word_load_sum;
  logic        word_fail;
  logic [3:0]  word_reason;

  assign request_free  = !table_req || table_grant;
  assign request_taken = table_req && table_grant;
  assign write_busy    = mode == WRITE;

  // entries of the next fill word
  always_comb begin
    write_lane = write_next[1:0];
    lane_room  = 3'd4 - {1'b0, write_lane};
    write_span = (write_left < {10'd0, lane_room}) ? write_left[2:0] : lane_room;
    for (int lane = 0; lane < 4; lane++) begin
      write_mask[2 * lane +: 2] = {2{(3'(lane) >= {1'b0, write_lane}) && (3'(lane) < {1'b0, write_lane} + write_span)}};
    end
  end

  // request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode          <= IDLE;
      table_req     <= 1'b0;
      table_we      <= 1'b0;
      table_bank    <= 1'b0;
      table_addr    <= 10'd0;
      table_byte_en <= 8'd0;
      write_next    <= 12'd0;
      write_left    <= 13'd0;
      copy_done     <= 1'b0;
    end else begin
      copy_done <= 1'b0;
      case (mode)
        IDLE: begin
          if (write_start) begin
            write_next <= write_tone;
            write_left <= write_count;
            mode       <= WRITE;
          end else if (scan_start) begin
            table_req     <= 1'b1;
            table_we      <= 1'b0;
            table_bank    <= shadow_bank;
            table_addr    <= 10'd0;
            table_byte_en <= 8'hff;
            mode          <= SCAN;
          end else if (copy_start) begin
            table_req     <= 1'b1;
            table_we      <= 1'b0;
            table_bank    <= !shadow_bank;
            table_addr    <= 10'd0;
            table_byte_en <= 8'hff;
            mode          <= COPY_READ;
          end
        end

        WRITE: begin
          if (request_free) begin
            if (write_left != 13'd0) begin
              table_req     <= 1'b1;
              table_we      <= 1'b1;
              table_bank    <= shadow_bank;
              table_addr    <= write_next[11:2];
              table_byte_en <= write_mask;
              write_next    <= write_next + {9'd0, write_span};
              write_left    <= write_left - {10'd0, write_span};
            end else begin
              table_req <= 1'b0;
              table_we  <= 1'b0;
              mode      <= IDLE;
            end
          end
        end

        SCAN: begin
          if (request_taken) begin
            if (table_addr == 10'd1023) begin
              table_req <= 1'b0;
            end else begin
              table_addr <= table_addr + 10'd1;
            end
          end
          if (word_valid && scan_count == 10'd1023) begin
            mode <= IDLE;
          end
        end

        COPY_READ: begin
          if (request_taken) begin
            table_req <= 1'b0;
            mode      <= COPY_WAIT;
          end
        end

        COPY_WAIT: begin
          if (table_rdata_valid) begin
            table_req  <= 1'b1;
            table_we   <= 1'b1;
            table_bank <= shadow_bank;
            mode       <= COPY_WRITE;
          end
        end

        COPY_WRITE: begin
          if (request_taken) begin
            table_we   <= 1'b0;
            table_bank <= !shadow_bank;
            if (table_addr == 10'd1023) begin
              table_req <= 1'b0;
              copy_done <= 1'b1;
              mode      <= IDLE;
            end else begin
              table_addr <= table_addr + 10'd1;
              mode       <= COPY_READ;
            end
          end
        end

        default: begin
          table_req <= 1'b0;
          mode      <= IDLE;
        end
      endcase
    end
  end

  // the write data register also captures read data for the scan and the
  // copy, because a read never needs write data
  assign capture = table_rdata_valid && (mode == SCAN || mode == COPY_WAIT);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (write_start || capture),
    .test_enable (clock_gate_test),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wdata <= 64'd0;
    end else if (write_start) begin
      table_wdata <= {4{write_entry}};
    end else if (capture) begin
      table_wdata <= table_rdata;
    end
  end

  // entry checks of one word
  always_comb begin
    word_fail     = 1'b0;
    word_reason   = 4'd0;
    word_load_sum = 6'd0;
    for (int lane = 0; lane < 4; lane++) begin
      entry_load[lane]     = table_wdata[16 * lane + 12 +: 4];
      entry_bad_load[lane] = entry_load[lane] == 4'd1;
      entry_bad_gain[lane] = entry_load[lane] != 4'd0 && table_wdata[16 * lane +: 12] == 12'd0;
      word_load_sum        = word_load_sum + {2'b00, entry_load[lane]};
    end
    for (int lane = 3; lane >= 0; lane--) begin
      if (entry_bad_load[lane] || entry_bad_gain[lane]) begin
        word_fail   = 1'b1;
        word_reason = entry_bad_load[lane] ? REASON_LOAD : REASON_GAIN;
      end
    end
  end

  // scan accumulation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid      <= 1'b0;
      scan_count      <= 10'd0;
      scan_done       <= 1'b0;
      scan_load_total <= 16'd0;
      scan_fail       <= 1'b0;
      scan_reason     <= 4'd0;
    end else begin
      word_valid <= table_rdata_valid && mode == SCAN;
      scan_done  <= word_valid && scan_count == 10'd1023;
      if (scan_start) begin
        scan_count      <= 10'd0;
        scan_load_total <= 16'd0;
        scan_fail       <= 1'b0;
        scan_reason     <= 4'd0;
      end else if (word_valid) begin
        scan_count      <= scan_count + 10'd1;
        scan_load_total <= scan_load_total + {10'd0, word_load_sum};
        if (word_fail && !scan_fail) begin
          scan_fail   <= 1'b1;
          scan_reason <= word_reason;
        end
      end
    end
  end

endmodule
