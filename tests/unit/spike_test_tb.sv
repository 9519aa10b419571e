// Spike test unit testbench

`timescale 1ns / 1ps

module spike_test_tb;

  import sea_spike_pkg::*;

  localparam int unsigned MAX_SLOTS = 4096;
  localparam int unsigned CONTROL_WORDS = 8;
  localparam int unsigned WINDOW_WORDS = 16;
  localparam int unsigned POWER_WORDS = 68;
  localparam int unsigned DECISION_CYCLE = 110;
  localparam int unsigned WRITE_DEADLINE = 118;

  logic         clk = 1'b0;
  logic         reset_n;
  logic         slot_start = 1'b0;
  logic         stage_valid = 1'b0;
  logic [8:0]   stage_cell = '0;
  context_t     stage_context = '0;
  logic         window_valid = 1'b0;
  logic [511:0] window_data = '0;
  logic         excise;
  logic         spiked;
  logic [3:0]   replace;

  logic [31:0] control [MAX_SLOTS * CONTROL_WORDS];
  logic [31:0] window_words [MAX_SLOTS * WINDOW_WORDS];
  logic [31:0] power_words [MAX_SLOTS * POWER_WORDS];

  int errors = 0;
  int slots = 0;
  int bins_checked = 0;
  int writes_checked = 0;
  int captures_checked = 0;
  int excised = 0;
  int spiked_enabled = 0;
  int spiked_disabled = 0;
  logic held_spiked = 1'b0;
  int replacing = 0;
  int resets = 0;
  int last_write_cycle = 0;
  int last_decision_cycle = 0;

  spike_test dut (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .slot_start    (slot_start),
    .stage_valid   (stage_valid),
    .stage_cell    (stage_cell),
    .stage_context (stage_context),
    .window_valid  (window_valid),
    .window_data   (window_data),
    .excise        (excise),
    .spiked        (spiked),
    .replace       (replace)
  );

  always #3.75 clk = ~clk;

  // Report a mismatch
  task automatic fail(input string what, input int slot, input longint expected, input longint got);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH slot %0d %s: expected %0h, got %0h", slot, what, expected, got);
    end
  endtask

  function automatic logic [39:0] power_word(input int slot, input int index);
    return {power_words[slot * POWER_WORDS + 2 * index][7:0], power_words[slot * POWER_WORDS + 2 * index + 1]};
  endfunction

  // Fill the history bus with noise, or with unknowns as after power-up
  function automatic logic [511:0] random_window();
    logic [511:0] value;
    if ($urandom % 2) begin
      return 'x;
    end
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Run one slot and check everything that the unit shows in it
  task automatic run_slot(input int slot);
    logic [31:0] flags;
    logic        valid;
    logic [4:0]  fill;
    logic [8:0]  address;
    logic        expect_write;
    logic        expect_excise;
    logic        expect_spiked;
    logic        seeded;
    logic [3:0]  expect_replace;
    int          length;
    int          gap;
    int          reset_cycle;
    logic [511:0] window;
    int          bins_seen [16];
    int          bin_count;
    int          figures_seen;
    int          write_count;
    int          read_count;
    logic        held;
    logic        spiked_reported;
    int          decision_due;
    logic        read_taken;
    logic        capture_due;
    logic [31:0] captured;

    flags = control[slot * CONTROL_WORDS];
    valid = flags[0];
    fill = flags[5:1];
    address = flags[14:6];
    expect_write = flags[26];
    expect_excise = flags[27];
    seeded = flags[28];
    expect_spiked = flags[29];
    length = int'(control[slot * CONTROL_WORDS + 2][7:0]);
    gap = int'(control[slot * CONTROL_WORDS + 2][15:8]);
    reset_cycle = int'(control[slot * CONTROL_WORDS + 7][7:0]);
    expect_replace = control[slot * CONTROL_WORDS + 7][11:8];
    for (int s = 0; s < 16; s++) begin
      window[32 * s +: 32] = window_words[slot * WINDOW_WORDS + s];
    end
    for (int k = 0; k < 16; k++) begin
      bins_seen[k] = 0;
    end
    bin_count = 0;
    figures_seen = 0;
    write_count = 0;
    read_count = 0;
    held = 1'b0;
    spiked_reported = 1'b0;
    decision_due = DECISION_CYCLE;
    read_taken = 1'b0;

    // Idle between slots
    for (int t = 0; t < gap; t++) begin
      @(posedge clk);
      #1;
      if (spiked !== held_spiked && !spiked_reported) begin
        fail($sformatf("spiked held between slots, idle cycle %0d", t), slot, held_spiked, spiked);
        spiked_reported = 1'b1;
      end
      slot_start = 1'b0;
      window_valid = 1'b0;
      window_data = random_window();
    end

    // Preset the cell's statistics word through the memory model, and make
    // the read port unknown where the slot must not use it
    if (flags[25]) begin
      dut.u_statistics.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = control[slot * CONTROL_WORDS + 3];
    end
    if (!seeded) begin
      dut.u_statistics.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = 'x;
    end

    // Drive 1 ns after the edge, so that flops behind the unit's clock gate
    // sample the previous cycle's values in every simulator.
    for (int t = 0; t < length; t++) begin
      @(posedge clk);
      #1;
      slot_start = (t == 0);
      if (t == 0) begin
        stage_valid = valid;
        stage_cell = address;
        stage_context.newest_slot = flags[18:15];
        stage_context.fill = fill;
        stage_context.excise_enable = flags[19];
        stage_context.band_limit = flags[24:20];
        stage_context.width_scale = control[slot * CONTROL_WORDS + 1][7:0];
        stage_context.band_offset = control[slot * CONTROL_WORDS + 1][23:8];
      end
      window_valid = (t == 3);
      window_data = (t == 3 && valid && fill >= 5'(FILL_WARM)) ? window : random_window();

      // Reset the unit in mid-slot for three cycles; its cell is dropped
      if (reset_cycle != 0 && t >= reset_cycle) begin
        reset_n = (t >= reset_cycle + 3);
        stage_valid = 1'b0;
        window_valid = 1'b0;
      end
      @(negedge clk);

      // Statistics accesses
      if (dut.u_statistics.enable === 1'b1) begin
        if (dut.u_statistics.write_enable === 1'b1) begin
          write_count++;
          if (!expect_write) fail("unexpected statistics write", slot, 0, 1);
          if (t >= WRITE_DEADLINE) fail("statistics write cycle", slot, WRITE_DEADLINE - 1, t);
          if (t <= 3) fail("statistics write before the read's capture, cycle", slot, 4, t);
          if (dut.u_statistics.address !== address) fail("statistics address", slot, address, dut.u_statistics.address);
          if (dut.u_statistics.write_data !== control[slot * CONTROL_WORDS + 4]) begin
            fail("statistics word", slot, control[slot * CONTROL_WORDS + 4], dut.u_statistics.write_data);
          end
          writes_checked++;
          if (t > last_write_cycle) last_write_cycle = t;
        end else begin
          read_count++;
          if (!seeded) fail("statistics read outside a seeded sweep", slot, 0, 1);
          if (t != 1) fail("statistics read cycle", slot, 1, t);
          read_taken = (t == 1);
        end
        if (t == 2) fail("statistics access in cycle 2, after the read", slot, 0, 1);
      end

      // Statistics capture on the second edge after the read, held to the end of the slot
      // A reset in cycles 1 to 3 drops the capture.
      capture_due = (t == 3) && read_taken && (reset_cycle == 0 || reset_cycle > 3);
      if (dut.u_statistics.capture !== capture_due) begin
        fail($sformatf("statistics capture enable in cycle %0d", t), slot, capture_due, dut.u_statistics.capture);
      end
      if (t == 4 && read_taken && (reset_cycle == 0 || reset_cycle > 3)) begin
        captured = dut.u_statistics.read_data;
        if (flags[25]) begin
          captures_checked++;
          if (captured !== control[slot * CONTROL_WORDS + 3]) begin
            fail("statistics word captured", slot, control[slot * CONTROL_WORDS + 3], captured);
          end
        end
      end
      if (t > 4 && read_taken && (reset_cycle == 0 || t < reset_cycle) && dut.u_statistics.read_data !== captured) begin
        fail($sformatf("statistics capture register changed in cycle %0d", t), slot, captured,
             dut.u_statistics.read_data);
      end
      if ($isunknown(dut.u_statistics.enable) || $isunknown(dut.u_statistics.write_enable)) begin
        fail("statistics strobe unknown", slot, 0, 1);
      end

      // Bin powers of both passes
      if (dut.bin_valid === 1'b1) begin
        int k;
        int side;
        k = int'(dut.bin_index);
        side = int'(dut.bin_reduced);
        bins_seen[k]++;
        bin_count++;
        if (dut.power !== 37'(power_word(slot, 2 * k + side))) begin
          fail($sformatf("power of %s bin %0d", side ? "reduced" : "full", k), slot, power_word(slot, 2 * k + side),
               dut.power);
        end
        bins_checked++;
      end

      // Figures at the end of the division
      if (dut.figures_valid === 1'b1) begin
        logic [31:0] full;
        logic [31:0] reduced;
        full = control[slot * CONTROL_WORDS + 5];
        reduced = control[slot * CONTROL_WORDS + 6];
        figures_seen++;
        if (t + 2 > last_decision_cycle) last_decision_cycle = t + 2;
        decision_due = t + 2;
        if (dut.total_full !== 41'(power_word(slot, 32))) fail("full total", slot, power_word(slot, 32), dut.total_full);
        if (dut.total_reduced !== 41'(power_word(slot, 33))) fail("reduced total", slot, power_word(slot, 33), dut.total_reduced);
        if (dut.spread_full !== full[15:0]) fail("full spread", slot, full[15:0], dut.spread_full);
        if (dut.spread_reduced !== reduced[15:0]) fail("reduced spread", slot, reduced[15:0], dut.spread_reduced);
        if (dut.u_figures.peak_index[0] !== full[24:21]) fail("full peak", slot, full[24:21], dut.u_figures.peak_index[0]);
        if (dut.u_figures.peak_index[1] !== reduced[24:21]) fail("reduced peak", slot, reduced[24:21], dut.u_figures.peak_index[1]);
        if (seeded && dut.count_full !== full[20:16]) fail("full count", slot, full[20:16], dut.count_full);
        if (seeded && dut.count_reduced !== reduced[20:16]) fail("reduced count", slot, reduced[20:16], dut.count_reduced);
      end

      // Decision, stable from its deadline to the end of the slot
      if ($isunknown(excise)) fail("excise unknown", slot, 0, 1);
      if (reset_cycle != 0 && t >= reset_cycle && excise !== 1'b0) fail("excise after reset", slot, 0, excise);
      if (reset_cycle != 0 && t >= reset_cycle + 3 && dut.bin_valid !== 1'b0) fail("bins after reset", slot, 0, 1);
      if (t >= DECISION_CYCLE && excise !== expect_excise) begin
        if (!held) fail($sformatf("excise in cycle %0d", t), slot, expect_excise, excise);
        held = 1'b1;
      end

      // Spiked decision at either setting of EXCISE_ENABLE
      // It holds the previous slot's value until the slot start is sampled, then stays low until the decision.
      if ($isunknown(spiked)) fail("spiked unknown", slot, 0, 1);
      if (reset_cycle != 0 && t >= reset_cycle && spiked !== 1'b0) fail("spiked after reset", slot, 0, spiked);
      if (!spiked_reported) begin
        if (t == 0 && spiked !== held_spiked) begin
          fail("spiked held into the slot start", slot, held_spiked, spiked);
          spiked_reported = 1'b1;
        end else if (t >= 1 && t < decision_due && spiked !== 1'b0) begin
          fail($sformatf("spiked before the decision in cycle %0d", t), slot, 0, spiked);
          spiked_reported = 1'b1;
        end else if (t >= decision_due && spiked !== expect_spiked) begin
          fail($sformatf("spiked in cycle %0d", t), slot, expect_spiked, spiked);
          spiked_reported = 1'b1;
        end
      end

      // Replaced positions for stage B, exact with an excision and never outside a seeded slot
      // A kept cell may pass them on or clear them, because its refill is not written back.
      if ($isunknown(replace)) fail("replace unknown", slot, 0, 1);
      if (reset_cycle != 0 && t >= reset_cycle && replace !== 4'b0) fail("replace after reset", slot, 0, replace);
      if (t >= DECISION_CYCLE && !held) begin
        if (expect_excise && replace !== expect_replace) begin
          fail($sformatf("replace in cycle %0d", t), slot, expect_replace, replace);
          held = 1'b1;
        end else if (!expect_excise && replace !== expect_replace && replace !== 4'b0) begin
          fail($sformatf("replace of a kept cell in cycle %0d", t), slot, expect_replace, replace);
          held = 1'b1;
        end
      end
      if (t >= 1 && !seeded && replace !== 4'b0) begin
        if (!held) fail($sformatf("replace outside a seeded slot in cycle %0d", t), slot, 0, replace);
        held = 1'b1;
      end
    end

    if (write_count != int'(expect_write)) fail("statistics writes", slot, int'(expect_write), write_count);
    if (reset_cycle == 0 && read_count != int'(seeded)) fail("statistics reads", slot, int'(seeded), read_count);
    if (reset_cycle != 0) begin
      resets++;
    end else if (valid && fill >= 5'(FILL_WARM)) begin
      if (bin_count != 64) fail("bins", slot, 64, bin_count);
      for (int k = 0; k < 16; k++) begin
        if (bins_seen[k] != 4) fail($sformatf("passes over bin %0d", k), slot, 4, bins_seen[k]);
      end
      if (figures_seen != 1) fail("figures", slot, 1, figures_seen);
    end else begin
      if (bin_count != 0) fail("bins outside a warm sweep", slot, 0, bin_count);
    end
    excised += int'(expect_excise);
    spiked_enabled += int'(expect_spiked && flags[19]);
    spiked_disabled += int'(expect_spiked && !flags[19]);
    held_spiked = spiked;
    replacing += int'(expect_excise && expect_replace != 4'b0);
  endtask

  initial begin
    string directory;
    int slot_total;

    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("FAIL: no +vectors=DIR");
      $finish;
    end
    if (!$value$plusargs("slots=%d", slot_total)) begin
      slot_total = 0;
    end
    $readmemh({directory, "/control.hex"}, control);
    $readmemh({directory, "/window.hex"}, window_words);
    $readmemh({directory, "/power.hex"}, power_words);
    if (slot_total == 0 || slot_total > int'(MAX_SLOTS)) begin
      $display("FAIL: slot count %0d", slot_total);
      $finish;
    end

    // Assert reset with an edge, since the unit's clock is off until a slot starts
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    for (int slot = 0; slot < slot_total; slot++) begin
      run_slot(slot);
      slots++;
      if (slot % 100 == 99) begin
        $display("progress: %0d slots, %0d bins, %0d writes checked", slots, bins_checked, writes_checked);
      end
    end

    $display("checked %0d slots, %0d bins, %0d statistics writes, %0d excisions, %0d resets in a slot", slots,
             bins_checked, writes_checked, excised, resets);
    $display("checked %0d excisions that replace a newer position", replacing);
    $display("checked %0d preset statistics words in the capture register from cycle 4", captures_checked);
    if (captures_checked == 0) begin
      errors++;
      $display("FAIL: no preset statistics word was read, so the capture was not checked");
    end
    $display("checked %0d spiked slots with EXCISE_ENABLE set and %0d with it clear", spiked_enabled, spiked_disabled);
    if (spiked_enabled == 0 || spiked_disabled == 0) begin
      errors++;
      $display("FAIL: the vectors hold no spiked slot at one setting of EXCISE_ENABLE");
    end
    $display("latest decision in cycle %0d, latest statistics write in cycle %0d", last_decision_cycle,
             last_write_cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #50ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
