module olr_core #(
  parameter int MBIST_ENGINES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        dsp_strobe,
  input  logic        dsp_sync,
  input  logic [7:0]  host_data,
  input  logic        host_valid,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic [31:0] dsp_data,
  output logic        dsp_valid,
  output logic        dsp_slot,
  output logic        host_ready,
  output logic        host_slot,
  output logic        spi_miso,
  output logic        jtag_tdo
);

  logic              core_rst_n;
  logic              clock_gate_test;
  logic              slot_last;
  logic              strobe_pulse;
  logic              sync_pulse;
  logic              sync_misplaced;
  logic [31:0]       tone_word;
  logic              tone_valid;
  logic              fifo_wr;
  logic [7:0]        fifo_wr_data;
  logic [12:0]       fifo_free;
  logic [12:0]       fifo_level;
  logic              fifo_pop;
  logic [7:0]        fifo_data;
  logic              fifo_data_valid;
  logic              host_overflow;
  logic [7:0]        frame_data;
  logic              frame_valid;
  logic              frame_ready;
  logic              frame_first;
  logic              frame_tag;
  logic [7:0]        frame_length;
  logic [4:0]        frame_check;
  logic [7:0]        coded_data;
  logic              coded_valid;
  logic              coded_ready;
  logic              coded_first;
  logic              coded_tag;
  logic [7:0]        line_data;
  logic              line_valid;
  logic              line_ready;
  logic              line_symbol_end;
  logic [19:0]       cut_position;
  logic              cut_valid;
  logic              framer_transition_busy;
  logic              interleaver_transition_busy;
  logic              trigger_framer;
  logic              trigger_interleaver;
  logic              trigger_mapper;
  logic              swap_next;
  logic [7:0]        pending_n;
  logic [7:0]        pending_p;
  logic [4:0]        pending_r;
  logic [7:0]        pending_d;
  logic [7:0]        pending_dinv;
  logic [12:0]       pending_bytes;
  logic              pending_framing_change;
  logic              pending_interleaver_change;
  logic              table_req;
  logic              table_we;
  logic              table_bank;
  logic [9:0]        table_addr;
  logic [63:0]       table_wdata;
  logic [7:0]        table_byte_en;
  logic              table_grant;
  logic [63:0]       table_rdata;
  logic              table_rdata_valid;
  logic              active_bank;
  logic              table_active;
  logic              strobe_early;
  logic              strobe_missing;
  logic              underrun;
  logic [7:0]        rx_data;
  logic              rx_valid;
  logic              rx_first;
  logic [7:0]        tx_data;
  logic              tx_load;
  logic              mbist_start_toggle;
  logic              mbist_abort_toggle;
  logic              tap_reset;
  logic [21:0]       mbist_status;
  logic              bist_sel;
  logic              mbist_run;
  logic              bist_clear;
  logic [9:0]        bist_active;
  logic [9:0]        bist_men;
  logic [9:0]        bist_wen;
  logic [9:0]        bist_ren;
  logic [9:0]        bist_pattern;
  logic [9:0]        bist_check;
  logic [9:0]        bist_fail;
  logic [9:0][9:0]   bist_addr;
  logic              fifo_mem0_req;
  logic              fifo_mem0_we;
  logic [8:0]        fifo_mem0_addr;
  logic [31:0]       fifo_mem0_wdata;
  logic [3:0]        fifo_mem0_byte_en;
  logic [31:0]       fifo_mem0_rdata;
  logic              fifo_mem1_req;
  logic              fifo_mem1_we;
  logic [8:0]        fifo_mem1_addr;
  logic [31:0]       fifo_mem1_wdata;
  logic [3:0]        fifo_mem1_byte_en;
  logic [31:0]       fifo_mem1_rdata;
  logic              rs_mem0_req;
  logic              rs_mem0_we;
  logic [7:0]        rs_mem0_addr;
  logic [31:0]       rs_mem0_wdata;
  logic [31:0]       rs_mem0_rdata;
  logic              rs_mem1_req;
  logic              rs_mem1_we;
  logic [7:0]        rs_mem1_addr;
  logic [31:0]       rs_mem1_wdata;
  logic [31:0]       rs_mem1_rdata;
  logic              interleaver_mem0_req;
  logic              interleaver_mem0_we;
  logic [9:0]        interleaver_mem0_addr;
  logic [63:0]       interleaver_mem0_wdata;
  logic [7:0]        interleaver_mem0_byte_en;
  logic [63:0]       interleaver_mem0_rdata;
  logic              interleaver_mem1_req;
  logic              interleaver_mem1_we;
  logic [9:0]        interleaver_mem1_addr;
  logic [63:0]       interleaver_mem1_wdata;
  logic [7:0]        interleaver_mem1_byte_en;
  logic [63:0]       interleaver_mem1_rdata;
  logic              interleaver_mem2_req;
  logic              interleaver_mem2_we;
  logic [9:0]        interleaver_mem2_addr;
  logic [63:0]       interleaver_mem2_wdata;
  logic [7:0]        interleaver_mem2_byte_en;
  logic [63:0]       interleaver_mem2_rdata;
  logic              interleaver_mem3_req;
  logic              interleaver_mem3_we;
  logic [9:0]        interleaver_mem3_addr;
  logic [63:0]       interleaver_mem3_wdata;
  logic [7:0]        interleaver_mem3_byte_en;
  logic [63:0]       interleaver_mem3_rdata;
  logic              table_mem0_req;
  logic              table_mem0_we;
  logic [9:0]        table_mem0_addr;
  logic [63:0]       table_mem0_wdata;
  logic [7:0]        table_mem0_byte_en;
  logic [63:0]       table_mem0_rdata;
  logic              table_mem1_req;
  logic              table_mem1_we;
  logic [9:0]        table_mem1_addr;
  logic [63:0]       table_mem1_wdata;
  logic [7:0]        table_mem1_byte_en;
  logic [63:0]       table_mem1_rdata;

  // reset and test
  reset_sync u_reset_sync (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .test_mode                    (test_mode),
    .rst_n_sync                   (core_rst_n)
  );

  assign clock_gate_test = scan_en | mbist_run;

  // slots and ports
  slot_timer u_slot_timer (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .slot_last                    (slot_last)
  );

  dsp_if u_dsp_if (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .slot_last                    (slot_last),
    .dsp_strobe_in                (dsp_strobe),
    .dsp_sync_in                  (dsp_sync),
    .dsp_data_out                 (dsp_data),
    .dsp_valid_out                (dsp_valid),
    .dsp_slot_out                 (dsp_slot),
    .tone_word                    (tone_word),
    .tone_valid                   (tone_valid),
    .strobe_pulse                 (strobe_pulse),
    .sync_pulse                   (sync_pulse),
    .sync_misplaced               (sync_misplaced)
  );

  host_if u_host_if (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .slot_last                    (slot_last),
    .host_data_in                 (host_data),
    .host_valid_in                (host_valid),
    .host_ready_out               (host_ready),
    .host_slot_out                (host_slot),
    .fifo_wr                      (fifo_wr),
    .fifo_wr_data                 (fifo_wr_data),
    .fifo_free                    (fifo_free),
    .host_overflow                (host_overflow)
  );

  // transmit chain
  ingress_fifo u_ingress_fifo (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .fifo_wr                      (fifo_wr),
    .fifo_wr_data                 (fifo_wr_data),
    .fifo_free                    (fifo_free),
    .fifo_level                   (fifo_level),
    .fifo_pop                     (fifo_pop),
    .fifo_data                    (fifo_data),
    .fifo_data_valid              (fifo_data_valid),
    .fifo_mem0_req                (fifo_mem0_req),
    .fifo_mem0_we                 (fifo_mem0_we),
    .fifo_mem0_addr               (fifo_mem0_addr),
    .fifo_mem0_wdata              (fifo_mem0_wdata),
    .fifo_mem0_byte_en            (fifo_mem0_byte_en),
    .fifo_mem0_rdata              (fifo_mem0_rdata),
    .fifo_mem1_req                (fifo_mem1_req),
    .fifo_mem1_we                 (fifo_mem1_we),
    .fifo_mem1_addr               (fifo_mem1_addr),
    .fifo_mem1_wdata              (fifo_mem1_wdata),
    .fifo_mem1_byte_en            (fifo_mem1_byte_en),
    .fifo_mem1_rdata              (fifo_mem1_rdata)
  );

  framer u_framer (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clock_gate_test              (clock_gate_test),
    .fifo_level                   (fifo_level),
    .fifo_pop                     (fifo_pop),
    .fifo_data                    (fifo_data),
    .fifo_data_valid              (fifo_data_valid),
    .frame_data                   (frame_data),
    .frame_valid                  (frame_valid),
    .frame_ready                  (frame_ready),
    .frame_first                  (frame_first),
    .frame_tag                    (frame_tag),
    .frame_length                 (frame_length),
    .frame_check                  (frame_check),
    .trigger_framer               (trigger_framer),
    .pending_n                    (pending_n),
    .pending_p                    (pending_p),
    .pending_r                    (pending_r),
    .pending_framing_change       (pending_framing_change),
    .cut_position                 (cut_position),
    .cut_valid                    (cut_valid),
    .framer_transition_busy       (framer_transition_busy)
  );

  rs_encoder u_rs_encoder (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clock_gate_test              (clock_gate_test),
    .frame_data                   (frame_data),
    .frame_valid                  (frame_valid),
    .frame_ready                  (frame_ready),
    .frame_first                  (frame_first),
    .frame_tag                    (frame_tag),
    .frame_length                 (frame_length),
    .frame_check                  (frame_check),
    .coded_data                   (coded_data),
    .coded_valid                  (coded_valid),
    .coded_ready                  (coded_ready),
    .coded_first                  (coded_first),
    .coded_tag                    (coded_tag),
    .rs_mem0_req                  (rs_mem0_req),
    .rs_mem0_we                   (rs_mem0_we),
    .rs_mem0_addr                 (rs_mem0_addr),
    .rs_mem0_wdata                (rs_mem0_wdata),
    .rs_mem0_rdata                (rs_mem0_rdata),
    .rs_mem1_req                  (rs_mem1_req),
    .rs_mem1_we                   (rs_mem1_we),
    .rs_mem1_addr                 (rs_mem1_addr),
    .rs_mem1_wdata                (rs_mem1_wdata),
    .rs_mem1_rdata                (rs_mem1_rdata)
  );

  interleaver u_interleaver (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clock_gate_test              (clock_gate_test),
    .scan_en                      (scan_en),
    .coded_data                   (coded_data),
    .coded_valid                  (coded_valid),
    .coded_ready                  (coded_ready),
    .coded_first                  (coded_first),
    .coded_tag                    (coded_tag),
    .line_data                    (line_data),
    .line_valid                   (line_valid),
    .line_ready                   (line_ready),
    .line_symbol_end              (line_symbol_end),
    .trigger_interleaver          (trigger_interleaver),
    .pending_n                    (pending_n),
    .pending_d                    (pending_d),
    .pending_dinv                 (pending_dinv),
    .pending_framing_change       (pending_framing_change),
    .pending_interleaver_change   (pending_interleaver_change),
    .cut_position                 (cut_position),
    .cut_valid                    (cut_valid),
    .interleaver_transition_busy  (interleaver_transition_busy),
    .interleaver_mem0_req         (interleaver_mem0_req),
    .interleaver_mem0_we          (interleaver_mem0_we),
    .interleaver_mem0_addr        (interleaver_mem0_addr),
    .interleaver_mem0_wdata       (interleaver_mem0_wdata),
    .interleaver_mem0_byte_en     (interleaver_mem0_byte_en),
    .interleaver_mem0_rdata       (interleaver_mem0_rdata),
    .interleaver_mem1_req         (interleaver_mem1_req),
    .interleaver_mem1_we          (interleaver_mem1_we),
    .interleaver_mem1_addr        (interleaver_mem1_addr),
    .interleaver_mem1_wdata       (interleaver_mem1_wdata),
    .interleaver_mem1_byte_en     (interleaver_mem1_byte_en),
    .interleaver_mem1_rdata       (interleaver_mem1_rdata),
    .interleaver_mem2_req         (interleaver_mem2_req),
    .interleaver_mem2_we          (interleaver_mem2_we),
    .interleaver_mem2_addr        (interleaver_mem2_addr),
    .interleaver_mem2_wdata       (interleaver_mem2_wdata),
    .interleaver_mem2_byte_en     (interleaver_mem2_byte_en),
    .interleaver_mem2_rdata       (interleaver_mem2_rdata),
    .interleaver_mem3_req         (interleaver_mem3_req),
    .interleaver_mem3_we          (interleaver_mem3_we),
    .interleaver_mem3_addr        (interleaver_mem3_addr),
    .interleaver_mem3_wdata       (interleaver_mem3_wdata),
    .interleaver_mem3_byte_en     (interleaver_mem3_byte_en),
    .interleaver_mem3_rdata       (interleaver_mem3_rdata)
  );

  tone_mapper u_tone_mapper (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clock_gate_test              (clock_gate_test),
    .strobe_pulse                 (strobe_pulse),
    .slot_last                    (slot_last),
    .tone_word                    (tone_word),
    .tone_valid                   (tone_valid),
    .line_data                    (line_data),
    .line_valid                   (line_valid),
    .line_ready                   (line_ready),
    .line_symbol_end              (line_symbol_end),
    .trigger_mapper               (trigger_mapper),
    .swap_next                    (swap_next),
    .pending_bytes                (pending_bytes),
    .table_mem0_req               (table_mem0_req),
    .table_mem0_we                (table_mem0_we),
    .table_mem0_addr              (table_mem0_addr),
    .table_mem0_wdata             (table_mem0_wdata),
    .table_mem0_byte_en           (table_mem0_byte_en),
    .table_mem0_rdata             (table_mem0_rdata),
    .table_mem1_req               (table_mem1_req),
    .table_mem1_we                (table_mem1_we),
    .table_mem1_addr              (table_mem1_addr),
    .table_mem1_wdata             (table_mem1_wdata),
    .table_mem1_byte_en           (table_mem1_byte_en),
    .table_mem1_rdata             (table_mem1_rdata),
    .table_req                    (table_req),
    .table_we                     (table_we),
    .table_bank                   (table_bank),
    .table_addr                   (table_addr),
    .table_wdata                  (table_wdata),
    .table_byte_en                (table_byte_en),
    .table_grant                  (table_grant),
    .table_rdata                  (table_rdata),
    .table_rdata_valid            (table_rdata_valid),
    .active_bank                  (active_bank),
    .table_active                 (table_active),
    .strobe_early                 (strobe_early),
    .strobe_missing               (strobe_missing),
    .underrun                     (underrun)
  );

  // rate adaptation and spi
  ra_ctrl u_ra_ctrl (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .clock_gate_test              (clock_gate_test),
    .scan_en                      (scan_en),
    .rx_data                      (rx_data),
    .rx_valid                     (rx_valid),
    .rx_first                     (rx_first),
    .tx_data                      (tx_data),
    .tx_load                      (tx_load),
    .strobe_pulse                 (strobe_pulse),
    .sync_pulse                   (sync_pulse),
    .sync_misplaced               (sync_misplaced),
    .trigger_framer               (trigger_framer),
    .trigger_interleaver          (trigger_interleaver),
    .trigger_mapper               (trigger_mapper),
    .swap_next                    (swap_next),
    .pending_n                    (pending_n),
    .pending_p                    (pending_p),
    .pending_r                    (pending_r),
    .pending_d                    (pending_d),
    .pending_dinv                 (pending_dinv),
    .pending_bytes                (pending_bytes),
    .pending_framing_change       (pending_framing_change),
    .pending_interleaver_change   (pending_interleaver_change),
    .table_req                    (table_req),
    .table_we                     (table_we),
    .table_bank                   (table_bank),
    .table_addr                   (table_addr),
    .table_wdata                  (table_wdata),
    .table_byte_en                (table_byte_en),
    .table_grant                  (table_grant),
    .table_rdata                  (table_rdata),
    .table_rdata_valid            (table_rdata_valid),
    .active_bank                  (active_bank),
    .table_active                 (table_active),
    .strobe_early                 (strobe_early),
    .strobe_missing               (strobe_missing),
    .underrun                     (underrun),
    .host_overflow                (host_overflow),
    .framer_transition_busy       (framer_transition_busy),
    .interleaver_transition_busy  (interleaver_transition_busy)
  );

  spi_slave u_spi_slave (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .test_mode                    (test_mode),
    .spi_sck                      (spi_sck),
    .spi_cs_n                     (spi_cs_n),
    .spi_mosi                     (spi_mosi),
    .spi_miso                     (spi_miso),
    .rx_data                      (rx_data),
    .rx_valid                     (rx_valid),
    .rx_first                     (rx_first),
    .tx_data                      (tx_data),
    .tx_load                      (tx_load)
  );

  // tap and memory self-test
  jtag_tap u_jtag_tap (
    .jtag_tck                     (jtag_tck),
    .jtag_tms                     (jtag_tms),
    .jtag_tdi                     (jtag_tdi),
    .jtag_trst_n                  (jtag_trst_n),
    .jtag_tdo                     (jtag_tdo),
    .mbist_start_toggle           (mbist_start_toggle),
    .mbist_abort_toggle           (mbist_abort_toggle),
    .tap_reset                    (tap_reset),
    .mbist_status                 (mbist_status)
  );

  mbist_ctrl #(
    .MBIST_ENGINES (MBIST_ENGINES)
  ) u_mbist_ctrl (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .mbist_start_toggle           (mbist_start_toggle),
    .mbist_abort_toggle           (mbist_abort_toggle),
    .tap_reset                    (tap_reset),
    .bist_sel                     (bist_sel),
    .mbist_run                    (mbist_run),
    .bist_clear                   (bist_clear),
    .bist_active                  (bist_active),
    .bist_men                     (bist_men),
    .bist_wen                     (bist_wen),
    .bist_ren                     (bist_ren),
    .bist_addr                    (bist_addr),
    .bist_pattern                 (bist_pattern),
    .bist_check                   (bist_check),
    .bist_fail                    (bist_fail),
    .mbist_status                 (mbist_status)
  );

  // memories, numbered as in the self-test status
  sram_512x32 u_fifo_bank0 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (fifo_mem0_req),
    .we                           (fifo_mem0_we),
    .addr                         (fifo_mem0_addr),
    .wdata                        (fifo_mem0_wdata),
    .byte_en                      (fifo_mem0_byte_en),
    .rdata                        (fifo_mem0_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[0]),
    .bist_men                     (bist_men[0]),
    .bist_wen                     (bist_wen[0]),
    .bist_ren                     (bist_ren[0]),
    .bist_addr                    (bist_addr[0][8:0]),
    .bist_pattern                 (bist_pattern[0]),
    .bist_check                   (bist_check[0]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[0])
  );

  sram_512x32 u_fifo_bank1 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (fifo_mem1_req),
    .we                           (fifo_mem1_we),
    .addr                         (fifo_mem1_addr),
    .wdata                        (fifo_mem1_wdata),
    .byte_en                      (fifo_mem1_byte_en),
    .rdata                        (fifo_mem1_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[1]),
    .bist_men                     (bist_men[1]),
    .bist_wen                     (bist_wen[1]),
    .bist_ren                     (bist_ren[1]),
    .bist_addr                    (bist_addr[1][8:0]),
    .bist_pattern                 (bist_pattern[1]),
    .bist_check                   (bist_check[1]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[1])
  );

  sram_256x32 u_rs_buffer0 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (rs_mem0_req),
    .we                           (rs_mem0_we),
    .addr                         (rs_mem0_addr),
    .wdata                        (rs_mem0_wdata),
    .rdata                        (rs_mem0_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[2]),
    .bist_men                     (bist_men[2]),
    .bist_wen                     (bist_wen[2]),
    .bist_ren                     (bist_ren[2]),
    .bist_addr                    (bist_addr[2][7:0]),
    .bist_pattern                 (bist_pattern[2]),
    .bist_check                   (bist_check[2]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[2])
  );

  sram_256x32 u_rs_buffer1 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (rs_mem1_req),
    .we                           (rs_mem1_we),
    .addr                         (rs_mem1_addr),
    .wdata                        (rs_mem1_wdata),
    .rdata                        (rs_mem1_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[3]),
    .bist_men                     (bist_men[3]),
    .bist_wen                     (bist_wen[3]),
    .bist_ren                     (bist_ren[3]),
    .bist_addr                    (bist_addr[3][7:0]),
    .bist_pattern                 (bist_pattern[3]),
    .bist_check                   (bist_check[3]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[3])
  );

  sram_1024x64 u_interleaver_bank0 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (interleaver_mem0_req),
    .we                           (interleaver_mem0_we),
    .addr                         (interleaver_mem0_addr),
    .wdata                        (interleaver_mem0_wdata),
    .byte_en                      (interleaver_mem0_byte_en),
    .rdata                        (interleaver_mem0_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[4]),
    .bist_men                     (bist_men[4]),
    .bist_wen                     (bist_wen[4]),
    .bist_ren                     (bist_ren[4]),
    .bist_addr                    (bist_addr[4][9:0]),
    .bist_pattern                 (bist_pattern[4]),
    .bist_check                   (bist_check[4]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[4])
  );

  sram_1024x64 u_interleaver_bank1 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (interleaver_mem1_req),
    .we                           (interleaver_mem1_we),
    .addr                         (interleaver_mem1_addr),
    .wdata                        (interleaver_mem1_wdata),
    .byte_en                      (interleaver_mem1_byte_en),
    .rdata                        (interleaver_mem1_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[5]),
    .bist_men                     (bist_men[5]),
    .bist_wen                     (bist_wen[5]),
    .bist_ren                     (bist_ren[5]),
    .bist_addr                    (bist_addr[5][9:0]),
    .bist_pattern                 (bist_pattern[5]),
    .bist_check                   (bist_check[5]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[5])
  );

  sram_1024x64 u_interleaver_bank2 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (interleaver_mem2_req),
    .we                           (interleaver_mem2_we),
    .addr                         (interleaver_mem2_addr),
    .wdata                        (interleaver_mem2_wdata),
    .byte_en                      (interleaver_mem2_byte_en),
    .rdata                        (interleaver_mem2_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[6]),
    .bist_men                     (bist_men[6]),
    .bist_wen                     (bist_wen[6]),
    .bist_ren                     (bist_ren[6]),
    .bist_addr                    (bist_addr[6][9:0]),
    .bist_pattern                 (bist_pattern[6]),
    .bist_check                   (bist_check[6]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[6])
  );

  sram_1024x64 u_interleaver_bank3 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (interleaver_mem3_req),
    .we                           (interleaver_mem3_we),
    .addr                         (interleaver_mem3_addr),
    .wdata                        (interleaver_mem3_wdata),
    .byte_en                      (interleaver_mem3_byte_en),
    .rdata                        (interleaver_mem3_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[7]),
    .bist_men                     (bist_men[7]),
    .bist_wen                     (bist_wen[7]),
    .bist_ren                     (bist_ren[7]),
    .bist_addr                    (bist_addr[7][9:0]),
    .bist_pattern                 (bist_pattern[7]),
    .bist_check                   (bist_check[7]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[7])
  );

  sram_1024x64 u_table_bank0 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (table_mem0_req),
    .we                           (table_mem0_we),
    .addr                         (table_mem0_addr),
    .wdata                        (table_mem0_wdata),
    .byte_en                      (table_mem0_byte_en),
    .rdata                        (table_mem0_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[8]),
    .bist_men                     (bist_men[8]),
    .bist_wen                     (bist_wen[8]),
    .bist_ren                     (bist_ren[8]),
    .bist_addr                    (bist_addr[8][9:0]),
    .bist_pattern                 (bist_pattern[8]),
    .bist_check                   (bist_check[8]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[8])
  );

  sram_1024x64 u_table_bank1 (
    .clk                          (clk),
    .rst_n                        (core_rst_n),
    .scan_en                      (scan_en),
    .req                          (table_mem1_req),
    .we                           (table_mem1_we),
    .addr                         (table_mem1_addr),
    .wdata                        (table_mem1_wdata),
    .byte_en                      (table_mem1_byte_en),
    .rdata                        (table_mem1_rdata),
    .bist_sel                     (bist_sel),
    .bist_active                  (bist_active[9]),
    .bist_men                     (bist_men[9]),
    .bist_wen                     (bist_wen[9]),
    .bist_ren                     (bist_ren[9]),
    .bist_addr                    (bist_addr[9][9:0]),
    .bist_pattern                 (bist_pattern[9]),
    .bist_check                   (bist_check[9]),
    .bist_clear                   (bist_clear),
    .bist_fail                    (bist_fail[9])
  );
endmodule
