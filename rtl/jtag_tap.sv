module jtag_tap (
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        mbist_start_toggle,
  output logic        mbist_abort_toggle,
  output logic        tap_reset,
  input  logic [21:0] mbist_status
);

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h10D50001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR_SCAN,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR_SCAN,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e  state;
  tap_state_e  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic [31:28] version;
  logic [21:0] status;
  logic        tdo_q;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = jtag_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   next_state = jtag_tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = jtag_tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = jtag_tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = jtag_tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = jtag_tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   next_state = jtag_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = jtag_tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = jtag_tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = jtag_tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = jtag_tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = jtag_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  // tap_reset is its own register so that the clk side sees a clean level
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      state     <= TEST_LOGIC_RESET;
      tap_reset <= 1'b1;
    end else begin
      state     <= next_state;
      tap_reset <= next_state == TEST_LOGIC_RESET;
    end
  end

  // instruction register
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      instruction_shift <= IDCODE;
      instruction       <= IDCODE;
    end else begin
      case (state)
        TEST_LOGIC_RESET: instruction <= IDCODE;
        CAPTURE_IR:       instruction_shift <= 4'b0001;
        SHIFT_IR:         instruction_shift <= {jtag_tdi, instruction_shift[3:1]};
        UPDATE_IR:        instruction <= instruction_shift;
        default:          ;
      endcase
    end
  end

  // status from the clk domain
  sync_2ff #(.WIDTH(22)) u_status_sync (
    .clk   (jtag_tck),
    .rst_n (jtag_trst_n),
    .d     (mbist_status),
    .q     (status)
  );

  // version field from tie cells
  revision_bits u_revision (
    .version (version)
  );

  // data registers share one shift register, each shifting in at its own length
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE:       data_shift <= {version, IDCODE_VALUE[27:0]};
        MBIST_STATUS: data_shift <= {10'd0, status};
        default:      data_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      // every other code selects bypass
      case (instruction)
        IDCODE:       data_shift <= {jtag_tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[21:0] <= {jtag_tdi, data_shift[21:1]};
        MBIST_CTRL:   data_shift[1:0] <= {jtag_tdi, data_shift[1]};
        default:      data_shift[0] <= jtag_tdi;
      endcase
    end
  end

  // mbist requests; both bits set toggle neither, since the two toggles can
  // resolve a cycle apart in the clk domain
  always_ff @(posedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      mbist_start_toggle <= 1'b0;
      mbist_abort_toggle <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_start_toggle <= mbist_start_toggle ^ (data_shift[0] && !data_shift[1]);
      mbist_abort_toggle <= mbist_abort_toggle ^ (data_shift[1] && !data_shift[0]);
    end
  end

  // tdo on the falling edge, driven 0 outside the shift states because the pad has no enable
  always_ff @(negedge jtag_tck or negedge jtag_trst_n) begin
    if (!jtag_trst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= data_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign jtag_tdo = tdo_q;

endmodule
