diff -ruN a/tb/reset_state_tb.sv b/tb/reset_state_tb.sv
--- a/tb/reset_state_tb.sv
+++ b/tb/reset_state_tb.sv
@@ -57,7 +57,7 @@
   localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
   localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
 
-  localparam logic [31:0] RESET_ID = 32'h53534B31;
+  localparam logic [31:0] RESET_ID = 32'h53534B32;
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
+  for stimulus in tests/cases/release_1_1/*/stimulus.hex; do
     [ -e "$stimulus" ] || continue
     cases+=("$(basename "$(dirname "$stimulus")")")
   done
 fi
 if [ ${#cases[@]} -eq 0 ]; then
-  echo "no cases under tests/cases" >&2
+  echo "no cases under tests/cases/release_1_1" >&2
   exit 1
 fi
 
diff -ruN a/tb/sea_spike_tb.sv b/tb/sea_spike_tb.sv
--- a/tb/sea_spike_tb.sv
+++ b/tb/sea_spike_tb.sv
@@ -983,14 +983,14 @@
     if (!$value$plusargs("case=%s", case_name)) begin
       fail("no +case=NAME given");
     end
-    path = {"tests/cases/", case_name, "/stimulus.hex"};
+    path = {"tests/cases/release_1_1/", case_name, "/stimulus.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot read ", path});
     end
     $fclose(file);
     $readmemh(path, stimulus);
-    path = {"tests/cases/", case_name, "/expected.hex"};
+    path = {"tests/cases/release_1_1/", case_name, "/expected.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       fail({"cannot read ", path});
diff -ruN a/tests/unit/ingress_history_tb.sv b/tests/unit/ingress_history_tb.sv
--- a/tests/unit/ingress_history_tb.sv
+++ b/tests/unit/ingress_history_tb.sv
@@ -27,6 +27,7 @@
   context_t     a_context;
   logic         a_window_valid;
   logic         a_excise = 1'b0;
+  logic         a_spiked = 1'b0;
   logic [3:0]   a_replace = '0;
   logic         b_valid;
   logic [8:0]   b_cell;
@@ -65,6 +66,7 @@
     .a_context         (a_context),
     .a_window_valid    (a_window_valid),
     .a_excise          (a_excise),
+    .a_spiked          (a_spiked),
     .a_replace         (a_replace),
     .b_valid           (b_valid),
     .b_cell            (b_cell),
@@ -98,6 +100,7 @@
     int sweep;
     int cell_index;
     bit excise;
+    bit spiked;
     logic [3:0] replace;
   } stage_t;
 
@@ -105,6 +108,8 @@
   int          errors = 0;
   int          checked_windows = 0;
   int          checked_slots = 0;
+  int          spiked_slots = 0;
+  int          kept_slots = 0;
 
   logic [31:0] memory [512][16];
   bit          known [512][16];
@@ -126,7 +131,7 @@
   int          model_start = -1;
   int          model_length = -1;
   int          model_short = 0;
-  int          model_excised = 0;
+  int          model_spiked = 0;
   bit          latency_phase = 1'b0;
   int          worst_latency = 0;
   int          latency_count = 0;
@@ -141,6 +146,7 @@
   logic [511:0] known_a;
 
   int          excise_cycle = 0;
+  bit          spiked_choice = 1'b0;
   bit          excise_choice = 1'b0;
   logic [3:0]  replace_choice = '0;
   int          replace_checked = 0;
@@ -175,7 +181,7 @@
     model_start = -1;
     model_length = -1;
     model_short = 0;
-    model_excised = 0;
+    model_spiked = 0;
     stage_a = '{default: 0};
     stage_b = '{default: 0};
     stage_c = '{default: 0};
@@ -283,9 +289,12 @@
       slot_cycle <= 0;
     end else begin
       // Record stage A's decision while it is held
-      if (stage_a.valid && a_excise === 1'b1 && !stage_a.excise) begin
+      if (stage_a.valid && a_excise === 1'b1) begin
         stage_a.excise = 1'b1;
-        model_excised++;
+      end
+      if (stage_a.valid && a_spiked === 1'b1 && !stage_a.spiked) begin
+        stage_a.spiked = 1'b1;
+        model_spiked++;
       end
       if (stage_a.valid && a_replace !== 4'b0) begin
         stage_a.replace = a_replace;
@@ -331,6 +340,12 @@
           end
         end
 
+        // Count the spiked cells that stage A keeps
+        if (stage_a.spiked) begin
+          spiked_slots++;
+          kept_slots += int'(!stage_a.excise);
+        end
+
         // Cells move one stage a slot
         if (b_valid !== stage_a.valid) begin
           fail("stage B valid does not follow stage A");
@@ -409,20 +424,26 @@
   end
 
   // Stage A stand-in: a random decision held until the next slot start
+  // A spiked cell is excised only under its sweep's EXCISE_ENABLE, and then in 70% of the slots, so that
+  // many spiked cells are kept and no cell is excised without a spike, as in the design.
   always @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
       a_excise <= 1'b0;
+      a_spiked <= 1'b0;
       a_replace <= '0;
       excise_cycle <= 0;
     end else begin
       if (slot_start) begin
         a_excise <= 1'b0;
+        a_spiked <= 1'b0;
         a_replace <= '0;
         excise_cycle <= 3 + int'($urandom_range(107));
-        excise_choice <= ($urandom_range(99) < 35);
+        spiked_choice <= ($urandom_range(99) < 50);
+        excise_choice <= ($urandom_range(99) < 70);
         replace_choice <= ($urandom_range(99) < 50) ? 4'($urandom_range(15)) : 4'b0;
       end else if (slot_cycle + 1 == excise_cycle && a_valid) begin
-        a_excise <= excise_choice;
+        a_excise <= spiked_choice & excise_choice & a_context.excise_enable;
+        a_spiked <= spiked_choice;
         a_replace <= replace_choice;
       end
     end
@@ -554,10 +575,10 @@
     if (status.short_sweeps != 16'(model_short)) begin
       fail($sformatf("%s: SHORT_SWEEPS %0d, expected %0d", label, status.short_sweeps, model_short));
     end
-    if (status.excised != 32'(model_excised)) begin
-      fail($sformatf("%s: EXCISED %0d, expected %0d", label, status.excised, model_excised));
+    if (status.excised != 32'(model_spiked)) begin
+      fail($sformatf("%s: SPIKED %0d, expected %0d", label, status.excised, model_spiked));
     end
-    $display("%s: sweeps %0d fill %0d short %0d overruns %0d excised %0d", label, status.sweeps,
+    $display("%s: sweeps %0d fill %0d short %0d overruns %0d spiked %0d", label, status.sweeps,
              status.fill, status.short_sweeps, status.overruns, status.excised);
   endtask
 
@@ -701,6 +722,10 @@
       fail("latency from the first window sample to stage A above 8 cycles");
     end
     $display("%0d replaced-position hand-overs to stage B checked", replace_checked);
+    $display("%0d spiked cells passed stage A, %0d of them kept", spiked_slots, kept_slots);
+    if (kept_slots == 0 || kept_slots == spiked_slots) begin
+      fail("no spiked cell kept, or none excised, so SPIKED and the excisions were not told apart");
+    end
     if (replace_checked == 0) begin
       fail("no replaced positions handed to stage B");
     end
diff -ruN a/tests/unit/spike_test_tb.sv b/tests/unit/spike_test_tb.sv
--- a/tests/unit/spike_test_tb.sv
+++ b/tests/unit/spike_test_tb.sv
@@ -22,6 +22,7 @@
   logic         window_valid = 1'b0;
   logic [511:0] window_data = '0;
   logic         excise;
+  logic         spiked;
   logic [3:0]   replace;
 
   logic [31:0] control [MAX_SLOTS * CONTROL_WORDS];
@@ -33,6 +34,9 @@
   int bins_checked = 0;
   int writes_checked = 0;
   int excised = 0;
+  int spiked_enabled = 0;
+  int spiked_disabled = 0;
+  logic held_spiked = 1'b0;
   int replacing = 0;
   int resets = 0;
   int last_write_cycle = 0;
@@ -49,6 +53,7 @@
     .window_valid  (window_valid),
     .window_data   (window_data),
     .excise        (excise),
+    .spiked        (spiked),
     .replace       (replace)
   );
 
@@ -86,6 +91,7 @@
     logic [8:0]  address;
     logic        expect_write;
     logic        expect_excise;
+    logic        expect_spiked;
     logic        seeded;
     logic [3:0]  expect_replace;
     int          length;
@@ -98,6 +104,8 @@
     int          write_count;
     int          read_count;
     logic        held;
+    logic        spiked_reported;
+    int          decision_due;
 
     flags = control[slot * CONTROL_WORDS];
     valid = flags[0];
@@ -106,6 +114,7 @@
     expect_write = flags[26];
     expect_excise = flags[27];
     seeded = flags[28];
+    expect_spiked = flags[29];
     length = int'(control[slot * CONTROL_WORDS + 2][7:0]);
     gap = int'(control[slot * CONTROL_WORDS + 2][15:8]);
     reset_cycle = int'(control[slot * CONTROL_WORDS + 7][7:0]);
@@ -121,11 +130,17 @@
     write_count = 0;
     read_count = 0;
     held = 1'b0;
+    spiked_reported = 1'b0;
+    decision_due = DECISION_CYCLE;
 
     // Idle between slots
     for (int t = 0; t < gap; t++) begin
       @(posedge clk);
       #1;
+      if (spiked !== held_spiked && !spiked_reported) begin
+        fail($sformatf("spiked held between slots, idle cycle %0d", t), slot, held_spiked, spiked);
+        spiked_reported = 1'b1;
+      end
       slot_start = 1'b0;
       window_valid = 1'b0;
       window_data = random_window();
@@ -211,6 +226,7 @@
         reduced = control[slot * CONTROL_WORDS + 6];
         figures_seen++;
         if (t + 2 > last_decision_cycle) last_decision_cycle = t + 2;
+        decision_due = t + 2;
         if (dut.total_full !== 41'(power_word(slot, 32))) fail("full total", slot, power_word(slot, 32), dut.total_full);
         if (dut.total_reduced !== 41'(power_word(slot, 33))) fail("reduced total", slot, power_word(slot, 33), dut.total_reduced);
         if (dut.spread_full !== full[15:0]) fail("full spread", slot, full[15:0], dut.spread_full);
@@ -230,6 +246,23 @@
         held = 1'b1;
       end
 
+      // Spiked decision at either setting of EXCISE_ENABLE
+      // It holds the previous slot's value until the slot start is sampled, then stays low until the decision.
+      if ($isunknown(spiked)) fail("spiked unknown", slot, 0, 1);
+      if (reset_cycle != 0 && t >= reset_cycle && spiked !== 1'b0) fail("spiked after reset", slot, 0, spiked);
+      if (!spiked_reported) begin
+        if (t == 0 && spiked !== held_spiked) begin
+          fail("spiked held into the slot start", slot, held_spiked, spiked);
+          spiked_reported = 1'b1;
+        end else if (t >= 1 && t < decision_due && spiked !== 1'b0) begin
+          fail($sformatf("spiked before the decision in cycle %0d", t), slot, 0, spiked);
+          spiked_reported = 1'b1;
+        end else if (t >= decision_due && spiked !== expect_spiked) begin
+          fail($sformatf("spiked in cycle %0d", t), slot, expect_spiked, spiked);
+          spiked_reported = 1'b1;
+        end
+      end
+
       // Replaced positions for stage B, exact with an excision and never outside a seeded slot
       // A kept cell may pass them on or clear them, because its refill is not written back.
       if ($isunknown(replace)) fail("replace unknown", slot, 0, 1);
@@ -263,6 +296,9 @@
       if (bin_count != 0) fail("bins outside a warm sweep", slot, 0, bin_count);
     end
     excised += int'(expect_excise);
+    spiked_enabled += int'(expect_spiked && flags[19]);
+    spiked_disabled += int'(expect_spiked && !flags[19]);
+    held_spiked = spiked;
     replacing += int'(expect_excise && expect_replace != 4'b0);
   endtask
 
@@ -303,6 +339,11 @@
     $display("checked %0d slots, %0d bins, %0d statistics writes, %0d excisions, %0d resets in a slot", slots,
              bins_checked, writes_checked, excised, resets);
     $display("checked %0d excisions that replace a newer position", replacing);
+    $display("checked %0d spiked slots with EXCISE_ENABLE set and %0d with it clear", spiked_enabled, spiked_disabled);
+    if (spiked_enabled == 0 || spiked_disabled == 0) begin
+      errors++;
+      $display("FAIL: the vectors hold no spiked slot at one setting of EXCISE_ENABLE");
+    end
     $display("latest decision in cycle %0d, latest statistics write in cycle %0d", last_decision_cycle,
              last_write_cycle);
     if (errors == 0) begin
diff -ruN a/tests/unit/spike_test_vectors.py b/tests/unit/spike_test_vectors.py
--- a/tests/unit/spike_test_vectors.py
+++ b/tests/unit/spike_test_vectors.py
@@ -125,12 +125,33 @@
     return window
 
 
+def clutter_lmean(window):
+    # Take Lmean from the median sample power of the older positions, which no spike of a pair reaches
+    powers = sorted(i * i + q * q for i, q in window[:11])
+    return model.log_code(powers[5])
+
+
 def choose_test(rng, window):
     # Place the limits so that the full window fails and the reduced one passes
     # about half the time, and at random otherwise
     full = model.spectral_figures(window, False, 0, 0)
     reduced = model.spectral_figures(window, True, 0, 0)
     mode = rng.choice([0, 0, 0, 1, 2, 3, 4, 4])
+
+    # Seed a window that flags its test pulse and one newer pulse with the statistics of its clutter,
+    # so that the slot replaces the newer pulse, and mostly put the width limit between the two spreads
+    lmean = clutter_lmean(window)
+    flags = model.spike_flags(window, lmean)
+    if flags[0] and sum(flags[1:]) == 1 and rng.random() < 0.8:
+        full = model.spectral_figures(window, False, lmean, 0)
+        reduced = model.spectral_figures(window, True, lmean, 0)
+        width_scale = rng.choice([16, 32, 48, 64])
+        smean = rng.randrange(65536)
+        if full["spread"] > reduced["spread"] and rng.random() < 0.8:
+            target = rng.randint(reduced["spread"], full["spread"] - 1)
+            smean = min(65535, ((target << 4) + width_scale - 1) // width_scale)
+        return lmean, smean, width_scale, rng.randrange(65536), 16, True
+
     width_scale = rng.choice([0, 8, 16, 24, 32, 48, 64, 255, rng.randrange(256)])
     lmean = rng.randrange(65536)
     smean = rng.randrange(65536)
@@ -154,7 +175,7 @@
         # Put one of positions 11 to 15 on the spike threshold, or one code either side
         yi, yq = window[rng.choice([11, 11, 12, 13, 14, 15])]
         lmean = max(0, model.log_code(yi * yi + yq * yq) - model.SPIKE_MARGIN + rng.choice([-1, 0, 0, 1]))
-    return lmean, smean, width_scale, band_offset, band_limit
+    return lmean, smean, width_scale, band_offset, band_limit, False
 
 
 def split40(value):
@@ -176,7 +197,7 @@
     windows = []
     powers = []
     counts = {"slots": 0, "warm": 0, "seeded": 0, "excised": 0, "writes": 0, "resets": 0, "replacing": 0,
-              "replacing excised": 0, "withheld": 0}
+              "replacing excised": 0, "withheld": 0, "spiked": 0, "spiked kept": 0}
     combinations = set()
 
     # Take each corner window at fill 16 and at fill 17, then random windows
@@ -196,12 +217,12 @@
         else:
             fill = 17
         excise_enable = rng.random() < 0.85
-        lmean, smean, width_scale, band_offset, band_limit = choose_test(rng, window)
+        lmean, smean, width_scale, band_offset, band_limit, seeded_pair = choose_test(rng, window)
 
         # Use the cell's own statistics when it has them, else preset the word
         preset = False
         word = memory.get(cell)
-        if valid and fill == 17 and (word is None or rng.random() < 0.6):
+        if valid and fill == 17 and (word is None or seeded_pair or rng.random() < 0.6):
             word = (lmean << 16) | smean
             memory[cell] = word
             preset = True
@@ -210,12 +231,13 @@
         reset_cycle = 0
         if not is_corner and rng.random() < 0.03:
             reset_cycle = rng.choice([1, 2, 3, 10, 40, 75, 88])
+        expect_spiked = False
         expect_excise = False
         expect_word = None
         expect_replace = [False] * 4
         if valid and fill >= 16 and reset_cycle == 0:
-            expect_excise, expect_word = model.decide(window, word, fill, excise_enable,
-                                                      width_scale, band_offset, band_limit)
+            expect_spiked, expect_excise, expect_word = model.judge(window, word, fill, excise_enable,
+                                                                    width_scale, band_offset, band_limit)
             memory[cell] = expect_word
         seeded = valid and fill == 17
         stored = word if seeded else 0
@@ -237,6 +259,8 @@
         counts["warm"] += int(valid and fill >= 16)
         counts["seeded"] += int(seeded)
         counts["excised"] += int(expect_excise)
+        counts["spiked"] += int(expect_spiked)
+        counts["spiked kept"] += int(expect_spiked and not excise_enable)
         counts["writes"] += int(expect_word is not None)
 
         length = rng.choice(SLOT_LENGTHS) if rng.random() < 0.9 else rng.randint(120, 200)
@@ -251,7 +275,8 @@
                  | (int(preset) << 25)
                  | (int(expect_word is not None) << 26)
                  | (int(expect_excise) << 27)
-                 | (int(seeded) << 28))
+                 | (int(seeded) << 28)
+                 | (int(expect_spiked) << 29))
         control += [flags,
                     width_scale | (band_offset << 8),
                     length | (gap << 8),
@@ -281,6 +306,7 @@
                 handle.write("%08x\n" % word)
     print("vectors: %(slots)d slots, %(warm)d warm, %(seeded)d seeded, "
           "%(excised)d excised, %(writes)d statistics writes, %(resets)d resets in a slot" % counts)
+    print("vectors: %d slots spiked, %d of them with EXCISE_ENABLE clear" % (counts["spiked"], counts["spiked kept"]))
     print("vectors: %d seeded slots replace a position, %d of them excised" % (
         counts["replacing"], counts["replacing excised"]))
     print("vectors: %d seeded slots flag the test pulse and two or more newer pulses, so replace none" %
