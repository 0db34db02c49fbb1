module spi_slave (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_first,
  input  logic [7:0] tx_data,
  input  logic       tx_load
);

  logic       select_sync;
  logic       spi_hold;
  logic       frame_rst_n;
  logic       link_rst_n;
  logic       select_rst_n;

  logic [2:0] bit_count;
  logic [6:0] shift_in;
  logic       first_done;
  logic       frame_bad;
  logic       sck_seen;
  logic       frame_start;

  logic [7:0] rx_byte;
  logic       rx_opcode;
  logic       rx_toggle;
  logic       rx_toggle_sync;
  logic       rx_seen;

  logic [7:0] tx_byte;
  logic       tx_toggle;
  logic       tx_toggle_sync;
  logic       tx_seen;
  logic [7:0] tx_hold;
  logic [6:0] shift_out;
  logic       miso_q;

  // spi reset hold
  sync_2ff u_select_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (select_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_hold <= 1'b1;
    end else if (select_sync) begin
      spi_hold <= 1'b0;
    end
  end

  // spi_sck domain resets
  // the handshake toggles and the byte register clear with the hold alone,
  // because a clear at every transfer end would look like a new byte to clk.
  // in test mode the core reset drives all three, so that a shift through
  // the hold register cannot reset the spi_sck flops
  assign frame_rst_n  = rst_n && (test_mode || !(spi_cs_n || spi_hold));
  assign link_rst_n   = rst_n && (test_mode || !spi_hold);
  assign select_rst_n = rst_n && (test_mode || !spi_cs_n);

  // edge seen while held
  // this flop ignores the hold. if the hold ends after an spi_sck edge of
  // the running transfer, the rest of that transfer is dropped, because its
  // bytes would be taken from the middle
  always_ff @(posedge spi_sck or negedge select_rst_n) begin
    if (!select_rst_n) begin
      sck_seen <= 1'b0;
    end else begin
      sck_seen <= 1'b1;
    end
  end

  // receive shift register
  assign frame_start = (bit_count == 3'd0) && !first_done;

  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count  <= 3'd0;
      shift_in   <= 7'd0;
      first_done <= 1'b0;
      frame_bad  <= 1'b0;
    end else begin
      bit_count <= bit_count + 3'd1;
      shift_in  <= {shift_in[5:0], spi_mosi};
      if (bit_count == 3'd7) begin
        first_done <= 1'b1;
      end
      if (frame_start && sck_seen) begin
        frame_bad <= 1'b1;
      end
    end
  end

  // byte handover
  always_ff @(posedge spi_sck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      rx_byte   <= 8'd0;
      rx_opcode <= 1'b0;
      rx_toggle <= 1'b0;
    end else if (bit_count == 3'd7 && !frame_bad) begin
      rx_byte   <= {shift_in, spi_mosi};
      rx_opcode <= !first_done;
      rx_toggle <= !rx_toggle;
    end
  end

  sync_2ff u_rx_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rx_toggle),
    .q     (rx_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_seen  <= 1'b0;
      rx_valid <= 1'b0;
      rx_data  <= 8'd0;
      rx_first <= 1'b0;
    end else begin
      rx_seen  <= rx_toggle_sync;
      rx_valid <= rx_toggle_sync != rx_seen;
      if (rx_toggle_sync != rx_seen) begin
        rx_data  <= rx_byte;
        rx_first <= rx_opcode;
      end
    end
  end

  // response byte into spi_sck
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_byte   <= 8'd0;
      tx_toggle <= 1'b0;
    end else if (tx_load) begin
      tx_byte   <= tx_data;
      tx_toggle <= !tx_toggle;
    end
  end

  sync_2ff u_tx_sync (
    .clk   (spi_sck),
    .rst_n (link_rst_n),
    .d     (tx_toggle),
    .q     (tx_toggle_sync)
  );

  always_ff @(posedge spi_sck or negedge link_rst_n) begin
    if (!link_rst_n) begin
      tx_seen <= 1'b0;
    end else begin
      tx_seen <= tx_toggle_sync;
    end
  end

  // a toggle that arrives during the opcode byte answers the last byte of
  // the previous transfer, so it is consumed without a load
  always_ff @(posedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      tx_hold <= 8'd0;
    end else if (tx_toggle_sync != tx_seen && first_done && !frame_bad) begin
      tx_hold <= tx_byte;
    end
  end

  // transmit shift register
  always_ff @(negedge spi_sck or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q    <= 1'b0;
      shift_out <= 7'd0;
    end else if (bit_count == 3'd0) begin
      miso_q    <= tx_hold[7];
      shift_out <= tx_hold[6:0];
    end else begin
      miso_q    <= shift_out[6];
      shift_out <= {shift_out[5:0], 1'b0};
    end
  end

  assign spi_miso = miso_q;

endmodule
