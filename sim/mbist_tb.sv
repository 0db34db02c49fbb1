`timescale 1ns/1ps

module mbist_tb;

  import mbist_plan::*;

  localparam real CLK_HALF = 9.435 / 2.0;
  localparam real TCK_HALF = 25.0;
  // a status read takes about 150 clk cycles and the crossings a few more, so
  // the test is read well inside and well after its described duration
  localparam int MARGIN = 100;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        dsp_strobe = 1'b0;
  logic        dsp_sync = 1'b0;
  logic [7:0]  host_data = '0;
  logic        host_valid = 1'b0;
  logic        spi_sck = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        jtag_tck = 1'b0;
  logic        jtag_tms = 1'b1;
  logic        jtag_tdi = 1'b0;
  logic        jtag_trst_n = 1'b0;
  wire  [31:0] dsp_data;
  wire         dsp_valid;
  wire         dsp_slot;
  wire         host_ready;
  wire         host_slot;
  wire         spi_miso;
  wire         jtag_tdo;

  olr_chip dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .dsp_strobe  (dsp_strobe),
    .dsp_sync    (dsp_sync),
    .host_data   (host_data),
    .host_valid  (host_valid),
    .spi_sck     (spi_sck),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .dsp_data    (dsp_data),
    .dsp_valid   (dsp_valid),
    .dsp_slot    (dsp_slot),
    .host_ready  (host_ready),
    .host_slot   (host_slot),
    .spi_miso    (spi_miso),
    .jtag_tdo    (jtag_tdo)
  );

  always #(CLK_HALF) clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle++;

  // tms and tdi change after the falling edge of tck, tdo is taken before the rising edge
  task automatic tck_cycle(input logic tms, input logic tdi, output logic tdo);
    jtag_tms = tms;
    jtag_tdi = tdi;
    #(TCK_HALF - 1.0);
    tdo = jtag_tdo;
    #1.0;
    jtag_tck = 1'b1;
    #(TCK_HALF);
    jtag_tck = 1'b0;
    #1.0;
  endtask

  task automatic tms_walk(input logic [7:0] sequence_bits, input int length);
    logic ignored;
    for (int k = 0; k < length; k++) begin
      tck_cycle(sequence_bits[k], 1'b0, ignored);
    end
  endtask

  // from run-test/idle through shift to update, back to run-test/idle
  task automatic shift_register(input logic is_ir, input logic [31:0] data_in, input int length,
                                output logic [31:0] data_out);
    logic tdo;
    data_out = '0;
    if (is_ir) begin
      tms_walk(8'b0011, 4);
    end else begin
      tms_walk(8'b001, 3);
    end
    for (int k = 0; k < length; k++) begin
      tck_cycle(k == length - 1, data_in[k], tdo);
      data_out[k] = tdo;
    end
    tms_walk(8'b01, 2);
  endtask

  task automatic load_instruction(input logic [IR_LENGTH-1:0] code);
    logic [31:0] ignored;
    shift_register(1'b1, 32'(code), IR_LENGTH, ignored);
  endtask

  task automatic read_data(input int length, output logic [31:0] value);
    shift_register(1'b0, 32'd0, length, value);
  endtask

  int faults = 0;

  initial begin
    logic [31:0] idcode;
    logic [31:0] status;
    logic [31:0] ignored;
    logic [MACRO_COUNT-1:0] pass;
    logic [MACRO_COUNT-1:0] fail;
    int start_cycle;
    int read_cycle;

    // both resets, then the tap from test-logic-reset into run-test/idle
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (10) @(negedge clk);
    tms_walk(8'b011111, 6);

    // identification
    load_instruction(IDCODE);
    read_data(IDCODE_LENGTH, idcode);
    $display("IDCODE 0x%08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      $error("IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE);
      faults++;
    end

    // start every engine
    load_instruction(MBIST_CTRL);
    shift_register(1'b0, 32'd1 << START_BIT, CTRL_LENGTH, ignored);
    start_cycle = cycle;
    load_instruction(MBIST_STATUS);

    // still running before the described duration
    wait (cycle >= start_cycle + DURATION - MARGIN);
    read_cycle = cycle;
    read_data(STATUS_LENGTH, status);
    $display("MBIST_STATUS 0x%06h read from %0d cycles after the start: running %b done %b", status,
             read_cycle - start_cycle, status[RUNNING_BIT], status[DONE_BIT]);
    if (status[RUNNING_BIT] !== 1'b1 || status[DONE_BIT] !== 1'b0) begin
      $error("MBIST reads running %b done %b %0d cycles before the described duration of %0d cycles",
             status[RUNNING_BIT], status[DONE_BIT], MARGIN, DURATION);
      faults++;
    end

    // done after it
    wait (cycle >= start_cycle + DURATION + MARGIN);
    read_cycle = cycle;
    read_data(STATUS_LENGTH, status);
    pass = status[PASS_BIT +: MACRO_COUNT];
    fail = status[FAIL_BIT +: MACRO_COUNT];
    $display("MBIST_STATUS 0x%06h read from %0d cycles after the start: running %b done %b pass %b fail %b", status,
             read_cycle - start_cycle, status[RUNNING_BIT], status[DONE_BIT], pass, fail);
    if (status[DONE_BIT] !== 1'b1) begin
      $error("MBIST is not done %0d cycles after the described duration of %0d cycles", MARGIN, DURATION);
      faults++;
    end
    if (status[RUNNING_BIT] !== 1'b0) begin
      $error("MBIST still reads running");
      faults++;
    end
    for (int macro = 0; macro < MACRO_COUNT; macro++) begin
      if (pass[macro] !== 1'b1 || fail[macro] !== 1'b0) begin
        $error("macro %0d: pass bit reads %b, fail bit %b", macro, pass[macro], fail[macro]);
        faults++;
      end
    end

    if (faults == 0) begin
      $display("mbist_tb: PASS, every macro passed");
    end else begin
      $display("mbist_tb: FAIL, %0d faults", faults);
    end
    $finish;
  end

endmodule
