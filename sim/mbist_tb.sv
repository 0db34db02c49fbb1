`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_HALF = 9.435 / 2.0;
  localparam real TCK_HALF = 25.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h10D50001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam int MACRO_COUNT = 10;
  localparam int POLL_LIMIT = 400;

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

  task automatic load_instruction(input logic [3:0] code);
    logic [31:0] ignored;
    shift_register(1'b1, {28'd0, code}, 4, ignored);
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
    int polls;

    // both resets, then the tap from test-logic-reset into run-test/idle
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (10) @(negedge clk);
    tms_walk(8'b011111, 6);

    // identification
    read_data(32, idcode);
    $display("IDCODE 0x%08h", idcode);
    if (idcode !== IDCODE_VALUE) begin
      $error("IDCODE reads 0x%08h, expected 0x%08h", idcode, IDCODE_VALUE);
      faults++;
    end

    // start every engine
    load_instruction(MBIST_CTRL);
    shift_register(1'b0, 32'd1, 2, ignored);
    load_instruction(MBIST_STATUS);

    polls = 0;
    do begin
      repeat (200) @(negedge clk);
      read_data(22, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);

    pass = status[11:2];
    fail = status[21:12];
    $display("MBIST_STATUS 0x%06h after %0d polls at %0t: running %b done %b pass %b fail %b",
             status[21:0], polls, $realtime, status[0], status[1], pass, fail);
    if (status[1] !== 1'b1) begin
      $error("MBIST did not finish within %0d polls", POLL_LIMIT);
      faults++;
    end
    if (status[0] !== 1'b0) begin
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
