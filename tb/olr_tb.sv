`timescale 1ns/1ps

module olr_tb;
  import olr_tb_pkg::*;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 9.435;
  int parity = 0;
  bit slow_board = 0;
  bit narrow_window = 0;
  bit four_state;

  // board delays from the pins to the receivers
  real slot_delay;
  real data_delay;

  logic        clk = 0;
  logic        rst_n = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic        dsp_strobe;
  logic        dsp_sync;
  logic [7:0]  host_data;
  logic        host_valid;
  wire         spi_sck;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         jtag_tck;
  wire         jtag_tms;
  wire         jtag_tdi;
  wire         jtag_trst_n;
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

  spi_master u_spi (
    .spi_sck  (spi_sck),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  jtag_master u_jtag (
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo)
  );

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // board copies of the port outputs
  logic [31:0] dsp_data_board = '0;
  logic        dsp_valid_board = 1'b0;
  logic        dsp_slot_board = 1'b0;
  logic        host_ready_board = 1'b0;
  logic        host_slot_board = 1'b0;

  always @(dsp_data)
    dsp_data_board <= #(data_delay) dsp_data;

  always @(dsp_valid)
    dsp_valid_board <= #(data_delay) dsp_valid;

  always @(host_ready)
    host_ready_board <= #(data_delay) host_ready;

  always @(dsp_slot)
    dsp_slot_board <= #(slot_delay) dsp_slot;

  always @(host_slot)
    host_slot_board <= #(slot_delay) host_slot;

  // error reporting
  int error_count = 0;
  string first_error = "";

  function automatic void error(input string message);
    error_count++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (first_error == "")
      first_error = message;
  endfunction

  always @(error_count)
    if (error_count >= 12) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $finish;
    end

  function automatic void note(input string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  function automatic logic garbage();
    if (four_state && $urandom_range(0, 1))
      return 1'bx;
    return 1'($urandom_range(0, 1));
  endfunction

  function automatic logic [7:0] garbage_byte();
    if (four_state && $urandom_range(0, 1))
      return 8'hxx;
    return 8'($urandom_range(0, 255));
  endfunction

  // chip state as the bench expects it
  tone_table_t shadow_table;
  tone_table_t pending_table;
  tone_table_t active_table;
  tone_table_t burst_table;
  bit          shadow_known;
  int          shadow_r;
  int          shadow_d;
  int          swap_count;
  frame_set_t  active_set;
  frame_set_t  pending_set;
  bit          table_active;
  int          ctrl_state;
  int          swap_strobe;
  logic [7:0]  expected_errors;
  int          accepted_strobes;
  int          swaps_done;
  longint      line_planned;

  // epochs of the byte stream
  longint     epoch_first[$];
  longint     epoch_offset[$];
  frame_set_t epoch_set[$];

  // line and host records of the current reset segment
  logic [7:0] line_bytes[$];
  logic [7:0] host_sent[$];

  // slot tracking
  longint  edge_count = 0;
  realtime edge_time;
  realtime previous_edge_time;
  bit      reset_acted = 0;
  bit      locked = 0;
  longint  release_edge = -1;
  longint  boundary0;
  logic    slot_previous;
  longint  current_slot = -1;
  bit      lock_warned;
  event    slot_event;

  // dsp model
  int     strobe_period = 0;
  longint next_strobe_slot = -1;
  bit     sync_request = 0;
  bit     misplaced_request = 0;
  int     misplaced_lead = 2;
  bit     early_request = 0;
  int     early_gap = 0;
  bit     missing_request = 0;
  int     missing_gap = 9000;
  longint drive_slot_index = -1;
  bit     drive_strobe;
  bit     drive_sync;
  longint last_accepted_slot = -1;
  longint last_strobe_slot = -1;
  longint burst_launch_end = -1;
  bit     missing_noted;
  int     sync_captures = 0;

  // host model
  typedef enum int {HOST_IDLE, HOST_FULL, HOST_RANDOM} host_mode_t;
  host_mode_t host_mode = HOST_IDLE;
  int     host_rate = 50;
  int     host_probe_slots = 0;
  bit     host_force = 0;
  logic   ready_sampled;
  longint ready_sampled_slot = -1;
  int     ready_low_slots = 0;

  // receiver
  bit     burst_pending = 0;
  bit     burst_started = 0;
  bit     burst_queued = 0;
  longint queued_strobe_slot;
  longint burst_strobe_slot;
  longint burst_first_slot;
  longint burst_start_slot;
  int     burst_tone;
  int     burst_bits;
  int     burst_gaps;
  logic [7:0] bit_buffer;
  int     bit_count;
  int     bursts_done = 0;
  int     max_first_tone_cycles = 0;
  int     max_burst_cycles = 0;
  int     min_symbol_bits = 0;
  int     measured_symbols = 0;
  bit     measure_line = 0;

  // decoder statistics of the last decode
  int decoded_codewords;
  int idle_codewords;
  int partial_codewords;
  int full_codewords;
  int last_epoch_short;

  // per-edge work

  always @(posedge clk)
    bench_edge();

  task automatic bench_edge();
    longint since;
    edge_count++;
    edge_time = $realtime;

    if (!rst_n && edge_count > 1)
      reset_acted = 1;
    if (reset_acted && jtag_trst_n !== 1'bx &&
        $isunknown({dsp_data, dsp_valid, dsp_slot, host_ready, host_slot, spi_miso, jtag_tdo}))
      error("unknown output after reset");

    if (!rst_n) begin
      if (reset_acted && {dsp_data, dsp_valid, dsp_slot, host_ready, host_slot} !== '0)
        error("port outputs not 0 in reset");
      locked = 0;
      release_edge = -1;
      lock_warned = 0;
      dsp_strobe = garbage();
      dsp_sync = garbage();
      host_valid = garbage();
      host_data = garbage_byte();
      previous_edge_time = edge_time;
      return;
    end

    if (!locked) begin
      if (release_edge < 0)
        release_edge = edge_count;
      if ({dsp_valid_board, host_ready_board, dsp_data_board} !== '0 && edge_count - release_edge > 1)
        error("port outputs not 0 before the first slot");
      if (dsp_slot_board === 1'b1) begin
        locked = 1;
        boundary0 = edge_count - 1;
        slot_previous = 1;
        if (host_slot_board !== 1'b1)
          error("host_slot does not start with dsp_slot");
        if (edge_count - release_edge > 9)
          error($sformatf("first slot boundary %0d edges after reset", edge_count - release_edge - 1));
        current_slot = 0;
        drive_slot(0, previous_edge_time);
      end else if (edge_count - release_edge > 12 && !lock_warned) begin
        lock_warned = 1;
        error("no slot boundary after reset");
      end
      previous_edge_time = edge_time;
      return;
    end

    since = edge_count - boundary0;
    if ((dsp_slot_board !== slot_previous) != (since % 3 == 1))
      error($sformatf("dsp_slot moved off its slot boundary (edge %0d after boundary 0)", since - 1));
    if (host_slot_board !== dsp_slot_board)
      error("host_slot differs from dsp_slot");
    slot_previous = dsp_slot_board;

    if (since % 3 == 0) begin
      current_slot = since / 3;
      sample_slot(current_slot - 1);
      drive_slot(current_slot, edge_time);
      -> slot_event;
    end
    previous_edge_time = edge_time;
  endtask

  // outputs may move only at slot boundaries; the raw pins are compared at every falling edge
  logic [33:0] pins_previous;
  bit          pins_valid = 0;

  always @(negedge clk) begin
    logic [33:0] pins_now;
    pins_now = {dsp_data, dsp_valid, host_ready};
    if (!rst_n || !locked) begin
      pins_valid = rst_n;
      if (rst_n && locked == 0 && release_edge >= 0 && edge_count - release_edge > 1 && pins_now !== '0)
        error("port outputs moved before the first slot");
    end else if (pins_valid && pins_now !== pins_previous && (edge_count - boundary0) % 3 != 0)
      error($sformatf("port outputs moved at edge %0d after a boundary", (edge_count - boundary0) % 3));
    pins_previous = pins_now;
    pins_valid = rst_n;
  end

  always @(negedge rst_n)
    pins_valid = 0;

  // nothing is launched between the end of reset and the first slot
  always @(posedge rst_n) begin
    dsp_strobe = 0;
    dsp_sync = 0;
    host_valid = 0;
    host_data = 0;
  end

  // input drivers; a slot's value is valid from 14 ns after its boundary to 2 ns past the next one

  task automatic drive_slot(input longint slot, input realtime boundary_time);
    bit strobe = 0;
    bit sync = 0;
    bit valid = 0;
    bit permitted;
    logic [7:0] data;

    // dsp
    if (strobe_period > 0 && slot == next_strobe_slot) begin
      strobe = 1;
      sync = sync_request;
      sync_request = 0;
      next_strobe_slot = slot + (missing_request ? missing_gap : strobe_period);
      missing_request = 0;
    end else if (early_request && burst_started && slot > burst_start_slot + 200 && slot < burst_start_slot + 3000) begin
      strobe = 1;
      early_request = 0;
      if (early_gap > 0)
        next_strobe_slot = slot + early_gap;
      early_gap = 0;
    end else if (misplaced_request && slot == next_strobe_slot - misplaced_lead) begin
      sync = 1;
      misplaced_request = 0;
    end
    drive_slot_index = slot;
    drive_strobe = strobe;
    drive_sync = sync;

    // host
    permitted = ready_sampled_slot == slot - 1 && ready_sampled === 1'b1;
    data = 8'($urandom_range(0, 255));
    case (host_mode)
      HOST_FULL:   valid = permitted;
      HOST_RANDOM: valid = permitted && $urandom_range(0, 99) < host_rate;
      default:     valid = 0;
    endcase
    if (slot < host_probe_slots) begin
      valid = 1;
      expected_errors[ERR_HOST_OVERFLOW] = 1;
    end else if (host_force && !permitted && slot > 0) begin
      valid = 1;
      host_force = 0;
      expected_errors[ERR_HOST_OVERFLOW] = 1;
    end else if (valid)
      host_sent.push_back(data);

    fork
      drive_window(boundary_time, strobe, sync, valid, data);
    join_none
  endtask

  task automatic drive_window(input realtime boundary_time, input bit strobe, input bit sync, input bit valid,
                              input logic [7:0] data);
    realtime valid_at;
    valid_at = narrow_window ? 3.0 * period_ns - 2.5 : 14.0;
    if ($realtime < boundary_time + 2.0)
      #(boundary_time + 2.0 - $realtime);
    if (!rst_n)
      return;
    dsp_strobe = garbage();
    dsp_sync = garbage();
    host_valid = garbage();
    host_data = garbage_byte();
    #(boundary_time + valid_at - $realtime);
    if (!rst_n)
      return;
    dsp_strobe = strobe;
    dsp_sync = sync;
    host_valid = valid;
    host_data = valid ? data : garbage_byte();
  endtask

  // receiver: outputs of slot k are taken at boundary k + 1, as is the chip's capture of slot k

  // a strobe in the slot 8,834 after the last one, accepted or ignored, is already missing
  task automatic sample_slot(input longint slot);
    receive_word(slot, dsp_valid_board, dsp_data_board);
    if (last_strobe_slot >= 0 && slot - last_strobe_slot > STROBE_GAP_SLOTS && !missing_noted) begin
      missing_noted = 1;
      expected_errors[ERR_STROBE_MISSING] = 1;
    end
    capture(slot);
    ready_sampled = host_ready_board;
    ready_sampled_slot = slot;
    if (slot == 0 && ready_sampled !== 1'b0)
      error("host_ready high in the first slot after reset");
    if (ready_sampled === 1'b0 && slot > 0)
      ready_low_slots++;
  endtask

  task automatic capture(input longint slot);
    bit was_armed;
    if (drive_slot_index != slot)
      return;
    if (drive_sync && !drive_strobe) begin
      expected_errors[ERR_SYNC_MISPLACED] = 1;
      return;
    end
    if (!drive_strobe)
      return;
    last_strobe_slot = slot;
    missing_noted = 0;
    if (slot + 1 < burst_launch_end) begin
      expected_errors[ERR_STROBE_EARLY] = 1;
      return;
    end

    last_accepted_slot = slot;
    accepted_strobes++;
    was_armed = ctrl_state == STATE_ARMED;
    if (drive_sync) begin
      sync_captures++;
      if (ctrl_state == STATE_READY) begin
        ctrl_state = STATE_ARMED;
        swap_strobe = accepted_strobes + (swap_count == 0 ? 1 : swap_count);
      end else
        expected_errors[ERR_SYNC_IGNORED] = 1;
    end
    if (was_armed && accepted_strobes == swap_strobe)
      apply_swap();

    if (table_active) begin
      // a strobe captured where the last tone word launches starts its burst after that word
      if (burst_started && burst_tone == TONES - 1 && !burst_queued) begin
        burst_queued = 1;
        queued_strobe_slot = slot;
      end else begin
        if (burst_pending || burst_started)
          error("strobe accepted while the last burst is still expected");
        start_burst(slot);
      end
      burst_launch_end = slot + 1 + FIRST_TONE_SLOTS + BURST_SLOTS - 1;
      line_planned += active_set.L / 8;
    end
  endtask

  task automatic start_burst(input longint strobe_slot);
    burst_pending = 1;
    burst_started = 0;
    burst_strobe_slot = strobe_slot;
    burst_first_slot = strobe_slot + 1 + FIRST_TONE_SLOTS;
    burst_tone = 0;
    burst_bits = 0;
    burst_gaps = 0;
    burst_table = active_table;
  endtask

  task automatic apply_swap();
    longint need;
    longint codewords;
    longint cut;
    longint offset;
    frame_set_t old_set;
    int last;
    last = epoch_first.size() - 1;
    old_set = epoch_set[last];
    if (framing_differs(pending_set, active_set)) begin
      need = line_planned + CUT_SLOTS - epoch_offset[last] - epoch_first[last];
      codewords = need <= 0 ? 0 : (need + old_set.N - 1) / old_set.N;
      cut = epoch_first[last] + codewords * old_set.N;
      offset = epoch_offset[last];
      if (pending_set.N != old_set.N || pending_set.D != old_set.D)
        offset += (old_set.D - 1) * (old_set.N - 1);
      epoch_first.push_back(cut);
      epoch_offset.push_back(offset);
      epoch_set.push_back(pending_set);
      note($sformatf("swap at line slot %0d: epoch from byte %0d, offset %0d, N %0d P %0d R %0d D %0d",
                     line_planned, cut, offset, pending_set.N, pending_set.P, pending_set.R, pending_set.D));
    end else
      note($sformatf("swap at line slot %0d: table only", line_planned));
    active_set = pending_set;
    active_table = pending_table;
    table_active = 1;
    swaps_done++;
    ctrl_state = STATE_COPY;
  endtask

  task automatic receive_word(input longint slot, input logic valid, input logic [31:0] data);
    if (burst_pending && !burst_started) begin
      if (valid === 1'b1) begin
        if (slot != burst_first_slot)
          error($sformatf("tone 0 launched %0d cycles after the capture edge", 3 * (slot - burst_strobe_slot - 1)));
        burst_started = 1;
        burst_start_slot = slot;
        max_first_tone_cycles = max(max_first_tone_cycles, int'(3 * (slot - burst_strobe_slot - 1)));
      end else if (slot > burst_first_slot + 2) begin
        error("no tone words after an accepted strobe");
        burst_pending = 0;
        return;
      end
    end

    if (!burst_started) begin
      if (valid !== 1'b0 || data !== '0)
        error($sformatf("dsp port active outside a burst (valid %b data %h)", valid, data));
      return;
    end

    if (valid !== 1'b1) begin
      burst_gaps++;
      if (burst_gaps == 1)
        error($sformatf("gap in the tone burst at tone %0d", burst_tone));
      if (data !== '0)
        error("dsp_data not 0 with dsp_valid low");
      if (burst_gaps > 16) begin
        burst_pending = 0;
        burst_started = 0;
      end
      return;
    end
    check_word(burst_tone, data);
    burst_tone++;
    if (burst_tone == TONES) begin
      burst_pending = 0;
      burst_started = 0;
      bursts_done++;
      max_burst_cycles = max(max_burst_cycles, int'(3 * (slot + 1 - burst_start_slot)));
      if (bit_count != 0)
        error("symbol does not end on a byte");
      if (measure_line) begin
        measured_symbols++;
        min_symbol_bits = measured_symbols == 1 ? burst_bits : min(min_symbol_bits, burst_bits);
      end
      if (burst_queued) begin
        burst_queued = 0;
        start_burst(queued_strobe_slot);
      end
    end
  endtask

  function automatic int max(input int a, input int b);
    return a > b ? a : b;
  endfunction

  function automatic int min(input int a, input int b);
    return a < b ? a : b;
  endfunction

  task automatic check_word(input int tone, input logic [31:0] word);
    logic [15:0] expected;
    int load;
    expected = burst_table[tone];
    load = expected[15:12];
    if (word[31] !== (tone == 0))
      error($sformatf("tone %0d: first-tone flag %b", tone, word[31]));
    if (word[30:15] !== expected)
      error($sformatf("tone %0d: load and gain %h, table holds %h", tone, word[30:15], expected));
    if ((word[14:0] >> load) != 0 || $isunknown(word))
      error($sformatf("tone %0d: constellation bits %h above load %0d", tone, word[14:0], load));
    for (int i = 0; i < load; i++) begin
      bit_buffer[bit_count] = word[i];
      bit_count++;
      if (bit_count == 8) begin
        line_bytes.push_back(bit_buffer);
        bit_count = 0;
      end
    end
    burst_bits += load;
  endtask

  // line slot of stream byte n in the epoch that starts at byte first
  function automatic longint line_slot(input longint n, input longint first, input longint offset, input frame_set_t set);
    return n + offset + longint'(set.D - 1) * ((n - first) % set.N);
  endfunction

  // deinterleave the line, check every codeword and compare the payload with what the host sent
  function automatic int decode(input bit report);
    longint total;
    bit used[];
    int epoch;
    longint first;
    longint n;
    longint offset;
    longint slot;
    int codeword_count;
    int delivered;
    bit in_order;
    bit complete;
    bit payload_ok;
    frame_set_t set;
    logic [7:0] codeword[$];
    int count;

    total = line_bytes.size();
    used = new[total];
    epoch = 0;
    n = 0;
    codeword_count = 0;
    delivered = 0;
    in_order = 1;
    payload_ok = 1;
    decoded_codewords = 0;
    idle_codewords = 0;
    partial_codewords = 0;
    full_codewords = 0;
    last_epoch_short = 0;

    forever begin
      if (epoch + 1 < epoch_first.size() && n >= epoch_first[epoch + 1]) begin
        if (n != epoch_first[epoch + 1] && report)
          error("framing cut inside a codeword");
        epoch++;
      end
      set = epoch_set[epoch];
      first = epoch_first[epoch];
      offset = epoch_offset[epoch];
      if (n + offset >= total)
        break;

      codeword = {};
      complete = 1;
      for (int j = 0; j < set.N; j++) begin
        slot = line_slot(n + j, first, offset, set);
        if (slot < total) begin
          if (used[slot] && report)
            error($sformatf("line slot %0d carries two bytes", slot));
          used[slot] = 1;
          codeword.push_back(line_bytes[slot]);
        end else
          complete = 0;
      end

      if (complete && in_order) begin
        decoded_codewords++;
        if (codeword[0] !== {set.tag, 7'(codeword_count)} && report)
          error($sformatf("codeword %0d: OH0 %h, expected tag %0d count %0d", codeword_count, codeword[0],
                          set.tag, codeword_count % 128));
        if (set.R > 0 && !syndromes_zero(codeword, set.R) && report)
          error($sformatf("codeword %0d (epoch %0d, N %0d R %0d): syndromes not zero", codeword_count,
                          epoch, set.N, set.R));
        count = codeword[1];
        if (count > set.P) begin
          if (report)
            error($sformatf("codeword %0d: OH1 %0d above P %0d", codeword_count, count, set.P));
          count = set.P;
        end
        if (count == 0)
          idle_codewords++;
        else if (count < set.P)
          partial_codewords++;
        else
          full_codewords++;
        if (epoch == epoch_first.size() - 1 && epoch > 0 && count < set.P)
          last_epoch_short++;
        for (int i = 0; i < count; i++) begin
          if (!payload_ok)
            break;
          if (delivered >= host_sent.size()) begin
            if (report)
              error($sformatf("codeword %0d carries a payload byte that the host never sent", codeword_count));
            payload_ok = 0;
          end else if (codeword[2 + i] !== host_sent[delivered]) begin
            if (report)
              error($sformatf("payload byte %0d is %h, host sent %h", delivered, codeword[2 + i],
                              host_sent[delivered]));
            payload_ok = 0;
          end else
            delivered++;
        end
        for (int i = count + 2; i < set.P + 2; i++)
          if (codeword[i] !== 8'h00) begin
            if (report)
              error($sformatf("codeword %0d: idle byte %0d is %h", codeword_count, i, codeword[i]));
            break;
          end
      end else
        in_order = 0;
      n += set.N;
      codeword_count++;
    end

    if (report)
      for (longint t = 0; t < total; t++)
        if (!used[t] && line_bytes[t] !== 8'h00) begin
          error($sformatf("idle line slot %0d carries %h", t, line_bytes[t]));
          break;
        end
    return delivered;
  endfunction

  // reset segments

  task automatic clear_model();
    line_bytes = {};
    host_sent = {};
    epoch_first = {0};
    epoch_offset = {0};
    epoch_set = {default_set()};
    active_set = default_set();
    table_active = 0;
    ctrl_state = STATE_IDLE;
    shadow_known = 0;
    shadow_r = 0;
    shadow_d = 1;
    swap_count = 1;
    expected_errors = '0;
    accepted_strobes = 0;
    swaps_done = 0;
    line_planned = 0;
    last_accepted_slot = -1;
    last_strobe_slot = -1;
    burst_launch_end = -1;
    burst_pending = 0;
    burst_started = 0;
    burst_queued = 0;
    bit_count = 0;
    sync_request = 0;
    misplaced_request = 0;
    early_request = 0;
    early_gap = 0;
    missing_request = 0;
    host_force = 0;
    ready_sampled_slot = -1;
    drive_slot_index = -1;
    next_strobe_slot = 16;
  endtask

  task automatic close_segment();
    int delivered;
    delivered = decode(1);
    note($sformatf("segment closed: %0d line bytes, %0d codewords, payload %0d of %0d bytes delivered",
                   line_bytes.size(), decoded_codewords, delivered, host_sent.size()));
  endtask

  // rst_n low at an arbitrary time; outputs must fall at once
  task automatic exec_core_reset(input real low_ns, input bit check_segment = 1);
    rst_n = 0;
    if (check_segment)
      close_segment();
    clear_model();
    #1;
    if ({dsp_data, dsp_valid, dsp_slot, host_ready, host_slot} !== '0)
      error("port outputs not 0 at once in reset");
    #(low_ns - 1.0);
    rst_n = 1;
  endtask

  task automatic wait_locked();
    while (!locked || current_slot < 2)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_bursts(input int count);
    int target;
    target = bursts_done + count;
    while (bursts_done < target)
      @(slot_event);
  endtask

  // spi commands

  task automatic spi_send(input logic [7:0] tx[$], input int cut_bits = -1, input real gap = -1.0);
    logic [7:0] rx[$];
    u_spi.transfer(tx, rx, cut_bits, gap < 0 ? 250.0 : gap);
    foreach (rx[i])
      if (rx[i] !== 8'h00) begin
        error($sformatf("spi_miso gave %h during a command byte", rx[i]));
        break;
      end
  endtask

  task automatic exec_read_regs(input int address, input int count, output logic [7:0] regs[$]);
    logic [7:0] tx[$];
    logic [7:0] rx[$];
    tx = {OP_READ, 8'(address), 8'h00};
    repeat (count)
      tx.push_back(8'($urandom_range(0, 255)));
    u_spi.transfer(tx, rx);
    for (int i = 0; i < 3; i++)
      if (rx[i] !== 8'h00)
        error($sformatf("spi_miso gave %h during the READ header", rx[i]));
    regs = rx[3:$];
    foreach (regs[i])
      if ($isunknown(regs[i]))
        error($sformatf("register %h reads unknown", address + i));
  endtask

  task automatic exec_read_reg(input int address, output logic [7:0] value);
    logic [7:0] regs[$];
    exec_read_regs(address, 1, regs);
    value = regs[0];
  endtask

  task automatic exec_write_param(input int register, input int value);
    spi_send({OP_WRITE_PARAM, 8'(register), 8'(value)});
    case (register)
      0: shadow_r = value;
      1: shadow_d = value;
      2: swap_count = value;
      default: ;
    endcase
  endtask

  task automatic exec_write_shadow(input int tone, input logic [15:0] entries[$], input bit refused = 0);
    logic [7:0] tx[$];
    tx = {OP_WRITE_SHADOW, 8'(tone >> 8), 8'(tone)};
    foreach (entries[i]) begin
      tx.push_back(entries[i][15:8]);
      tx.push_back(entries[i][7:0]);
    end
    spi_send(tx);
    if (refused)
      expected_errors[ERR_WRITE_REFUSED] = 1;
    else
      foreach (entries[i])
        shadow_table[(tone + i) % TONES] = entries[i];
  endtask

  // a fill locks the table for at most 4,200 cycles
  task automatic exec_fill(input int tone, input int count, input int load, input int gain, input bit wait_done = 1);
    int last = count - 1;
    logic [15:0] value;
    value = entry(load, gain);
    spi_send({OP_FILL, 8'(tone >> 8), 8'(tone), 8'(last >> 8), 8'(last), value[15:8], value[7:0]});
    for (int i = 0; i < count; i++)
      shadow_table[(tone + i) % TONES] = entry(load, gain);
    if (count == TONES)
      shadow_known = 1;
    if (wait_done)
      exec_wait_unlocked(4200);
  endtask

  task automatic exec_wait_unlocked(input int limit_cycles);
    logic [7:0] state;
    realtime start;
    start = $realtime;
    do begin
      exec_read_reg(REG_STATE, state);
      if ($realtime - start > (limit_cycles + 800) * period_ns) begin
        error($sformatf("shadow table still locked after %0d cycles", limit_cycles));
        break;
      end
    end while (state[3]);
  endtask

  task automatic exec_expect_state(input int state_value, input bit lock_value, input string where);
    logic [7:0] state;
    exec_read_reg(REG_STATE, state);
    if (state[2:0] !== 3'(state_value) || state[3] !== lock_value)
      error($sformatf("%s: STATE %h, expected state %0d locked %0d", where, state, state_value, lock_value));
  endtask

  task automatic exec_check_errors(input string where);
    logic [7:0] errors;
    exec_read_reg(REG_ERRORS, errors);
    if (errors !== expected_errors)
      error($sformatf("%s: ERRORS %b, expected %b", where, errors, expected_errors));
  endtask

  task automatic exec_clear_errors();
    spi_send({OP_CLEAR});
    expected_errors = '0;
  endtask

  task automatic exec_check_set(input int address, input frame_set_t set, input bit with_table, input string where);
    logic [7:0] regs[$];
    exec_read_regs(address, 8, regs);
    if ((with_table && {regs[0], regs[1]} !== set.L) || (with_table && regs[6] !== set.M) ||
        regs[2] !== set.N || regs[3] !== set.P || regs[4] !== set.R || regs[5] !== set.D ||
        regs[7][0] !== set.tag)
      error($sformatf("%s: set L %0d N %0d P %0d R %0d D %0d M %0d tag %0d, expected L %0d N %0d P %0d R %0d D %0d M %0d tag %0d",
                      where, {regs[0], regs[1]}, regs[2], regs[3], regs[4], regs[5], regs[6], regs[7][0],
                      set.L, set.N, set.P, set.R, set.D, set.M, set.tag));
  endtask

  // counters are read away from strobes, so that none moves during the read
  task automatic exec_check_counters(input string where);
    logic [7:0] regs[$];
    if (strobe_period > 0)
      while (last_accepted_slot < 0 || current_slot - last_accepted_slot <= 20 ||
             current_slot - last_accepted_slot >= 3000)
        @(slot_event);
    exec_read_regs(REG_SYMBOLS, 5, regs);
    if (regs[0] !== 8'(accepted_strobes))
      error($sformatf("%s: SYMBOLS %0d, expected %0d", where, regs[0], accepted_strobes % 256));
    if (regs[2] !== 8'(shadow_r) || regs[3] !== 8'(shadow_d))
      error($sformatf("%s: SHADOW_R %0d SHADOW_D %0d, expected %0d and %0d", where, regs[2], regs[3],
                      shadow_r, shadow_d));
    if (regs[4] !== 8'(swaps_done))
      error($sformatf("%s: SWAPS %0d, expected %0d", where, regs[4], swaps_done % 256));
  endtask

  // idle, unlocked and no framing transition
  task automatic exec_wait_quiet(input int limit_cycles = 400000);
    logic [7:0] state;
    realtime start;
    start = $realtime;
    forever begin
      exec_read_reg(REG_STATE, state);
      if (state[2:0] == 0 && !state[3] && !state[4])
        break;
      if ($realtime - start > limit_cycles * period_ns) begin
        error($sformatf("controller not idle after %0d cycles (STATE %h)", limit_cycles, state));
        break;
      end
    end
    ctrl_state = STATE_IDLE;
  endtask

  // request, wait for the check and compare the verdict with the bench's own derivation
  task automatic exec_request(input int kind, input int expected_reason = -1, output int reason);
    frame_set_t derived;
    logic [7:0] state;
    logic [7:0] reject;
    realtime start;
    reason = check_table(shadow_table, kind, active_set, shadow_r, shadow_d, derived);
    if (expected_reason >= 0 && reason != expected_reason)
      error($sformatf("bench derivation gives reason %0d, the run expects %0d", reason, expected_reason));
    spi_send({OP_REQUEST, 8'(kind)});
    ctrl_state = STATE_CHECK;
    start = $realtime;
    do begin
      exec_read_reg(REG_STATE, state);
      if ($realtime - start > 20000 * period_ns) begin
        error("table check does not end");
        break;
      end
    end while (state[2:0] == STATE_CHECK);
    exec_read_reg(REG_REJECT, reject);
    if (reason != 0) begin
      if (state[2:0] !== 3'(STATE_IDLE) || state[3] !== 1'b0)
        error($sformatf("rejected table (reason %0d) leaves STATE %h", reason, state));
      if (reject !== {1'b1, 3'b000, 4'(reason)})
        error($sformatf("REJECT %h, expected reason %0d", reject, reason));
      ctrl_state = STATE_IDLE;
    end else begin
      if (state[2:0] !== 3'(STATE_READY) || state[3] !== 1'b1)
        error($sformatf("passed table leaves STATE %h", state));
      if (reject !== 8'h00)
        error($sformatf("REJECT %h after a passed check", reject));
      exec_check_set(REG_CHECKED_SET, derived, 1, "checked set");
      exec_check_set(REG_ACTIVE_SET, active_set, 1, "active set while ready");
      pending_table = shadow_table;
      pending_set = derived;
      ctrl_state = STATE_READY;
    end
  endtask

  // returns once the chip has captured the flagged strobe
  task automatic arm();
    int target;
    target = sync_captures + 1;
    sync_request = 1;
    while (sync_captures < target)
      @(slot_event);
  endtask

  // a complete swap from a quiet controller
  task automatic exec_swap(input int kind, input int count = 1);
    int reason;
    int target;
    exec_wait_quiet();
    if (count != swap_count)
      exec_write_param(2, count);
    exec_request(kind, 0, reason);
    if (reason != 0)
      return;
    target = swaps_done + 1;
    arm();
    while (swaps_done < target)
      @(slot_event);
  endtask

  // bank_before -1: no bank known before the swap, as at an activation
  task automatic exec_after_swap_checks(input int bank_before, input string where);
    logic [7:0] state;
    exec_check_set(REG_ACTIVE_SET, active_set, 1, where);
    exec_read_reg(REG_STATE, state);
    if (state[5] !== 1'b1 || (bank_before >= 0 && int'(state[6]) == bank_before))
      error($sformatf("%s: STATE %h after a swap", where, state));
  endtask

  task automatic exec_active_bank(output logic bank);
    logic [7:0] state;
    exec_read_reg(REG_STATE, state);
    bank = state[6];
  endtask

  // end of a run

  task automatic exec_drain(input int max_bursts);
    int delivered;
    host_mode = HOST_IDLE;
    for (int i = 0; i < max_bursts; i++) begin
      wait_bursts(1);
      delivered = decode(0);
      if (delivered == host_sent.size())
        return;
    end
    error($sformatf("only %0d of %0d payload bytes delivered after %0d symbols", delivered, host_sent.size(),
                    max_bursts));
  endtask

  task automatic exec_finish_run(input bit expect_all);
    int delivered;
    exec_check_errors("end of run");
    exec_check_counters("end of run");
    delivered = decode(1);
    note($sformatf("%0d line bytes, %0d codewords (%0d idle, %0d partial, %0d full), payload %0d of %0d bytes",
                   line_bytes.size(), decoded_codewords, idle_codewords, partial_codewords, full_codewords,
                   delivered, host_sent.size()));
    if (expect_all && delivered != host_sent.size())
      error("payload not delivered in full");
    if (u_jtag.tdo_faults != 0)
      error($sformatf("jtag_tdo not 0 outside the shift states %0d times", u_jtag.tdo_faults));
    if (bursts_done > 0) begin
      $display("FIGURE first_tone_cycles %0d", max_first_tone_cycles);
      $display("FIGURE tone_burst_cycles %0d", max_burst_cycles);
    end
    $display("FIGURE cycles %0d", edge_count);
  endtask

  // bench actions run one at a time in the process below, so that each body is compiled once

  typedef enum int {
    DO_READ, DO_WRITE_PARAM, DO_WRITE_SHADOW, DO_FILL, DO_WAIT_UNLOCKED, DO_EXPECT_STATE, DO_CHECK_ERRORS,
    DO_CLEAR_ERRORS, DO_CHECK_SET, DO_CHECK_COUNTERS, DO_WAIT_QUIET, DO_REQUEST, DO_SWAP, DO_AFTER_SWAP,
    DO_ACTIVE_BANK, DO_DRAIN, DO_FINISH, DO_CORE_RESET, DO_DECODE
  } action_t;

  action_t     action;
  int          action_arg[4];
  real         action_time;
  string       action_text;
  logic [15:0] action_entries[$];
  frame_set_t  action_set;
  int          action_result;
  logic [7:0]  action_bytes[$];
  int          actions_requested = 0;
  int          actions_completed = 0;
  event        action_posted;
  event        action_done;

  task automatic claim(input action_t what);
    while (actions_requested != actions_completed)
      @(action_done);
    action = what;
  endtask

  task automatic perform();
    int ticket;
    actions_requested++;
    ticket = actions_requested;
    -> action_posted;
    while (actions_completed < ticket)
      @(action_done);
  endtask

  initial forever begin
    logic value;
    while (actions_requested == actions_completed)
      @(action_posted);
    case (action)
      DO_READ:           exec_read_regs(action_arg[0], action_arg[1], action_bytes);
      DO_WRITE_PARAM:    exec_write_param(action_arg[0], action_arg[1]);
      DO_WRITE_SHADOW:   exec_write_shadow(action_arg[0], action_entries, action_arg[1]);
      DO_FILL:           exec_fill(action_arg[0], action_arg[1], action_arg[2], action_arg[3], action_time > 0);
      DO_WAIT_UNLOCKED:  exec_wait_unlocked(action_arg[0]);
      DO_EXPECT_STATE:   exec_expect_state(action_arg[0], action_arg[1], action_text);
      DO_CHECK_ERRORS:   exec_check_errors(action_text);
      DO_CLEAR_ERRORS:   exec_clear_errors();
      DO_CHECK_SET:      exec_check_set(action_arg[0], action_set, action_arg[1], action_text);
      DO_CHECK_COUNTERS: exec_check_counters(action_text);
      DO_WAIT_QUIET:     exec_wait_quiet(action_arg[0]);
      DO_REQUEST:        exec_request(action_arg[0], action_arg[1], action_result);
      DO_SWAP:           exec_swap(action_arg[0], action_arg[1]);
      DO_AFTER_SWAP:     exec_after_swap_checks(action_arg[0], action_text);
      DO_ACTIVE_BANK: begin
        exec_active_bank(value);
        action_result = value;
      end
      DO_DRAIN:          exec_drain(action_arg[0]);
      DO_FINISH:         exec_finish_run(action_arg[0]);
      DO_CORE_RESET:     exec_core_reset(action_time, action_arg[0]);
      DO_DECODE:         action_result = decode(0);
      default:           error("unknown bench action");
    endcase
    actions_completed++;
    -> action_done;
  end

  task automatic read_regs(input int address, input int count, output logic [7:0] regs[$]);
    claim(DO_READ);
    action_arg[0] = address;
    action_arg[1] = count;
    perform();
    regs = action_bytes;
  endtask

  task automatic read_reg(input int address, output logic [7:0] value);
    logic [7:0] regs[$];
    read_regs(address, 1, regs);
    value = regs[0];
  endtask

  task automatic write_param(input int register, input int value);
    claim(DO_WRITE_PARAM);
    action_arg[0] = register;
    action_arg[1] = value;
    perform();
  endtask

  task automatic write_shadow(input int tone, input logic [15:0] entries[$], input bit refused = 0);
    claim(DO_WRITE_SHADOW);
    action_arg[0] = tone;
    action_arg[1] = refused;
    action_entries = entries;
    perform();
  endtask

  task automatic fill(input int tone, input int count, input int load, input int gain, input bit wait_done = 1);
    claim(DO_FILL);
    action_arg = '{tone, count, load, gain};
    action_time = wait_done;
    perform();
  endtask

  task automatic wait_unlocked(input int limit_cycles);
    claim(DO_WAIT_UNLOCKED);
    action_arg[0] = limit_cycles;
    perform();
  endtask

  task automatic expect_state(input int state_value, input bit lock_value, input string where);
    claim(DO_EXPECT_STATE);
    action_arg[0] = state_value;
    action_arg[1] = lock_value;
    action_text = where;
    perform();
  endtask

  task automatic check_errors(input string where);
    claim(DO_CHECK_ERRORS);
    action_text = where;
    perform();
  endtask

  task automatic clear_errors();
    claim(DO_CLEAR_ERRORS);
    perform();
  endtask

  task automatic check_set(input int address, input frame_set_t set, input bit with_table, input string where);
    claim(DO_CHECK_SET);
    action_arg[0] = address;
    action_arg[1] = with_table;
    action_set = set;
    action_text = where;
    perform();
  endtask

  task automatic check_counters(input string where);
    claim(DO_CHECK_COUNTERS);
    action_text = where;
    perform();
  endtask

  task automatic wait_quiet(input int limit_cycles = 400000);
    claim(DO_WAIT_QUIET);
    action_arg[0] = limit_cycles;
    perform();
  endtask

  task automatic request(input int kind, input int expected_reason, output int reason);
    claim(DO_REQUEST);
    action_arg[0] = kind;
    action_arg[1] = expected_reason;
    perform();
    reason = action_result;
  endtask

  task automatic swap(input int kind, input int count = 1);
    claim(DO_SWAP);
    action_arg[0] = kind;
    action_arg[1] = count;
    perform();
  endtask

  task automatic after_swap_checks(input int bank_before, input string where);
    claim(DO_AFTER_SWAP);
    action_arg[0] = bank_before;
    action_text = where;
    perform();
  endtask

  task automatic active_bank(output logic bank);
    claim(DO_ACTIVE_BANK);
    perform();
    bank = action_result[0];
  endtask

  task automatic drain(input int max_bursts);
    claim(DO_DRAIN);
    action_arg[0] = max_bursts;
    perform();
  endtask

  task automatic finish_run(input bit expect_all);
    claim(DO_FINISH);
    action_arg[0] = expect_all;
    perform();
  endtask

  task automatic core_reset(input real low_ns, input bit check_segment = 1);
    claim(DO_CORE_RESET);
    action_time = low_ns;
    action_arg[0] = check_segment;
    perform();
  endtask

  task automatic count_delivered(output int delivered);
    claim(DO_DECODE);
    perform();
    delivered = action_result;
  endtask

  task automatic write_entry(input int tone, input int load, input int gain, input bit refused = 0);
    write_shadow(tone, {entry(load, gain)}, refused);
  endtask

  // tables

  task automatic base_table(input int load, input int gain);
    fill(0, TONES, load, gain);
  endtask

  task automatic scatter_gains(input int first_tone, input int count, input int load);
    logic [15:0] entries[$];
    entries = {};
    for (int i = 0; i < count; i++)
      entries.push_back(entry(load, $urandom_range(1, 4095)));
    write_shadow(first_tone, entries);
  endtask

  // the reference model's vectors, decoded by the receiver above at time 0

  localparam string VECTORS = "tests/cases/vectors/";

  logic [31:0] vector_memory [0:'h15FFF];

  task automatic check_reference_vectors();
    check_rs_vectors();
    check_interleaver_vectors();
    check_symbol_vectors();
    clear_model();
  endtask

  task automatic check_rs_vectors();
    int file;
    int length;
    int cases;
    logic [7:0] value;
    logic [7:0] codeword[$];
    string line;
    for (int r = 0; r <= 16; r += 2) begin
      file = $fopen($sformatf("%srs_%0d.hex", VECTORS, r), "r");
      if (file == 0) begin
        error($sformatf("cannot read rs_%0d.hex", r));
        continue;
      end
      void'($fgets(line, file));
      cases = 0;
      forever begin
        if ($fscanf(file, "%h", length) != 1 || length == 0)
          break;
        codeword = {};
        repeat (length) begin
          void'($fscanf(file, "%h", value));
          codeword.push_back(value);
        end
        cases++;
        if (!syndromes_zero(codeword, r))
          error($sformatf("rs_%0d.hex case %0d: syndromes not zero", r, cases));
        codeword[length / 2] ^= 8'h01;
        if (r > 0 && syndromes_zero(codeword, r))
          error($sformatf("rs_%0d.hex case %0d: syndromes miss a changed byte", r, cases));
      end
      $fclose(file);
      if (cases == 0)
        error($sformatf("rs_%0d.hex holds no codeword", r));
    end
  endtask

  task automatic check_interleaver_vectors();
    int file;
    int epochs;
    int count;
    int length;
    int value;
    int epoch;
    longint first[$];
    longint offset[$];
    frame_set_t sets[$];
    frame_set_t set;
    logic [7:0] stream[$];
    logic [31:0] line[$];
    bit mapped[];
    longint slot;
    string text;
    file = $fopen({VECTORS, "interleaver_change.hex"}, "r");
    if (file == 0) begin
      error("cannot read interleaver_change.hex");
      return;
    end
    void'($fgets(text, file));
    void'($fscanf(file, "%h", epochs));
    void'($fscanf(file, "%h", count));
    void'($fscanf(file, "%h", length));
    for (int e = 0; e < epochs; e++) begin
      set = default_set();
      void'($fscanf(file, "%h", value));
      first.push_back(value);
      void'($fscanf(file, "%h", value));
      offset.push_back(value);
      void'($fscanf(file, "%h", value));
      set.N = value;
      void'($fscanf(file, "%h", value));
      set.D = value;
      sets.push_back(set);
    end
    repeat (count) begin
      void'($fscanf(file, "%h", value));
      stream.push_back(value);
    end
    repeat (length) begin
      void'($fscanf(file, "%h", value));
      line.push_back(value);
    end
    $fclose(file);
    mapped = new[length];
    epoch = 0;
    for (int n = 0; n < count; n++) begin
      if (epoch + 1 < epochs && n >= first[epoch + 1])
        epoch++;
      slot = line_slot(n, first[epoch], offset[epoch], sets[epoch]);
      if (slot >= length)
        continue;
      if (line[slot] !== {1'b1, 3'b000, 20'(n), stream[n]}) begin
        error($sformatf("interleaver vector: byte %0d maps to slot %0d, which holds %h", n, slot, line[slot]));
        break;
      end
      mapped[slot] = 1;
    end
    foreach (line[t])
      if (!mapped[t] && line[t] !== 32'h0) begin
        error($sformatf("interleaver vector: slot %0d holds %h, which no byte maps to", t, line[t]));
        break;
      end
  endtask

  task automatic check_symbol_vectors();
    int swaps;
    int first_symbol;
    int symbols;
    int record;
    int reason;
    int swap_index;
    frame_set_t derived;
    int delivered;
    clear_model();
    $readmemh({VECTORS, "symbols_sra.hex"}, vector_memory);
    swaps = vector_memory[0];
    first_symbol = vector_memory[2];
    symbols = vector_memory[3];
    for (int i = 0; i < vector_memory[1]; i++)
      host_sent.push_back(vector_memory['h4000 + i][7:0]);
    swap_index = 0;
    for (int symbol = 0; symbol < first_symbol + symbols; symbol++) begin
      record = 'h10 + 'h10 * swap_index;
      if (swap_index < swaps && vector_memory[record] == symbol) begin
        for (int t = 0; t < TONES; t++)
          shadow_table[t] = vector_memory['h1000 * (swap_index + 1) + t][15:0];
        shadow_r = vector_memory[record + 2];
        shadow_d = vector_memory[record + 3];
        reason = check_table(shadow_table, vector_memory[record + 1], active_set, shadow_r, shadow_d, derived);
        if (reason != 0 || derived.L != vector_memory[record + 4] || derived.N != vector_memory[record + 5] ||
            derived.P != vector_memory[record + 6] || derived.R != vector_memory[record + 7] ||
            derived.D != vector_memory[record + 8] || derived.M != vector_memory[record + 9] ||
            derived.tag != vector_memory[record + 10][0])
          error($sformatf("symbol vector swap %0d: bench derives reason %0d, set L %0d N %0d P %0d R %0d D %0d M %0d",
                          swap_index, reason, derived.L, derived.N, derived.P, derived.R, derived.D, derived.M));
        if (line_planned[19:0] != vector_memory[record + 12][19:0])
          error($sformatf("symbol vector swap %0d: line position %0d", swap_index, line_planned));
        pending_table = shadow_table;
        pending_set = derived;
        apply_swap();
        if (vector_memory[record + 11] != 0 &&
            (epoch_first[$][19:0] != vector_memory[record + 13][19:0] || epoch_offset[$] != vector_memory[record + 14]))
          error($sformatf("symbol vector swap %0d: epoch from byte %0d offset %0d", swap_index, epoch_first[$],
                          epoch_offset[$]));
        swap_index++;
      end
      if (symbol >= first_symbol && table_active) begin
        burst_table = active_table;
        for (int t = 0; t < TONES; t++)
          check_word(t, vector_memory['h10000 + 'h1000 * (symbol - first_symbol) + t]);
        line_planned += active_set.L / 8;
      end
    end
    delivered = decode(1);
    note($sformatf("reference vectors: %0d codewords decoded, %0d payload bytes match", decoded_codewords, delivered));
    if (delivered == 0)
      error("reference vectors: no payload decoded");
  endtask

  // runs

  task automatic start_chip(input int period_slots);
    clear_model();
    strobe_period = period_slots;
    u_jtag.trst_pulse(100.0);
    wait_cycles(20);
    #(1.3);
    rst_n = 1;
    wait_locked();
  endtask

  task automatic run_workload();
    int reason;
    int payload;
    start_chip(4110);
    host_mode = HOST_FULL;
    base_table(15, 12'h5A5);
    scatter_gains(0, 24, 15);
    scatter_gains(4072, 24, 15);
    if (parity > 0) begin
      write_param(0, parity);
      write_param(1, 8);
    end
    wait_quiet();
    request(parity > 0 ? KIND_SOS : KIND_SRA, 0, reason);
    arm();
    strobe_period = 8832;
    while (swaps_done < 1)
      @(slot_event);
    measure_line = 1;
    $display("FIGURE load_from_ns %0d", int'($realtime));
    wait_bursts(3);
    $display("FIGURE load_to_ns %0d", int'($realtime));
    measure_line = 0;
    count_delivered(payload);
    note($sformatf("%0d symbols of %0d bits", measured_symbols, min_symbol_bits));
    if (min_symbol_bits != TONES * 15)
      error("symbols are not fully loaded");
    if (last_epoch_short != 0)
      error($sformatf("%0d codewords of the sustained symbols carry less than P payload bytes", last_epoch_short));
    payload = (active_set.P) * active_set.M;
    $display("FIGURE line_kbps %0d", min_symbol_bits * 4);
    note($sformatf("payload %0d bytes a symbol, %0d kb/s", payload, payload * 32));

    // fastest line: full load with strobes at the boundary that launches each burst's last tone word, where the
    // tone mapper would have to fill tones with zero bits if the line fell behind, which sets underrun
    if (parity > 0) begin
      strobe_period = FIRST_TONE_SLOTS + BURST_SLOTS - 1;
      wait_bursts(3);
      strobe_period = 8832;
      check_errors("full load at the shortest strobe period");
    end
    finish_run(0);
  endtask

  task automatic run_bitswap();
    int reason;
    logic bank;
    start_chip(4110);
    host_mode = HOST_RANDOM;
    host_rate = 4;

    // light table: 1,024 tones of 2 bits
    fill(0, TONES, 0, 0);
    fill(0, 1024, 2, 12'h3C3);
    scatter_gains(100, 8, 2);
    scatter_gains(1000, 24, 2);
    swap(KIND_SRA);
    after_swap_checks(-1, "activation");

    // two bit-swaps back to back; the second must keep the first one's changes
    wait_quiet();
    write_shadow(100, {entry(4, 12'h111), entry(0, 12'h000), entry(2, 12'hABC)});
    write_entry(0, 3, 12'h800);
    write_entry(1, 0, 12'h000);
    write_entry(2, 3, 12'h801);
    active_bank(bank);
    swap(KIND_BITSWAP, 1);
    after_swap_checks(bank, "first bit-swap");

    wait_quiet();
    write_shadow(300, {entry(6, 12'h222), entry(0, 12'h000), entry(0, 12'h000)});
    write_entry(4095, 0, 12'h000);
    write_entry(2000, 2, 12'hFFF);
    write_entry(2001, 2, 12'h001);
    write_entry(1023, 0, 12'h000);
    write_entry(1022, 0, 12'h000);
    active_bank(bank);
    swap(KIND_BITSWAP, 3);
    after_swap_checks(bank, "second bit-swap");

    // swap count 0 acts as 1
    wait_quiet();
    write_entry(2000, 4, 12'h123);
    write_entry(2001, 0, 12'h000);
    swap(KIND_BITSWAP, 0);

    wait_bursts(2);
    drain(12);
    finish_run(1);
  endtask

  task automatic run_sos();
    logic bank;
    check_reference_vectors();
    start_chip(4110);
    host_mode = HOST_RANDOM;
    host_rate = 20;

    // activation with interleaving: 3 bits a tone, N 219, R 4, D 5
    base_table(3, 12'h0F0);
    scatter_gains(2048, 32, 3);
    write_param(0, 4);
    write_param(1, 5);
    swap(KIND_SOS);
    after_swap_checks(-1, "activation");

    // depth and N change: 4 bits a tone gives N 227, and D 7. The copy-back of this table runs while the
    // mapper reads the same bank for the swap symbol, and the R-alone swap below sends the copy, so a word
    // that the copy missed or took from another address shows in the tone words.
    wait_quiet();
    base_table(4, 12'h0F1);
    scatter_gains(3000, 64, 4);
    write_param(1, 7);
    active_bank(bank);
    swap(KIND_SOS);
    after_swap_checks(bank, "depth change");

    // R alone
    wait_quiet();
    write_param(0, 8);
    active_bank(bank);
    swap(KIND_SOS, 2);
    after_swap_checks(bank, "R change");

    // SRA to 2 bits a tone keeps R and D, N falls to 204
    wait_quiet();
    base_table(2, 12'h0F2);
    scatter_gains(7, 40, 2);
    active_bank(bank);
    swap(KIND_SRA);
    after_swap_checks(bank, "SRA");

    wait_bursts(1);
    drain(16);
    finish_run(1);
  endtask

  task automatic run_parity();
    logic bank;
    start_chip(4110);
    host_mode = HOST_RANDOM;
    host_rate = 25;

    // 3 bits a tone give N 219 and M 7, and R steps through 6, 10, 12 and 14
    base_table(3, 12'h0E1);
    scatter_gains(1500, 32, 3);
    write_param(0, 6);
    swap(KIND_SOS);
    after_swap_checks(-1, "R 6");

    wait_quiet();
    write_param(0, 10);
    active_bank(bank);
    swap(KIND_SOS);
    after_swap_checks(bank, "R 10");

    wait_quiet();
    write_param(0, 12);
    write_param(1, 2);
    active_bank(bank);
    swap(KIND_SOS, 2);
    after_swap_checks(bank, "R 12 and D 2");

    // strobes one slot later than the earliest that is accepted, so bursts follow each other closely
    strobe_period = FIRST_TONE_SLOTS + BURST_SLOTS;
    wait_quiet();
    write_param(0, 14);
    active_bank(bank);
    swap(KIND_SOS);
    after_swap_checks(bank, "R 14");

    // strobes captured at the boundary that launches the last tone word start the next symbol
    strobe_period = FIRST_TONE_SLOTS + BURST_SLOTS - 1;
    wait_bursts(3);

    // one slot earlier a strobe is ignored
    strobe_period = FIRST_TONE_SLOTS + BURST_SLOTS - 2;
    while (!expected_errors[ERR_STROBE_EARLY])
      @(slot_event);
    strobe_period = FIRST_TONE_SLOTS + BURST_SLOTS;
    wait_bursts(2);
    check_errors("strobes at the last tone word's boundary and one slot before it");

    wait_bursts(2);
    drain(12);
    finish_run(1);
  endtask

  task automatic run_host();
    int delivered;
    int low_before;
    start_chip(4110);
    host_mode = HOST_IDLE;
    base_table(2, 12'h444);
    scatter_gains(512, 16, 2);
    swap(KIND_SRA);
    wait_bursts(2);

    // quiet, then slow host: idle and partly loaded codewords
    host_mode = HOST_RANDOM;
    host_rate = 8;
    wait_bursts(3);
    count_delivered(delivered);
    if (idle_codewords == 0 || partial_codewords == 0)
      error($sformatf("expected idle and partly loaded codewords, saw %0d and %0d", idle_codewords,
                      partial_codewords));

    // host sends at every permitted slot until the ingress store is full
    low_before = ready_low_slots;
    host_mode = HOST_FULL;
    wait_bursts(2);
    if (ready_low_slots - low_before < 100)
      error("host_ready did not fall with the ingress store full");
    host_force = 1;
    while (host_force)
      @(slot_event);
    wait_bursts(1);
    check_errors("after a byte against host_ready");

    // the line stops for longer than the missing-strobe window with the store full, so the interleaver and
    // the encoder hold the framer back; no byte may be lost or reordered
    missing_gap = STROBE_GAP_SLOTS + 300;
    missing_request = 1;
    while (missing_request)
      @(slot_event);
    wait_bursts(2);
    check_errors("after the line stopped with the store full");

    // stalls
    host_mode = HOST_RANDOM;
    host_rate = 30;
    wait_bursts(1);
    drain(8);
    finish_run(1);
  endtask

  task automatic run_errors();
    int reason;
    logic bank;
    logic [7:0] value;
    logic [7:0] regs[$];
    logic [7:0] previous[$];
    longint shadow_slot;
    logic [7:0] ignored_registers[$] = '{8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h10, 8'h7F, 8'h80, 8'hFF};
    start_chip(4110);
    host_mode = HOST_RANDOM;
    host_rate = 10;

    // writes and requests against a running fill
    fill(0, TONES, 2, 12'h0A5, 0);
    write_entry(5, 2, 12'h555, 1);
    wait_unlocked(4200);
    fill(0, TONES, 2, 12'h0A5, 0);
    spi_send({OP_REQUEST, 8'(KIND_SRA)});
    expected_errors[ERR_REQUEST_REFUSED] = 1;
    wait_unlocked(4200);
    fill(0, TONES, 2, 12'h0A5, 0);
    spi_send({OP_FILL, 8'h00, 8'h10, 8'h00, 8'h03, 8'h99, 8'h99});
    expected_errors[ERR_WRITE_REFUSED] = 1;
    wait_unlocked(4200);
    check_errors("refusals during a fill");
    expect_state(STATE_IDLE, 0, "after a fill");

    // reason 1 before reason 2, and a second REQUEST while checking
    write_entry(7, 1, 12'h005);
    write_entry(9, 2, 12'h000);
    fork
      request(KIND_SRA, 1, reason);
      begin
        #(3000.0);
        spi_send({OP_REQUEST, 8'(KIND_SRA)});
        expected_errors[ERR_REQUEST_REFUSED] = 1;
      end
    join

    // reason 2, with a shadow write during the check
    write_entry(7, 2, 12'h005);
    fork
      request(KIND_SRA, 2, reason);
      begin
        #(2500.0);
        spi_send({OP_WRITE_SHADOW, 8'h00, 8'h1E, 8'h99, 8'h99});
        expected_errors[ERR_WRITE_REFUSED] = 1;
      end
    join

    // reason 3
    write_entry(9, 2, 12'h333);
    write_entry(11, 3, 12'h333);
    request(KIND_SRA, 3, reason);
    write_entry(11, 2, 12'h333);
    check_errors("after the first rejections");

    // activation, with refusals while ready, armed and copying
    write_param(2, 2);
    request(KIND_SRA, 0, reason);
    active_bank(bank);
    write_entry(40, 7, 12'h777, 1);
    spi_send({OP_REQUEST, 8'(KIND_SOS)});
    expected_errors[ERR_REQUEST_REFUSED] = 1;
    expect_state(STATE_READY, 1, "ready after refusals");
    arm();
    while (accepted_strobes < swap_strobe - 1)
      @(slot_event);
    write_entry(41, 7, 12'h777, 1);
    expect_state(STATE_ARMED, 1, "armed");
    sync_request = 1;
    while (swaps_done < 1)
      @(slot_event);
    write_entry(42, 7, 12'h777, 1);
    spi_send({OP_REQUEST, 8'(KIND_SRA)});
    expected_errors[ERR_REQUEST_REFUSED] = 1;
    after_swap_checks(bank, "activation");
    check_errors("refusals around a swap");

    // reason 7: four tones from 2 to 4 bits change L by 8
    wait_quiet();
    write_shadow(11, {entry(4, 12'h111), entry(4, 12'h112), entry(4, 12'h113), entry(4, 12'h114)});
    request(KIND_BITSWAP, 7, reason);

    // reason 8: odd R, then D of 0
    write_param(0, 5);
    request(KIND_SOS, 8, reason);
    write_param(0, 4);
    write_param(1, 0);
    request(KIND_SOS, 8, reason);

    // reason 5: D shares a factor with N 204
    write_shadow(11, {entry(2, 12'h111), entry(2, 12'h112), entry(2, 12'h113), entry(2, 12'h114)});
    write_param(0, 0);
    write_param(1, 2);
    request(KIND_SOS, 5, reason);

    // reason 6: (83 - 1)(204 - 1) is above 16,256
    write_param(1, 83);
    request(KIND_SOS, 6, reason);

    // reason 4: L of 64 bits with R 16 leaves no data byte, and L of 0
    write_param(0, 16);
    write_param(1, 1);
    fill(0, TONES, 0, 0);
    fill(0, 8, 8, 12'h808);
    request(KIND_SOS, 4, reason);
    fill(0, 8, 0, 0);
    request(KIND_SOS, 4, reason);
    check_errors("after the rejections");
    clear_errors();
    check_errors("after CLEAR");

    // cancel in the ready state, then a sync while idle
    base_table(2, 12'h0A5);
    write_param(0, 2);
    write_param(1, 5);
    request(KIND_SOS, 0, reason);
    spi_send({OP_CANCEL});
    ctrl_state = STATE_IDLE;
    expect_state(STATE_IDLE, 0, "cancel when ready");
    arm();

    // cancel when armed: no swap at the counted strobe
    write_param(2, 3);
    request(KIND_SOS, 0, reason);
    arm();
    expect_state(STATE_ARMED, 1, "armed before cancel");
    spi_send({OP_CANCEL});
    ctrl_state = STATE_IDLE;
    expect_state(STATE_IDLE, 0, "cancel when armed");
    wait_bursts(4);

    // sync two slots ahead of a strobe is misplaced and arms nothing
    write_param(2, 1);
    request(KIND_SOS, 0, reason);
    misplaced_request = 1;
    while (misplaced_request)
      @(slot_event);
    wait_bursts(2);
    expect_state(STATE_READY, 1, "after a misplaced sync");
    active_bank(bank);
    arm();

    // armed with a count of 1, the mapper fetches word 0 of the shadow bank once the burst has read its last
    // table word, at the launch of tone 4,092. A shadow write is started so that its entry reaches the
    // controller in that cycle, give or take one, since the last spi_sck edge needs about four cycles to arrive.
    shadow_slot = burst_first_slot + TONES - 4;
    while (current_slot < shadow_slot - 150)
      @(slot_event);
    #((shadow_slot - current_slot) * 3.0 * period_ns - 3950.0 - 4.0 * period_ns);
    write_entry(43, 9, 12'h999, 1);
    while (swaps_done < 2)
      @(slot_event);
    after_swap_checks(bank, "SOS after a misplaced sync");
    check_errors("shadow write against the mapper's read of the shadow bank");

    // early strobe, then strobes 8,833 and 8,834 slots after the previous one
    early_request = 1;
    while (early_request)
      @(slot_event);
    wait_bursts(1);
    missing_gap = STROBE_GAP_SLOTS;
    missing_request = 1;
    while (missing_request)
      @(slot_event);
    wait_bursts(2);
    check_errors("strobe 8,833 slots after the previous one");
    missing_gap = STROBE_GAP_SLOTS + 1;
    missing_request = 1;
    while (missing_request)
      @(slot_event);
    wait_bursts(2);
    check_errors("strobe 8,834 slots after the previous one");

    // an ignored strobe restarts the window, so a strobe 8,833 slots after it is not missing although it comes
    // later than that after the accepted one, and one 8,834 slots after it is
    clear_errors();
    early_gap = STROBE_GAP_SLOTS;
    early_request = 1;
    while (early_request)
      @(slot_event);
    wait_bursts(2);
    check_errors("strobe 8,833 slots after an ignored one");
    early_gap = STROBE_GAP_SLOTS + 1;
    early_request = 1;
    while (early_request)
      @(slot_event);
    wait_bursts(2);
    check_errors("strobe 8,834 slots after an ignored one");

    // unknown opcode, extra bytes, unused addresses
    spi_send({8'h55, OP_WRITE_PARAM, 8'h00, 8'h0C});
    spi_send({OP_WRITE_PARAM, 8'h01, 8'h0B, OP_WRITE_PARAM, 8'h00, 8'h0E});
    shadow_d = 11;
    read_regs(8'h18, 8, regs);
    foreach (regs[i])
      if (regs[i] !== 8'h00)
        error($sformatf("unused register %h reads %h", 8'h18 + i, regs[i]));
    read_reg(8'h7F, value);
    if (value !== 8'h00)
      error("unused register 7f is not 0");

    // WRITE_PARAM to a register above 0x02 changes nothing and is never refused; SYMBOLS alone moves
    read_regs(REG_STATE, 24, previous);
    foreach (ignored_registers[i])
      spi_send({OP_WRITE_PARAM, ignored_registers[i], 8'(8'h31 + i)});
    read_regs(REG_STATE, 24, regs);
    foreach (regs[i])
      if (i != REG_SYMBOLS && regs[i] !== previous[i])
        error($sformatf("register %h reads %h after WRITE_PARAM to other registers, %h before", i, regs[i],
                        previous[i]));
    check_errors("after WRITE_PARAM to other registers");

    drain(10);
    finish_run(1);
  endtask

  task automatic run_reset();
    int reason;
    logic [7:0] value;
    logic bank;
    logic [63:0] id;
    logic [7:0] regs[$];
    logic [7:0] pattern[$];
    start_chip(4110);
    host_mode = HOST_RANDOM;
    host_rate = 15;
    base_table(2, 12'h0C3);
    scatter_gains(256, 16, 2);
    swap(KIND_SRA);
    wait_bursts(1);

    // TAP reset alone in mid-traffic; IDCODE in the first TCK cycle after it
    while (!burst_started || burst_tone <= 1000)
      @(slot_event);
    fork
      u_jtag.trst_pulse(150.0);
      begin
        #(10.0);
        repeat (2)
          u_jtag.cycle(0, 1);
      end
    join
    u_jtag.shift_dr(32, '0, id);
    if (id[31:0] !== IDCODE)
      error($sformatf("IDCODE %h right after jtag_trst_n", id[31:0]));
    wait_bursts(1);

    // cs_n raised in mid-transfer: a parameter, an entry and an opcode are dropped
    spi_send({OP_WRITE_PARAM, 8'h01, 8'h0B}, 20, 200.0);
    read_reg(REG_SHADOW_D, value);
    if (value !== 8'h01)
      error("WRITE_PARAM cut by spi_cs_n changed SHADOW_D");
    spi_send({OP_WRITE_SHADOW, 8'h00, 8'h0A, 8'h41, 8'h0A, 8'h00, 8'h00, 8'h21, 8'h0C, 8'hF1, 8'h0D},
             8 * 10 + 5, 200.0);
    shadow_table[10] = entry(4, 12'h10A);
    shadow_table[11] = entry(0, 12'h000);
    shadow_table[12] = entry(2, 12'h10C);
    spi_send({OP_WRITE_PARAM, 8'h00, 8'h06}, 3, 200.0);
    write_param(2, 1);
    read_regs(REG_SWAP_COUNT, 3, regs);
    if (regs[0] !== 8'h01 || regs[1] !== 8'h00 || regs[2] !== 8'h01)
      error("aborted transfers changed the shadow parameters");

    // spi_cs_n high for less than 200 ns between transfers costs nothing outside an SPI reset, for commands
    // and for READ, whose first reply byte must not be taken for the previous transfer's
    spi_send({OP_WRITE_PARAM, 8'h02, 8'h03}, -1, 10.0);
    spi_send({OP_WRITE_PARAM, 8'h01, 8'h07}, -1, 10.0);
    swap_count = 3;
    shadow_d = 7;
    repeat (2) begin
      u_spi.transfer({OP_READ, 8'(REG_SWAP_COUNT), 8'h00, 8'h00, 8'h00, 8'h00}, regs, -1, 10.0);
      if (regs[3] !== 8'h03 || regs[4] !== 8'h00 || regs[5] !== 8'h07)
        error($sformatf("READ after a short spi_cs_n gap gave %h %h %h, expected 03 00 07", regs[3], regs[4],
                        regs[5]));
    end
    write_param(1, 1);
    active_bank(bank);
    swap(KIND_BITSWAP);
    after_swap_checks(bank, "bit-swap after aborted transfers");
    wait_bursts(1);

    // rst_n in the middle of a burst; the first slot after it carries a strobe and two host bytes
    while (!burst_started || burst_tone <= 2000)
      @(slot_event);
    core_reset(1000.0);
    next_strobe_slot = 0;
    strobe_period = 4110;
    host_probe_slots = 2;
    host_mode = HOST_RANDOM;
    #(4.0 * period_ns + 1.0);
    write_param(0, 4);
    wait_locked();
    host_probe_slots = 0;
    read_regs(REG_STATE, 8, regs);
    if (regs[0][5] !== 1'b0)
      error("a table is active after rst_n");
    if (regs[4] !== 8'h01 || regs[5] !== 8'h04 || regs[6] !== 8'h01)
      error("shadow parameters after rst_n and the first write");
    check_set(REG_ACTIVE_SET, default_set(), 0, "active set after rst_n");
    check_errors("first slots after rst_n");

    // rst_n during a transfer whose later bytes look like commands
    pattern = {OP_WRITE_SHADOW, 8'h00, 8'h00};
    repeat (3)
      pattern = {pattern, OP_WRITE_PARAM, 8'h00, 8'h0A, OP_WRITE_PARAM, 8'h01, 8'h09, OP_WRITE_PARAM, 8'h02, 8'h05};
    fork
      spi_send(pattern);
      begin
        #(1700.0);
        core_reset(1000.0);
      end
    join
    read_regs(REG_SWAP_COUNT, 3, regs);
    if (regs[0] !== 8'h01 || regs[1] !== 8'h00 || regs[2] !== 8'h01)
      error($sformatf("a transfer cut by rst_n left parameters %h %h %h", regs[0], regs[1], regs[2]));
    wait_locked();

    // the same, then spi_cs_n high for less than 11 ns and a transfer whose first spi_sck edge follows 5 ns
    // after it falls, before the SPI reset can end: that transfer is ignored in full
    fork
      begin
        spi_send(pattern, -1, 1.0);
        u_spi.lead = 5.0;
        spi_send({OP_WRITE_PARAM, 8'h01, 8'h21});
        u_spi.lead = 50.0;
      end
      begin
        #(1700.0);
        core_reset(1000.0);
      end
    join
    read_regs(REG_SWAP_COUNT, 3, regs);
    if (regs[0] !== 8'h01 || regs[1] !== 8'h00 || regs[2] !== 8'h01)
      error($sformatf("a transfer inside the SPI reset left parameters %h %h %h", regs[0], regs[1], regs[2]));
    wait_locked();

    // test_mode bypasses the reset synchronizer, so the first boundary is the third edge after the release
    test_mode = 1;
    core_reset(500.0);
    wait_locked();
    note($sformatf("first boundary at edge %0d after the release in test mode", boundary0 - release_edge + 1));
    if (boundary0 - release_edge + 1 != 3)
      error($sformatf("first boundary at edge %0d after the release in test mode", boundary0 - release_edge + 1));
    test_mode = 0;

    // traffic again
    base_table(2, 12'h0C4);
    scatter_gains(3000, 16, 2);
    swap(KIND_SRA);
    wait_bursts(1);
    drain(8);
    finish_run(1);
  endtask

  task automatic mbist_status(output logic [21:0] status);
    logic [3:0] captured;
    logic [63:0] data;
    u_jtag.shift_ir(4'b1001, captured);
    if (captured !== 4'b0001)
      error($sformatf("instruction register captured %b", captured));
    u_jtag.shift_dr(22, '0, data);
    status = data[21:0];
  endtask

  task automatic mbist_control(input logic [1:0] value);
    logic [3:0] captured;
    logic [63:0] data;
    u_jtag.shift_ir(4'b1000, captured);
    u_jtag.shift_dr(2, {62'b0, value}, data);
  endtask

  // the instruction must already be MBIST_STATUS, and Capture-DR is the read's third rising edge
  task automatic mbist_status_at(input realtime capture_time, output logic [21:0] status);
    logic [63:0] data;
    realtime lead;
    lead = 5.0 * u_jtag.half_period;
    if ($realtime > capture_time - lead)
      error($sformatf("status read for %0.1f ns starts late", capture_time));
    else
      #(capture_time - lead - $realtime);
    u_jtag.shift_dr(22, '0, data);
    if (u_jtag.capture_dr_time < capture_time - 1.0 || u_jtag.capture_dr_time > capture_time + 1.0)
      error($sformatf("status captured at %0.1f ns, planned for %0.1f ns", u_jtag.capture_dr_time, capture_time));
    status = data[21:0];
  endtask

  // tap walks start in run-test/idle and record which bits are shifted
  logic [63:0] walk_tms;
  logic [63:0] walk_tdi;
  int          walk_length;
  int          walk_shifted[$];

  function automatic void walk_clear();
    walk_tms = '0;
    walk_tdi = '0;
    walk_length = 0;
    walk_shifted = {};
  endfunction

  function automatic void walk_move(input string tms_text);
    foreach (tms_text[i]) begin
      walk_tms[walk_length] = tms_text[i] == "1";
      walk_length++;
    end
  endfunction

  function automatic void walk_shift(input int count, input logic [31:0] data, input bit leave);
    for (int i = 0; i < count; i++) begin
      walk_tms[walk_length] = leave && i == count - 1;
      walk_tdi[walk_length] = data[i];
      walk_shifted.push_back(walk_length);
      walk_length++;
    end
  endfunction

  task automatic walk_run(output logic [31:0] shifted_out);
    logic [63:0] tdo;
    u_jtag.walk(walk_length, walk_tms, walk_tdi, tdo);
    shifted_out = '0;
    foreach (walk_shifted[i])
      shifted_out[i] = tdo[walk_shifted[i]];
    if (u_jtag.state != u_jtag.RUN_TEST_IDLE)
      error("tap walk does not end in run-test/idle");
  endtask

  // pause and exit2 in both paths, and updates straight from capture
  task automatic tap_pause_walks();
    logic [31:0] out;

    // IR to BYPASS in two parts, back through Exit2-IR to Shift-IR
    walk_clear();
    walk_move("1100");
    walk_shift(2, 32'b11, 1);
    walk_move("0010");
    walk_shift(2, 32'b11, 1);
    walk_move("10");
    walk_run(out);
    if (out[3:0] !== 4'b0001)
      error($sformatf("instruction register captured %b in a paused shift", out[3:0]));

    // BYPASS with a pause inside the shift
    walk_clear();
    walk_move("100");
    walk_shift(4, 32'h5, 1);
    walk_move("0000010");
    walk_shift(4, 32'hA, 1);
    walk_move("10");
    walk_run(out);
    if (out[7:0] !== 8'h4A)
      error($sformatf("BYPASS across a pause gave %h for a5", out[7:0]));

    // Capture-DR straight to Update-DR, then Capture-IR straight to Update-IR, which loads 0001
    walk_clear();
    walk_move("10110110110");
    walk_run(out);

    // IDCODE in two halves around a pause
    walk_clear();
    walk_move("100");
    walk_shift(16, 32'h0, 1);
    walk_move("00010");
    walk_shift(16, 32'h0, 1);
    walk_move("10");
    walk_run(out);
    if (out !== IDCODE)
      error($sformatf("IDCODE %h after an update from Capture-IR and a paused shift", out));

    // code 0101 through Exit2-IR to Update-IR, then a DR shift that ends through Exit2-DR
    walk_clear();
    walk_move("1100");
    walk_shift(4, 32'b0101, 1);
    walk_move("00110");
    walk_run(out);
    if (out[3:0] !== 4'b0001)
      error($sformatf("instruction register captured %b", out[3:0]));
    walk_clear();
    walk_move("100");
    walk_shift(8, 32'h3C, 1);
    walk_move("00110");
    walk_run(out);
    if (out[7:0] !== 8'h78)
      error($sformatf("code 0101 set through Exit2-IR gave %h for 3c", out[7:0]));
  endtask

  task automatic run_mbist();
    logic [63:0] data;
    logic [3:0] captured;
    logic [21:0] status;
    realtime start;
    start_chip(0);

    // identification and bypass
    u_jtag.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE)
      error($sformatf("IDCODE %h after jtag_trst_n", data[31:0]));
    u_jtag.shift_ir(4'b1111, captured);
    u_jtag.shift_dr(8, 64'hA5, data);
    if (data[7:0] !== 8'h4A)
      error($sformatf("BYPASS gave %h for a5", data[7:0]));
    u_jtag.shift_ir(4'b0101, captured);
    u_jtag.shift_dr(8, 64'h3C, data);
    if (data[7:0] !== 8'h78)
      error($sformatf("unused code 0101 gave %h for 3c", data[7:0]));
    tap_pause_walks();
    u_jtag.shift_ir(4'b0001, captured);
    u_jtag.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE)
      error($sformatf("IDCODE %h", data[31:0]));

    // start, abort by jtag_trst_n in mid-test
    mbist_control(2'b01);
    mbist_status(status);
    if (status[1:0] !== 2'b01)
      error($sformatf("MBIST not running after start (status %h)", status));
    wait_cycles(12000);
    u_jtag.trst_pulse(100.0);
    u_jtag.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE)
      error($sformatf("IDCODE %h right after jtag_trst_n", data[31:0]));
    mbist_status(status);
    if (status[1:0] !== 2'b00 || status[11:2] !== '0)
      error($sformatf("MBIST status %h after an abort by jtag_trst_n", status));

    // start, abort by MBIST_CTRL
    mbist_control(2'b01);
    wait_cycles(3000);
    mbist_control(2'b10);
    mbist_status(status);
    if (status[1:0] !== 2'b00)
      error($sformatf("MBIST status %h after an abort by MBIST_CTRL", status));

    // full test, status captured one cycle before the earliest done; its
    // span is the window of the self-test's power
    mbist_control(2'b01);
    start = u_jtag.update_dr_time;
    $display("FIGURE mbist_from_ns %0d", int'(start) + 100);
    $display("FIGURE mbist_to_ns %0d", int'(start + (MARCH_CYCLES - 100) * period_ns));
    u_jtag.shift_ir(4'b1001, captured);
    mbist_status_at(start + (MARCH_CYCLES - 1) * period_ns, status);
    if (status[1:0] !== 2'b01)
      error($sformatf("MBIST status %h %0d cycles after the start, expected running", status, MARCH_CYCLES - 1));
    do begin
      u_jtag.idle(20);
      mbist_status(status);
    end while (!status[1] && $realtime - start < 2 * MARCH_CYCLES * period_ns);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[11:2] !== 10'h3FF || status[21:12] !== 10'h000)
      error($sformatf("MBIST status %h, expected a pass for all ten macros", status));

    // full test, status captured after the latest done. The start may act as late as the edge that
    // leaves Update-DR, and each synchronizer on the way costs up to 4 clk or 2 jtag_tck cycles.
    mbist_control(2'b01);
    start = u_jtag.update_dr_time;
    u_jtag.shift_ir(4'b1001, captured);
    mbist_status_at(start + (MARCH_CYCLES + MBIST_OVERHEAD_CYCLES + 4) * period_ns + 6.0 * u_jtag.half_period,
                    status);
    note($sformatf("MBIST status %h %0d cycles after the start", status,
                   int'((u_jtag.capture_dr_time - start) / period_ns)));
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[11:2] !== 10'h3FF || status[21:12] !== 10'h000)
      error($sformatf("MBIST status %h, expected a pass for all ten macros", status));

    // rst_n, then traffic
    core_reset(500.0, 0);
    strobe_period = 4110;
    wait_locked();
    host_mode = HOST_RANDOM;
    host_rate = 15;
    base_table(2, 12'h3A3);
    scatter_gains(9, 16, 2);
    swap(KIND_SRA);
    wait_bursts(2);
    drain(8);
    finish_run(1);
  endtask

  // macro sizes in macro order
  localparam int MACRO_WORDS [MACRO_COUNT] = '{512, 512, 256, 256, 1024, 1024, 1024, 1024, 1024, 1024};
  localparam int MACRO_WIDTHS [MACRO_COUNT] = '{32, 32, 32, 32, 64, 64, 64, 64, 64, 64};

  // one of each engine's macros, in the engine order {4, 0}, {5, 1}, {6, 2, 3}, {7, 8}, {9}
  localparam int FIRST_WORD_MACROS [5] = '{0, 5, 3, 8, 9};

  // full test through the tap, status read after the latest done
  task automatic mbist_full_test(output logic [21:0] status);
    logic [3:0] captured;
    realtime start;
    mbist_control(2'b01);
    start = u_jtag.update_dr_time;
    u_jtag.shift_ir(4'b1001, captured);
    mbist_status_at(start + (MARCH_CYCLES + MBIST_OVERHEAD_CYCLES + 4) * period_ns + 6.0 * u_jtag.half_period,
                    status);
  endtask

  task automatic mbist_fault_test(input int macro, input int word, input int bit_index, input bit value);
    logic [21:0] status;
    logic [MACRO_COUNT-1:0] failing;
    fault_macro = macro;
    fault_word = word;
    fault_bit = bit_index;
    fault_value = value;
    mbist_full_test(status);
    failing = MACRO_COUNT'(1) << macro;
    note($sformatf("macro %0d word %0d bit %0d stuck at %0d: MBIST status %h", macro, word, bit_index, value, status));
    if (status !== {failing, ~failing, 2'b10})
      error($sformatf("macro %0d word %0d bit %0d stuck at %0d: MBIST status %h, expected a fail for macro %0d alone",
                      macro, word, bit_index, value, status, macro));
    fault_macro = -1;
  endtask

  task automatic mbist_trst_at_start();
    logic [63:0] data;
    realtime update;
    update = u_jtag.update_dr_time;
    fork
      mbist_control(2'b01);
      begin
        wait (u_jtag.update_dr_time != update);
        #(2.0 * u_jtag.half_period);
        repeat (2)
          @(posedge clk);
        #(1.0);
        u_jtag.trst_pulse(100.0);
      end
    join
    u_jtag.shift_dr(32, '0, data);
    if (data[31:0] !== IDCODE)
      error($sformatf("IDCODE %h after jtag_trst_n", data[31:0]));
  endtask

  task automatic run_mbist_faults();
    logic [21:0] status;
    logic [21:0] previous;
    logic [63:0] data;
    start_chip(0);

    // jtag_trst_n two clk cycles after a start toggle has left the tap stops the engines as they start
    mbist_trst_at_start();
    mbist_status(status);
    if (status !== '0)
      error($sformatf("MBIST status %h after jtag_trst_n at the start, expected 0", status));
    mbist_full_test(status);
    if (status !== {10'h000, 10'h3FF, 2'b10})
      error($sformatf("MBIST status %h after an aborted start, expected a pass for all ten macros", status));

    // a stuck cell in the last word of every macro, then in the first word of one macro of each engine
    for (int macro = 0; macro < MACRO_COUNT; macro++)
      mbist_fault_test(macro, MACRO_WORDS[macro] - 1, (7 * macro + 5) % MACRO_WIDTHS[macro], macro % 2);
    foreach (FIRST_WORD_MACROS[i])
      mbist_fault_test(FIRST_WORD_MACROS[i], 0, (11 * i + 2) % MACRO_WIDTHS[FIRST_WORD_MACROS[i]], i % 2 == 0);

    // start and abort together while idle keep the last result
    mbist_status(previous);
    mbist_control(2'b11);
    mbist_status(status);
    wait_cycles(200);
    mbist_status(data[21:0]);
    if (status !== previous || data[21:0] !== previous)
      error($sformatf("MBIST status %h and %h after start and abort together while idle, expected %h", status,
                      data[21:0], previous));

    finish_run(1);
  endtask

  task automatic run_mbist_abort();
    logic [3:0] captured;
    logic [21:0] status;
    logic [63:0] data;
    realtime start;
    start_chip(0);

    // a start clears every fail bit, also when jtag_trst_n stops it in its first cycles
    mbist_fault_test(2, 0, 9, 1);
    mbist_trst_at_start();
    mbist_status(status);
    if (status !== '0)
      error($sformatf("MBIST status %h after jtag_trst_n at a start that followed a failed test, expected 0",
                      status));

    // MBIST_CTRL 11 and then 00 in mid-test do nothing, so the test ends with a pass for all ten macros
    mbist_control(2'b01);
    start = u_jtag.update_dr_time;
    wait_cycles(5000);
    mbist_control(2'b11);
    mbist_status(status);
    if (status[1:0] !== 2'b01)
      error($sformatf("MBIST status %h after start and abort together in mid-test, expected running", status));
    wait_cycles(5000);
    mbist_control(2'b00);
    mbist_status(status);
    if (status[1:0] !== 2'b01)
      error($sformatf("MBIST status %h after MBIST_CTRL 00 in mid-test, expected running", status));
    u_jtag.shift_ir(4'b1001, captured);
    mbist_status_at(start + (MARCH_CYCLES + MBIST_OVERHEAD_CYCLES + 4) * period_ns + 6.0 * u_jtag.half_period,
                    status);
    if (status !== {10'h000, 10'h3FF, 2'b10})
      error($sformatf("MBIST status %h at the end of a test that saw MBIST_CTRL 11 and 00, expected a pass for all ten macros",
                      status));

    // MBIST_CTRL 00 while idle keeps the pass
    mbist_control(2'b00);
    mbist_status(status);
    wait_cycles(200);
    mbist_status(data[21:0]);
    if (status !== {10'h000, 10'h3FF, 2'b10} || data[21:0] !== {10'h000, 10'h3FF, 2'b10})
      error($sformatf("MBIST status %h and %h after MBIST_CTRL 00 while idle, expected a pass for all ten macros",
                      status, data[21:0]));
    finish_run(1);
  endtask

  initial begin
    string board;
    string window;
    logic probe = 1'bx;
    four_state = $isunknown(probe);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("parity=%d", parity));
    if ($value$plusargs("board=%s", board))
      slow_board = board == "slow";
    if ($value$plusargs("window=%s", window))
      narrow_window = window == "narrow";
    void'($urandom(seed));
    slot_delay = slow_board ? 9.0 : 1.5;
    data_delay = slow_board ? 12.0 : 1.0;
    dsp_strobe = 0;
    dsp_sync = 0;
    host_valid = 0;
    host_data = 0;
    clear_model();
    note($sformatf("test %s seed %0d period %0.3f ns, %s board, %s input window", test_name, seed, period_ns,
                   slow_board ? "slow" : "fast", narrow_window ? "narrow" : "wide"));

    case (test_name)
      "workload": run_workload();
      "bitswap":  run_bitswap();
      "sos":      run_sos();
      "host":     run_host();
      "parity":   run_parity();
      "errors":   run_errors();
      "reset":    run_reset();
      "mbist":    run_mbist();
      "mbist_faults": run_mbist_faults();
      "mbist_abort": run_mbist_abort();
      default:    error($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    $finish;
  end

  // watchdog
  initial begin
    #(25.0e6);
    $display("BENCH FAIL watchdog: run %s stuck at edge %0d", test_name, edge_count);
    $finish;
  end

endmodule
