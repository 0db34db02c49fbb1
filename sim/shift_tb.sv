`timescale 1ns/1ps

module shift_tb;

  import scan_plan::*;

  localparam int WINDOW = 128;

  logic        clk = 1'b0;
  logic        rst_n = RESET_N;
  logic        test_mode = TEST_MODE;
  logic        scan_en = SCAN_EN;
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

  // the tester drives the described shift clocks on the same edges
  always begin
    clk = CLK_SHIFTS;
    spi_sck = SPI_SCK_SHIFTS;
    #(PERIOD / 2.0);
    clk = 1'b0;
    spi_sck = 1'b0;
    #(PERIOD / 2.0);
  end

  function automatic int max_latency();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LATENCY[chain] > result) begin
        result = LATENCY[chain];
      end
    end
    return result;
  endfunction

  // twice the longest chain, so that a chain made longer by a fault is still measured
  localparam int CYCLES = 2 * max_latency() + WINDOW;

  logic [CYCLES-1:0] sent [CHAINS];
  logic [CYCLES-1:0] seen [CHAINS];

  // the pattern that entered chain source appears at chain sink after delay cycles
  function automatic bit follows(int sink, int source, int delay);
    for (int n = delay; n < CYCLES; n++) begin
      if (seen[sink][n] !== sent[source][n - delay]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  int faults = 0;

  task automatic drive(input int n, ref logic [15:0] lfsr [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
      sent[chain][n] = lfsr[chain][0];
      host_data[SCAN_IN[chain]] = lfsr[chain][0];
    end
  endtask

  task automatic strobe(input int n);
    for (int chain = 0; chain < CHAINS; chain++) begin
      seen[chain][n] = dsp_data[SCAN_OUT[chain]];
    end
  endtask

  initial begin
    logic [15:0] lfsr [CHAINS];
    int unknown;
    bit found;

    // a different pseudo-random stream into each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
    end

    // the strobe may come before the inputs change, where the inputs have
    // more of the cycle than the outputs
    for (int n = 0; n < CYCLES; n++) begin
      if (STROBE_TIME > INPUT_TIME) begin
        #(INPUT_TIME);
        drive(n, lfsr);
        #(STROBE_TIME - INPUT_TIME);
        strobe(n);
        #(PERIOD - STROBE_TIME);
      end else begin
        #(STROBE_TIME);
        strobe(n);
        #(INPUT_TIME - STROBE_TIME);
        drive(n, lfsr);
        #(PERIOD - INPUT_TIME);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      found = 1'b0;
      for (int n = LATENCY[chain]; n < CYCLES; n++) begin
        if ($isunknown(seen[chain][n])) begin
          unknown++;
        end
      end
      if (follows(chain, chain, LATENCY[chain])) begin
        $display("chain %0d: %0d flops, pattern out after %0d cycles as described", chain, LENGTH[chain],
                 LATENCY[chain]);
        continue;
      end
      faults++;
      for (int source = 0; source < CHAINS && !found; source++) begin
        for (int delay = 0; delay <= CYCLES - WINDOW && !found; delay++) begin
          if (follows(chain, source, delay)) begin
            $error("chain %0d: dsp_data[%0d] carries the pattern of host_data[%0d] after %0d cycles, described %0d cycles from host_data[%0d]",
                   chain, SCAN_OUT[chain], SCAN_IN[source], delay, LATENCY[chain], SCAN_IN[chain]);
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $error("chain %0d: dsp_data[%0d] carries no scan input pattern (%0d unknown samples), described %0d cycles from host_data[%0d]",
               chain, SCAN_OUT[chain], unknown, LATENCY[chain], SCAN_IN[chain]);
      end
    end

    if (faults == 0) begin
      $display("shift_tb: PASS, %0d chains shift as described", CHAINS);
    end else begin
      $display("shift_tb: FAIL, %0d of %0d chains broken", faults, CHAINS);
    end
    $finish;
  end

endmodule
