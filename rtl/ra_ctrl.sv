module ra_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        scan_en,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_first,
  output logic [7:0]  tx_data,
  output logic        tx_load,
  input  logic        strobe_pulse,
  input  logic        sync_pulse,
  input  logic        sync_misplaced,
  output logic        trigger_framer,
  output logic        trigger_interleaver,
  output logic        trigger_mapper,
  output logic        swap_next,
  output logic [7:0]  pending_n,
  output logic [7:0]  pending_p,
  output logic [4:0]  pending_r,
  output logic [7:0]  pending_d,
  output logic [7:0]  pending_dinv,
  output logic [12:0] pending_bytes,
  output logic        pending_framing_change,
  output logic        pending_interleaver_change,
  output logic        table_req,
  output logic        table_we,
  output logic        table_bank,
  output logic [9:0]  table_addr,
  output logic [63:0] table_wdata,
  output logic [7:0]  table_byte_en,
  input  logic        table_grant,
  input  logic [63:0] table_rdata,
  input  logic        table_rdata_valid,
  input  logic        active_bank,
  input  logic        table_active,
  input  logic        strobe_early,
  input  logic        strobe_missing,
  input  logic        underrun,
  input  logic        host_overflow,
  input  logic        framer_transition_busy,
  input  logic        interleaver_transition_busy
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    CHECK = 3'd1,
    READY = 3'd2,
    ARMED = 3'd3,
    COPY  = 3'd4
  } state_t;

  typedef enum logic [2:0] {
    COMMAND_NONE,
    COMMAND_WRITE_SHADOW,
    COMMAND_WRITE_PARAM,
    COMMAND_REQUEST,
    COMMAND_FILL,
    COMMAND_READ
  } command_t;

  localparam logic [7:0] OPCODE_WRITE_SHADOW = 8'h01;
  localparam logic [7:0] OPCODE_WRITE_PARAM  = 8'h02;
  localparam logic [7:0] OPCODE_REQUEST      = 8'h03;
  localparam logic [7:0] OPCODE_CANCEL       = 8'h04;
  localparam logic [7:0] OPCODE_CLEAR        = 8'h05;
  localparam logic [7:0] OPCODE_FILL         = 8'h06;
  localparam logic [7:0] OPCODE_READ         = 8'h80;

  localparam logic [7:0] KIND_BIT_SWAP = 8'd1;
  localparam logic [7:0] KIND_SRA      = 8'd2;
  localparam logic [7:0] KIND_SOS      = 8'd3;

  state_t      state;
  command_t    command;
  logic [2:0]  argument_index;
  logic        entry_second;
  logic [11:0] command_tone;
  logic [11:0] command_count;
  logic [7:0]  command_byte;

  logic [7:0]  shadow_r;
  logic [7:0]  shadow_d;
  logic [7:0]  swap_count;
  logic [7:0]  errors;
  logic        reject_flag;
  logic [3:0]  reject_reason;
  logic [7:0]  symbols;
  logic [7:0]  swaps;

  logic [15:0] active_l;
  logic [7:0]  active_n;
  logic [7:0]  active_p;
  logic [4:0]  active_r;
  logic [7:0]  active_d;
  logic [4:0]  active_m;
  logic        active_tag;
  logic [15:0] pending_l;
  logic [4:0]  pending_m;
  logic        pending_tag;

  logic        check_bit_swap;
  logic [7:0]  check_r;
  logic [7:0]  check_d;
  logic        check_bank;
  logic [7:0]  strobes_left;
  logic        trigger_stage;
  logic        copy_waiting;
  logic        write_is_fill;

  logic        opcode_byte;
  logic        argument_byte;
  logic        cancel_command;
  logic        clear_command;
  logic        request_command;
  logic        request_kind_valid;
  logic        entry_command;
  logic        fill_command;
  logic        param_command;
  logic        transition_busy;
  logic        table_locked;
  logic        write_allowed;
  logic        write_start;
  logic [12:0] write_count;
  logic        write_busy;
  logic        write_refused;
  logic        request_accept;
  logic        request_refused;
  logic        strobe_accepted;
  logic        swap_fire;
  logic        swap_arm;
  logic        sync_ignored;
  logic        cancel_accept;
  logic        copy_start;
  logic        copy_done;
  logic [7:0]  error_events;
  logic [7:0]  read_address;
  logic [7:0]  register_value;

  logic        scan_done;
  logic [15:0] scan_load_total;
  logic        scan_fail;
  logic [3:0]  scan_reason;
  logic        derive_start;
  logic        derive_done;
  logic        derive_fail;
  logic [3:0]  derive_reason;
  logic [4:0]  derived_m;
  logic [7:0]  derived_n;
  logic [7:0]  derived_p;
  logic [7:0]  derived_dinv;
  logic        framing_change;
  logic        interleaver_change;
  logic        parser_clk;
  logic        pending_clk;
  logic        active_clk;
  logic        reset_active;

  // command decode
  assign opcode_byte        = rx_valid && rx_first;
  assign argument_byte      = rx_valid && !rx_first;
  assign cancel_command     = opcode_byte && rx_data == OPCODE_CANCEL;
  assign clear_command      = opcode_byte && rx_data == OPCODE_CLEAR;
  assign request_command    = argument_byte && command == COMMAND_REQUEST && argument_index == 3'd0;
  assign request_kind_valid = rx_data == KIND_BIT_SWAP || rx_data == KIND_SRA || rx_data == KIND_SOS;
  assign entry_command      = argument_byte && command == COMMAND_WRITE_SHADOW && argument_index >= 3'd2 && entry_second;
  assign fill_command       = argument_byte && command == COMMAND_FILL && argument_index == 3'd5;
  assign param_command      = argument_byte && command == COMMAND_WRITE_PARAM && argument_index == 3'd1;

  // shadow table access
  assign transition_busy = framer_transition_busy || interleaver_transition_busy;
  assign table_locked    = state != IDLE || (write_busy && write_is_fill);
  assign write_allowed   = !table_locked && !write_busy;
  assign write_start     = (entry_command || fill_command) && write_allowed;
  assign write_refused   = (entry_command || fill_command) && !write_allowed;
  assign write_count     = fill_command ? {1'b0, command_count} + 13'd1 : 13'd1;

  assign request_accept  = request_command && request_kind_valid && state == IDLE && !write_busy && !transition_busy;
  assign request_refused = request_command && !request_accept;

  // strobe and sync
  assign strobe_accepted = strobe_pulse && !strobe_early;
  assign swap_fire       = strobe_accepted && state == ARMED && swap_next;
  assign swap_arm        = strobe_accepted && sync_pulse && state == READY;
  assign sync_ignored    = sync_pulse && !swap_arm;
  assign cancel_accept   = cancel_command && (state == READY || (state == ARMED && !swap_fire));

  // the copy waits for the tone mapper to flip its bank select
  assign copy_start = state == COPY && copy_waiting && active_bank == check_bank;

  assign derive_start = scan_done && !scan_fail;

  assign error_events = {underrun, request_refused, write_refused, sync_misplaced,
                         sync_ignored, strobe_missing, strobe_early, host_overflow};

  assign framing_change     = derived_n != active_n || derived_p != active_p || check_r[4:0] != active_r || check_d != active_d;
  assign interleaver_change = derived_n != active_n || check_d != active_d;

  // register file
  assign read_address = argument_index == 3'd0 ? rx_data : command_byte;

  always_comb begin
    case (read_address)
      8'h00:   register_value = {1'b0, active_bank, table_active, transition_busy, table_locked, state};
      8'h01:   register_value = errors;
      8'h02:   register_value = {reject_flag, 3'b000, reject_reason};
      8'h03:   register_value = symbols;
      8'h04:   register_value = swap_count;
      8'h05:   register_value = shadow_r;
      8'h06:   register_value = shadow_d;
      8'h07:   register_value = swaps;
      8'h08:   register_value = active_l[15:8];
      8'h09:   register_value = active_l[7:0];
      8'h0a:   register_value = active_n;
      8'h0b:   register_value = active_p;
      8'h0c:   register_value = {3'b000, active_r};
      8'h0d:   register_value = active_d;
      8'h0e:   register_value = {3'b000, active_m};
      8'h0f:   register_value = {7'd0, active_tag};
      8'h10:   register_value = pending_l[15:8];
      8'h11:   register_value = pending_l[7:0];
      8'h12:   register_value = pending_n;
      8'h13:   register_value = pending_p;
      8'h14:   register_value = {3'b000, pending_r};
      8'h15:   register_value = pending_d;
      8'h16:   register_value = {3'b000, pending_m};
      8'h17:   register_value = {7'd0, pending_tag};
      default: register_value = 8'd0;
    endcase
  end

  // high through the core reset, so that the gated registers are clocked
  // while it is asserted and take their reset values in simulation as well
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_active <= 1'b1;
    end else begin
      reset_active <= 1'b0;
    end
  end

  // spi byte handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_load <= 1'b0;
    end else begin
      tx_load <= rx_valid;
    end
  end

  // command parser, clocked only with a byte
  clock_gate u_parser_gate (
    .clk         (clk),
    .enable      (rx_valid | reset_active),
    .test_enable (scan_en),
    .gated_clk   (parser_clk)
  );

  always_ff @(posedge parser_clk or negedge rst_n) begin
    if (!rst_n) begin
      command        <= COMMAND_NONE;
      argument_index <= 3'd0;
      entry_second   <= 1'b0;
      command_tone   <= 12'd0;
      command_count  <= 12'd0;
      command_byte   <= 8'd0;
      shadow_r       <= 8'd0;
      shadow_d       <= 8'd1;
      swap_count     <= 8'd1;
      tx_data        <= 8'd0;
    end else begin
      if (rx_valid) begin
        tx_data <= (argument_byte && command == COMMAND_READ) ? register_value : 8'd0;
      end

      if (opcode_byte) begin
        argument_index <= 3'd0;
        entry_second   <= 1'b0;
        case (rx_data)
          OPCODE_WRITE_SHADOW: command <= COMMAND_WRITE_SHADOW;
          OPCODE_WRITE_PARAM:  command <= COMMAND_WRITE_PARAM;
          OPCODE_REQUEST:      command <= COMMAND_REQUEST;
          OPCODE_FILL:         command <= COMMAND_FILL;
          OPCODE_READ:         command <= COMMAND_READ;
          default:             command <= COMMAND_NONE;
        endcase
      end else if (argument_byte && command != COMMAND_NONE) begin
        if (argument_index != 3'd7) begin
          argument_index <= argument_index + 3'd1;
        end
        case (command)
          COMMAND_WRITE_SHADOW: begin
            if (argument_index == 3'd0) begin
              command_tone[11:8] <= rx_data[3:0];
            end else if (argument_index == 3'd1) begin
              command_tone[7:0] <= rx_data;
            end else if (!entry_second) begin
              command_byte <= rx_data;
              entry_second <= 1'b1;
            end else begin
              // a refused entry still takes its tone position
              command_tone <= command_tone + 12'd1;
              entry_second <= 1'b0;
            end
          end

          COMMAND_WRITE_PARAM: begin
            if (argument_index == 3'd0) begin
              command_byte <= rx_data;
            end
            if (param_command) begin
              case (command_byte)
                8'h00:   shadow_r <= rx_data;
                8'h01:   shadow_d <= rx_data;
                8'h02:   swap_count <= rx_data;
                default: ;
              endcase
            end
          end

          COMMAND_FILL: begin
            case (argument_index)
              3'd0:    command_tone[11:8] <= rx_data[3:0];
              3'd1:    command_tone[7:0] <= rx_data;
              3'd2:    command_count[11:8] <= rx_data[3:0];
              3'd3:    command_count[7:0] <= rx_data;
              3'd4:    command_byte <= rx_data;
              default: ;
            endcase
          end

          COMMAND_READ: begin
            command_byte <= read_address + 8'd1;
          end

          default: ;
        endcase
      end
    end
  end

  // controller state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      check_bit_swap <= 1'b0;
      check_r        <= 8'd0;
      check_d        <= 8'd1;
      check_bank     <= 1'b0;
      strobes_left   <= 8'd0;
      swap_next      <= 1'b0;
      trigger_stage  <= 1'b0;
      copy_waiting   <= 1'b0;
      write_is_fill  <= 1'b0;
      reject_flag    <= 1'b0;
      reject_reason  <= 4'd0;
    end else begin
      trigger_stage <= swap_fire;

      if (write_start) begin
        write_is_fill <= fill_command;
      end

      case (state)
        IDLE: begin
          if (request_accept) begin
            check_bit_swap <= rx_data == KIND_BIT_SWAP;
            check_r        <= rx_data == KIND_SOS ? shadow_r : {3'b000, active_r};
            check_d        <= rx_data == KIND_SOS ? shadow_d : active_d;
            check_bank     <= !active_bank;
            state          <= CHECK;
          end
        end

        CHECK: begin
          if (scan_done && scan_fail) begin
            reject_flag   <= 1'b1;
            reject_reason <= scan_reason;
            state         <= IDLE;
          end else if (derive_done) begin
            if (derive_fail) begin
              reject_flag   <= 1'b1;
              reject_reason <= derive_reason;
              state         <= IDLE;
            end else begin
              reject_flag   <= 1'b0;
              reject_reason <= 4'd0;
              state         <= READY;
            end
          end
        end

        READY: begin
          if (cancel_accept) begin
            state <= IDLE;
          end else if (swap_arm) begin
            // a swap count of 0 counts as 1
            strobes_left <= swap_count == 8'd0 ? 8'd1 : swap_count;
            swap_next    <= swap_count <= 8'd1;
            state        <= ARMED;
          end
        end

        ARMED: begin
          if (swap_fire) begin
            swap_next    <= 1'b0;
            copy_waiting <= 1'b1;
            state        <= COPY;
          end else if (cancel_accept) begin
            swap_next <= 1'b0;
            state     <= IDLE;
          end else if (strobe_accepted) begin
            strobes_left <= strobes_left - 8'd1;
            swap_next    <= strobes_left == 8'd2;
          end
        end

        COPY: begin
          if (copy_start) begin
            copy_waiting <= 1'b0;
          end
          if (copy_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // one trigger register per unit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_framer      <= 1'b0;
      trigger_interleaver <= 1'b0;
      trigger_mapper      <= 1'b0;
    end else begin
      trigger_framer      <= trigger_stage;
      trigger_interleaver <= trigger_stage;
      trigger_mapper      <= trigger_stage;
    end
  end

  // error flags and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      errors  <= 8'd0;
      symbols <= 8'd0;
      swaps   <= 8'd0;
    end else begin
      errors <= (clear_command ? 8'd0 : errors) | error_events;
      if (strobe_accepted) begin
        symbols <= symbols + 8'd1;
      end
      if (swap_fire) begin
        swaps <= swaps + 8'd1;
      end
    end
  end

  // checked set, clocked only as a check passes
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      ((state == CHECK && derive_done && !derive_fail) || reset_active),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_l                  <= 16'd0;
      pending_n                  <= 8'd255;
      pending_p                  <= 8'd253;
      pending_r                  <= 5'd0;
      pending_d                  <= 8'd1;
      pending_m                  <= 5'd0;
      pending_dinv               <= 8'd1;
      pending_bytes              <= 13'd0;
      pending_tag                <= 1'b0;
      pending_framing_change     <= 1'b0;
      pending_interleaver_change <= 1'b0;
    end else begin
      if (state == CHECK && derive_done && !derive_fail) begin
        pending_l                  <= scan_load_total;
        pending_n                  <= derived_n;
        pending_p                  <= derived_p;
        pending_r                  <= check_r[4:0];
        pending_d                  <= check_d;
        pending_m                  <= derived_m;
        pending_dinv               <= derived_dinv;
        pending_bytes              <= scan_load_total[15:3];
        pending_tag                <= active_tag ^ framing_change;
        pending_framing_change     <= framing_change;
        pending_interleaver_change <= interleaver_change;
      end
    end
  end

  // active set, clocked only at the swap
  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap_fire || reset_active),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_l   <= 16'd0;
      active_n   <= 8'd255;
      active_p   <= 8'd253;
      active_r   <= 5'd0;
      active_d   <= 8'd1;
      active_m   <= 5'd0;
      active_tag <= 1'b0;
    end else begin
      if (swap_fire) begin
        active_l   <= pending_l;
        active_n   <= pending_n;
        active_p   <= pending_p;
        active_r   <= pending_r;
        active_d   <= pending_d;
        active_m   <= pending_m;
        active_tag <= pending_tag;
      end
    end
  end

  ra_table u_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .clock_gate_test   (clock_gate_test),
    .shadow_bank       (!active_bank),
    .write_start       (write_start),
    .write_tone        (command_tone),
    .write_count       (write_count),
    .write_entry       ({command_byte, rx_data}),
    .write_busy        (write_busy),
    .scan_start        (request_accept),
    .scan_done         (scan_done),
    .scan_load_total   (scan_load_total),
    .scan_fail         (scan_fail),
    .scan_reason       (scan_reason),
    .copy_start        (copy_start),
    .copy_done         (copy_done),
    .table_req         (table_req),
    .table_we          (table_we),
    .table_bank        (table_bank),
    .table_addr        (table_addr),
    .table_wdata       (table_wdata),
    .table_byte_en     (table_byte_en),
    .table_grant       (table_grant),
    .table_rdata       (table_rdata),
    .table_rdata_valid (table_rdata_valid)
  );

  ra_derive u_derive (
    .clk             (clk),
    .rst_n           (rst_n),
    .clock_gate_test (clock_gate_test),
    .start           (derive_start),
    .load_total      (scan_load_total),
    .bit_swap        (check_bit_swap),
    .active_l        (active_l),
    .check_r         (check_r),
    .check_d         (check_d),
    .done            (derive_done),
    .fail            (derive_fail),
    .reason          (derive_reason),
    .derived_m       (derived_m),
    .derived_n       (derived_n),
    .derived_p       (derived_p),
    .derived_dinv    (derived_dinv)
  );

endmodule
