`timescale 1ns/1ps

module jtag_master (
  output logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  output logic jtag_trst_n,
  input  logic jtag_tdo
);

  typedef enum int {
    TEST_LOGIC_RESET, RUN_TEST_IDLE,
    SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  typedef enum int {OP_CYCLE, OP_IDLE, OP_SHIFT_IR, OP_SHIFT_DR, OP_WALK} operation_t;

  real half_period = 25.0;
  real board_delay = 12.0;
  logic tdo_board = 1'b0;
  tap_state_t state = TEST_LOGIC_RESET;
  int tdo_faults = 0;

  // rising edges that leave Capture-DR and enter Update-DR, last seen
  realtime capture_dr_time;
  realtime update_dr_time;

  // operations run in the process below, one at a time
  operation_t  request_operation;
  int          request_length;
  logic [63:0] request_data;
  logic [63:0] request_tms_bits;
  bit          request_tms;
  logic [63:0] reply_data;
  int          requested = 0;
  int          completed = 0;
  event        posted;
  event        done;

  initial begin
    jtag_tck = 0;
    jtag_tms = 1;
    jtag_tdi = 0;
    jtag_trst_n = 0;
  end

  always @(jtag_tdo)
    tdo_board <= #(board_delay) jtag_tdo;

  function automatic tap_state_t next_state(input tap_state_t current, input bit tms);
    case (current)
      TEST_LOGIC_RESET: return tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        return tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        return tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         return tms ? UPDATE_IR : SHIFT_IR;
      default:          return tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  endfunction

  // tms and tdi move at the falling edge; tdo is taken at the rising edge
  logic [63:0] tms_bits;
  logic [63:0] tdi_bits;
  logic [63:0] tdo_bits;
  int          bit_total;

  initial forever begin
    int first;
    while (requested == completed)
      @(posted);
    tms_bits = '0;
    tdi_bits = '0;
    tdo_bits = '0;
    first = 0;
    case (request_operation)
      OP_CYCLE: begin
        tms_bits[0] = request_tms;
        tdi_bits[0] = request_data[0];
        bit_total = 1;
      end
      OP_IDLE:
        bit_total = request_length;
      OP_WALK: begin
        tms_bits = request_tms_bits;
        tdi_bits = request_data;
        bit_total = request_length;
      end
      default: begin
        // from run-test/idle (or test-logic-reset) to the shift state
        if (state == TEST_LOGIC_RESET)
          first = 1;
        tms_bits[first] = 1;
        if (request_operation == OP_SHIFT_IR)
          tms_bits[first + 1] = 1;
        first += request_operation == OP_SHIFT_IR ? 4 : 3;
        for (int i = 0; i < request_length; i++)
          tdi_bits[first + i] = request_data[i];
        tms_bits[first + request_length - 1] = 1;
        tms_bits[first + request_length] = 1;
        bit_total = first + request_length + 2;
      end
    endcase
    for (int i = 0; i < bit_total; i++) begin
      bit tms_now;
      tms_now = request_operation == OP_IDLE ? state == TEST_LOGIC_RESET : tms_bits[i];
      jtag_tms = tms_now;
      jtag_tdi = request_operation == OP_IDLE ? 1'b0 : tdi_bits[i];
      #(half_period);
      if (i < 64)
        tdo_bits[i] = tdo_board;
      if (jtag_trst_n && ($isunknown(tdo_board) || (state != SHIFT_DR && state != SHIFT_IR && tdo_board !== 1'b0)))
        tdo_faults++;
      jtag_tck = 1;
      if (jtag_trst_n && state == CAPTURE_DR)
        capture_dr_time = $realtime;
      if (jtag_trst_n)
        state = next_state(state, tms_now);
      if (jtag_trst_n && state == UPDATE_DR)
        update_dr_time = $realtime;
      #(half_period);
      jtag_tck = 0;
    end
    reply_data = tdo_bits >> first;
    completed++;
    -> done;
  end

  task automatic run(input operation_t operation, input int length, input logic [63:0] data, input bit tms,
                     output logic [63:0] reply);
    int ticket;
    request_operation = operation;
    request_length = length;
    request_data = data;
    request_tms = tms;
    requested++;
    ticket = requested;
    -> posted;
    while (completed < ticket)
      @(done);
    reply = reply_data;
  endtask

  task automatic cycle(input bit tms, input bit tdi);
    logic [63:0] reply;
    run(OP_CYCLE, 1, {63'b0, tdi}, tms, reply);
  endtask

  task automatic idle(input int cycles);
    logic [63:0] reply;
    run(OP_IDLE, cycles, '0, 0, reply);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] reply;
    run(OP_SHIFT_IR, 4, {60'b0, code}, 0, reply);
    captured = reply[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    run(OP_SHIFT_DR, length, data_in, 0, data_out);
  endtask

  // any tms and tdi sequence, with reply bit i taken ahead of rising edge i
  task automatic walk(input int length, input logic [63:0] tms_sequence, input logic [63:0] tdi_sequence,
                      output logic [63:0] tdo_sequence);
    request_tms_bits = tms_sequence;
    run(OP_WALK, length, tdi_sequence, 0, tdo_sequence);
  endtask

  task automatic trst_pulse(input real low_ns);
    jtag_trst_n = 0;
    #(low_ns);
    jtag_trst_n = 1;
    state = TEST_LOGIC_RESET;
  endtask

endmodule
