--- a/rtl/slice/evr_scrub.sv
+++ b/rtl/slice/evr_scrub.sv
@@ -81,14 +81,28 @@
   // The first load after a core reset carries the values held before it, and a write made
   // during the reset follows a few ring cycles later. The pass restarts when the filter
   // settings change under it, so every entry ends up expired under the settings in force.
+  // The pass's first write waits a cycle, since the slot constants that it takes are registered
+  // a cycle ahead. At the start they would hold the slot time from before the first load after a
+  // core reset, or the settings in force before a change in RUN.
   logic [7:0] init_count;
+  logic       init_pending;
+  logic       init_started;
 
-  assign init_active = config_loaded && !initialized;
+  assign init_pending = config_loaded && !initialized;
+  assign init_active = init_pending && init_started;
   assign run = initialized;
   assign init_address = init_count;
 
   always_ff @(posedge clk) begin
     if (!reset_n) begin
+      init_started <= 1'b0;
+    end else begin
+      init_started <= init_pending;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_n) begin
       init_count <= '0;
       initialized <= 1'b0;
     end else if (init_active) begin
