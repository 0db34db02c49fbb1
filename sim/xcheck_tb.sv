`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_HALF = 9.435 / 2.0;
  localparam real SCK_HALF = 50.0;
  localparam real TCK_HALF = 25.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 3000;
  localparam int OUTPUT_COUNT = 7;
  localparam logic [3:0] TMS_TO_SHIFT = 4'b0010;
  localparam logic [2:0] TMS_TO_IDLE = 3'b011;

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
  always #(TCK_HALF) jtag_tck = ~jtag_tck;

  // outputs sampled mid-cycle from the first clk edge in reset to the end
  string names [OUTPUT_COUNT] = '{"dsp_data", "dsp_valid", "dsp_slot", "host_ready", "host_slot", "spi_miso",
                                  "jtag_tdo"};
  int    unknown [OUTPUT_COUNT];
  int    changes [OUTPUT_COUNT];
  logic [OUTPUT_COUNT-1:0] previous;
  realtime first_unknown [OUTPUT_COUNT];
  bit    checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      logic [OUTPUT_COUNT-1:0] bad;
      logic [OUTPUT_COUNT-1:0] level;
      bad = {$isunknown(jtag_tdo), $isunknown(spi_miso), $isunknown(host_slot), $isunknown(host_ready),
             $isunknown(dsp_slot), $isunknown(dsp_valid), $isunknown(dsp_data)};
      level = {jtag_tdo, spi_miso, host_slot, host_ready, dsp_slot, dsp_valid, ^dsp_data};
      for (int k = 0; k < OUTPUT_COUNT; k++) begin
        if (level[k] !== previous[k]) begin
          changes[k]++;
        end
        if (bad[k]) begin
          if (unknown[k] == 0) begin
            first_unknown[k] = $realtime;
          end
          unknown[k]++;
        end
      end
      previous = level;
    end
  end

  task automatic spi_byte(input logic [7:0] value);
    for (int k = 7; k >= 0; k--) begin
      spi_mosi = value[k];
      #(SCK_HALF);
      spi_sck = 1'b1;
      #(SCK_HALF);
      spi_sck = 1'b0;
    end
  endtask

  // host bytes in every slot, one strobe, a READ of SWAP_COUNT over SPI and the IDCODE over the TAP
  initial begin
    @(posedge rst_n);
    repeat (40) @(posedge clk);
    for (int n = 0; n < RUN_CYCLES / 3; n++) begin
      #1.0;
      host_valid = 1'b1;
      host_data = 8'(n * 37);
      dsp_strobe = n == 200;
      repeat (3) @(posedge clk);
    end
  end

  initial begin
    @(posedge rst_n);
    #2000.0;
    spi_cs_n = 1'b0;
    #(SCK_HALF);
    spi_byte(8'h80);
    spi_byte(8'h04);
    spi_byte(8'h00);
    spi_byte(8'h00);
    spi_byte(8'h00);
    #(SCK_HALF);
    spi_cs_n = 1'b1;
  end

  // run-test/idle, then 40 cycles in shift-dr on the IDCODE, then back to run-test/idle
  initial begin
    @(posedge jtag_trst_n);
    #3000.0;
    for (int k = 0; k < 4; k++) begin
      @(negedge jtag_tck);
      jtag_tms = TMS_TO_SHIFT[k];
    end
    repeat (40) @(negedge jtag_tck);
    for (int k = 0; k < 3; k++) begin
      @(negedge jtag_tck);
      jtag_tms = TMS_TO_IDLE[k];
    end
  end

  initial begin
    int faults;
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    faults = 0;
    for (int k = 0; k < OUTPUT_COUNT; k++) begin
      $display("%s: %0d changes, %0d unknown samples", names[k], changes[k], unknown[k]);
      if (unknown[k] != 0) begin
        $error("%s unknown in %0d samples, first at %0.1f ns", names[k], unknown[k], first_unknown[k]);
        faults++;
      end
    end
    if (faults == 0) begin
      $display("xcheck_tb: PASS, no control output unknown in %0d cycles from reset", RESET_CYCLES + RUN_CYCLES);
    end else begin
      $display("xcheck_tb: FAIL, %0d outputs unknown", faults);
    end
    $finish;
  end

endmodule
