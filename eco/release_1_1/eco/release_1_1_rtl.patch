diff -ruN a/rtl/ingress_history.sv b/rtl/ingress_history.sv
--- a/rtl/ingress_history.sv
+++ b/rtl/ingress_history.sv
@@ -26,6 +26,7 @@
   output context_t     a_context,
   output logic         a_window_valid,
   input  logic         a_excise,
+  input  logic         a_spiked,
   input  logic [3:0]   a_replace,
 
   output logic         b_valid,
@@ -113,6 +114,7 @@
     .written_tag     (written_tag),
     .written_cells   (written_cells),
     .a_excise        (a_excise),
+    .a_spiked        (a_spiked),
     .a_replace       (a_replace),
     .output_room     (output_room),
     .slot_start      (slot_start),
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -26,10 +26,10 @@
   localparam logic [7:0] ADDRESS_APPLY = 8'h0F;
   localparam logic [7:0] ADDRESS_SWEEP_STATUS = 8'h10;
   localparam logic [7:0] ADDRESS_EVENT_STATUS = 8'h11;
-  localparam logic [7:0] ADDRESS_EXCISED = 8'h12;
+  localparam logic [7:0] ADDRESS_SPIKED = 8'h12;
   localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;
 
-  localparam logic [31:0] BLOCK_ID = 32'h53534B31;
+  localparam logic [31:0] BLOCK_ID = 32'h53534B32;
   localparam logic [7:0] IDLE_BYTE = 8'h00;
   localparam logic [7:0] TRAILER = 8'h5A;
   localparam logic [2:0] TRAILER_BYTE = 3'd6;
@@ -169,7 +169,7 @@
         register_value[31:16] = status_snapshot.short_sweeps;
         register_value[15:0] = status_snapshot.overruns;
       end
-      ADDRESS_EXCISED: begin
+      ADDRESS_SPIKED: begin
         register_value = status_snapshot.excised;
       end
       ADDRESS_COEFFICIENT_STATUS: begin
diff -ruN a/rtl/sea_spike.sv b/rtl/sea_spike.sv
--- a/rtl/sea_spike.sv
+++ b/rtl/sea_spike.sv
@@ -47,6 +47,7 @@
   context_t   a_context;
   logic       a_window_valid;
   logic       a_excise;
+  logic       a_spiked;
   logic [3:0] a_replace;
 
   logic       b_valid;
@@ -111,6 +112,7 @@
     .a_context         (a_context),
     .a_window_valid    (a_window_valid),
     .a_excise          (a_excise),
+    .a_spiked          (a_spiked),
     .a_replace         (a_replace),
     .b_valid           (b_valid),
     .b_cell            (b_cell),
@@ -142,6 +144,7 @@
     .window_valid   (a_window_valid),
     .window_data    (window_data),
     .excise         (a_excise),
+    .spiked         (a_spiked),
     .replace        (a_replace)
   );
 
diff -ruN a/rtl/slot_sequencer.sv b/rtl/slot_sequencer.sv
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -16,6 +16,7 @@
   input  logic [9:0]  written_cells,
 
   input  logic        a_excise,
+  input  logic        a_spiked,
   input  logic [3:0]  a_replace,
   input  logic        output_room,
 
@@ -170,12 +171,13 @@
     end else begin
       decision <= sampled_excise;
       replace_decision <= sampled_replace;
-      count_excised <= slot_last & a_valid & a_excise;
+      count_excised <= slot_last & a_valid & a_spiked;
     end
   end
 
-  // Count the excisions. Take the carry into the upper half from a flag
+  // Count the spiked pulses, excised or not. Take the carry into the upper half from a flag
   // formed a cycle ahead, which holds because counts come a slot apart.
+  // The count keeps its release 1.0 register names, so that the change can be made on the routed layout.
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       lower_full <= 1'b0;
diff -ruN a/rtl/spike_test.sv b/rtl/spike_test.sv
--- a/rtl/spike_test.sv
+++ b/rtl/spike_test.sv
@@ -13,6 +13,7 @@
   input  logic         window_valid,
   input  logic [511:0] window_data,
   output logic         excise,
+  output logic         spiked,
   output logic [3:0]   replace
 );
 
@@ -58,6 +59,7 @@
   logic        reduced_fails;
 
   logic        decided;
+  logic        spiked_decision;
   logic        decision;
   logic        slow_step;
   logic [15:0] total_log;
@@ -205,11 +207,13 @@
     if (!reset_n) begin
       decided <= 1'b0;
       decision <= 1'b0;
+      spiked_decision <= 1'b0;
       slow_step <= 1'b0;
     end else begin
       decided <= figures_valid;
       if (figures_valid) begin
         decision <= seeded & stage_context.excise_enable & full_fails & ~reduced_fails;
+        spiked_decision <= seeded & full_fails & ~reduced_fails;
         slow_step <= seeded & full_fails & ~(stage_context.excise_enable & ~reduced_fails);
       end
     end
@@ -220,12 +224,15 @@
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       excise <= 1'b0;
+      spiked <= 1'b0;
       replace <= '0;
     end else if (slot_start) begin
       excise <= 1'b0;
+      spiked <= 1'b0;
       replace <= '0;
     end else if (decided) begin
       excise <= decision;
+      spiked <= spiked_decision;
       replace <= replaced;
     end
   end
