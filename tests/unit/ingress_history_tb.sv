// Ingress and history unit testbench

`timescale 1ns / 1ps

module ingress_history_tb
  import sea_spike_pkg::*;
#(
  parameter int unsigned SLOT_CYCLES = 160,
  parameter int unsigned SEED = 1
);

  localparam int unsigned MAX_SWEEPS = 4096;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic [31:0]  in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_sweep = 1'b0;
  logic         in_ready;
  config_t      config_copy;
  logic         config_valid = 1'b0;
  status_t      status;
  logic [511:0] window_data;
  logic         slot_start;
  logic         a_valid;
  logic [8:0]   a_cell;
  context_t     a_context;
  logic         a_window_valid;
  logic         a_excise = 1'b0;
  logic         a_spiked = 1'b0;
  logic [3:0]   a_replace = '0;
  logic         b_valid;
  logic [8:0]   b_cell;
  context_t     b_context;
  logic         b_excise;
  logic [3:0]   b_replace;
  logic         b_window_valid;
  logic         writeback_request = 1'b0;
  logic [8:0]   writeback_cell = '0;
  logic [3:0]   writeback_slot = '0;
  logic [31:0]  writeback_data = '0;
  logic         writeback_grant;
  logic         c_valid;
  logic [8:0]   c_cell;
  context_t     c_context;
  logic         c_window_valid;
  logic         output_room = 1'b1;

  ingress_history #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sweep          (in_sweep),
    .in_ready          (in_ready),
    .config_copy       (config_copy),
    .config_valid      (config_valid),
    .status            (status),
    .window_data       (window_data),
    .slot_start        (slot_start),
    .a_valid           (a_valid),
    .a_cell            (a_cell),
    .a_context         (a_context),
    .a_window_valid    (a_window_valid),
    .a_excise          (a_excise),
    .a_spiked          (a_spiked),
    .a_replace         (a_replace),
    .b_valid           (b_valid),
    .b_cell            (b_cell),
    .b_context         (b_context),
    .b_excise          (b_excise),
    .b_replace         (b_replace),
    .b_window_valid    (b_window_valid),
    .writeback_request (writeback_request),
    .writeback_cell    (writeback_cell),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant),
    .c_valid           (c_valid),
    .c_cell            (c_cell),
    .c_context         (c_context),
    .c_window_valid    (c_window_valid),
    .output_room       (output_room)
  );

  always #5 clk = ~clk;

  // Bench state
  typedef struct {
    int          sweep;
    int          cell_index;
    logic [31:0] value;
  } write_t;

  typedef struct {
    bit valid;
    int sweep;
    int cell_index;
    bit excise;
    bit spiked;
    logic [3:0] replace;
  } stage_t;

  int          cycle = 0;
  int          errors = 0;
  int          checked_windows = 0;
  int          checked_slots = 0;
  int          spiked_slots = 0;
  int          kept_slots = 0;

  logic [31:0] memory [512][16];
  bit          known [512][16];
  write_t      pending [$];
  int          expected_sweep [$];
  int          expected_cell [$];

  context_t    sweep_context [MAX_SWEEPS];
  int          sweep_cells [MAX_SWEEPS];
  int          first_sample_cycle [MAX_SWEEPS];
  bit          measure_latency [MAX_SWEEPS];

  int          sent_sweeps = 0;
  int          model_sweep = -1;
  bit          model_open = 1'b0;
  int          model_range = 0;
  int          model_next_cell = 0;
  int          model_fill = 0;
  int          model_start = -1;
  int          model_length = -1;
  int          model_short = 0;
  int          model_spiked = 0;
  bit          latency_phase = 1'b0;
  int          worst_latency = 0;
  int          latency_count = 0;

  stage_t      stage_a;
  stage_t      stage_b;
  stage_t      stage_c;
  int          slot_cycle = 0;
  int          last_slot_start = -1000;
  bit          room_before = 1'b1;
  logic [511:0] expected_a;
  logic [511:0] known_a;

  int          excise_cycle = 0;
  bit          spiked_choice = 1'b0;
  bit          excise_choice = 1'b0;
  logic [3:0]  replace_choice = '0;
  int          replace_checked = 0;
  int          writeback_cycle = 0;
  int          request_cycles = 0;
  bit          writeback_pending = 1'b0;
  int          room_mode = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // Forget everything in flight at a reset
  task automatic model_reset();
    for (int c = 0; c < 512; c++) begin
      for (int s = 0; s < 16; s++) begin
        known[c][s] = 1'b0;
      end
    end
    pending.delete();
    expected_sweep.delete();
    expected_cell.delete();
    sent_sweeps = 0;
    model_sweep = -1;
    model_open = 1'b0;
    model_fill = 0;
    model_start = -1;
    model_length = -1;
    model_short = 0;
    model_spiked = 0;
    stage_a = '{default: 0};
    stage_b = '{default: 0};
    stage_c = '{default: 0};
    last_slot_start = -1000;
  endtask

  // Queue a cell write of the model sweep
  task automatic model_write(input logic [31:0] value);
    pending.push_back('{sweep: model_sweep, cell_index: model_next_cell, value: value});
    expected_sweep.push_back(model_sweep);
    expected_cell.push_back(model_next_cell);
    model_next_cell++;
    if (model_next_cell == sweep_cells[model_sweep]) begin
      model_open = 1'b0;
    end
  endtask

  // Follow one west transfer as the specification counts it
  task automatic model_transfer(input logic [31:0] value, input bit sweep);
    if (sweep) begin
      if (model_open) begin
        while (model_open) begin
          model_write(32'd0);
        end
        model_short++;
      end
      model_sweep++;
      if (config_copy.window_start != 16'(model_start) || config_copy.window_length_m1 != 9'(model_length)) begin
        model_fill = 1;
      end else if (model_fill < 17) begin
        model_fill++;
      end
      model_start = int'(config_copy.window_start);
      model_length = int'(config_copy.window_length_m1);
      sweep_cells[model_sweep] = model_length + 1;
      sweep_context[model_sweep].newest_slot = 4'(model_sweep);
      sweep_context[model_sweep].fill = 5'(model_fill);
      sweep_context[model_sweep].excise_enable = config_copy.excise_enable;
      sweep_context[model_sweep].width_scale = config_copy.width_scale;
      sweep_context[model_sweep].band_offset = config_copy.band_offset;
      sweep_context[model_sweep].band_limit = config_copy.band_limit;
      measure_latency[model_sweep] = latency_phase;
      model_open = 1'b1;
      model_range = 0;
      model_next_cell = 0;
    end
    if (model_sweep >= 0) begin
      if (model_open && model_range >= model_start) begin
        if (model_next_cell == 0) begin
          first_sample_cycle[model_sweep] = cycle;
        end
        model_write(value);
      end
      model_range++;
    end
  endtask

  // Bring the bank image of a cell up to its sweep
  task automatic apply_writes(input int sweep, input int cell_index);
    int i;
    i = 0;
    while (i < pending.size()) begin
      if (pending[i].cell_index == cell_index && pending[i].sweep <= sweep) begin
        memory[cell_index][pending[i].sweep % 16] = pending[i].value;
        known[cell_index][pending[i].sweep % 16] = 1'b1;
        pending.delete(i);
      end else begin
        i++;
      end
    end
  endtask

  task automatic compare_window(input string stage, input int cell_index, input logic [511:0] image, input logic [511:0] mask);
    checked_windows++;
    if (((window_data ^ image) & mask) != '0) begin
      fail($sformatf("stage %s cell_index %0d window mismatch", stage, cell_index));
      for (int s = 0; s < 16; s++) begin
        if (mask[32*s] && window_data[32*s +: 32] !== image[32*s +: 32]) begin
          $display("  slot %0d got %08x expected %08x", s, window_data[32*s +: 32], image[32*s +: 32]);
        end
      end
    end
  endtask

  function automatic logic [511:0] image_of(input int cell_index);
    logic [511:0] image;
    for (int s = 0; s < 16; s++) begin
      image[32*s +: 32] = memory[cell_index][s];
    end
    return image;
  endfunction

  function automatic logic [511:0] mask_of(input int cell_index);
    logic [511:0] mask;
    for (int s = 0; s < 16; s++) begin
      mask[32*s +: 32] = known[cell_index][s] ? '1 : '0;
    end
    return mask;
  endfunction

  // Check the slot sequence and the stages at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!reset_n) begin
      slot_cycle <= 0;
    end else begin
      // Record stage A's decision while it is held
      if (stage_a.valid && a_excise === 1'b1) begin
        stage_a.excise = 1'b1;
      end
      if (stage_a.valid && a_spiked === 1'b1 && !stage_a.spiked) begin
        stage_a.spiked = 1'b1;
        model_spiked++;
      end
      if (stage_a.valid && a_replace !== 4'b0) begin
        stage_a.replace = a_replace;
      end

      if (slot_start) begin
        stage_t next_a;

        checked_slots++;
        if (cycle - last_slot_start < int'(SLOT_CYCLES)) begin
          fail($sformatf("slot started %0d cycles after the previous one", cycle - last_slot_start));
        end
        last_slot_start = cycle;
        slot_cycle <= 1;

        // Stage A takes the next expected cell
        next_a = '{default: 0};
        if (a_valid) begin
          if (expected_cell.size() == 0) begin
            fail($sformatf("stage A cell %0d not expected", a_cell));
          end else begin
            next_a.valid = 1'b1;
            next_a.sweep = expected_sweep.pop_front();
            next_a.cell_index = expected_cell.pop_front();
            if (int'(a_cell) != next_a.cell_index) begin
              fail($sformatf("stage A cell %0d, expected %0d of sweep %0d", a_cell, next_a.cell_index, next_a.sweep));
            end
            if (a_context != sweep_context[next_a.sweep]) begin
              fail($sformatf("stage A context %h, expected %h", a_context, sweep_context[next_a.sweep]));
            end
            if (measure_latency[next_a.sweep] && next_a.cell_index == 0) begin
              int latency;
              latency = cycle - first_sample_cycle[next_a.sweep];
              latency_count++;
              if (latency > worst_latency) begin
                worst_latency = latency;
              end
              $display("latency from first window sample to stage A read: %0d cycles (sweep %0d)", latency, next_a.sweep);
            end
            apply_writes(next_a.sweep, next_a.cell_index);
            expected_a = image_of(next_a.cell_index);
            known_a = mask_of(next_a.cell_index);
          end
        end

        // Count the spiked cells that stage A keeps
        if (stage_a.spiked) begin
          spiked_slots++;
          kept_slots += int'(!stage_a.excise);
        end

        // Cells move one stage a slot
        if (b_valid !== stage_a.valid) begin
          fail("stage B valid does not follow stage A");
        end else if (b_valid) begin
          if (int'(b_cell) != stage_a.cell_index || b_context != sweep_context[stage_a.sweep]) begin
            fail("stage B cell or context does not follow stage A");
          end
          if (b_excise !== stage_a.excise) begin
            fail($sformatf("stage B excise %0b, stage A decided %0b", b_excise, stage_a.excise));
          end
          if (b_replace !== stage_a.replace) begin
            fail($sformatf("stage B replace %b, stage A handed %b", b_replace, stage_a.replace));
          end
          replace_checked += int'(stage_a.replace != 4'b0);
        end
        if (c_valid !== stage_b.valid) begin
          fail("stage C valid does not follow stage B");
        end else if (c_valid) begin
          if (int'(c_cell) != stage_b.cell_index || c_context != sweep_context[stage_b.sweep]) begin
            fail("stage C cell or context does not follow stage B");
          end
          if (!room_before) begin
            fail("slot with a stage C cell started without output room");
          end
        end
        stage_c = stage_b;
        stage_b = stage_a;
        stage_a = next_a;
      end else if (slot_cycle > 0) begin
        slot_cycle <= slot_cycle + 1;
      end

      // Hold the replaced positions through stage B's slot
      if (!slot_start && slot_cycle > 0 && b_valid && b_replace !== stage_b.replace) begin
        fail($sformatf("stage B replace %b in slot cycle %0d, stage A handed %b", b_replace, slot_cycle,
                       stage_b.replace));
      end

      // Window pulses two cycles after each read
      if (a_window_valid !== (slot_cycle == 2 && a_valid)) begin
        fail("stage A window pulse out of place");
      end
      if (b_window_valid !== (slot_cycle == 3 && b_valid)) begin
        fail("stage B window pulse out of place");
      end
      if (c_window_valid !== (slot_cycle == 4 && c_valid)) begin
        fail("stage C window pulse out of place");
      end
      if (a_window_valid) begin
        compare_window("A", stage_a.cell_index, expected_a, known_a);
      end
      if (b_window_valid) begin
        compare_window("B", stage_b.cell_index, image_of(stage_b.cell_index), mask_of(stage_b.cell_index));
      end
      if (c_window_valid) begin
        compare_window("C", stage_c.cell_index, image_of(stage_c.cell_index), mask_of(stage_c.cell_index));
      end

      // Stage B's write-back lands in the cycle of its grant
      if (writeback_grant) begin
        if (!writeback_request) begin
          fail("write-back grant without a request");
        end
        memory[writeback_cell][writeback_slot] = writeback_data;
        known[writeback_cell][writeback_slot] = 1'b1;
      end

      // Control outputs are never unknown after reset
      if ($isunknown({in_ready, slot_start, a_valid, b_valid, c_valid, b_excise, b_replace, a_window_valid,
                      b_window_valid, c_window_valid, writeback_grant, status, a_cell, b_cell, c_cell,
                      a_context, b_context, c_context})) begin
        fail("unknown control output");
      end
    end
    room_before <= output_room;
  end

  // Stage A stand-in: a random decision held until the next slot start
  // A spiked cell is excised only under its sweep's EXCISE_ENABLE, and then in 70% of the slots, so that
  // many spiked cells are kept and no cell is excised without a spike, as in the design.
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_excise <= 1'b0;
      a_spiked <= 1'b0;
      a_replace <= '0;
      excise_cycle <= 0;
    end else begin
      if (slot_start) begin
        a_excise <= 1'b0;
        a_spiked <= 1'b0;
        a_replace <= '0;
        excise_cycle <= 3 + int'($urandom_range(107));
        spiked_choice <= ($urandom_range(99) < 50);
        excise_choice <= ($urandom_range(99) < 70);
        replace_choice <= ($urandom_range(99) < 50) ? 4'($urandom_range(15)) : 4'b0;
      end else if (slot_cycle + 1 == excise_cycle && a_valid) begin
        a_excise <= spiked_choice & excise_choice & a_context.excise_enable;
        a_spiked <= spiked_choice;
        a_replace <= replace_choice;
      end
    end
  end

  // Stage B stand-in: one write-back of random data when stage A excised
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_request <= 1'b0;
      writeback_pending <= 1'b0;
      request_cycles <= 0;
    end else begin
      if (slot_start) begin
        writeback_pending <= b_valid && b_excise;
        writeback_cycle <= 5 + int'($urandom_range(SLOT_CYCLES - 8));
        if (writeback_request) begin
          fail("write-back request still open at the next slot");
        end
      end else if (writeback_pending && slot_cycle + 1 == writeback_cycle) begin
        writeback_pending <= 1'b0;
        writeback_request <= 1'b1;
        writeback_cell <= b_cell;
        writeback_slot <= b_context.newest_slot + 4'd12;
        writeback_data <= $urandom;
      end
      if (writeback_request) begin
        if (writeback_grant) begin
          writeback_request <= 1'b0;
          request_cycles <= 0;
        end else begin
          request_cycles <= request_cycles + 1;
          if (request_cycles >= 1) begin
            fail("write-back waited more than one cycle for its grant");
          end
        end
      end
    end
  end

  // Stage C stand-in: output room in random stretches
  always @(posedge clk) begin
    case (room_mode)
      0: output_room <= 1'b1;
      1: output_room <= ($urandom_range(99) < 97) ? output_room : ~output_room;
      default: output_room <= ($urandom_range(99) < 50);
    endcase
  end

  // West driver: drive and sample at the falling edge, where in_ready
  // already holds its value for the next rising edge
  task automatic send(input logic [31:0] value, input bit sweep, input int gap);
    int waited;
    repeat (gap) @(negedge clk);
    in_valid = 1'b1;
    in_data = value;
    in_sweep = sweep;
    waited = 0;
    while (!in_ready) begin
      waited++;
      if (waited > 200000) begin
        fail("in_ready stuck low");
        $display("FAIL");
        $finish;
      end
      @(negedge clk);
    end
    model_transfer(value, sweep);
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic wait_taken();
    int waited;
    waited = 0;
    while (status.sweeps != 16'(sent_sweeps)) begin
      @(negedge clk);
      waited++;
      if (waited > 400000) begin
        fail("sweep start never taken");
        $display("FAIL");
        $finish;
      end
    end
  endtask

  task automatic configure(input int start, input int length);
    config_copy.window_start = 16'(start);
    config_copy.window_length_m1 = 9'(length - 1);
    config_copy.excise_enable = 1'($urandom_range(1));
    config_copy.width_scale = 8'($urandom);
    config_copy.band_offset = 16'($urandom);
    config_copy.band_limit = 5'($urandom_range(16));
    @(negedge clk);
  endtask

  // One sweep of `samples` samples, window at `start` of `length` cells,
  // with gap_min to gap_max idle cycles before each sample
  task automatic run_sweep(input int start, input int length, input int samples, input int gap_min, input int gap_max);
    wait_taken();
    configure(start, length);
    for (int i = 0; i < samples; i++) begin
      send($urandom, i == 0, int'($urandom_range(gap_max, gap_min)));
    end
    sent_sweeps++;
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected_cell.size() != 0 || stage_a.valid || stage_b.valid
           || cycle - last_slot_start < 3 * int'(SLOT_CYCLES)) begin
      @(negedge clk);
      waited++;
      if (waited > 2000000) begin
        fail("pipeline never drained");
        $display("FAIL");
        $finish;
      end
    end
  endtask

  task automatic check_status(input string label);
    if (status.sweeps != 16'(model_sweep + 1)) begin
      fail($sformatf("%s: SWEEPS %0d, expected %0d", label, status.sweeps, model_sweep + 1));
    end
    if (status.fill != 5'(model_fill)) begin
      fail($sformatf("%s: FILL %0d, expected %0d", label, status.fill, model_fill));
    end
    if (status.short_sweeps != 16'(model_short)) begin
      fail($sformatf("%s: SHORT_SWEEPS %0d, expected %0d", label, status.short_sweeps, model_short));
    end
    if (status.excised != 32'(model_spiked)) begin
      fail($sformatf("%s: SPIKED %0d, expected %0d", label, status.excised, model_spiked));
    end
    $display("%s: sweeps %0d fill %0d short %0d overruns %0d spiked %0d", label, status.sweeps,
             status.fill, status.short_sweeps, status.overruns, status.excised);
  endtask

  task automatic start_after_reset();
    config_valid = 1'b0;
    reset_n = 1'b0;
    @(negedge clk);
    model_reset();
    repeat (3) @(negedge clk);

    // Offer a sample in the first cycle after reset
    reset_n = 1'b1;
    in_valid = 1'b1;
    in_sweep = 1'b1;
    in_data = 32'hdead_beef;
    repeat (20) begin
      if (in_ready !== 1'b0) begin
        fail("in_ready high before the configuration copy");
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    config_valid = 1'b1;
  endtask

  initial begin
    int start;
    int length;
    int samples;
    int overruns_before;

    void'($urandom(SEED));
    config_copy = '0;
    model_reset();
    $display("ingress_history unit test, SLOT_CYCLES %0d, seed %0d", SLOT_CYCLES, SEED);

    // Reset and the configuration copy
    $display("phase: reset and first configuration");
    start_after_reset();

    // Samples before the first sweep start are dropped
    $display("phase: samples before the first sweep");
    for (int i = 0; i < 6; i++) begin
      send($urandom, 1'b0, int'($urandom_range(3)));
    end

    // Latency from an idle pipeline
    $display("phase: idle latency");
    latency_phase = 1'b1;
    for (int i = 0; i < 6; i++) begin
      run_sweep(i % 3, 3 + i, i % 3 + 3 + i + 2, 0, 3);
      drain();
    end
    latency_phase = 1'b0;
    check_status("idle latency");

    // Random sweeps with short sweeps, window changes and back-pressure
    $display("phase: random sweeps");
    room_mode = 1;
    start = 4;
    length = 12;
    for (int i = 0; i < 60; i++) begin
      if ($urandom_range(99) < 10) begin
        start = int'($urandom_range(20));
        length = 1 + int'($urandom_range(23));
      end
      samples = start + length + int'($urandom_range(6));
      if ($urandom_range(99) < 15) begin
        samples = 1 + int'($urandom_range(start + length - 1));
      end
      run_sweep(start, length, samples, 0, 5);
      if ($urandom_range(99) < 20) begin
        repeat ($urandom_range(3000)) @(negedge clk);
      end
      if (i % 10 == 9) begin
        $display("  %0d sweeps sent, %0d slots, %0d windows checked", i + 1, checked_slots, checked_windows);
      end
    end
    run_sweep(start, length, start + length, 0, 3);
    drain();
    check_status("random sweeps");

    // Sweeps faster than the processing
    $display("phase: overrun");
    room_mode = 2;
    overruns_before = int'(status.overruns);
    for (int i = 0; i < 8; i++) begin
      run_sweep(0, 8, 9, 0, 0);
    end
    drain();
    check_status("overrun");
    if (int'(status.overruns) == overruns_before) begin
      fail("no overrun counted with back-to-back sweeps");
    end

    // Full window of 512 cells
    $display("phase: full window");
    room_mode = 0;
    for (int i = 0; i < 3; i++) begin
      run_sweep(2, 512, 520, 0, 3);
    end
    drain();
    check_status("full window");

    // Large offset at the planned sample rate, with the pulse interval
    // just above (N + 2) L + 40 cycles: no overrun
    $display("phase: large offset at the planned rate");
    overruns_before = int'(status.overruns);
    samples = ((512 + 2) * int'(SLOT_CYCLES) + 40 + 300) / 4;
    for (int i = 0; i < 3; i++) begin
      run_sweep(samples - 512 - 88, 512, samples, 3, 3);
    end
    run_sweep(samples - 512 - 88, 512, samples - 88, 3, 3);
    drain();
    check_status("large offset");
    if (int'(status.overruns) != overruns_before) begin
      fail("overrun counted at the planned pulse interval");
    end

    // Reset in mid-traffic, then sweeps from slot 0
    $display("phase: reset in mid-traffic");
    wait_taken();
    configure(1, 10);
    for (int i = 0; i < 8; i++) begin
      send($urandom, i == 0, 3);
    end
    repeat (37) @(negedge clk);
    in_valid = 1'b1;
    start_after_reset();
    for (int i = 0; i < 20; i++) begin
      run_sweep(3, 6, 10, 0, 4);
    end
    run_sweep(3, 6, 4, 0, 2);
    run_sweep(3, 6, 10, 0, 2);
    drain();
    check_status("after reset");

    $display("%0d slots and %0d windows checked, worst idle latency %0d cycles over %0d sweeps",
             checked_slots, checked_windows, worst_latency, latency_count);
    if (latency_count == 0 || worst_latency > 8) begin
      fail("latency from the first window sample to stage A above 8 cycles");
    end
    $display("%0d replaced-position hand-overs to stage B checked", replace_checked);
    $display("%0d spiked cells passed stage A, %0d of them kept", spiked_slots, kept_slots);
    if (kept_slots == 0 || kept_slots == spiked_slots) begin
      fail("no spiked cell kept, or none excised, so SPIKED and the excisions were not told apart");
    end
    if (replace_checked == 0) begin
      fail("no replaced positions handed to stage B");
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
