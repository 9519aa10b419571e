diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -60,7 +60,7 @@
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "tests/cases/release_2_1"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
diff -ruN a/tb/reset_state_tb.sv b/tb/reset_state_tb.sv
--- a/tb/reset_state_tb.sv
+++ b/tb/reset_state_tb.sv
@@ -57,7 +57,7 @@
   localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
   localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
 
-  localparam logic [31:0] RESET_ID = 32'h53534B32;
+  localparam logic [31:0] RESET_ID = 32'h53534B33;
   localparam logic [31:0] RESET_CONTROL = 32'h00000001;
   localparam logic [31:0] RESET_WINDOW = 32'h01FF0000;
   localparam logic [31:0] RESET_WIDTH_TEST = 32'h00000030;
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -9,13 +9,13 @@
 # Take the cases named, or every case
 cases=("$@")
 if [ ${#cases[@]} -eq 0 ]; then
-  for stimulus in tests/cases/*/stimulus.hex; do
+  for stimulus in tests/cases/release_2_1/*/stimulus.hex; do
     [ -e "$stimulus" ] || continue
     cases+=("$(basename "$(dirname "$stimulus")")")
   done
 fi
 if [ ${#cases[@]} -eq 0 ]; then
-  echo "no cases under tests/cases" >&2
+  echo "no cases under tests/cases/release_2_1" >&2
   exit 1
 fi
 
diff -ruN a/tb/sea_spike_tb.sv b/tb/sea_spike_tb.sv
--- a/tb/sea_spike_tb.sv
+++ b/tb/sea_spike_tb.sv
@@ -22,6 +22,10 @@
   localparam logic [7:0] OP_RESET_CLK_WRITE    = 8'h0F;
   localparam logic [7:0] OP_HOLD_RING          = 8'h10;
   localparam logic [7:0] OP_RELEASE_RING       = 8'h11;
+  localparam logic [7:0] OP_SWEEPS             = 8'h12;
+  localparam logic [7:0] OP_HOLD_CLK           = 8'h13;
+  localparam logic [7:0] OP_RELEASE_CLK        = 8'h14;
+  localparam logic [7:0] OP_WATCHDOG           = 8'h15;
   localparam logic [7:0] OP_END                = 8'hFF;
 
   // Expected stream marks
@@ -35,6 +39,9 @@
   localparam int DRAIN_TAIL     = 400;
   localparam int RING_LIMIT     = 64;
   localparam int RESYNC_IDLE    = 8;
+  // The node's reset synchronizer releases on the second ring_clk edge, and the node then needs
+  // six idle bytes, so the header on the eighth edge after the release is the first it can take.
+  localparam int RESYNC_FIRST   = 7;
   localparam int POWER_UP_RESET = 4;
   localparam int HOLD_PHASES    = 6;
   localparam int HOLD_TRIES     = 400;
@@ -139,6 +146,7 @@
   int     frames_checked = 0;
   longint samples_refused = 0;
   bit     ring_held = 0;
+  bit     clk_held = 0;
   longint ring_release_cycle = 0;
 
   // Clocks
@@ -578,7 +586,7 @@
   endfunction
 
   // Follow sweeps, window samples and the fill count of a taken sample
-  task automatic note_sample(input bit sweep);
+  task automatic note_sample(input bit sweep, input bit quiet = 1'b0);
     if (sweep) begin
       if (sweep_open && sweep_warm) begin
         closed_results = closed_results + FILTERS * window_length(sweep_window);
@@ -597,8 +605,10 @@
       range_sample = 0;
       sweeps_started = sweeps_started + 1;
       latency_pending = 1'b0;
-      $display("sweep %0d started at clk cycle %0d, fill %0d, %0d results checked", sweeps_started, cycle,
-               fill, results_checked);
+      if (!quiet) begin
+        $display("sweep %0d started at clk cycle %0d, fill %0d, %0d results checked", sweeps_started, cycle,
+                 fill, results_checked);
+      end
     end else if (range_sample >= 0) begin
       range_sample = range_sample + 1;
     end
@@ -652,6 +662,47 @@
     in_data = 'x;
   endtask
 
+  // Offer sweeps whose samples follow each other with no idle cycle, each held until it is taken
+  task automatic send_sweeps(input int line);
+    int count;
+    int samples;
+    int waited;
+    longint start_cycle;
+    count = int'(stimulus[line][55:40]);
+    samples = int'(stimulus[line][39:32]) + 1;
+    if (count == 0) begin
+      fail($sformatf("SWEEPS on stimulus line %0d has no sweep", line + 1));
+    end
+    start_cycle = cycle;
+    for (int k = 0; k < count; k++) begin
+      for (int r = 0; r < samples; r++) begin
+        in_valid = 1'b1;
+        in_sweep = (r == 0);
+        in_data = stimulus[line][31:0];
+        waited = 0;
+        forever begin
+          @(posedge clk);
+          if (in_ready === 1'b1) begin
+            break;
+          end
+          waited = waited + 1;
+          if (waited > WAIT_LIMIT) begin
+            fail($sformatf("SWEEPS on stimulus line %0d: sample %0d of sweep %0d not taken in %0d cycles", line + 1,
+                           r, k + 1, WAIT_LIMIT));
+          end
+        end
+        samples_refused = samples_refused + longint'(waited);
+        note_sample(r == 0, 1'b1);
+        @(negedge clk);
+      end
+    end
+    in_valid = 1'b0;
+    in_sweep = 1'bx;
+    in_data = 'x;
+    $display("%0d sweeps of %0d samples sent back to back in %0d clk cycles, up to sweep %0d, fill %0d", count,
+             samples, cycle - start_cycle, sweeps_started, fill);
+  endtask
+
   // Wait for the results owed so far, then for the tail
   task automatic drain(input int line);
     int target;
@@ -736,7 +787,8 @@
     resets = 0;
     last = -1;
     for (int i = 0; i < STIMULUS_DEPTH && last < 0; i++) begin
-      if (stimulus[i][63:56] === OP_RESET_CLK || stimulus[i][63:56] === OP_RESET_CLK_WRITE) begin
+      if (stimulus[i][63:56] === OP_RESET_CLK || stimulus[i][63:56] === OP_RESET_CLK_WRITE
+          || stimulus[i][63:56] === OP_HOLD_CLK) begin
         resets = resets + 1;
       end
       if (stimulus[i][63:56] === OP_END) begin
@@ -807,8 +859,40 @@
     in_data = 'x;
   endtask
 
+  // Pull rst_n low and go on with the script, offering a sweep start throughout
+  // Ring commands go on while it is held, and the clk domain drops the coefficient writes among them.
+  task automatic hold_clk(input int line);
+    if (clk_held) begin
+      fail($sformatf("HOLD_CLK on stimulus line %0d while rst_n is already held", line + 1));
+    end
+    $display("clk held in reset at clk cycle %0d", cycle);
+    rst_n = 1'b0;
+    clk_held = 1'b1;
+    in_valid = 1'b1;
+    in_sweep = 1'b1;
+    in_data = 32'h7FFF_8000;
+    skip_segment(line);
+    latency_pending = 1'b0;
+    first_seen = 1'b0;
+    @(negedge clk);
+  endtask
+
+  task automatic release_clk(input int line);
+    if (!clk_held) begin
+      fail($sformatf("RELEASE_CLK on stimulus line %0d without HOLD_CLK", line + 1));
+    end
+    @(negedge clk);
+    rst_n = 1'b1;
+    clk_held = 1'b0;
+    in_valid = 1'b0;
+    in_sweep = 1'bx;
+    in_data = 'x;
+    $display("clk released at clk cycle %0d", cycle);
+  endtask
+
   // Pull ring_rst_n low, after the third byte of a frame to a node further on when asked
-  task automatic reset_ring(input int line, input int cycles, input bit mid_frame, input bit early_access);
+  task automatic reset_ring(input int line, input int cycles, input bit mid_frame, input bit early_access,
+                            input bit first_frame);
     logic [55:0] cut_bytes;
     frame_t      cut;
     int          sent;
@@ -851,8 +935,16 @@
     ring_in = (sent < 7) ? cut_bytes[55 - 8 * sent -: 8] : 8'h00;
     sent = sent + 1;
 
-    // Leave the first ring cycle to an early access, else resynchronize
-    if (early_access) begin
+    // Leave the first ring cycle to an early access, or the first cycle that takes a frame to the next
+    // command, else resynchronize
+    if (first_frame) begin
+      if (mid_frame || early_access || !is_ring_command(stimulus[line + 1][63:56])) begin
+        fail($sformatf("RESET_RING on stimulus line %0d asks for the first frame, but is cut or not followed by one",
+                       line + 1));
+      end
+      repeat (RESYNC_FIRST) send_byte(8'h00);
+      $display("ring released, the next frame goes out on the first ring cycle that can take it");
+    end else if (early_access) begin
       if (sent <= 7) begin
         fail("ACCESS_AFTER_RESET 1 follows a ring reset that ends inside the cut frame");
       end
@@ -983,14 +1075,14 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       fail("no +case=NAME given");
     end
-    path = {"tests/cases/", case_name, "/stimulus.hex"};
+    path = {"tests/cases/release_2_1/", case_name, "/stimulus.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot read ", path});
     end
     $fclose(file);
     $readmemh(path, stimulus);
-    path = {"tests/cases/", case_name, "/expected.hex"};
+    path = {"tests/cases/release_2_1/", case_name, "/expected.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot read ", path});
@@ -1026,9 +1118,34 @@
       data = stimulus[line][31:0];
       case (opcode)
         OP_SAMPLE: begin
+          if (clk_held) begin
+            fail($sformatf("sample on stimulus line %0d while rst_n is held", line + 1));
+          end
           send_sample(line);
         end
 
+        OP_SWEEPS: begin
+          if (clk_held) begin
+            fail($sformatf("SWEEPS on stimulus line %0d while rst_n is held", line + 1));
+          end
+          send_sweeps(line);
+        end
+
+        OP_HOLD_CLK: begin
+          hold_clk(line);
+        end
+
+        OP_RELEASE_CLK: begin
+          release_clk(line);
+        end
+
+        OP_WATCHDOG: begin
+          if (longint'(data) > watchdog_cycles) begin
+            watchdog_cycles = longint'(data);
+          end
+          $display("watchdog at %0d clk cycles", watchdog_cycles);
+        end
+
         OP_RING_WRITE, OP_RING_READ, OP_RING_READ_ANY, OP_RING_PASS, OP_RING_READ_MASKED: begin
           if (ring_held) begin
             fail($sformatf("ring command on stimulus line %0d while ring_rst_n is held", line + 1));
@@ -1054,10 +1171,16 @@
         end
 
         OP_RESET_CLK: begin
+          if (clk_held) begin
+            fail($sformatf("RESET_CLK on stimulus line %0d while rst_n is held", line + 1));
+          end
           reset_clk(line, int'(argument[15:0]), 1'b0);
         end
 
         OP_RESET_CLK_WRITE: begin
+          if (clk_held) begin
+            fail($sformatf("RESET_CLK_WRITE on stimulus line %0d while rst_n is held", line + 1));
+          end
           reset_clk(line, int'(argument[23:8]), 1'b1);
         end
 
@@ -1066,7 +1189,7 @@
             fail($sformatf("RESET_RING on stimulus line %0d while ring_rst_n is held", line + 1));
           end
           reset_ring(line, int'(argument[15:0]), argument[16],
-                     stimulus[line + 1][63:56] == OP_ACCESS_AFTER_RESET && stimulus[line + 1][32]);
+                     stimulus[line + 1][63:56] == OP_ACCESS_AFTER_RESET && stimulus[line + 1][32], argument[17]);
         end
 
         OP_HOLD_RING: begin
@@ -1116,7 +1239,8 @@
         end
 
         OP_ACCESS_AFTER_RESET: begin
-          if (!argument[0] && previous_opcode != OP_RESET_CLK && previous_opcode != OP_RESET_CLK_WRITE) begin
+          if (!argument[0] && previous_opcode != OP_RESET_CLK && previous_opcode != OP_RESET_CLK_WRITE
+              && previous_opcode != OP_RELEASE_CLK) begin
             fail($sformatf("ACCESS_AFTER_RESET 0 on stimulus line %0d does not follow RESET_CLK", line + 1));
           end
           if (argument[0] && previous_opcode != OP_RESET_RING) begin
@@ -1133,6 +1257,9 @@
           if (ring_held) begin
             fail("END while ring_rst_n is held");
           end
+          if (clk_held) begin
+            fail("END while rst_n is held");
+          end
           finish_run();
         end
 
diff -ruN a/tests/unit/register_ring_tb.sv b/tests/unit/register_ring_tb.sv
--- a/tests/unit/register_ring_tb.sv
+++ b/tests/unit/register_ring_tb.sv
@@ -18,6 +18,8 @@
   localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;
   localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
   localparam int APPLY_RING_CYCLES = 20;
+  localparam logic [31:0] BLOCK_ID = 32'h53534B33;
+  localparam int DROPPED_ALL_ONES = 255;
   localparam int LOG_LENGTH = 1 << 16;
 
   localparam config_t CONFIG_RESET = '{
@@ -395,7 +397,7 @@
     idle(5);
     frame_silenced(1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0);
     idle(6);
-    expect_register(ADDRESS_ID, 32'h53534B32);
+    expect_register(ADDRESS_ID, BLOCK_ID);
     expect_register(ADDRESS_CONTROL, 32'h00000001);
     expect_copy(CONFIG_RESET, 30, "first copy after reset");
 
@@ -431,7 +433,7 @@
     write_register(ADDRESS_ID, 32'h0);
     write_register(ADDRESS_SWEEP_STATUS, 32'h0);
     write_register(8'h07, 32'hFFFFFFFF);
-    expect_register(ADDRESS_ID, 32'h53534B32);
+    expect_register(ADDRESS_ID, BLOCK_ID);
     expect_staging(settings);
 
     // APPLY copies staging to active and clk takes it whole
@@ -466,7 +468,7 @@
       frame(1'b0, 1'b0, 1 + i, ADDRESS_WIDTH_TEST, $urandom, TRAILER, value);
       expect_register(ADDRESS_WIDTH_TEST, {24'd0, next.width_scale});
       frame(1'b1, 1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0, TRAILER, value);
-      expect_register(ADDRESS_ID, 32'h53534B32);
+      expect_register(ADDRESS_ID, BLOCK_ID);
       settings.width_scale = next.width_scale;
     end
     idle(2);
@@ -627,9 +629,51 @@
     ring_byte_reset(8'h00, 8'h00, 1'b1);
     idle(8);
     expect_writes("write across a ring reset");
-    expect_register(ADDRESS_ID, 32'h53534B32);
+    expect_register(ADDRESS_ID, BLOCK_ID);
     idle(1);
 
+    // Dropped writes stop at all ones and hold there through rst_n, until ring_rst_n
+    $display("MARK dropped writes held at all ones");
+    @(negedge clk);
+    rst_n = 1'b0;
+    for (int tap = dropped_expected; tap < DROPPED_ALL_ONES - 3; tap++) begin
+      coefficient_write(tap % 128, $urandom, 1'b0);
+    end
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES - 3));
+    for (int tap = 0; tap < 3; tap++) begin
+      coefficient_write(tap, $urandom, 1'b0);
+    end
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
+    for (int tap = 0; tap < 4; tap++) begin
+      coefficient_write(tap, $urandom, 1'b0);
+    end
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
+    @(negedge clk);
+    rst_n = 1'b1;
+    expect_copy(CONFIG_RESET, 12, "clk copy after a clk reset with the count held");
+    coefficient_write(12, 32'h0BADF00D, 1'b1);
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
+    expect_writes("write after a clk reset with the count held");
+
+    // ring_rst_n clears the held count, and the first frame the node takes after it counts one
+    $display("MARK held count cleared by ring_rst_n");
+    @(negedge clk);
+    rst_n = 1'b0;
+    ring_byte_reset(8'h00, 8'h00, 1'b0);
+    idle(4);
+    ring_byte_reset(8'h00, 8'h00, 1'b1);
+    idle(5);
+    frame_silenced(1'b1, 0, ADDRESS_COEFFICIENT + 8'd3, 32'h0);
+    idle(6);
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h0);
+    coefficient_write(3, $urandom, 1'b0);
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h1);
+    @(negedge clk);
+    rst_n = 1'b1;
+    expect_copy(CONFIG_RESET, 12, "clk copy after both resets");
+    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h1);
+    dropped_expected = 1;
+
     $display("ring cycles run: %0d", ring_cycle);
     if (errors == 0) begin
       $display("PASS");
