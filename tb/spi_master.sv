`timescale 1ns/1ps

module spi_master (
  output logic spi_sck,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  typedef logic [7:0] byte_queue_t[$];

  real half_period = 50.0;
  real lead = 50.0;
  real board_delay = 20.0;
  logic miso_board = 1'b0;

  // transfers queue up and run in order in the process below
  byte_queue_t request_bytes[$];
  int          request_cut[$];
  real         request_gap[$];
  byte_queue_t reply_bytes[int];
  int          requested = 0;
  int          completed = 0;
  event        posted;
  event        done;

  initial begin
    spi_sck = 0;
    spi_cs_n = 1;
    spi_mosi = 0;
  end

  always @(spi_miso)
    miso_board <= #(board_delay) spi_miso;

  // mode 0, most significant bit first; a cut raises spi_cs_n after that many bits
  initial forever begin
    byte_queue_t tx;
    byte_queue_t rx;
    logic [7:0] shift;
    int cut_bits;
    int bit_count;
    bit cut;
    while (requested == completed)
      @(posted);
    tx = request_bytes.pop_front();
    cut_bits = request_cut.pop_front();
    bit_count = 0;
    cut = 0;
    rx = {};
    #($urandom_range(0, 99) / 10.0);
    spi_cs_n = 0;
    foreach (tx[i]) begin
      for (int b = 7; b >= 0; b--) begin
        if (bit_count == cut_bits) begin
          cut = 1;
          break;
        end
        spi_mosi = tx[i][b];
        #(bit_count == 0 ? lead : half_period);
        shift = {shift[6:0], miso_board};
        spi_sck = 1;
        #(half_period);
        spi_sck = 0;
        bit_count++;
      end
      if (cut)
        break;
      rx.push_back(shift);
    end
    #(half_period);
    spi_cs_n = 1;
    spi_mosi = 1'($urandom_range(0, 1));
    #(request_gap.pop_front());
    reply_bytes[completed + 1] = rx;
    completed++;
    -> done;
  end

  task automatic transfer(input byte_queue_t tx, output byte_queue_t rx, input int cut_bits = -1,
                          input real gap = 250.0);
    int ticket;
    request_bytes.push_back(tx);
    request_cut.push_back(cut_bits);
    request_gap.push_back(gap);
    requested++;
    ticket = requested;
    -> posted;
    while (completed < ticket)
      @(done);
    rx = reply_bytes[ticket];
    reply_bytes.delete(ticket);
  endtask

endmodule
