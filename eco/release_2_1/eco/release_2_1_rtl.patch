--- a/rtl/ingress.sv
+++ b/rtl/ingress.sv
@@ -272,6 +272,7 @@
   end
 
   // Status counters, a cycle behind their events
+  // OVERRUNS and SHORT_SWEEPS stop at all ones, and SWEEPS wraps.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       count_short <= 1'b0;
@@ -285,10 +286,10 @@
       if (sweep_push) begin
         sweeps <= sweeps + 16'd1;
       end
-      if (count_short) begin
+      if (count_short && (short_sweeps != 16'hFFFF)) begin
         short_sweeps <= short_sweeps + 16'd1;
       end
-      if (count_overrun) begin
+      if (count_overrun && (overruns != 16'hFFFF)) begin
         overruns <= overruns + 16'd1;
       end
     end
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -29,7 +29,7 @@
   localparam logic [7:0] ADDRESS_SPIKED = 8'h12;
   localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;
 
-  localparam logic [31:0] BLOCK_ID = 32'h53534B32;
+  localparam logic [31:0] BLOCK_ID = 32'h53534B33;
   localparam logic [7:0] IDLE_BYTE = 8'h00;
   localparam logic [7:0] TRAILER = 8'h5A;
   localparam logic [2:0] TRAILER_BYTE = 3'd6;
@@ -221,7 +221,7 @@
     end
   end
 
-  // Count dropped writes
+  // Count dropped writes up to all ones
   // The decision goes through one register first, because space falls at once when rst_n does.
   always_ff @(posedge ring_clk or negedge ring_reset_n) begin
     if (!ring_reset_n) begin
@@ -229,7 +229,7 @@
       dropped <= '0;
     end else begin
       drop <= coefficient_write && !coefficient_space;
-      if (drop) begin
+      if (drop && (dropped != 8'hFF)) begin
         dropped <= dropped + 8'd1;
       end
     end
