// Ingress and history unit testbench

`timescale 1ns / 1ps

module ingress_history_tb
  import sea_spike_pkg::*;
#(
  parameter int unsigned SLOT_CYCLES = 160,
  parameter int unsigned SEED = 1
);

  localparam int unsigned MAX_SWEEPS = 4096;
  localparam int FIRST_WRITE_CYCLE = 6;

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

  always #3.75 clk = ~clk;

  // Bank pins and capture enables inside the unit
  logic [7:0]  bank_enable;
  logic [7:0]  bank_write;
  logic [7:0]  bank_capture;
  logic [8:0]  bank_address [8];
  logic [63:0] bank_output [8];

  for (genvar b = 0; b < 8; b++) begin : g_probe
    assign bank_enable[b] = dut.u_history.g_bank[b].u_bank.u_macro.A_MEN;
    assign bank_write[b] = dut.u_history.g_bank[b].u_bank.u_macro.A_WEN;
    assign bank_address[b] = dut.u_history.g_bank[b].u_bank.u_macro.A_ADDR;
    assign bank_output[b] = dut.u_history.g_bank[b].u_bank.u_macro.A_DOUT;
    assign bank_capture[b] = dut.u_history.g_bank[b].u_bank.capture;
  end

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
  string       case_name = "setup";
  int          case_errors [string];
  string       case_order [$];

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
  int          slot_counter = -1;
  int          slot_cycle;
  int          last_slot_start = -1000;
  bit          room_before = 1'b1;
  logic [511:0] expected_a;
  logic [511:0] known_a;

  int          excise_cycle = 0;
  bit          decisions_enabled = 1'b0;
  bit          spiked_choice = 1'b0;
  bit          excise_choice = 1'b0;
  logic [3:0]  replace_choice = '0;
  int          replace_checked = 0;
  int          writeback_cycle = 0;
  bit          writeback_pending = 1'b0;
  int          room_mode = 0;

  int          directed_cycle = -1;
  logic [8:0]  directed_cell = '0;
  logic [3:0]  directed_slot = '0;

  logic [2:0]   slot_stages = '0;
  logic [8:0]   slot_cells [3];
  logic [511:0] window_image [3];
  logic [511:0] window_mask [3];
  logic [511:0] window_before;
  int           sampled_cycle = -1;
  event         sampled;

  // Slot cycle of the current cycle, -1 from a reset to the next slot
  assign slot_cycle = slot_start ? 0 : slot_counter;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_counter <= -1;
    end else if (slot_start) begin
      slot_counter <= 1;
    end else if (slot_counter >= 0) begin
      slot_counter <= slot_counter + 1;
    end
  end

  task automatic fail(input string message);
    errors++;
    if (!case_errors.exists(case_name)) begin
      case_errors[case_name] = 0;
    end
    case_errors[case_name]++;
    if (case_errors[case_name] <= 10) begin
      $display("ERROR cycle %0d [%s]: %s", cycle, case_name, message);
    end
    if (errors > 40) begin
      report_cases();
      $display("FAIL");
      $finish;
    end
  endtask

  task automatic report_cases();
    foreach (case_order[i]) begin
      $display("case %s: %0d errors", case_order[i], case_errors.exists(case_order[i]) ? case_errors[case_order[i]] : 0);
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    case_order.push_back(name);
    $display("case: %s", name);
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
    directed_cycle = -1;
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

  function automatic string stage_name(input int stage);
    return (stage == 0) ? "A" : (stage == 1) ? "B" : "C";
  endfunction

  function automatic logic [511:0] bank_outputs();
    logic [511:0] value;
    for (int b = 0; b < 8; b++) begin
      value[64*b +: 64] = bank_output[b];
    end
    return value;
  endfunction

  // Check the memory schedule in one cycle
  // Sample in the middle of the cycle, so that a fault is reported before a wrapper assertion stops the run.
  task automatic check_cycle();
    int         t;
    logic [2:0] stages;
    logic [2:0] flags;
    bit         capture_expected;
    bit         window_cycle;

    t = reset_n ? slot_cycle : -1;
    stages = slot_stages;
    if (t == 0) begin
      stages = {c_valid, b_valid, a_valid};
      slot_stages = stages;
      slot_cells[0] = a_cell;
      slot_cells[1] = b_cell;
      slot_cells[2] = c_cell;
    end else if (t < 0) begin
      stages = '0;
      slot_stages = '0;
    end else if (t < 8 && {c_valid, b_valid, a_valid} !== stages) begin
      fail($sformatf("stage valid bits %b changed to %b in slot cycle %0d", stages, {c_valid, b_valid, a_valid}, t));
    end

    // Load the capture registers only on the second edge after each read
    capture_expected = (t == 2 && stages[0]) || (t == 4 && stages[1]) || (t == 6 && stages[2]);
    window_cycle = (t == 3 && stages[0]) || (t == 5 && stages[1]) || (t == 7 && stages[2]);
    if (bank_capture !== {8{capture_expected}}) begin
      fail($sformatf("capture enables %b in slot cycle %0d, expected %0b on every bank", bank_capture, t,
                     capture_expected));
    end
    if (window_data !== window_before && !window_cycle) begin
      fail($sformatf("window_data changed in slot cycle %0d, with no capture on the edge before", t));
    end
    window_before = window_data;
    if (!reset_n) begin
      return;
    end

    // Read all eight banks at the stage's cell in cycles 0, 2 and 4 only
    for (int stage = 0; stage < 3; stage++) begin
      if (t == 2 * stage) begin
        if (stages[stage]) begin
          if (bank_enable !== 8'hff || bank_write !== 8'h00) begin
            fail($sformatf("stage %s read in slot cycle %0d: A_MEN %b A_WEN %b, expected a read of all eight banks",
                           stage_name(stage), t, bank_enable, bank_write));
          end
          for (int b = 0; b < 8; b++) begin
            if (bank_address[b] !== slot_cells[stage]) begin
              fail($sformatf("stage %s read of bank %0d at %0d, expected cell %0d", stage_name(stage), b, bank_address[b],
                             slot_cells[stage]));
            end
          end
          if (stage == 1) begin
            window_image[1] = image_of(stage_b.cell_index);
            window_mask[1] = mask_of(stage_b.cell_index);
          end else if (stage == 2) begin
            window_image[2] = image_of(stage_c.cell_index);
            window_mask[2] = mask_of(stage_c.cell_index);
          end
        end else if (bank_enable !== 8'h00) begin
          fail($sformatf("bank access %b in slot cycle %0d, whose stage %s holds no cell", bank_enable, t, stage_name(stage)));
        end
      end
    end
    if ((t == 1 || t == 3 || t == 5) && bank_enable !== 8'h00) begin
      fail($sformatf("bank access %b in idle slot cycle %0d", bank_enable, t));
    end
    if ((t < 0 || t >= FIRST_WRITE_CYCLE) && (bank_enable & ~bank_write) !== 8'h00) begin
      fail($sformatf("bank read %b in slot cycle %0d", bank_enable & ~bank_write, t));
    end
    if (dut.c_read !== (t == 4 && stages[2])) begin
      fail($sformatf("c_read %b in slot cycle %0d", dut.c_read, t));
    end

    // Present each window from the third cycle after its read
    flags = {c_window_valid, b_window_valid, a_window_valid};
    if (flags !== {t == 7 && stages[2], t == 5 && stages[1], t == 3 && stages[0]}) begin
      for (int stage = 0; stage < 3; stage++) begin
        if (flags[stage] !== (t == 3 + 2 * stage && stages[stage])) begin
          fail($sformatf("stage %s window pulse out of place: %b in slot cycle %0d", stage_name(stage), flags[stage], t));
        end
      end
    end
    if (t == 3 && stages[0]) begin
      compare_window("A", stage_a.cell_index, expected_a, known_a);
    end
    if (t == 5 && stages[1]) begin
      compare_window("B", stage_b.cell_index, window_image[1], window_mask[1]);
    end
    if (t == 7 && stages[2]) begin
      compare_window("C", stage_c.cell_index, window_image[2], window_mask[2]);
    end

    // Hold every write until cycle 6, and then take the write-back first
    if (writeback_grant === 1'b1 && writeback_request !== 1'b1) begin
      fail("write-back grant without a request");
    end
    if (t >= 0 && t < FIRST_WRITE_CYCLE) begin
      if (writeback_grant !== 1'b0) begin
        fail($sformatf("write-back granted in slot cycle %0d", t));
      end
      if (dut.write_grant !== 1'b0) begin
        fail($sformatf("ingress write granted in slot cycle %0d", t));
      end
    end else begin
      if (writeback_request && !writeback_grant) begin
        fail($sformatf("write-back held in slot cycle %0d, where the banks are free", t));
      end
      if (dut.write_grant && writeback_request) begin
        fail($sformatf("ingress write granted ahead of a pending write-back in slot cycle %0d", t));
      end
      if (dut.write_request && !dut.write_grant && !writeback_request) begin
        fail($sformatf("ingress write held in slot cycle %0d, where the banks are free", t));
      end
      if (writeback_grant || dut.write_grant) begin
        logic [8:0] write_address;
        logic [3:0] pulse_slot;
        write_address = writeback_grant ? writeback_cell : dut.write_cell;
        pulse_slot = writeback_grant ? writeback_slot : dut.write_slot;
        if (bank_enable !== 8'(1 << pulse_slot[3:1]) || bank_write !== bank_enable) begin
          fail($sformatf("write of pulse slot %0d: A_MEN %b A_WEN %b in slot cycle %0d", pulse_slot, bank_enable, bank_write, t));
        end else if (bank_address[pulse_slot[3:1]] !== write_address) begin
          fail($sformatf("write of cell %0d at address %0d", write_address, bank_address[pulse_slot[3:1]]));
        end
      end else if (bank_enable !== 8'h00) begin
        fail($sformatf("bank access %b with no read and no grant in slot cycle %0d", bank_enable, t));
      end
    end
  endtask

  always @(negedge clk) begin
    #1;
    check_cycle();
    sampled_cycle = cycle;
    -> sampled;
  end

  // Check the slot sequence and the stages at every edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_n) begin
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
      end

      // Hold the replaced positions through stage B's slot
      if (!slot_start && slot_cycle > 0 && b_valid && b_replace !== stage_b.replace) begin
        fail($sformatf("stage B replace %b in slot cycle %0d, stage A handed %b", b_replace, slot_cycle,
                       stage_b.replace));
      end

      // Stage B's write-back lands in the cycle of its grant
      if (writeback_grant) begin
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
        excise_cycle <= decisions_enabled ? 3 + int'($urandom_range(107)) : -10;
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

  // Stage B stand-in: one write-back of random data when stage A excised,
  // or a directed one that stands from a given cycle
  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_request <= 1'b0;
      writeback_pending <= 1'b0;
    end else begin
      if (slot_start) begin
        writeback_pending <= b_valid && b_excise;
        writeback_cycle <= 5 + int'($urandom_range(SLOT_CYCLES - 8));
      end else if (writeback_pending && slot_cycle + 1 == writeback_cycle) begin
        writeback_pending <= 1'b0;
        writeback_request <= 1'b1;
        writeback_cell <= b_cell;
        writeback_slot <= b_context.newest_slot + 4'd12;
        writeback_data <= $urandom;
      end
      if (directed_cycle >= 0 && cycle + 1 == directed_cycle) begin
        writeback_request <= 1'b1;
        writeback_cell <= directed_cell;
        writeback_slot <= directed_slot;
        writeback_data <= $urandom;
      end
      if (writeback_request && writeback_grant) begin
        writeback_request <= 1'b0;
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

  task automatic send_burst(input int samples);
    for (int i = 0; i < samples; i++) begin
      send($urandom, 1'b0, 0);
    end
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

  // Start a sweep of `length` cells at range 0 with its first `samples` samples back to back
  task automatic begin_sweep(input int length, input int samples);
    wait_taken();
    configure(0, length);
    send($urandom, 1'b1, 0);
    send_burst(samples - 1);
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

  // Hold reset for a number of rising edges from now, and release it just after an edge as the synchronizer does
  task automatic apply_reset(input int edges);
    config_valid = 1'b0;
    reset_n = 1'b0;
    model_reset();
    repeat (edges) @(posedge clk);
    #1;
    reset_n = 1'b1;
  endtask

  // Offer a sample in the first cycle after reset, then give the configuration copy
  task automatic offer_after_reset();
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

  task automatic start_after_reset();
    apply_reset(3);
    offer_after_reset();
  endtask

  // Wait until the schedule monitor has sampled a cycle
  task automatic wait_cycle(input int target);
    if (sampled_cycle > target) begin
      fail($sformatf("cycle %0d passed before the case could watch it", target));
    end
    while (sampled_cycle < target) begin
      @(sampled);
    end
  endtask

  task automatic wait_slot_start(output int start);
    int waited;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
      if (waited > 4 * int'(SLOT_CYCLES)) begin
        fail("no slot started");
        $display("FAIL");
        $finish;
      end
    end while (slot_start !== 1'b1);
    start = cycle;
  endtask

  // Raise a write-back for stage B's cell of the next slot, standing from its cycle `request_cycle`
  task automatic arm_writeback(input int start, input int request_cycle);
    directed_cell = a_cell;
    directed_slot = a_context.newest_slot + 4'd12;
    directed_cycle = start + request_cycle;
  endtask

  task automatic expect_stages(input int start, input logic [2:0] stages, input string label);
    wait_cycle(start);
    if (slot_start !== 1'b1 || {c_valid, b_valid, a_valid} !== stages) begin
      fail($sformatf("%s: slot_start %b with stages CBA %b in cycle %0d, expected a slot with %b", label, slot_start,
                     {c_valid, b_valid, a_valid}, start, stages));
    end
  endtask

  // Case: a read at each stage with an ingress write and a write-back pending
  // Both requests stand from the read. The write-back must go in cycle 6, and the ingress write in cycle 7.
  task automatic watch_pending_writes(input int start, input int read_cycle);
    string label;
    label = $sformatf("stage %s read", stage_name(read_cycle / 2));
    expect_stages(start, 3'b111, label);
    for (int n = read_cycle; n <= FIRST_WRITE_CYCLE + 1; n++) begin
      wait_cycle(start + n);
      if (n == read_cycle && (writeback_request !== 1'b1 || dut.write_request !== 1'b1)) begin
        fail($sformatf("%s: write-back request %b and ingress request %b in cycle %0d, both expected pending", label,
                       writeback_request, dut.write_request, n));
      end
      if (n == FIRST_WRITE_CYCLE && (writeback_grant !== 1'b1 || dut.write_grant !== 1'b0)) begin
        fail($sformatf("%s: write-back grant %b and ingress grant %b in cycle 6, expected the write-back alone", label,
                       writeback_grant, dut.write_grant));
      end
      if (n == FIRST_WRITE_CYCLE + 1 && dut.write_grant !== 1'b1) begin
        fail($sformatf("%s: ingress write not granted in cycle 7, after the write-back", label));
      end
    end
    directed_cycle = -1;
    $display("  %s with both writes pending from cycle %0d checked", label, read_cycle);
  endtask

  task automatic case_pending_writes();
    int start;
    begin_case("pending_writes");
    start_after_reset();
    fork
      begin_sweep(48, 4);
      wait_slot_start(start);
    join
    for (int k = 0; k < 3; k++) begin
      int target;
      target = start + (k + 2) * int'(SLOT_CYCLES);
      wait_cycle(target - 12);
      arm_writeback(target, 2 * k);
      fork
        send_burst(14);
        watch_pending_writes(target, 2 * k);
      join
    end
    send_burst(2);
    drain();
  endtask

  // Case: the first slot after a reset, asserted at a given cycle of a full slot
  // Stage A alone holds a cell, and the ingress writes that queue behind its read go from cycle 6.
  task automatic watch_first_slot();
    int start;
    wait_slot_start(start);
    expect_stages(start, 3'b001, "first slot");
    if (a_cell !== 9'd0) begin
      fail($sformatf("first slot: stage A cell %0d, expected 0", a_cell));
    end
    wait_cycle(start + 5);
    if (dut.write_request !== 1'b1) begin
      fail("first slot: no ingress write pending in cycle 5");
    end
    wait_cycle(start + FIRST_WRITE_CYCLE);
    if (dut.write_grant !== 1'b1) begin
      fail("first slot: ingress write not granted in cycle 6");
    end
    expect_stages(start + int'(SLOT_CYCLES), 3'b011, "second slot");
  endtask

  task automatic case_first_slot_after_reset();
    int reset_cycles [3] = '{0, 7, 90};
    begin_case("first_slot_after_reset");
    foreach (reset_cycles[i]) begin
      int start;
      int target;
      start_after_reset();
      fork
        begin_sweep(24, 6);
        wait_slot_start(start);
      join
      target = start + 2 * int'(SLOT_CYCLES);
      wait_cycle(target - 12);
      arm_writeback(target, 0);
      send_burst(8);
      wait_cycle(target + reset_cycles[i]);
      apply_reset(2);
      offer_after_reset();

      fork
        begin_sweep(24, 12);
        watch_first_slot();
      join
      $display("  reset in slot cycle %0d, then the first two slots checked", reset_cycles[i]);
      send_burst(6);
      drain();
    end
  endtask

  // Case: a reset between a stage's read and its capture
  // The capture register must keep the word it held before the read, through the reset and up to the next capture.
  task automatic case_reset_before_capture();
    begin_case("reset_before_capture");
    for (int stage = 0; stage < 3; stage++) begin
      for (int variant = 0; variant < 2; variant++) begin
        int start;
        int target;
        int read;
        int reset_cycle;
        logic [511:0] held;
        start_after_reset();
        fork
          begin_sweep(16, 16);
          wait_slot_start(start);
        join
        target = start + 2 * int'(SLOT_CYCLES);
        expect_stages(target, 3'b111, "reset before capture");
        read = target + 2 * stage;

        // Make sure a stale load would show
        wait_cycle(read + 1);
        held = window_data;
        if (bank_outputs() === held) begin
          fail($sformatf("stage %s: the banks show the held word, so a stale capture would not show", stage_name(stage)));
        end

        // Reset in the cycle after the read for one edge, or in the capture cycle for three
        reset_cycle = (variant == 0) ? 1 : 2;
        wait_cycle(read + reset_cycle);
        apply_reset(variant == 0 ? 1 : 3);
        offer_after_reset();
        if (window_data !== held) begin
          fail($sformatf("stage %s: capture register changed after a reset in cycle %0d", stage_name(stage), 2 * stage + reset_cycle));
        end

        fork
          begin_sweep(4, 4);
          wait_slot_start(start);
        join
        expect_stages(start, 3'b001, "first slot");
        wait_cycle(start + 2);
        if (window_data !== held) begin
          fail($sformatf("stage %s: capture register changed before the first capture after reset", stage_name(stage)));
        end
        $display("  stage %s read, reset in slot cycle %0d for %0d edges, checked", stage_name(stage),
                 2 * stage + reset_cycle, variant == 0 ? 1 : 3);
        drain();
      end
    end
  endtask

  // Case: slots in which only stage B or only stage C holds a cell
  // The B-only slot has a write-back pending from cycle 0, and the C-only slot the next sweep's first ingress
  // write, which waits for stage C's read of that cell. Both must wait for cycle 6 and go then.
  task automatic case_single_stage_slots();
    int start;
    begin_case("single_stage_slots");
    start_after_reset();
    fork
      begin_sweep(1, 1);
      wait_slot_start(start);
    join
    expect_stages(start, 3'b001, "A-only slot");
    arm_writeback(start + int'(SLOT_CYCLES), 0);

    start = start + int'(SLOT_CYCLES);
    expect_stages(start, 3'b010, "B-only slot");
    if (writeback_request !== 1'b1) begin
      fail("B-only slot: no write-back pending in cycle 0");
    end
    wait_cycle(start + FIRST_WRITE_CYCLE);
    if (writeback_grant !== 1'b1) begin
      fail("B-only slot: write-back not granted in cycle 6");
    end
    directed_cycle = -1;
    wait_cycle(start + 20);
    begin_sweep(1, 1);

    start = start + int'(SLOT_CYCLES);
    expect_stages(start, 3'b100, "C-only slot");
    wait_cycle(start + FIRST_WRITE_CYCLE);
    if (dut.write_grant !== 1'b1) begin
      fail("C-only slot: the next sweep's first write, held for stage C's read, not granted in cycle 6");
    end
    expect_stages(start + int'(SLOT_CYCLES), 3'b001, "next A-only slot");
    $display("  A-only, B-only and C-only slots checked");
    drain();
  endtask

  // Random traffic
  task automatic traffic();
    int start;
    int length;
    int samples;
    int overruns_before;

    begin_case("traffic");
    decisions_enabled = 1'b1;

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
    decisions_enabled = 1'b0;
    room_mode = 0;
  endtask

  initial begin
    string chosen;

    void'($urandom(SEED));
    config_copy = '0;
    model_reset();
    if (!$value$plusargs("case=%s", chosen)) begin
      chosen = "all";
    end
    $display("ingress_history unit test, SLOT_CYCLES %0d, seed %0d, case %s", SLOT_CYCLES, SEED, chosen);

    // Run the directed cases first, so that a schedule fault is found by one of them
    if (chosen == "all" || chosen == "pending_writes") begin
      case_pending_writes();
    end
    if (chosen == "all" || chosen == "first_slot_after_reset") begin
      case_first_slot_after_reset();
    end
    if (chosen == "all" || chosen == "reset_before_capture") begin
      case_reset_before_capture();
    end
    if (chosen == "all" || chosen == "single_stage_slots") begin
      case_single_stage_slots();
    end
    if (chosen == "all" || chosen == "traffic") begin
      traffic();
    end
    if (case_order.size() == 0) begin
      fail($sformatf("no case named %s", chosen));
    end

    report_cases();
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
