module rs_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,

  input  logic [7:0]  frame_data,
  input  logic        frame_valid,
  output logic        frame_ready,
  input  logic        frame_first,
  input  logic        frame_tag,
  input  logic [7:0]  frame_length,
  input  logic [4:0]  frame_check,

  output logic [7:0]  coded_data,
  output logic        coded_valid,
  input  logic        coded_ready,
  output logic        coded_first,
  output logic        coded_tag,

  output logic        rs_mem0_req,
  output logic        rs_mem0_we,
  output logic [7:0]  rs_mem0_addr,
  output logic [31:0] rs_mem0_wdata,
  input  logic [31:0] rs_mem0_rdata,

  output logic        rs_mem1_req,
  output logic        rs_mem1_we,
  output logic [7:0]  rs_mem1_addr,
  output logic [31:0] rs_mem1_wdata,
  input  logic [31:0] rs_mem1_rdata
);

  localparam int STAGES = 16;

  // words read ahead of the output register, two keep one byte a cycle
  localparam int QUEUE_DEPTH = 2;

  function automatic logic [7:0] field_product(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [7:0] multiple;
    product  = '0;
    multiple = a;
    for (int k = 0; k < 8; k++) begin
      if (b[k]) begin
        product = product ^ multiple;
      end
      multiple = {multiple[6:0], 1'b0} ^ (multiple[7] ? 8'h1D : 8'h00);
    end
    return product;
  endfunction

  // generator coefficients g0 .. g(R-1) placed in the top R stages, so that
  // stage 15 always feeds back and the lower stages stay zero
  function automatic logic [8*STAGES-1:0] generator_stages(int check_bytes);
    logic [7:0]            coefficient [STAGES+1];
    logic [7:0]            root;
    logic [8*STAGES-1:0]   placed;
    for (int k = 0; k <= STAGES; k++) begin
      coefficient[k] = (k == 0) ? 8'h01 : 8'h00;
    end
    root = 8'h01;
    for (int i = 0; i < check_bytes; i++) begin
      for (int k = STAGES; k > 0; k--) begin
        coefficient[k] = coefficient[k-1] ^ field_product(coefficient[k], root);
      end
      coefficient[0] = field_product(coefficient[0], root);
      root = field_product(root, 8'h02);
    end
    placed = '0;
    for (int k = 0; k < check_bytes; k++) begin
      placed[8*(STAGES-check_bytes+k) +: 8] = coefficient[k];
    end
    return placed;
  endfunction

  localparam logic [8*STAGES-1:0] GENERATOR [9] = '{
    generator_stages(0),
    generator_stages(2),
    generator_stages(4),
    generator_stages(6),
    generator_stages(8),
    generator_stages(10),
    generator_stages(12),
    generator_stages(14),
    generator_stages(16)
  };

  logic        write_active;
  logic        check_phase;
  logic        write_buffer;
  logic [7:0]  data_remaining;
  logic [4:0]  check_remaining;
  logic [4:0]  code_check;
  logic        code_tag;
  logic [7:0]  code_length;
  logic [7:0]  byte_position;

  logic        frame_accept;
  logic        byte_valid;
  logic [7:0]  byte_value;
  logic        byte_last;
  logic        data_last;
  logic [7:0]  current_position;
  logic [7:0]  current_remaining;
  logic [4:0]  current_check;
  logic [1:0]  lane;

  logic [8*STAGES-1:0] coefficients;
  logic [7:0]  feedback;
  logic [7:0]  product [STAGES];
  logic [7:0]  remainder [STAGES];
  logic        shift_clk;

  logic [23:0] word_low;
  logic [31:0] word_next;
  logic        write_request;
  logic        write_request_buffer;
  logic        write_request_last;
  logic [5:0]  write_request_word;
  logic [31:0] write_request_data;

  logic [1:0]  buffer_full;
  logic [7:0]  buffer_length [2];
  logic [1:0]  buffer_tag;

  logic        read_buffer;
  logic        reading;
  logic [5:0]  read_word;
  logic [5:0]  read_last_word;
  logic [1:0]  read_last_lane;
  logic        read_tag;
  logic        read_issue;
  logic [7:0]  start_last_byte;

  logic [2:0]  return_valid;
  logic [2:0]  return_buffer;
  logic [2:0]  return_first;
  logic [2:0]  return_tag;
  logic [1:0]  return_last_lane [3];
  logic [31:0] return_data;
  logic [1:0]  in_flight;
  logic [1:0]  queue_count;

  logic        queue_clk;
  logic [31:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_last_lane [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_first;
  logic [QUEUE_DEPTH-1:0] queue_tag;
  logic        queue_write;
  logic        queue_read;
  logic [1:0]  head_lane;
  logic        output_free;
  logic        head_taken;
  logic        head_done;
  logic [31:0] head_data;

  // byte into the buffer, a data byte or a check byte
  assign frame_ready       = write_active ? !check_phase : !buffer_full[write_buffer];
  assign frame_accept      = frame_valid && frame_ready;
  assign byte_valid        = frame_accept || check_phase;
  assign byte_value        = check_phase ? remainder[STAGES-1] : frame_data;
  assign current_position  = write_active ? byte_position : 8'd0;
  assign current_remaining = write_active ? data_remaining : frame_length;
  assign current_check     = write_active ? code_check : frame_check;
  assign lane              = current_position[1:0];
  assign data_last         = frame_accept && (current_remaining == 8'd1);
  assign byte_last         = (data_last && (current_check == 5'd0)) || (check_phase && (check_remaining == 5'd1));

  // codeword sequence
  // the first byte taken while idle starts a codeword and brings its length and R
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active    <= 1'b0;
      check_phase     <= 1'b0;
      write_buffer    <= 1'b0;
      data_remaining  <= '0;
      check_remaining <= '0;
      code_check      <= '0;
      code_tag        <= 1'b0;
      code_length     <= '0;
      byte_position   <= '0;
    end else begin
      if (frame_accept && !write_active) begin
        write_active <= 1'b1;
        code_check   <= frame_check;
        code_tag     <= frame_tag;
        code_length  <= frame_length + 8'(frame_check);
      end
      if (frame_accept) begin
        data_remaining <= current_remaining - 8'd1;
      end
      if (byte_valid) begin
        byte_position <= current_position + 8'd1;
      end
      if (data_last && (current_check != 5'd0)) begin
        check_phase     <= 1'b1;
        check_remaining <= current_check;
      end else if (check_phase) begin
        check_remaining <= check_remaining - 5'd1;
      end
      if (byte_valid && byte_last) begin
        check_phase  <= 1'b0;
        write_active <= 1'b0;
        write_buffer <= !write_buffer;
      end
    end
  end

  // check byte register
  always_comb begin
    case (current_check)
      5'd2:    coefficients = GENERATOR[1];
      5'd4:    coefficients = GENERATOR[2];
      5'd6:    coefficients = GENERATOR[3];
      5'd8:    coefficients = GENERATOR[4];
      5'd10:   coefficients = GENERATOR[5];
      5'd12:   coefficients = GENERATOR[6];
      5'd14:   coefficients = GENERATOR[7];
      5'd16:   coefficients = GENERATOR[8];
      default: coefficients = GENERATOR[0];
    endcase
  end

  // while check bytes leave, the feedback is zero and the register only shifts
  assign feedback = frame_accept ? (frame_data ^ remainder[STAGES-1]) : 8'h00;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    gf_multiply u_multiply (
      .coefficient (coefficients[8*stage +: 8]),
      .value       (feedback),
      .product     (product[stage])
    );
  end

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (byte_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < STAGES; stage++) begin
        remainder[stage] <= '0;
      end
    end else if (byte_valid) begin
      remainder[0] <= product[0];
      for (int stage = 1; stage < STAGES; stage++) begin
        remainder[stage] <= remainder[stage-1] ^ product[stage];
      end
    end
  end

  // word assembly, whole words into the buffer
  always_comb begin
    word_next = {byte_value, word_low};
    for (int position = 0; position < 3; position++) begin
      if (lane == 2'(position)) begin
        word_next[8*position +: 8] = byte_value;
      end
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_low           <= '0;
      write_request_data <= '0;
    end else if (byte_valid) begin
      word_low <= word_next[23:0];
      if ((lane == 2'd3) || byte_last) begin
        write_request_data <= word_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_request        <= 1'b0;
      write_request_buffer <= 1'b0;
      write_request_last   <= 1'b0;
      write_request_word   <= '0;
    end else begin
      write_request <= byte_valid && ((lane == 2'd3) || byte_last);
      if (byte_valid) begin
        write_request_buffer <= write_buffer;
        write_request_last   <= byte_last;
        write_request_word   <= current_position[7:2];
      end
    end
  end

  // buffer state
  // a buffer is full from its last word write until its last word read, so
  // writes and reads of one buffer never meet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= '0;
      buffer_tag  <= '0;
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_length[buffer] <= '0;
      end
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (write_request && write_request_last && (write_request_buffer == 1'(buffer))) begin
          buffer_full[buffer]   <= 1'b1;
          buffer_length[buffer] <= code_length;
          buffer_tag[buffer]    <= code_tag;
        end else if (read_issue && (read_word == read_last_word) && (read_buffer == 1'(buffer))) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // buffer reads
  assign in_flight       = 2'(return_valid[0]) + 2'(return_valid[1]) + 2'(return_valid[2]);
  assign read_issue      = reading && ((queue_count + in_flight) < 2'(QUEUE_DEPTH));
  assign start_last_byte = buffer_length[read_buffer] - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_buffer    <= 1'b0;
      reading        <= 1'b0;
      read_word      <= '0;
      read_last_word <= '0;
      read_last_lane <= '0;
      read_tag       <= 1'b0;
    end else if (!reading) begin
      if (buffer_full[read_buffer]) begin
        reading        <= 1'b1;
        read_word      <= '0;
        read_last_word <= start_last_byte[7:2];
        read_last_lane <= start_last_byte[1:0];
        read_tag       <= buffer_tag[read_buffer];
      end
    end else if (read_issue) begin
      read_word <= read_word + 6'd1;
      if (read_word == read_last_word) begin
        reading     <= 1'b0;
        read_buffer <= !read_buffer;
      end
    end
  end

  // memory ports
  always_comb begin
    rs_mem0_req   = (write_request && !write_request_buffer) || (read_issue && !read_buffer);
    rs_mem0_we    = write_request && !write_request_buffer;
    rs_mem0_addr  = {2'b00, rs_mem0_we ? write_request_word : read_word};
    rs_mem0_wdata = write_request_data;

    rs_mem1_req   = (write_request && write_request_buffer) || (read_issue && read_buffer);
    rs_mem1_we    = write_request && write_request_buffer;
    rs_mem1_addr  = {2'b00, rs_mem1_we ? write_request_word : read_word};
    rs_mem1_wdata = write_request_data;
  end

  // read returns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid  <= '0;
      return_buffer <= '0;
      return_first  <= '0;
      return_tag    <= '0;
      for (int stage = 0; stage < 3; stage++) begin
        return_last_lane[stage] <= '0;
      end
    end else begin
      return_valid        <= {return_valid[1:0], read_issue};
      return_buffer       <= {return_buffer[1:0], read_buffer};
      return_first        <= {return_first[1:0], read_word == 6'd0};
      return_tag          <= {return_tag[1:0], read_tag};
      return_last_lane[0] <= (read_word == read_last_word) ? read_last_lane : 2'd3;
      return_last_lane[1] <= return_last_lane[0];
      return_last_lane[2] <= return_last_lane[1];
    end
  end

  assign return_data = return_buffer[2] ? rs_mem1_rdata : rs_mem0_rdata;

  // word queue
  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (return_valid[2]),
    .test_enable (clock_gate_test),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_first <= '0;
      queue_tag   <= '0;
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_data[entry]      <= '0;
        queue_last_lane[entry] <= '0;
      end
    end else if (return_valid[2]) begin
      queue_data[queue_write]      <= return_data;
      queue_last_lane[queue_write] <= return_last_lane[2];
      queue_first[queue_write]     <= return_first[2];
      queue_tag[queue_write]       <= return_tag[2];
    end
  end

  // output register
  assign output_free = !coded_valid || coded_ready;
  assign head_taken  = output_free && (queue_count != 2'd0);
  assign head_done   = head_taken && (head_lane == queue_last_lane[queue_read]);
  assign head_data   = queue_data[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
      head_lane   <= '0;
    end else begin
      if (return_valid[2]) begin
        queue_write <= !queue_write;
      end
      if (head_done) begin
        queue_read <= !queue_read;
        head_lane  <= '0;
      end else if (head_taken) begin
        head_lane <= head_lane + 2'd1;
      end
      queue_count <= queue_count + 2'(return_valid[2]) - 2'(head_done);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coded_data  <= '0;
      coded_valid <= 1'b0;
      coded_first <= 1'b0;
      coded_tag   <= 1'b0;
    end else if (output_free) begin
      coded_valid <= head_taken;
      if (head_taken) begin
        coded_data  <= head_data[8*head_lane +: 8];
        coded_first <= queue_first[queue_read] && (head_lane == 2'd0);
        coded_tag   <= queue_tag[queue_read];
      end
    end
  end

endmodule
