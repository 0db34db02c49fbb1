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
