diff --git a/rtl/rtmr_regs.sv b/rtl/rtmr_regs.sv
index 6501c3c..c0d0061 100644
--- a/rtl/rtmr_regs.sv
+++ b/rtl/rtmr_regs.sv
@@ -207,7 +207,47 @@ module rtmr_regs
     end
   end
 
-  assign status_shown = core_ready ? status_held : 4'd0;
+  // Catch every core reset, however short, in two flops that it clears. The
+  // second falls with the reset and rises on the second bc_clk edge after
+  // it, so the synchronizer behind it always takes it. No test bypass is
+  // needed, since the flops only blank read data.
+  logic status_core_caught;
+  logic status_core_steady;
+  logic status_core_steady_sync;
+  logic status_blank;
+
+  always_ff @(posedge clk or negedge core_rst_state_n) begin
+    if (!core_rst_state_n) begin
+      status_core_caught <= 1'b0;
+      status_core_steady <= 1'b0;
+    end else begin
+      status_core_caught <= 1'b1;
+      status_core_steady <= status_core_caught;
+    end
+  end
+
+  rtmr_sync u_status_reset_sync (
+    .clk  (clk),
+    .rst_n(rst_n),
+    .in   (status_core_steady),
+    .out  (status_core_steady_sync)
+  );
+
+  // Show 0 from the caught reset until a copy loaded after it is taken. The
+  // reset clears the toggle and the first load after it sets it, so only a
+  // 0 to 1 change carries such a copy. The reset's own 1 to 0 change
+  // carries the old one.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      status_blank <= 1'b0;
+    end else if (!status_core_steady_sync) begin
+      status_blank <= 1'b1;
+    end else if (core_ready && status_toggle_sync && !status_seen) begin
+      status_blank <= 1'b0;
+    end
+  end
+
+  assign status_shown = (core_ready && status_core_steady_sync && !status_blank) ? status_held : 4'd0;
 
   // Snapshot progress per domain
   logic core_snap_busy;
