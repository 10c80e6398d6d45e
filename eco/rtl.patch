diff --git a/rtl/common/evr_ring_link.sv b/rtl/common/evr_ring_link.sv
--- a/rtl/common/evr_ring_link.sv
+++ b/rtl/common/evr_ring_link.sv
@@ -3,7 +3,8 @@ module evr_ring_link #(
   parameter int                       RW_COUNT     = 1,
   parameter int                       STATUS_COUNT = 1,
   parameter logic [16*RW_COUNT-1:0]   RW_RESET     = '0,
-  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1
+  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1,
+  parameter bit                       BROADCAST    = 1'b0
 ) (
   input  logic                        ring_clk,
   input  logic                        ring_rst_n,
@@ -65,22 +66,41 @@ module evr_ring_link #(
     end
   end
 
+  // A node with broadcast aliases keeps the command of every packet, since it takes an alias
+  // write whatever the hop count.
+  logic command_load;
+
+  assign command_load = command_byte && (selected || BROADCAST);
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       packet_write <= 1'b0;
       packet_address <= '0;
-      read_word <= '0;
-    end else if (command_byte && selected) begin
+    end else if (command_load) begin
       packet_write <= ring_in_data[7];
       packet_address <= ring_in_data[6:0];
+    end
+  end
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      read_word <= '0;
+    end else if (command_byte && selected) begin
       read_word <= read_value;
     end
   end
 
+  // BROADCAST ALIASES
+  // With the parameter set, addresses 0x40 to 0x42 write registers 0 to 2 at every node. They
+  // read as unknown. The high byte is kept for every write, since only a taken write uses it.
+  logic write_taken;
+
+  assign write_taken = packet_write && (packet_address[6] ? BROADCAST : selected);
+
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
       write_high <= '0;
-    end else if (high_byte && selected && packet_write) begin
+    end else if (high_byte && packet_write && (selected || BROADCAST)) begin
       write_high <= ring_in_data;
     end
   end
@@ -111,7 +131,7 @@ module evr_ring_link #(
     logic        shadow_clk;
     logic [15:0] shadow_word;
 
-    assign shadow_write[r] = low_byte && selected && packet_write && (packet_address == 7'(r));
+    assign shadow_write[r] = low_byte && write_taken && (packet_address[5:0] == 6'(r));
 
     evr_clock_gate u_shadow_gate (
       .clk         (ring_clk),
diff --git a/rtl/common/evr_ring_node.sv b/rtl/common/evr_ring_node.sv
--- a/rtl/common/evr_ring_node.sv
+++ b/rtl/common/evr_ring_node.sv
@@ -3,7 +3,8 @@ module evr_ring_node #(
   parameter int                       RW_COUNT     = 1,
   parameter int                       STATUS_COUNT = 1,
   parameter logic [16*RW_COUNT-1:0]   RW_RESET     = '0,
-  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1
+  parameter logic [16*RW_COUNT-1:0]   RW_MASK      = '1,
+  parameter bit                       BROADCAST    = 1'b0
 ) (
   input  logic                        ring_clk,
   input  logic                        ring_rst_n,
@@ -37,7 +38,8 @@ module evr_ring_node #(
     .RW_COUNT     (RW_COUNT),
     .STATUS_COUNT (STATUS_COUNT),
     .RW_RESET     (RW_RESET),
-    .RW_MASK      (RW_MASK)
+    .RW_MASK      (RW_MASK),
+    .BROADCAST    (BROADCAST)
   ) u_link (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
diff --git a/rtl/slice/evr_slice_ring_node.sv b/rtl/slice/evr_slice_ring_node.sv
--- a/rtl/slice/evr_slice_ring_node.sv
+++ b/rtl/slice/evr_slice_ring_node.sv
@@ -35,16 +35,16 @@ module evr_slice_ring_node (
 
   // PERIOD LIMIT
   // A period of 15 would let a rewritten expired age wrap back inside it after one coarse
-  // tick, so a write of 15 stores 14. The low byte comes from the ring port rather than from the
-  // node's write word, because Verilator missed updates on a combinational path that left the
-  // node and re-entered it.
+  // tick, so a write of 15 stores 14, through the broadcast alias too. The low byte comes from
+  // the ring port rather than from the node's write word, because Verilator missed updates on
+  // a combinational path that left the node and re-entered it.
   logic [6:0]  write_address;
   logic [15:0] write_word;
   logic [15:0] store_word;
 
   always_comb begin
     store_word = {write_word[15:8], ring_in_data};
-    if ((write_address == REFRACTORY_ADDRESS) && (ring_in_data[3:0] == 4'hF)) begin
+    if ((write_address[5:0] == REFRACTORY_ADDRESS[5:0]) && (ring_in_data[3:0] == 4'hF)) begin
       store_word[3:0] = 4'hE;
     end
   end
@@ -56,7 +56,8 @@ module evr_slice_ring_node (
     .RW_COUNT     (3),
     .STATUS_COUNT (4),
     .RW_RESET     (RW_RESET),
-    .RW_MASK      (RW_MASK)
+    .RW_MASK      (RW_MASK),
+    .BROADCAST    (1'b1)
   ) u_node (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_reset_n),
