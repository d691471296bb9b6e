--- a/rtl/mbist.v
+++ b/rtl/mbist.v
@@ -68,7 +68,7 @@
             clear_last <= clear_level;
             if (!start_level) begin
                 start_armed <= 1'b1;
-            end else if (state == S_RUN) begin
+            end else if ((state == S_READY) & enable) begin
                 start_armed <= 1'b0;
             end
         end
@@ -155,9 +155,11 @@
                     if (!enable) begin
                         state <= S_EXIT;
                     end else if (start_level & start_armed) begin
+                        // The fail bits of the last run stay until this run ends, so that a
+                        // queued run that begins the cycle after done rose cannot clear them
+                        // before the TAP has taken them.
                         bist_clear <= 1'b1;
                         done <= 1'b0;
-                        fail <= {SRAMS{1'b0}};
                         element <= 3'd0;
                         phase <= 1'b0;
                         address <= 8'd0;
--- a/rtl/regs.v
+++ b/rtl/regs.v
@@ -126,6 +126,7 @@
     wire        target_idle;
     wire        target_odd;
     wire        target_refused;
+    wire        lib_wait;
 
     assign pending = ctrl_lib ^ active_lib_h;
     assign target_idle = (target_req == target_ack_h);
@@ -138,7 +139,7 @@
         case (state)
             ST_ERROR1: next_state = ST_ERROR2;
             ST_TARGET: begin
-                if (!hclk_up) begin
+                if (!hclk_up | lib_wait) begin
                     next_state = ST_TARGET;
                 end else if (target_refused) begin
                     next_state = ST_ERROR1;
@@ -304,6 +305,23 @@
         end
     end
 
+    // The core takes the library of the last snapshot at its next line start, so a target
+    // write waits while a snapshot is in flight and for two cycles after its acknowledge,
+    // which lets a swap that a line start has latched reach PENDING first.
+    reg  [1:0]  lib_settle;
+    wire        lib_busy;
+
+    assign lib_busy = dirty | ~config_idle;
+    assign lib_wait = core_up_h & (lib_busy | (|lib_settle));
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            lib_settle <= 2'b00;
+        end else begin
+            lib_settle <= {lib_settle[0], lib_busy};
+        end
+    end
+
     always @(posedge hclk) begin
         if (config_start) begin
             snapshot <= {clear_wait, thresh, diag, window_g, window_n, ctrl_ten, ctrl_lib, ctrl_enable};
--- a/rtl/tap.v
+++ b/rtl/tap.v
@@ -38,7 +38,7 @@
     localparam [3:0] IR_MBIST_CTRL = 4'b0100;
     localparam [3:0] IR_MBIST_STATUS = 4'b0101;
 
-    localparam [31:0] IDCODE = 32'h1ACE0001;
+    localparam [31:0] IDCODE = 32'h2ACE0001;
 
     // STATE MACHINE
     reg [3:0] state;
