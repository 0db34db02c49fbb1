--- a/rtl/dsp_if.sv
+++ b/rtl/dsp_if.sv
@@ -17,6 +17,7 @@
   logic strobe_capture;
   logic sync_capture;
   logic slot_first;
+  logic slots_running;
 
   // input registers, sampled at slot boundaries
   always_ff @(posedge clk or negedge rst_n) begin
@@ -29,11 +30,16 @@
     end
   end
 
+  // the inputs sampled at the first boundary belong to no slot and are ignored
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot_first <= 1'b0;
+      slot_first    <= 1'b0;
+      slots_running <= 1'b0;
     end else begin
-      slot_first <= slot_last;
+      slot_first <= slot_last && slots_running;
+      if (slot_last) begin
+        slots_running <= 1'b1;
+      end
     end
   end
 
--- a/rtl/jtag_tap.sv
+++ b/rtl/jtag_tap.sv
@@ -7,7 +7,7 @@
   output logic        mbist_start_toggle,
   output logic        mbist_abort_toggle,
   output logic        tap_reset,
-  input  logic [21:0] mbist_status
+  input  logic [11:0] mbist_status
 );
 
   localparam logic [3:0]  IDCODE       = 4'b0001;
@@ -40,7 +40,10 @@
   logic [3:0]  instruction_shift;
   logic [31:0] data_shift;
   logic [31:28] version;
-  logic [21:0] status;
+  logic [11:0] status;
+  logic [9:0]  status_fail;
+  logic        status_done;
+  logic        status_running;
   logic        tdo_q;
 
   // controller
@@ -94,13 +97,16 @@
   end
 
   // status from the clk domain
-  sync_2ff #(.WIDTH(22)) u_status_sync (
+  sync_2ff #(.WIDTH(12)) u_status_sync (
     .clk   (jtag_tck),
     .rst_n (jtag_trst_n),
     .d     (mbist_status),
     .q     (status)
   );
 
+  // pass is formed here from done and fail, which never change together
+  assign {status_fail, status_done, status_running} = status;
+
   // version field from tie cells
   revision_bits u_revision (
     .version (version)
@@ -113,7 +119,7 @@
     end else if (state == CAPTURE_DR) begin
       case (instruction)
         IDCODE:       data_shift <= {version, IDCODE_VALUE[27:0]};
-        MBIST_STATUS: data_shift <= {10'd0, status};
+        MBIST_STATUS: data_shift <= {10'd0, status_fail, {10{status_done}} & ~status_fail, status_done, status_running};
         default:      data_shift <= '0;
       endcase
     end else if (state == SHIFT_DR) begin
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -18,7 +18,7 @@
   output logic [9:0]      bist_pattern,
   output logic [9:0]      bist_check,
   input  logic [9:0]      bist_fail,
-  output logic [21:0]     mbist_status
+  output logic [11:0]     mbist_status
 );
 
   localparam int MACRO_COUNT = 10;
@@ -328,12 +328,37 @@
     assign bist_check[m]   = engine_check[ENGINE];
   end
 
-  // status for the tap, registered before it crosses to jtag_tck
+  // Status for the tap: fail in bits 11:2, done in bit 1 and running in bit 0.
+  // Each bit crosses to jtag_tck on its own, bounded to one clk period, so the
+  // groups change one at a time and two cycles apart and a capture never mixes
+  // two steps. At the end the fail bits settle, then done rises, then running
+  // falls; at a start running rises, then done falls, then the fail bits clear.
+  logic status_settle;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      mbist_status <= '0;
+      mbist_status  <= '0;
+      status_settle <= 1'b0;
     end else begin
-      mbist_status <= {bist_fail, {MACRO_COUNT{done}} & ~bist_fail, done, bist_sel};
+      status_settle <= 1'b0;
+      if (!status_settle) begin
+        if (bist_sel && !mbist_status[0]) begin
+          mbist_status[0] <= 1'b1;
+          status_settle   <= 1'b1;
+        end else if (!done && mbist_status[1]) begin
+          mbist_status[1] <= 1'b0;
+          status_settle   <= 1'b1;
+        end else if (!mbist_status[1] && mbist_status[11:2] != bist_fail) begin
+          mbist_status[11:2] <= bist_fail;
+          status_settle      <= 1'b1;
+        end else if (done && !mbist_status[1]) begin
+          mbist_status[1] <= 1'b1;
+          status_settle   <= 1'b1;
+        end else if (!bist_sel && mbist_status[0] && mbist_status[1] == done) begin
+          mbist_status[0] <= 1'b0;
+          status_settle   <= 1'b1;
+        end
+      end
     end
   end
 
--- a/rtl/olr_core.sv
+++ b/rtl/olr_core.sv
@@ -95,7 +95,7 @@
   logic              mbist_start_toggle;
   logic              mbist_abort_toggle;
   logic              tap_reset;
-  logic [21:0]       mbist_status;
+  logic [11:0]       mbist_status;
   logic              bist_sel;
   logic              mbist_run;
   logic              bist_clear;
--- a/rtl/ra_ctrl.sv
+++ b/rtl/ra_ctrl.sv
@@ -85,6 +85,8 @@
   logic [7:0]  errors;
   logic        reject_flag;
   logic [3:0]  reject_reason;
+  logic        swap_taken;
+  logic        swap_seen;
   logic [7:0]  symbols;
   logic [7:0]  swaps;
 
@@ -201,7 +203,7 @@
 
   always_comb begin
     case (read_address)
-      8'h00:   register_value = {1'b0, active_bank, table_active, transition_busy, table_locked, state};
+      8'h00:   register_value = {swap_taken, active_bank, table_active, transition_busy, table_locked, state};
       8'h01:   register_value = errors;
       8'h02:   register_value = {reject_flag, 3'b000, reject_reason};
       8'h03:   register_value = symbols;
@@ -361,6 +363,12 @@
         write_is_fill <= fill_command;
       end
 
+      // a rejection in the same cycle as a CLEAR overrides it below
+      if (clear_command) begin
+        reject_flag   <= 1'b0;
+        reject_reason <= 4'd0;
+      end
+
       case (state)
         IDLE: begin
           if (request_accept) begin
@@ -461,6 +469,19 @@
     end
   end
 
+  // swap taken, set as SWAPS counts a swap, so that neither the swap select
+  // nor the trigger nets that fan the swap out gain a load; a swap in the
+  // cycle of a CLEAR still sets it
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      swap_seen  <= 1'b0;
+      swap_taken <= 1'b0;
+    end else begin
+      swap_seen  <= swaps[0];
+      swap_taken <= swaps[0] != swap_seen || (swap_taken && !clear_command);
+    end
+  end
+
   // checked set, clocked only as a check passes
   clock_gate u_pending_gate (
     .clk         (clk),
--- a/rtl/revision_bits.sv
+++ b/rtl/revision_bits.sv
@@ -3,12 +3,13 @@
 );
 
   // a metal change sets a bit by moving its net to a cell of the other kind
+  // revision 2: the nets of bits 28 and 29 changed cells
   sg13g2_tiehi u_bit_28 (
-    .L_HI (version[28])
+    .L_HI (version[29])
   );
 
   sg13g2_tielo u_bit_29 (
-    .L_LO (version[29])
+    .L_LO (version[28])
   );
 
   sg13g2_tielo u_bit_30 (
--- a/rtl/sram_1024x64.sv
+++ b/rtl/sram_1024x64.sv
@@ -72,24 +72,21 @@
     end
   end
 
-  // address and data load only with a request
+  // Address, data and mask load only with a request and have no reset,
+  // because the macro clock runs on through a core reset. A clear reaching
+  // these flops at different times could present a partly cleared address
+  // with A_MEN and A_WEN still high, and write a stray word.
   clock_gate u_input_gate (
     .clk         (clk),
-    .enable      (req | reset_active),
+    .enable      (req),
     .test_enable (scan_en),
     .gated_clk   (input_clk)
   );
 
-  always_ff @(posedge input_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      addr_q    <= '0;
-      wdata_q   <= '0;
-      byte_en_q <= '0;
-    end else begin
-      addr_q    <= addr;
-      wdata_q   <= wdata;
-      byte_en_q <= byte_en;
-    end
+  always_ff @(posedge input_clk) begin
+    addr_q    <= addr;
+    wdata_q   <= wdata;
+    byte_en_q <= byte_en;
   end
 
   for (genvar lane = 0; lane < 8; lane++) begin : g_lane
@@ -104,21 +101,23 @@
     .gated_clk   (bist_clk)
   );
 
-  // bist pin registers
+  // bist pin registers, the address without reset as above
   always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_men_q  <= 1'b0;
-      bist_wen_q  <= 1'b0;
-      bist_ren_q  <= 1'b0;
-      bist_addr_q <= '0;
+      bist_men_q <= 1'b0;
+      bist_wen_q <= 1'b0;
+      bist_ren_q <= 1'b0;
     end else begin
-      bist_men_q  <= bist_active & bist_men;
-      bist_wen_q  <= bist_active & bist_wen;
-      bist_ren_q  <= bist_active & bist_ren;
-      bist_addr_q <= bist_addr;
+      bist_men_q <= bist_active & bist_men;
+      bist_wen_q <= bist_active & bist_wen;
+      bist_ren_q <= bist_active & bist_ren;
     end
   end
 
+  always_ff @(posedge bist_clk) begin
+    bist_addr_q <= bist_addr;
+  end
+
   // A_CLK and A_BIST_CLK share one net because the Liberty times A_DOUT from A_CLK alone
   RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
     .A_CLK       (clk),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -69,22 +69,20 @@
     end
   end
 
-  // address and data load only with a request
+  // Address, data and mask load only with a request and have no reset,
+  // because the macro clock runs on through a core reset. A clear reaching
+  // these flops at different times could present a partly cleared address
+  // with A_MEN and A_WEN still high, and write a stray word.
   clock_gate u_input_gate (
     .clk         (clk),
-    .enable      (req | reset_active),
+    .enable      (req),
     .test_enable (scan_en),
     .gated_clk   (input_clk)
   );
 
-  always_ff @(posedge input_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      addr_q    <= '0;
-      wdata_q   <= '0;
-    end else begin
-      addr_q    <= addr;
-      wdata_q   <= wdata;
-    end
+  always_ff @(posedge input_clk) begin
+    addr_q  <= addr;
+    wdata_q <= wdata;
   end
 
   // bist registers run only while the self-test owns the macro
@@ -95,21 +93,23 @@
     .gated_clk   (bist_clk)
   );
 
-  // bist pin registers
+  // bist pin registers, the address without reset as above
   always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_men_q  <= 1'b0;
-      bist_wen_q  <= 1'b0;
-      bist_ren_q  <= 1'b0;
-      bist_addr_q <= '0;
+      bist_men_q <= 1'b0;
+      bist_wen_q <= 1'b0;
+      bist_ren_q <= 1'b0;
     end else begin
-      bist_men_q  <= bist_active & bist_men;
-      bist_wen_q  <= bist_active & bist_wen;
-      bist_ren_q  <= bist_active & bist_ren;
-      bist_addr_q <= bist_addr;
+      bist_men_q <= bist_active & bist_men;
+      bist_wen_q <= bist_active & bist_wen;
+      bist_ren_q <= bist_active & bist_ren;
     end
   end
 
+  always_ff @(posedge bist_clk) begin
+    bist_addr_q <= bist_addr;
+  end
+
   // A_CLK and A_BIST_CLK share one net because the Liberty times A_DOUT from A_CLK alone
   RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
--- a/rtl/sram_512x32.sv
+++ b/rtl/sram_512x32.sv
@@ -72,24 +72,21 @@
     end
   end
 
-  // address and data load only with a request
+  // Address, data and mask load only with a request and have no reset,
+  // because the macro clock runs on through a core reset. A clear reaching
+  // these flops at different times could present a partly cleared address
+  // with A_MEN and A_WEN still high, and write a stray word.
   clock_gate u_input_gate (
     .clk         (clk),
-    .enable      (req | reset_active),
+    .enable      (req),
     .test_enable (scan_en),
     .gated_clk   (input_clk)
   );
 
-  always_ff @(posedge input_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      addr_q    <= '0;
-      wdata_q   <= '0;
-      byte_en_q <= '0;
-    end else begin
-      addr_q    <= addr;
-      wdata_q   <= wdata;
-      byte_en_q <= byte_en;
-    end
+  always_ff @(posedge input_clk) begin
+    addr_q    <= addr;
+    wdata_q   <= wdata;
+    byte_en_q <= byte_en;
   end
 
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
@@ -104,21 +101,23 @@
     .gated_clk   (bist_clk)
   );
 
-  // bist pin registers
+  // bist pin registers, the address without reset as above
   always_ff @(posedge bist_clk or negedge rst_n) begin
     if (!rst_n) begin
-      bist_men_q  <= 1'b0;
-      bist_wen_q  <= 1'b0;
-      bist_ren_q  <= 1'b0;
-      bist_addr_q <= '0;
+      bist_men_q <= 1'b0;
+      bist_wen_q <= 1'b0;
+      bist_ren_q <= 1'b0;
     end else begin
-      bist_men_q  <= bist_active & bist_men;
-      bist_wen_q  <= bist_active & bist_wen;
-      bist_ren_q  <= bist_active & bist_ren;
-      bist_addr_q <= bist_addr;
+      bist_men_q <= bist_active & bist_men;
+      bist_wen_q <= bist_active & bist_wen;
+      bist_ren_q <= bist_active & bist_ren;
     end
   end
 
+  always_ff @(posedge bist_clk) begin
+    bist_addr_q <= bist_addr;
+  end
+
   // A_CLK and A_BIST_CLK share one net because the Liberty times A_DOUT from A_CLK alone
   RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
     .A_CLK       (clk),
