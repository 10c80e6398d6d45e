--- a/rtl/slice/evr_slice_ring_node.sv
+++ b/rtl/slice/evr_slice_ring_node.sv
@@ -33,11 +33,14 @@
   localparam logic [47:0] RW_RESET = {16'h07D0, 16'h0078, 16'h0003};
   localparam logic [47:0] RW_MASK = {16'hFFFF, 16'h00FF, 16'h0003};
 
-  // PERIOD LIMIT
+  // PERIOD AND SHIFT LIMITS
   // A period of 15 would let a rewritten expired age wrap back inside it after one coarse
-  // tick, so a write of 15 stores 14, through the broadcast alias too. The low byte comes from
-  // the ring port rather than from the node's write word, because Verilator missed updates on
-  // a combinational path that left the node and re-entered it.
+  // tick, so a write of 15 stores 14, through the broadcast alias too. With a coarse shift above
+  // 12 the coarse time wraps early at every wrap of time_now, so a write of 13, 14 or 15 to
+  // REFRACTORY[7:4] stores 12, also through the alias; a write of 0xFF then stores 0xCE. The
+  // low byte comes from the ring port rather than from the node's write word, because the
+  // model that Verilator built missed updates on a combinational path that left the node and
+  // re-entered it.
   logic [6:0]  write_address;
   logic [15:0] write_word;
   logic [15:0] store_word;
@@ -47,6 +50,10 @@
     if ((write_address[5:0] == REFRACTORY_ADDRESS[5:0]) && (ring_in_data[3:0] == 4'hF)) begin
       store_word[3:0] = 4'hE;
     end
+    if ((write_address[5:0] == REFRACTORY_ADDRESS[5:0]) && (ring_in_data[7:6] == 2'b11)
+        && (ring_in_data[5:4] != 2'b00)) begin
+      store_word[7:4] = 4'hC;
+    end
   end
 
   // NODE
