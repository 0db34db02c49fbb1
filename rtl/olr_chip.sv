module olr_chip (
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
  output wire  [31:0] dsp_data,
  output wire         dsp_valid,
  output wire         dsp_slot,
  output wire         host_ready,
  output wire         host_slot,
  output wire         spi_miso,
  output wire         jtag_tdo
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_dsp_strobe;
  logic        core_dsp_sync;
  logic [7:0]  core_host_data;
  logic        core_host_valid;
  logic        core_spi_sck;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_jtag_tck;
  logic        core_jtag_tms;
  logic        core_jtag_tdi;
  logic        core_jtag_trst_n;
  logic [31:0] core_dsp_data;
  logic        core_dsp_valid;
  logic        core_dsp_slot;
  logic        core_host_ready;
  logic        core_host_slot;
  logic        core_spi_miso;
  logic        core_jtag_tdo;

  // input pads
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadIn u_pad_dsp_strobe (
    .pad (dsp_strobe),
    .p2c (core_dsp_strobe)
  );

  sg13g2_IOPadIn u_pad_dsp_sync (
    .pad (dsp_sync),
    .p2c (core_dsp_sync)
  );

  // bus bits are written out so that pad names carry no escaped indices
  sg13g2_IOPadIn u_pad_host_data_0 (
    .pad (host_data[0]),
    .p2c (core_host_data[0])
  );

  sg13g2_IOPadIn u_pad_host_data_1 (
    .pad (host_data[1]),
    .p2c (core_host_data[1])
  );

  sg13g2_IOPadIn u_pad_host_data_2 (
    .pad (host_data[2]),
    .p2c (core_host_data[2])
  );

  sg13g2_IOPadIn u_pad_host_data_3 (
    .pad (host_data[3]),
    .p2c (core_host_data[3])
  );

  sg13g2_IOPadIn u_pad_host_data_4 (
    .pad (host_data[4]),
    .p2c (core_host_data[4])
  );

  sg13g2_IOPadIn u_pad_host_data_5 (
    .pad (host_data[5]),
    .p2c (core_host_data[5])
  );

  sg13g2_IOPadIn u_pad_host_data_6 (
    .pad (host_data[6]),
    .p2c (core_host_data[6])
  );

  sg13g2_IOPadIn u_pad_host_data_7 (
    .pad (host_data[7]),
    .p2c (core_host_data[7])
  );

  sg13g2_IOPadIn u_pad_host_valid (
    .pad (host_valid),
    .p2c (core_host_valid)
  );

  sg13g2_IOPadIn u_pad_spi_sck (
    .pad (spi_sck),
    .p2c (core_spi_sck)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (core_jtag_tck)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (core_jtag_tms)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (core_jtag_tdi)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (core_jtag_trst_n)
  );

  // output pads
  sg13g2_IOPadOut30mA u_pad_dsp_data_0 (
    .pad (dsp_data[0]),
    .c2p (core_dsp_data[0])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_1 (
    .pad (dsp_data[1]),
    .c2p (core_dsp_data[1])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_2 (
    .pad (dsp_data[2]),
    .c2p (core_dsp_data[2])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_3 (
    .pad (dsp_data[3]),
    .c2p (core_dsp_data[3])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_4 (
    .pad (dsp_data[4]),
    .c2p (core_dsp_data[4])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_5 (
    .pad (dsp_data[5]),
    .c2p (core_dsp_data[5])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_6 (
    .pad (dsp_data[6]),
    .c2p (core_dsp_data[6])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_7 (
    .pad (dsp_data[7]),
    .c2p (core_dsp_data[7])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_8 (
    .pad (dsp_data[8]),
    .c2p (core_dsp_data[8])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_9 (
    .pad (dsp_data[9]),
    .c2p (core_dsp_data[9])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_10 (
    .pad (dsp_data[10]),
    .c2p (core_dsp_data[10])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_11 (
    .pad (dsp_data[11]),
    .c2p (core_dsp_data[11])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_12 (
    .pad (dsp_data[12]),
    .c2p (core_dsp_data[12])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_13 (
    .pad (dsp_data[13]),
    .c2p (core_dsp_data[13])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_14 (
    .pad (dsp_data[14]),
    .c2p (core_dsp_data[14])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_15 (
    .pad (dsp_data[15]),
    .c2p (core_dsp_data[15])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_16 (
    .pad (dsp_data[16]),
    .c2p (core_dsp_data[16])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_17 (
    .pad (dsp_data[17]),
    .c2p (core_dsp_data[17])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_18 (
    .pad (dsp_data[18]),
    .c2p (core_dsp_data[18])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_19 (
    .pad (dsp_data[19]),
    .c2p (core_dsp_data[19])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_20 (
    .pad (dsp_data[20]),
    .c2p (core_dsp_data[20])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_21 (
    .pad (dsp_data[21]),
    .c2p (core_dsp_data[21])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_22 (
    .pad (dsp_data[22]),
    .c2p (core_dsp_data[22])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_23 (
    .pad (dsp_data[23]),
    .c2p (core_dsp_data[23])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_24 (
    .pad (dsp_data[24]),
    .c2p (core_dsp_data[24])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_25 (
    .pad (dsp_data[25]),
    .c2p (core_dsp_data[25])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_26 (
    .pad (dsp_data[26]),
    .c2p (core_dsp_data[26])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_27 (
    .pad (dsp_data[27]),
    .c2p (core_dsp_data[27])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_28 (
    .pad (dsp_data[28]),
    .c2p (core_dsp_data[28])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_29 (
    .pad (dsp_data[29]),
    .c2p (core_dsp_data[29])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_30 (
    .pad (dsp_data[30]),
    .c2p (core_dsp_data[30])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_data_31 (
    .pad (dsp_data[31]),
    .c2p (core_dsp_data[31])
  );

  sg13g2_IOPadOut30mA u_pad_dsp_valid (
    .pad (dsp_valid),
    .c2p (core_dsp_valid)
  );

  sg13g2_IOPadOut30mA u_pad_dsp_slot (
    .pad (dsp_slot),
    .c2p (core_dsp_slot)
  );

  sg13g2_IOPadOut30mA u_pad_host_ready (
    .pad (host_ready),
    .c2p (core_host_ready)
  );

  sg13g2_IOPadOut30mA u_pad_host_slot (
    .pad (host_slot),
    .c2p (core_host_slot)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (core_spi_miso)
  );

  sg13g2_IOPadOut30mA u_pad_jtag_tdo (
    .pad (jtag_tdo),
    .c2p (core_jtag_tdo)
  );

  // supply pads, joined to VDD, VSS, IOVDD and IOVSS by the layout's global connections
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e2 ();

  (* keep *) sg13g2_IOPadVss   u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n2 ();

  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_w0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w2 ();

  (* keep *) sg13g2_IOPadVss   u_pad_vss_s0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_s0 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s2 ();

  olr_core u_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (core_test_mode),
    .scan_en     (core_scan_en),
    .dsp_strobe  (core_dsp_strobe),
    .dsp_sync    (core_dsp_sync),
    .host_data   (core_host_data),
    .host_valid  (core_host_valid),
    .spi_sck     (core_spi_sck),
    .spi_cs_n    (core_spi_cs_n),
    .spi_mosi    (core_spi_mosi),
    .jtag_tck    (core_jtag_tck),
    .jtag_tms    (core_jtag_tms),
    .jtag_tdi    (core_jtag_tdi),
    .jtag_trst_n (core_jtag_trst_n),
    .dsp_data    (core_dsp_data),
    .dsp_valid   (core_dsp_valid),
    .dsp_slot    (core_dsp_slot),
    .host_ready  (core_host_ready),
    .host_slot   (core_host_slot),
    .spi_miso    (core_spi_miso),
    .jtag_tdo    (core_jtag_tdo)
  );

endmodule
