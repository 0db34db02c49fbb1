module mbist_ctrl #(
  parameter int MBIST_ENGINES = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            mbist_start_toggle,
  input  logic            mbist_abort_toggle,
  input  logic            tap_reset,
  output logic            bist_sel,
  output logic            mbist_run,
  output logic            bist_clear,
  output logic [9:0]      bist_active,
  output logic [9:0]      bist_men,
  output logic [9:0]      bist_wen,
  output logic [9:0]      bist_ren,
  output logic [9:0][9:0] bist_addr,
  output logic [9:0]      bist_pattern,
  output logic [9:0]      bist_check,
  input  logic [9:0]      bist_fail,
  output logic [21:0]     mbist_status
);

  localparam int MACRO_COUNT = 10;
  localparam int SLOTS       = 5;
  localparam logic [3:0] NONE = 4'hf;

  // cycles for accesses in flight to finish after an abort, with the clock gates still open
  localparam logic [2:0] STOP_CYCLES = 3'd4;

  // macros of each engine in test order, slot 0 in the high nibble
  function automatic logic [19:0] engine_macros(int engines, int engine);
    logic [19:0] list;
    list = {SLOTS{NONE}};
    case (engines)
      2: begin
        case (engine)
          0: list = {4'd4, 4'd5, 4'd6, 4'd0, 4'd2};
          1: list = {4'd7, 4'd8, 4'd9, 4'd1, 4'd3};
          default: list = {SLOTS{NONE}};
        endcase
      end
      3: begin
        case (engine)
          0: list = {4'd4, 4'd5, 4'd2, 4'd3, NONE};
          1: list = {4'd6, 4'd7, 4'd0, NONE, NONE};
          2: list = {4'd8, 4'd9, 4'd1, NONE, NONE};
          default: list = {SLOTS{NONE}};
        endcase
      end
      4: begin
        case (engine)
          0: list = {4'd4, 4'd5, NONE, NONE, NONE};
          1: list = {4'd6, 4'd7, NONE, NONE, NONE};
          2: list = {4'd8, 4'd0, 4'd2, NONE, NONE};
          3: list = {4'd9, 4'd1, 4'd3, NONE, NONE};
          default: list = {SLOTS{NONE}};
        endcase
      end
      5: begin
        case (engine)
          0: list = {4'd4, 4'd0, NONE, NONE, NONE};
          1: list = {4'd5, 4'd1, NONE, NONE, NONE};
          2: list = {4'd6, 4'd2, 4'd3, NONE, NONE};
          3: list = {4'd7, 4'd8, NONE, NONE, NONE};
          4: list = {4'd9, NONE, NONE, NONE, NONE};
          default: list = {SLOTS{NONE}};
        endcase
      end
      default: list = {SLOTS{NONE}};
    endcase
    return list;
  endfunction

  function automatic logic [3:0] macro_at(int engines, int engine, int slot);
    logic [19:0] list;
    list = engine_macros(engines, engine);
    return list[4*(SLOTS-1-slot) +: 4];
  endfunction

  function automatic int macro_count(int engines, int engine);
    int count;
    count = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (macro_at(engines, engine, slot) != NONE) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic [3:0] address_width(logic [3:0] macro);
    if (macro < 4'd2) begin
      return 4'd9;
    end else if (macro < 4'd4) begin
      return 4'd8;
    end else begin
      return 4'd10;
    end
  endfunction

  // engine parameter, slot 0 in the low nibble
  function automatic logic [19:0] engine_widths(int engines, int engine);
    logic [19:0] widths;
    widths = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (macro_at(engines, engine, slot) != NONE) begin
        widths[4*slot +: 4] = address_width(macro_at(engines, engine, slot));
      end
    end
    return widths;
  endfunction

  function automatic int engine_of(int engines, logic [3:0] macro);
    int found;
    found = 0;
    for (int engine = 0; engine < engines; engine++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (macro_at(engines, engine, slot) == macro) begin
          found = engine;
        end
      end
    end
    return found;
  endfunction

  function automatic int slot_of(int engines, logic [3:0] macro);
    int found;
    found = 0;
    for (int engine = 0; engine < engines; engine++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (macro_at(engines, engine, slot) == macro) begin
          found = slot;
        end
      end
    end
    return found;
  endfunction

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    RUN,
    STOP,
    FINISH,
    CLOSE
  } state_e;

  logic start_level;
  logic start_delayed;
  logic start_reference;
  logic abort_level;
  logic abort_delayed;
  logic abort_reference;
  logic tap_reset_level;
  logic [3:0] settle;
  logic start_request;
  logic abort_request;

  state_e     state;
  logic [2:0] drain;
  logic       done;
  logic       engine_start;
  logic       engine_abort;
  logic       engines_done;

  logic                               engine_clk;
  logic                               reset_active;
  logic [MBIST_ENGINES-1:0]           engine_done;
  logic [MBIST_ENGINES-1:0][SLOTS-1:0] engine_active;
  logic [MBIST_ENGINES-1:0]           engine_men;
  logic [MBIST_ENGINES-1:0]           engine_wen;
  logic [MBIST_ENGINES-1:0]           engine_ren;
  logic [MBIST_ENGINES-1:0][9:0]      engine_addr;
  logic [MBIST_ENGINES-1:0]           engine_pattern;
  logic [MBIST_ENGINES-1:0]           engine_check;

  // tap requests into clk
  sync_2ff #(.WIDTH(3)) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({tap_reset, mbist_abort_toggle, mbist_start_toggle}),
    .q     ({tap_reset_level, abort_level, start_level})
  );

  // The toggles are compared one cycle behind tap_reset, so a toggle that a TAP reset clears
  // is never taken as a request even when its synchronizer resolves a cycle before tap_reset.
  // After a core reset the comparison waits until the synchronizers hold the TAP's values.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed   <= 1'b0;
      start_reference <= 1'b0;
      abort_delayed   <= 1'b0;
      abort_reference <= 1'b0;
      settle          <= '0;
    end else begin
      start_delayed   <= start_level;
      start_reference <= start_delayed;
      abort_delayed   <= abort_level;
      abort_reference <= abort_delayed;
      settle          <= {settle[2:0], 1'b1};
    end
  end

  assign start_request = settle[3] && !tap_reset_level && (start_delayed != start_reference);
  assign abort_request = settle[3] && (tap_reset_level || (abort_delayed != abort_reference));

  // run sequence
  assign engines_done = &engine_done;
  assign engine_start = (state == SETUP) && !abort_request;
  assign engine_abort = (state == RUN) && abort_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      bist_sel   <= 1'b0;
      mbist_run  <= 1'b0;
      bist_clear <= 1'b0;
      drain      <= '0;
      done       <= 1'b0;
    end else begin
      bist_clear <= 1'b0;
      case (state)
        IDLE: begin
          if (start_request && !abort_request) begin
            state      <= SETUP;
            bist_sel   <= 1'b1;
            mbist_run  <= 1'b1;
            bist_clear <= 1'b1;
            done       <= 1'b0;
          end
        end
        SETUP: begin
          if (abort_request) begin
            state <= STOP;
            drain <= STOP_CYCLES;
          end else begin
            state <= RUN;
          end
        end
        RUN: begin
          if (abort_request) begin
            state <= STOP;
            drain <= STOP_CYCLES;
          end else if (engines_done) begin
            state     <= FINISH;
            mbist_run <= 1'b0;
          end
        end
        STOP: begin
          if (drain == 3'd1) begin
            state     <= CLOSE;
            mbist_run <= 1'b0;
          end
          drain <= drain - 3'd1;
        end
        FINISH: begin
          state    <= IDLE;
          bist_sel <= 1'b0;
          done     <= 1'b1;
        end
        CLOSE: begin
          state    <= IDLE;
          bist_sel <= 1'b0;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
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

  // engines, clocked only during a run
  clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (mbist_run | reset_active),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  for (genvar e = 0; e < MBIST_ENGINES; e++) begin : g_engine
    localparam int MACROS = macro_count(MBIST_ENGINES, e);

    mbist_engine #(
      .MACROS         (MACROS),
      .ADDRESS_WIDTHS (engine_widths(MBIST_ENGINES, e))
    ) u_engine (
      .clk     (engine_clk),
      .rst_n   (rst_n),
      .start   (engine_start),
      .abort   (engine_abort),
      .done    (engine_done[e]),
      .active  (engine_active[e][MACROS-1:0]),
      .men     (engine_men[e]),
      .wen     (engine_wen[e]),
      .ren     (engine_ren[e]),
      .addr    (engine_addr[e]),
      .pattern (engine_pattern[e]),
      .check   (engine_check[e])
    );

    if (MACROS < SLOTS) begin : g_unused
      assign engine_active[e][SLOTS-1:MACROS] = '0;
    end
  end

  // engine bus to each macro
  for (genvar m = 0; m < MACRO_COUNT; m++) begin : g_macro
    localparam int ENGINE = engine_of(MBIST_ENGINES, 4'(m));
    localparam int SLOT   = slot_of(MBIST_ENGINES, 4'(m));

    assign bist_active[m]  = engine_active[ENGINE][SLOT];
    assign bist_men[m]     = engine_men[ENGINE];
    assign bist_wen[m]     = engine_wen[ENGINE];
    assign bist_ren[m]     = engine_ren[ENGINE];
    assign bist_addr[m]    = engine_addr[ENGINE];
    assign bist_pattern[m] = engine_pattern[ENGINE];
    assign bist_check[m]   = engine_check[ENGINE];
  end

  // status for the tap, registered before it crosses to jtag_tck
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_status <= '0;
    end else begin
      mbist_status <= {bist_fail, {MACRO_COUNT{done}} & ~bist_fail, done, bist_sel};
    end
  end

endmodule
