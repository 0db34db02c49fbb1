--- a/tb/olr_tb.sv
+++ b/tb/olr_tb.sv
@@ -157,6 +157,7 @@
   logic [7:0]  expected_errors;
   int          accepted_strobes;
   int          swaps_done;
+  longint      swap_edge = -1;
   longint      line_planned;
 
   // epochs of the byte stream
@@ -510,6 +511,8 @@
     active_table = pending_table;
     table_active = 1;
     swaps_done++;
+    if (rst_n)
+      swap_edge = edge_count;
     ctrl_state = STATE_COPY;
   endtask
 
@@ -749,6 +752,7 @@
     missing_request = 0;
     host_force = 0;
     ready_sampled_slot = -1;
+    ready_sampled = 1'b0;
     drive_slot_index = -1;
     next_strobe_slot = 16;
   endtask
@@ -2041,6 +2045,36 @@
       error($sformatf("first boundary at edge %0d after the release in test mode", boundary0 - release_edge + 1));
     test_mode = 0;
 
+    // rst_n in test mode acts at once, so it can come and go between two clk edges. A pulse just after spi_cs_n
+    // falls must still drop that transfer when test mode ends before its first spi_sck edge, because the SPI reset
+    // ends only with spi_cs_n high.
+    test_mode = 1;
+    wait_cycles(4);
+    u_spi.start_jitter = 0;
+    fork
+      spi_send({OP_WRITE_PARAM, 8'h02, 8'h09});
+      begin
+        wait (spi_cs_n === 1'b0);
+        @(negedge clk);
+        #(0.5);
+        core_reset(2.0, 0);
+        // no clk edge saw this reset, so the slot tracking starts over here
+        locked = 0;
+        release_edge = -1;
+        lock_warned = 0;
+        repeat (2)
+          @(posedge clk);
+        #(1.0);
+        test_mode = 0;
+      end
+    join
+    u_spi.start_jitter = 1;
+    wait_locked();
+    read_regs(REG_SWAP_COUNT, 3, regs);
+    if (regs[0] !== 8'h01 || regs[1] !== 8'h00 || regs[2] !== 8'h01)
+      error($sformatf("a transfer cut by rst_n in test mode left parameters %h %h %h", regs[0], regs[1], regs[2]));
+    check_errors("after rst_n between two clk edges");
+
     // traffic again
     base_table(2, 12'h0C4);
     scatter_gains(3000, 16, 2);
@@ -2304,6 +2338,25 @@
     fault_macro = -1;
   endtask
 
+  task automatic mbist_coupling_test(input int macro, input int aggressor, input int victim, input int bit_index,
+                                     input bit value);
+    logic [21:0] status;
+    logic [MACRO_COUNT-1:0] failing;
+    coupling_macro = macro;
+    coupling_aggressor = aggressor;
+    coupling_victim = victim;
+    coupling_bit = bit_index;
+    coupling_value = value;
+    mbist_full_test(status);
+    failing = MACRO_COUNT'(1) << macro;
+    note($sformatf("macro %0d word %0d bit %0d set to %0d by writes to word %0d: MBIST status %h", macro, victim,
+                   bit_index, value, aggressor, status));
+    if (status !== {failing, ~failing, 2'b10})
+      error($sformatf("macro %0d word %0d bit %0d set to %0d by writes to word %0d: MBIST status %h, expected a fail for macro %0d alone",
+                      macro, victim, bit_index, value, aggressor, status, macro));
+    coupling_macro = -1;
+  endtask
+
   task automatic mbist_trst_at_start();
     logic [63:0] data;
     realtime update;
@@ -2345,6 +2398,9 @@
     foreach (FIRST_WORD_MACROS[i])
       mbist_fault_test(FIRST_WORD_MACROS[i], 0, (11 * i + 2) % MACRO_WIDTHS[FIRST_WORD_MACROS[i]], i % 2 == 0);
 
+    // a coupling fault, which March C- finds only if its reads leave the cells as they are
+    mbist_coupling_test(2, 5, 200, 17, 1);
+
     // start and abort together while idle keep the last result
     mbist_status(previous);
     mbist_control(2'b11);
@@ -2404,6 +2460,547 @@
     finish_run(1);
   endtask
 
+  // revision 2 runs
+
+  // spi_sck rising edges of the current transfer: the clk edges before each, and its time after the last one
+  longint  sck_edges[$];
+  realtime sck_phases[$];
+  realtime clk_rise_time = 0.0;
+  realtime clk_period_seen = 0.0;
+
+  always @(posedge clk) begin
+    clk_period_seen = $realtime - clk_rise_time;
+    clk_rise_time = $realtime;
+  end
+
+  always @(negedge spi_cs_n) begin
+    sck_edges = {};
+    sck_phases = {};
+  end
+
+  always @(posedge spi_sck)
+    if (spi_cs_n === 1'b0) begin
+      sck_edges.push_back(edge_count);
+      sck_phases.push_back($realtime - clk_rise_time);
+    end
+
+  // a transfer whose rising spi_sck edge key falls half a clk period ahead of clk edge target; first_edge is the
+  // clk edge that actually followed it
+  task automatic spi_aimed(input logic [7:0] tx[$], input int key, input longint target, output logic [7:0] rx[$],
+                           output longint first_edge);
+    realtime key_time;
+    realtime start;
+    key_time = clk_rise_time + (target - 1 - edge_count) * clk_period_seen + clk_period_seen / 2.0;
+    start = key_time - u_spi.lead - 2.0 * key * u_spi.half_period;
+    if (start < $realtime) begin
+      error($sformatf("transfer for clk edge %0d planned %0.1f ns late", target, $realtime - start));
+      start = $realtime;
+    end
+    #(start - $realtime);
+    u_spi.transfer(tx, rx);
+    first_edge = sck_edges.size() > key ? sck_edges[key] + 1 : -1;
+    if (first_edge < 0 || sck_phases[key] < clk_period_seen / 4.0 || sck_phases[key] > clk_period_seen * 0.75)
+      error($sformatf("spi_sck edge %0d of a planned transfer is not half a clk period from a clk edge", key));
+  endtask
+
+  task automatic expect_flags(input bit taken, input logic [7:0] reject, input string where);
+    logic [7:0] regs[$];
+    read_regs(REG_STATE, 3, regs);
+    if (regs[0][7] !== taken)
+      error($sformatf("%s: STATE %h, swap taken expected %0d", where, regs[0], taken));
+    if (regs[1] !== expected_errors)
+      error($sformatf("%s: ERRORS %b, expected %b", where, regs[1], expected_errors));
+    if (regs[2] !== reject)
+      error($sformatf("%s: REJECT %h, expected %h", where, regs[2], reject));
+  endtask
+
+  task automatic wait_copied();
+    logic [7:0] state;
+    realtime start;
+    start = $realtime;
+    do begin
+      read_reg(REG_STATE, state);
+      if ($realtime - start > 20000 * period_ns) begin
+        error($sformatf("copy not done after 20,000 cycles (STATE %h)", state));
+        break;
+      end
+    end while (state[2:0] != 3'(STATE_IDLE) || state[3]);
+    ctrl_state = STATE_IDLE;
+  endtask
+
+  // from the ready state, a swap with a READ of one register or a CLEAR whose last spi_sck edge comes half a
+  // cycle before clk edge E + offset, E being the swap strobe's capture edge; value is the register as read, or
+  // STATE as the CLEAR left it
+  task automatic aimed_swap(input int offset, input bit clear_probe, input int register, input bit stop_strobes,
+                            output logic [7:0] value);
+    logic [7:0] tx[$];
+    logic [7:0] rx[$];
+    logic [7:0] state;
+    longint capture_edge;
+    longint first_edge;
+    int target;
+    target = swaps_done + 1;
+    arm();
+    capture_edge = boundary0 + 3 * (next_strobe_slot + 1);
+    if (clear_probe)
+      tx = {OP_CLEAR};
+    else
+      tx = {OP_READ, 8'(register), 8'h00, 8'h00};
+    u_spi.start_jitter = 0;
+    fork
+      spi_aimed(tx, clear_probe ? 7 : 15, capture_edge + offset, rx, first_edge);
+      begin
+        while (swaps_done < target)
+          @(slot_event);
+        if (stop_strobes)
+          strobe_period = 0;
+      end
+    join
+    u_spi.start_jitter = 1;
+    if (first_edge != capture_edge + offset)
+      error($sformatf("probe byte ended before clk edge E + %0d, planned E + %0d", first_edge - capture_edge, offset));
+    if (clear_probe)
+      expected_errors = '0;
+    read_reg(REG_STATE, state);
+    value = clear_probe ? state : rx[3];
+    if (state[5] !== 1'b1 || (!clear_probe && state[7] !== 1'b1))
+      error($sformatf("STATE %h after a swap with a probe at E + %0d", state, offset));
+  endtask
+
+  // a swap from a fresh rst_n, with no table active, so that strobes may come close together
+  task automatic reset_swap(input int offset, input bit clear_probe, input int register, input int kind,
+                            output logic [7:0] value);
+    int reason;
+    core_reset(200.0, 0);
+    strobe_period = 100;
+    wait_locked();
+    request(kind, 0, reason);
+    aimed_swap(offset, clear_probe, register, 1, value);
+    wait_copied();
+  endtask
+
+  // READs of STATE swept over the capture edge, then CLEARs at the same offsets. A READ returns the register
+  // as it stood before the commands of the cycle in which its address byte arrives, and a one-byte command acts
+  // at the end of that cycle. A CLEAR must therefore leave the flag set wherever a READ still sees it clear, and
+  // the last such offset is the cycle of the set. SWAPS counts the swap one edge before the flag is set.
+  int flag_offset;
+
+  task automatic flag_sweep();
+    logic [7:0] value;
+    int low;
+    int high;
+    int middle;
+    int kind;
+    low = -12;
+    high = 12;
+    kind = KIND_SRA;
+    reset_swap(low, 0, REG_STATE, kind, value);
+    if (value[7] !== 1'b0)
+      error($sformatf("STATE %h 12 cycles before the capture edge", value));
+    reset_swap(high, 0, REG_STATE, KIND_SOS, value);
+    if (value[7] !== 1'b1)
+      error($sformatf("STATE %h 12 cycles after the capture edge", value));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      kind = kind == KIND_SRA ? KIND_SOS : KIND_SRA;
+      reset_swap(middle, 0, REG_STATE, kind, value);
+      if (value[7] === 1'b1)
+        high = middle;
+      else
+        low = middle;
+    end
+    flag_offset = high;
+    note($sformatf("swap taken first read by a READ whose address byte ends before clk edge E + %0d", high));
+
+    reset_swap(low, 0, REG_SWAPS, KIND_SRA, value);
+    if (value !== 8'd1)
+      error($sformatf("SWAPS %0d a cycle before swap taken is read, expected 1", value));
+    reset_swap(low - 1, 0, REG_SWAPS, KIND_SOS, value);
+    if (value !== 8'd0)
+      error($sformatf("SWAPS %0d two cycles before swap taken is read, expected 0", value));
+
+    reset_swap(low - 1, 1, REG_STATE, KIND_SRA, value);
+    if (value[7] !== 1'b1)
+      error("CLEAR a cycle ahead of the set left swap taken clear");
+    reset_swap(low, 1, REG_STATE, KIND_SOS, value);
+    if (value[7] !== 1'b1)
+      error("CLEAR in the cycle of the set left swap taken clear");
+    reset_swap(high, 1, REG_STATE, KIND_SRA, value);
+    if (value[7] !== 1'b0)
+      error("CLEAR in the cycle after the set left swap taken set");
+  endtask
+
+  // a REQUEST, then a READ of REJECT or a CLEAR whose last byte ends offset clk cycles after the REQUEST's
+  // kind byte, both half a cycle from a clk edge; reject is REJECT as read or as the CLEAR left it. Ahead of a
+  // check that passes, a rejected bit-swap sets REJECT, so that the pass is seen to clear it.
+  task automatic check_probe(input int kind, input int reason, input int offset, input bit clear_probe,
+                             output logic [7:0] reject);
+    logic [7:0] request_reply[$];
+    logic [7:0] rx[$];
+    logic [7:0] tx[$];
+    logic [7:0] state;
+    longint request_edge;
+    longint probe_edge;
+    longint target;
+    int bench_reason;
+    if (reason == 0)
+      request(KIND_BITSWAP, 7, bench_reason);
+    else
+      clear_errors();
+    if (clear_probe)
+      tx = {OP_CLEAR};
+    else
+      tx = {OP_READ, 8'(REG_REJECT), 8'h00, 8'h00};
+    target = edge_count + 400;
+    u_spi.start_jitter = 0;
+    fork
+      spi_aimed({OP_REQUEST, 8'(kind)}, 15, target, request_reply, request_edge);
+      spi_aimed(tx, clear_probe ? 7 : 15, target + offset, rx, probe_edge);
+    join
+    u_spi.start_jitter = 1;
+    if (probe_edge - request_edge != offset)
+      error($sformatf("probe byte ended %0d cycles after the REQUEST, planned %0d", probe_edge - request_edge, offset));
+    do
+      read_reg(REG_STATE, state);
+    while (state[2:0] == 3'(STATE_CHECK));
+    if (state[2:0] != 3'(reason == 0 ? STATE_READY : STATE_IDLE) || state[3] !== (reason == 0))
+      error($sformatf("STATE %h after a check that %s", state, reason == 0 ? "passed" : "rejected the table"));
+    if (clear_probe) begin
+      expected_errors = '0;
+      read_reg(REG_REJECT, reject);
+    end else
+      reject = rx[3];
+    if (reason == 0) begin
+      spi_send({OP_CANCEL});
+      ctrl_state = STATE_IDLE;
+    end
+  endtask
+
+  // the same for the end of a check: READs find its cycle, and CLEARs around it must leave a rejection standing
+  // and a pass with REJECT clear
+  task automatic check_sweep(input int kind, input int reason);
+    logic [7:0] reject;
+    logic [7:0] earlier;
+    logic [7:0] later;
+    int low;
+    int high;
+    int middle;
+    earlier = reason == 0 ? 8'h87 : 8'h00;
+    later = reason == 0 ? 8'h00 : {1'b1, 3'b000, 4'(reason)};
+    low = 220;
+    high = 8000;
+    check_probe(kind, reason, low, 0, reject);
+    if (reject !== earlier)
+      error($sformatf("REJECT %h 220 cycles after the REQUEST, expected %h", reject, earlier));
+    check_probe(kind, reason, high, 0, reject);
+    if (reject !== later)
+      error($sformatf("REJECT %h 8,000 cycles after the REQUEST, expected %h", reject, later));
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      check_probe(kind, reason, middle, 0, reject);
+      if (reject === later)
+        high = middle;
+      else if (reject === earlier)
+        low = middle;
+      else begin
+        error($sformatf("REJECT %h while checking a table whose reason is %0d", reject, reason));
+        break;
+      end
+    end
+    note($sformatf("REJECT %h first read by a READ whose address byte ends %0d cycles after the REQUEST", later, high));
+
+    check_probe(kind, reason, low - 1, 1, reject);
+    if (reject !== later)
+      error($sformatf("REJECT %h after a CLEAR a cycle ahead of the end of the check, expected %h", reject, later));
+    check_probe(kind, reason, low, 1, reject);
+    if (reject !== later)
+      error($sformatf("REJECT %h after a CLEAR in the cycle the check ends, expected %h", reject, later));
+    check_probe(kind, reason, high, 1, reject);
+    if (reject !== 8'h00)
+      error($sformatf("REJECT %h after a CLEAR in the cycle after the check ends", reject));
+  endtask
+
+  task automatic run_rev2();
+    int reason;
+    logic [7:0] value;
+    logic [7:0] regs[$];
+    logic [63:0] id;
+    logic [3:0] captured;
+    start_chip(100);
+
+    // reset values and identification
+    expect_flags(0, 8'h00, "after reset");
+    u_jtag.shift_dr(32, '0, id);
+    if (id[31:0] !== IDCODE)
+      error($sformatf("IDCODE %h after jtag_trst_n", id[31:0]));
+    fill(0, TONES, 2, 12'h2C5);
+    scatter_gains(600, 20, 2);
+
+    // CLEAR takes REJECT with the error flags, for a reason from the scan and one from the derivation
+    write_entry(5, 1, 12'h055);
+    request(KIND_SRA, 1, reason);
+    spi_send({OP_REQUEST, 8'h07});
+    expected_errors[ERR_REQUEST_REFUSED] = 1;
+    expect_flags(0, 8'h81, "reason 1");
+    clear_errors();
+    expect_flags(0, 8'h00, "CLEAR after reason 1");
+    clear_errors();
+    expect_flags(0, 8'h00, "CLEAR with nothing set");
+    write_entry(5, 2, 12'h055);
+    write_param(0, 3);
+    request(KIND_SOS, 8, reason);
+    expect_flags(0, 8'h88, "reason 8");
+    clear_errors();
+    expect_flags(0, 8'h00, "CLEAR after reason 8");
+
+    // a passed check still clears REJECT, and CLEAR leaves the ready state as it is
+    write_param(0, 0);
+    write_entry(6, 3, 12'h066);
+    request(KIND_SRA, 3, reason);
+    write_entry(6, 2, 12'h066);
+    request(KIND_SRA, 0, reason);
+    clear_errors();
+    expect_state(STATE_READY, 1, "CLEAR while ready");
+    spi_send({OP_CANCEL});
+    ctrl_state = STATE_IDLE;
+
+    // same-cycle meetings: a CLEAR against a rejection from the derivation, one from the scan and a pass, then
+    // against the set of swap taken
+    write_param(0, 5);
+    check_sweep(KIND_SOS, 8);
+    write_param(0, 0);
+    write_entry(700, 15, 12'h000);
+    check_sweep(KIND_SRA, 2);
+    write_entry(700, 2, 12'h700);
+    check_sweep(KIND_SRA, 0);
+    flag_sweep();
+
+    // with traffic: the flag is 0 while ready and armed, and set by the swap
+    core_reset(200.0, 0);
+    strobe_period = 4110;
+    wait_locked();
+    host_mode = HOST_RANDOM;
+    host_rate = 10;
+    expect_flags(0, 8'h00, "after rst_n");
+    write_param(2, 3);
+    request(KIND_SRA, 0, reason);
+    expect_flags(0, 8'h00, "ready");
+    arm();
+    expect_state(STATE_ARMED, 1, "armed");
+    expect_flags(0, 8'h00, "armed");
+    while (accepted_strobes < swap_strobe - 1)
+      @(slot_event);
+    expect_flags(0, 8'h00, "armed, one strobe before the swap");
+    while (swaps_done < 1)
+      @(slot_event);
+    after_swap_checks(-1, "activation");
+    expect_flags(1, 8'h00, "after the activation");
+    read_regs(REG_STATE, 24, regs);
+    read_regs(REG_STATE, 24, regs);
+    if (regs[0][7] !== 1'b1)
+      error($sformatf("STATE %h on a later read", regs[0]));
+
+    // a passed REQUEST, a CANCEL and a rejection keep it; CLEAR takes it
+    write_param(2, 1);
+    wait_quiet();
+    request(KIND_BITSWAP, 0, reason);
+    expect_flags(1, 8'h00, "bit-swap ready");
+    spi_send({OP_CANCEL});
+    ctrl_state = STATE_IDLE;
+    expect_flags(1, 8'h00, "cancel");
+    write_shadow(11, {entry(4, 12'h111), entry(4, 12'h112), entry(4, 12'h113), entry(4, 12'h114)});
+    request(KIND_BITSWAP, 7, reason);
+    expect_flags(1, 8'h87, "reason 7");
+    clear_errors();
+    expect_flags(0, 8'h00, "CLEAR after a swap");
+
+    // bit-swaps with a READ in the cycle before the flag is seen and in the cycle it is seen
+    write_shadow(11, {entry(4, 12'h111), entry(0, 12'h000), entry(4, 12'h113), entry(0, 12'h000)});
+    wait_quiet();
+    request(KIND_BITSWAP, 0, reason);
+    aimed_swap(flag_offset - 1, 0, REG_STATE, 0, value);
+    if (value[7] !== 1'b0)
+      error("bit-swap: swap taken read a cycle early");
+    clear_errors();
+    wait_quiet();
+    write_entry(12, 2, 12'h0C1);
+    write_entry(13, 2, 12'h0C2);
+    write_entry(11, 0, 12'h000);
+    write_entry(14, 4, 12'h0C4);
+    request(KIND_BITSWAP, 0, reason);
+    aimed_swap(flag_offset, 0, REG_STATE, 0, value);
+    if (value[7] !== 1'b1)
+      error("bit-swap: swap taken not read in the cycle of the set");
+
+    // an SOS with a CLEAR in the cycle of the set keeps the flag
+    wait_quiet();
+    write_param(0, 2);
+    write_param(1, 5);
+    request(KIND_SOS, 0, reason);
+    aimed_swap(flag_offset - 1, 1, REG_STATE, 0, value);
+    if (value[7] !== 1'b1)
+      error("SOS: CLEAR in the cycle of the set left swap taken clear");
+    after_swap_checks(-1, "SOS with a CLEAR at the swap");
+
+    // a rejection to leave REJECT set beside the flag
+    wait_quiet();
+    write_entry(14, 3, 12'h0C4);
+    request(KIND_BITSWAP, 3, reason);
+    write_entry(14, 4, 12'h0C4);
+    expect_flags(1, 8'h83, "flag and REJECT set");
+
+    // spi_cs_n high one edge short of a CLEAR, and at once a READ: both flags stay
+    while (!burst_started || burst_tone <= 1000)
+      @(slot_event);
+    spi_send({OP_CLEAR}, 7, 10.0);
+    u_spi.transfer({OP_READ, 8'(REG_STATE), 8'h00, 8'h00, 8'h00, 8'h00}, regs, -1, 10.0);
+    if (regs[3][7] !== 1'b1 || regs[5] !== 8'h83)
+      error($sformatf("STATE %h REJECT %h right after a CLEAR cut by spi_cs_n", regs[3], regs[5]));
+    expect_flags(1, 8'h83, "after a CLEAR cut by spi_cs_n");
+
+    // jtag_trst_n alone in mid-burst; IDCODE in the first TCK cycle after it
+    while (!burst_started || burst_tone <= 2500)
+      @(slot_event);
+    fork
+      u_jtag.trst_pulse(150.0);
+      begin
+        #(10.0);
+        repeat (2)
+          u_jtag.cycle(0, 1);
+      end
+    join
+    u_jtag.shift_dr(32, '0, id);
+    if (id[31:0] !== IDCODE)
+      error($sformatf("IDCODE %h right after jtag_trst_n", id[31:0]));
+    expect_flags(1, 8'h83, "after jtag_trst_n");
+
+    // BYPASS, then Test-Logic-Reset through TMS alone selects IDCODE again
+    u_jtag.shift_ir(4'b1111, captured);
+    u_jtag.shift_dr(8, 64'hA5, id);
+    if (id[7:0] !== 8'h4A)
+      error($sformatf("BYPASS gave %h for a5", id[7:0]));
+    repeat (5)
+      u_jtag.cycle(1, 0);
+    u_jtag.shift_dr(32, '0, id);
+    if (id[31:0] !== IDCODE)
+      error($sformatf("IDCODE %h after a TAP reset through TMS", id[31:0]));
+    expect_flags(1, 8'h83, "after a TAP reset through TMS");
+
+    // rst_n alone in mid-burst, and a READ that starts in the first cycle after the core reset (two edges) and
+    // the SPI reset (four more) have ended, with its first spi_sck edge in that cycle too
+    while (!burst_started || burst_tone <= 1500)
+      @(slot_event);
+    fork
+      core_reset(700.0);
+      begin
+        @(posedge rst_n);
+        repeat (6)
+          @(posedge clk);
+        #(1.0);
+        u_spi.start_jitter = 0;
+        u_spi.lead = 5.0;
+        u_spi.transfer({OP_READ, 8'(REG_STATE), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, regs);
+        u_spi.lead = 50.0;
+        u_spi.start_jitter = 1;
+      end
+    join
+    if (regs[3] !== 8'h00 || regs[4] !== 8'h00 || regs[5] !== 8'h00)
+      error($sformatf("STATE %h ERRORS %h REJECT %h in the first READ after rst_n", regs[3], regs[4], regs[5]));
+    if (regs[7] !== 8'h01 || regs[8] !== 8'h00 || regs[9] !== 8'h01)
+      error($sformatf("SWAP_COUNT %h SHADOW_R %h SHADOW_D %h in the first READ after rst_n", regs[7], regs[8], regs[9]));
+    strobe_period = 4110;
+    wait_locked();
+    expect_flags(0, 8'h00, "after rst_n in mid-burst");
+
+    // traffic again
+    base_table(2, 12'h0C7);
+    swap(KIND_SRA);
+    expect_flags(1, 8'h00, "after the swap that follows rst_n");
+    wait_bursts(1);
+    drain(8);
+`ifdef OLR_CONTROLLER_CHECKS
+    check_meetings_covered();
+`endif
+    finish_run(1);
+  endtask
+
+`ifdef OLR_CONTROLLER_CHECKS
+  // the ports place an SPI command only to within a clk cycle, so the edge at which swap taken rises and the
+  // same-cycle meetings of CLEAR are checked here on the controller's own signals. Runs on a netlist and the
+  // sign-off's runs leave this out, since they must not reach inside the design.
+  int   clear_meets_set = 0;
+  int   clear_meets_rejection = 0;
+  int   clear_meets_pass = 0;
+  logic taken_before = 1'b0;
+  bit   clear_before = 0;
+  bit   set_meeting_before = 0;
+  bit   rejection_meeting_before = 0;
+  bit   pass_meeting_before = 0;
+  logic [3:0] reason_before;
+
+  always @(negedge clk) begin
+    logic taken;
+    bit clear;
+    bit rejection;
+    taken = dut.u_core.u_ra_ctrl.swap_taken;
+    if (dut.u_core.u_ra_ctrl.rst_n !== 1'b1) begin
+      if (dut.u_core.u_ra_ctrl.rst_n === 1'b0 && taken !== 1'b0)
+        error("swap taken not 0 in reset");
+      set_meeting_before = 0;
+      rejection_meeting_before = 0;
+      pass_meeting_before = 0;
+      clear_before = 0;
+    end else begin
+      if (taken_before === 1'b0 && taken === 1'b1 && edge_count != swap_edge + 2)
+        error($sformatf("swap taken rose at edge E + %0d", edge_count - swap_edge));
+      if (edge_count == swap_edge + 2 && taken !== 1'b1)
+        error("swap taken not set at edge E + 2");
+      if (taken_before === 1'b1 && taken === 1'b0 && !clear_before)
+        error("swap taken fell without a CLEAR");
+      if (set_meeting_before && taken !== 1'b1)
+        error("a CLEAR in the cycle of the set left swap taken clear");
+      if (rejection_meeting_before && dut.u_core.u_ra_ctrl.reject_flag !== 1'b1)
+        error("a CLEAR in the cycle of a rejection cleared REJECT");
+      if (rejection_meeting_before && dut.u_core.u_ra_ctrl.reject_reason !== reason_before)
+        error($sformatf("a CLEAR in the cycle of a rejection left reason %0d, expected %0d",
+                        dut.u_core.u_ra_ctrl.reject_reason, reason_before));
+      if (pass_meeting_before && (dut.u_core.u_ra_ctrl.reject_flag !== 1'b0 || dut.u_core.u_ra_ctrl.reject_reason !== 4'd0 ||
+                                  dut.u_core.u_ra_ctrl.state != 3'd2))
+        error("a CLEAR in the cycle of a passed check left REJECT set or the controller not ready");
+    end
+
+    // events of the cycle ahead
+    clear = dut.u_core.u_ra_ctrl.clear_command === 1'b1;
+    rejection = dut.u_core.u_ra_ctrl.state == 3'd1 &&
+                ((dut.u_core.u_ra_ctrl.scan_done && dut.u_core.u_ra_ctrl.scan_fail) ||
+                 (dut.u_core.u_ra_ctrl.derive_done && dut.u_core.u_ra_ctrl.derive_fail));
+    reason_before = dut.u_core.u_ra_ctrl.scan_done && dut.u_core.u_ra_ctrl.scan_fail ?
+                    dut.u_core.u_ra_ctrl.scan_reason : dut.u_core.u_ra_ctrl.derive_reason;
+    clear_before = clear;
+    set_meeting_before = clear && dut.u_core.u_ra_ctrl.trigger_stage === 1'b1;
+    rejection_meeting_before = clear && rejection;
+    pass_meeting_before = clear && dut.u_core.u_ra_ctrl.state == 3'd1 && !rejection && dut.u_core.u_ra_ctrl.derive_done;
+    if (set_meeting_before)
+      clear_meets_set++;
+    if (rejection_meeting_before)
+      clear_meets_rejection++;
+    if (pass_meeting_before)
+      clear_meets_pass++;
+    taken_before = taken;
+  end
+
+  task automatic check_meetings_covered();
+    note($sformatf("CLEAR met the set of swap taken %0d times, a rejection %0d times and a pass %0d times",
+                   clear_meets_set, clear_meets_rejection, clear_meets_pass));
+    if (clear_meets_set == 0)
+      error("no CLEAR met the set of swap taken in the same cycle");
+    if (clear_meets_rejection == 0)
+      error("no CLEAR met a rejection in the same cycle");
+    if (clear_meets_pass == 0)
+      error("no CLEAR met a passed check in the same cycle");
+  endtask
+`endif
+
   initial begin
     string board;
     string window;
@@ -2438,6 +3035,7 @@
       "mbist":    run_mbist();
       "mbist_faults": run_mbist_faults();
       "mbist_abort": run_mbist_abort();
+      "rev2":     run_rev2();
       default:    error($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/olr_tb_pkg.sv
+++ b/tb/olr_tb_pkg.sv
@@ -10,7 +10,7 @@
   localparam int STROBE_GAP_SLOTS = 8833;
   localparam int MARCH_CYCLES = 20480;
   localparam int MBIST_OVERHEAD_CYCLES = 20;
-  localparam logic [31:0] IDCODE = 32'h10D50001;
+  localparam logic [31:0] IDCODE = 32'h20D50001;
 
   localparam int KIND_BITSWAP = 1;
   localparam int KIND_SRA = 2;
@@ -63,6 +63,13 @@
   int fault_bit = 0;
   bit fault_value = 0;
 
+  // coupling fault: a write to the aggressor word sets one bit of the victim word
+  int coupling_macro = -1;
+  int coupling_aggressor = 0;
+  int coupling_victim = 0;
+  int coupling_bit = 0;
+  bit coupling_value = 0;
+
   // macro number of a model instance, found from its hierarchical name
   function automatic int macro_of(input string path);
     string name;
--- a/tb/spi_master.sv
+++ b/tb/spi_master.sv
@@ -12,6 +12,7 @@
   real half_period = 50.0;
   real lead = 50.0;
   real board_delay = 20.0;
+  bit  start_jitter = 1;
   logic miso_board = 1'b0;
 
   // transfers queue up and run in order in the process below
@@ -48,7 +49,7 @@
     bit_count = 0;
     cut = 0;
     rx = {};
-    #($urandom_range(0, 99) / 10.0);
+    #(start_jitter ? $urandom_range(0, 99) / 10.0 : 0.0);
     spi_cs_n = 0;
     foreach (tx[i]) begin
       for (int b = 7; b >= 0; b--) begin
--- a/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_1024x64_c2_bm_bist.sv
@@ -24,6 +24,7 @@
   logic [63:0] bm;
   logic [63:0] bist_din;
   logic [63:0] bist_bm;
+  logic [63:0] core_dout;
 
   // stuck cell on both ports
   sram_stuck_cell #(.WIDTH(64), .ADDRESS_BITS(10)) u_functional_fault (
@@ -54,7 +55,7 @@
     .A_ADDR      (A_ADDR),
     .A_DLY       (A_DLY),
     .A_DIN       (din),
-    .A_DOUT      (A_DOUT),
+    .A_DOUT      (core_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (A_BIST_CLK),
     .A_BIST_EN   (A_BIST_EN),
@@ -66,4 +67,15 @@
     .A_BIST_BM   (bist_bm)
   );
 
+  // coupling fault on the port that the core uses
+  sram_coupled_cell #(.WIDTH(64), .ADDRESS_BITS(10)) u_coupling_fault (
+    .clock    (A_BIST_EN ? A_BIST_CLK : A_CLK),
+    .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
+    .write    (A_BIST_EN ? A_BIST_WEN : A_WEN),
+    .read     (A_BIST_EN ? A_BIST_REN : A_REN),
+    .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
+    .data_in  (core_dout),
+    .data_out (A_DOUT)
+  );
+
 endmodule
--- a/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv
@@ -24,6 +24,7 @@
   logic [31:0] bm;
   logic [31:0] bist_din;
   logic [31:0] bist_bm;
+  logic [31:0] core_dout;
 
   // stuck cell on both ports
   sram_stuck_cell #(.WIDTH(32), .ADDRESS_BITS(9)) u_functional_fault (
@@ -54,7 +55,7 @@
     .A_ADDR      (A_ADDR),
     .A_DLY       (A_DLY),
     .A_DIN       (din),
-    .A_DOUT      (A_DOUT),
+    .A_DOUT      (core_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (A_BIST_CLK),
     .A_BIST_EN   (A_BIST_EN),
@@ -66,4 +67,15 @@
     .A_BIST_BM   (bist_bm)
   );
 
+  // coupling fault on the port that the core uses
+  sram_coupled_cell #(.WIDTH(32), .ADDRESS_BITS(9)) u_coupling_fault (
+    .clock    (A_BIST_EN ? A_BIST_CLK : A_CLK),
+    .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
+    .write    (A_BIST_EN ? A_BIST_WEN : A_WEN),
+    .read     (A_BIST_EN ? A_BIST_REN : A_REN),
+    .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
+    .data_in  (core_dout),
+    .data_out (A_DOUT)
+  );
+
 endmodule
--- a/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
+++ b/tb/models/RM_IHPSG13_1P_256x32_c2_bm_bist.sv
@@ -24,6 +24,7 @@
   logic [31:0] bm;
   logic [31:0] bist_din;
   logic [31:0] bist_bm;
+  logic [31:0] core_dout;
 
   // stuck cell on both ports
   sram_stuck_cell #(.WIDTH(32), .ADDRESS_BITS(8)) u_functional_fault (
@@ -54,7 +55,7 @@
     .A_ADDR      (A_ADDR),
     .A_DLY       (A_DLY),
     .A_DIN       (din),
-    .A_DOUT      (A_DOUT),
+    .A_DOUT      (core_dout),
     .A_BM        (bm),
     .A_BIST_CLK  (A_BIST_CLK),
     .A_BIST_EN   (A_BIST_EN),
@@ -66,4 +67,15 @@
     .A_BIST_BM   (bist_bm)
   );
 
+  // coupling fault on the port that the core uses
+  sram_coupled_cell #(.WIDTH(32), .ADDRESS_BITS(8)) u_coupling_fault (
+    .clock    (A_BIST_EN ? A_BIST_CLK : A_CLK),
+    .enable   (A_BIST_EN ? A_BIST_MEN : A_MEN),
+    .write    (A_BIST_EN ? A_BIST_WEN : A_WEN),
+    .read     (A_BIST_EN ? A_BIST_REN : A_REN),
+    .address  (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
+    .data_in  (core_dout),
+    .data_out (A_DOUT)
+  );
+
 endmodule
--- a/tb/models/sram_stuck_cell.sv
+++ b/tb/models/sram_stuck_cell.sv
@@ -30,3 +30,53 @@
   end
 
 endmodule
+
+// a write to the aggressor word sets one bit of the victim word, which keeps that value until the victim is
+// written. A plain read of the victim shows it, and a write that reads its own data through does not.
+module sram_coupled_cell #(
+  parameter int WIDTH        = 32,
+  parameter int ADDRESS_BITS = 9
+) (
+  input  logic                    clock,
+  input  logic                    enable,
+  input  logic                    write,
+  input  logic                    read,
+  input  logic [ADDRESS_BITS-1:0] address,
+  input  logic [WIDTH-1:0]        data_in,
+  output logic [WIDTH-1:0]        data_out
+);
+
+  int   macro = -1;
+  logic planted;
+  logic victim;
+  logic disturbed = 1'b0;
+  logic shown = 1'b0;
+
+  initial
+    macro = olr_tb_pkg::macro_of($sformatf("%m"));
+
+  assign planted = macro >= 0 && macro == olr_tb_pkg::coupling_macro;
+  assign victim  = int'(address) == olr_tb_pkg::coupling_victim;
+
+  // the read data register changes only with a read, as in the kit's core
+  always @(posedge clock) begin
+    if (!planted) begin
+      disturbed <= 1'b0;
+      shown <= 1'b0;
+    end else if (enable) begin
+      if (write && victim)
+        disturbed <= 1'b0;
+      else if (write && int'(address) == olr_tb_pkg::coupling_aggressor)
+        disturbed <= 1'b1;
+      if (read)
+        shown <= !write && victim && disturbed;
+    end
+  end
+
+  always_comb begin
+    data_out = data_in;
+    if (shown)
+      data_out[olr_tb_pkg::coupling_bit] = olr_tb_pkg::coupling_value;
+  end
+
+endmodule
