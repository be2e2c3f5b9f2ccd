--- a/rtl/rtmr_regs.sv
+++ b/rtl/rtmr_regs.sv
@@ -89,6 +89,16 @@
   logic core_ready;
   logic tx_ready;
 
+  // Reset of the bc-side state that must match a running destination: it is
+  // reset only while its destination is in reset too, so that a bc reset
+  // alone leaves it as the destination last saw it, which matters while the
+  // destination's clock is stopped
+  logic core_side_rst_n;
+  logic tx_side_rst_n;
+
+  assign core_side_rst_n = rst_n || core_rst_state_n;
+  assign tx_side_rst_n = rst_n || tx_rst_state_n;
+
   rtmr_sync #(
     .WIDTH(2)
   ) u_reset_sync (
@@ -197,12 +207,20 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       status_seen <= 1'b0;
-      status_held <= 4'd0;
     end else if (!core_ready) begin
       status_seen <= status_toggle_sync;
-      status_held <= 4'd0;
     end else if (status_toggle_sync != status_seen) begin
       status_seen <= status_toggle_sync;
+    end
+  end
+
+  // Keep the copy taken last through a bc reset, so that STATUS shows it
+  // while core_clk is stopped. Nothing reads it while the core domain is in
+  // reset or the copy is blanked.
+  always_ff @(posedge clk or negedge core_side_rst_n) begin
+    if (!core_side_rst_n) begin
+      status_held <= 4'd0;
+    end else if (core_ready && status_toggle_sync != status_seen) begin
       status_held <= status_copy;
     end
   end
@@ -228,7 +246,7 @@
 
   rtmr_sync u_status_reset_sync (
     .clk  (clk),
-    .rst_n(rst_n),
+    .rst_n(core_side_rst_n),
     .in   (status_core_steady),
     .out  (status_core_steady_sync)
   );
@@ -237,8 +255,8 @@
   // reset clears the toggle and the first load after it sets it, so only a
   // 0 to 1 change carries such a copy. The reset's own 1 to 0 change
   // carries the old one.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_side_rst_n) begin
+    if (!core_side_rst_n) begin
       status_blank <= 1'b0;
     end else if (!status_core_steady_sync) begin
       status_blank <= 1'b1;
@@ -367,6 +385,8 @@
   // flight. A second transfer that meets its late fall carries the same
   // held values. Both start pending after a bc reset, so that the defaults
   // go out without waiting for the reload level to cross.
+  // A start that finds the acknowledge still on its way leaves the toggle
+  // as it is, so the request stays pending and goes out again after it.
   logic core_pending;
   logic tx_pending;
   logic core_in_flight;
@@ -389,24 +409,26 @@
       // Collect writes
       if (config_write && (reg_addr == ADDR_CONTROL || reg_addr == ADDR_SWITCH_TIMEOUT)) begin
         core_pending <= 1'b1;
-      end else if (core_start) begin
+      end else if (core_start && core_ack_sync == cfg_core_toggle) begin
         core_pending <= 1'b0;
       end
       if (config_write && reg_addr == ADDR_LATENCY) begin
         tx_pending <= 1'b1;
-      end else if (tx_start) begin
+      end else if (tx_start && tx_ack_sync == cfg_tx_toggle) begin
         tx_pending <= 1'b0;
       end
 
-      // Start a transfer, and end it on the acknowledge or a destination reset
+      // Start a transfer, and end it on the acknowledge or a destination
+      // reset. The toggle is set against the acknowledge as seen, because
+      // after a bc reset the destination can still hold the one from before
       if (core_start) begin
-        cfg_core_toggle <= !cfg_core_toggle;
+        cfg_core_toggle <= !core_ack_sync;
         core_in_flight <= 1'b1;
       end else if (!core_ready || core_ack_sync == cfg_core_toggle) begin
         core_in_flight <= 1'b0;
       end
       if (tx_start) begin
-        cfg_tx_toggle <= !cfg_tx_toggle;
+        cfg_tx_toggle <= !tx_ack_sync;
         tx_in_flight <= 1'b1;
       end else if (!tx_ready || tx_ack_sync == cfg_tx_toggle) begin
         tx_in_flight <= 1'b0;
@@ -447,12 +469,18 @@
 
   assign snapshot_take = take_write && snapshot_addr;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge clk or negedge core_side_rst_n) begin
+    if (!core_side_rst_n) begin
       snap_core_toggle <= 1'b0;
-      snap_tx_toggle <= 1'b0;
     end else if (snapshot_take) begin
       snap_core_toggle <= !snap_core_toggle;
+    end
+  end
+
+  always_ff @(posedge clk or negedge tx_side_rst_n) begin
+    if (!tx_side_rst_n) begin
+      snap_tx_toggle <= 1'b0;
+    end else if (snapshot_take) begin
       snap_tx_toggle <= !snap_tx_toggle;
     end
   end
