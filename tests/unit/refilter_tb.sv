// Re-filter unit testbench

`timescale 1ns / 1ps

module refilter_tb;
  import sea_spike_pkg::*;

  localparam int SLOT_CYCLES = 120;
  localparam int CASE_WORDS = 17;
  localparam int CASES_MAX = 1024;
  localparam int TAP_SETS = 5;
  localparam int LAST_RESULT_CYCLE = 102;
  localparam int RESET_CASE = 270;
  localparam int WINDOW_CYCLE = 7;

  typedef struct {
    logic [31:0] data;
    logic [2:0]  filter;
    logic [8:0]  cell_index;
    int          case_index;
    longint      slot_cycle;
    bit          timed;
  } result_t;

  typedef struct {
    int          tap;
    logic [31:0] value;
  } write_t;

  logic         clk = 1'b0;
  logic         reset_n = 1'b1;
  logic         slot_start = 1'b0;
  logic         stage_valid = 1'b0;
  logic [8:0]   stage_cell = '0;
  context_t     stage_context = '0;
  logic         window_valid = 1'b0;
  logic [511:0] window_data = '0;
  logic         output_room;
  logic         coefficient_valid = 1'b0;
  logic [6:0]   coefficient_tap = '0;
  logic [31:0]  coefficient_data = '0;
  logic         coefficient_ready;
  logic [31:0]  out_data;
  logic [2:0]   out_filter;
  logic [8:0]   out_cell;
  logic         out_valid;
  logic         out_ready = 1'b0;

  logic [31:0]  taps_memory [TAP_SETS * 128];
  logic [31:0]  cases_memory [1 + CASES_MAX * CASE_WORDS];
  logic [31:0]  expected_memory [CASES_MAX * 8];
  logic [31:0]  current_taps [128];

  result_t      expected [$];
  write_t       writes [$];
  int           case_count;
  int           loaded_set = -1;
  int           errors = 0;
  int           results_checked = 0;
  int           timed_cells = 0;
  longint       latest_result = 0;
  int           refresh_writes = 0;
  int           stalled_slots = 0;
  longint       cycle = 0;
  int           ready_mode = 0;
  bit           refresh_enable = 1'b0;
  bit           writer_busy = 1'b0;
  bit           in_reset = 1'b1;
  string        folder;

  refilter dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .slot_start        (slot_start),
    .stage_valid       (stage_valid),
    .stage_cell        (stage_cell),
    .stage_context     (stage_context),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .output_room       (output_room),
    .coefficient_valid (coefficient_valid),
    .coefficient_tap   (coefficient_tap),
    .coefficient_data  (coefficient_data),
    .coefficient_ready (coefficient_ready),
    .out_data          (out_data),
    .out_filter        (out_filter),
    .out_cell          (out_cell),
    .out_valid         (out_valid),
    .out_ready         (out_ready)
  );

  always #3.75 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Fail with a message
  task automatic fail(input string message);
    errors++;
    $display("FAIL at cycle %0d: %s", cycle, message);
    if (errors > 10) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // Drive out_ready by the phase's pattern
  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready <= 1'b1;
      1: out_ready <= ($urandom_range(99) < 70);
      default: out_ready <= ((cycle % 600) >= 420);
    endcase
  end

  // Check each result as it transfers
  always @(posedge clk) begin
    if (reset_n && out_valid && out_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected result %08x filter %0d cell %0d", out_data, out_filter, out_cell));
      end else begin
        result_t head;
        head = expected.pop_front();
        if (out_data !== head.data || out_filter !== head.filter || out_cell !== head.cell_index) begin
          fail($sformatf("case %0d: expected %08x filter %0d cell %0d, got %08x filter %0d cell %0d",
                         head.case_index, head.data, head.filter, head.cell_index, out_data, out_filter,
                         out_cell));
        end
        if (head.timed && head.filter == 3'd7) begin
          timed_cells++;
          if (cycle - head.slot_cycle > latest_result) begin
            latest_result = cycle - head.slot_cycle;
          end
          if (cycle - head.slot_cycle > LAST_RESULT_CYCLE) begin
            fail($sformatf("case %0d: last result at slot cycle %0d", head.case_index,
                           cycle - head.slot_cycle));
          end
        end
        results_checked++;
      end
    end
  end

  // Check that a stalled result holds
  logic [43:0] stalled_value;
  logic        stalled = 1'b0;

  always @(posedge clk) begin
    if (reset_n && stalled && (!out_valid || {out_data, out_filter, out_cell} !== stalled_value)) begin
      fail("east port changed while stalled");
    end
    stalled <= reset_n && out_valid && !out_ready;
    stalled_value <= {out_data, out_filter, out_cell};
  end

  // Check the ports that reset must hold low
  always @(posedge clk) begin
    if (!reset_n && (out_valid !== 1'b0 || coefficient_ready !== 1'b0)) begin
      fail("out_valid or coefficient_ready high in reset");
    end
    if (reset_n && !in_reset && (output_room === 1'bx || out_valid === 1'bx || coefficient_ready === 1'bx)) begin
      fail("control output unknown after reset");
    end
  end

  // Perform coefficient writes in order
  initial begin
    forever begin
      @(negedge clk);
      if (writes.size() != 0) begin
        write_t next;
        writer_busy = 1'b1;
        next = writes.pop_front();
        coefficient_valid = 1'b1;
        coefficient_tap = 7'(next.tap);
        coefficient_data = next.value;
        do begin
          @(posedge clk);
        end while (!(coefficient_ready && reset_n));
        @(negedge clk);
        coefficient_valid = 1'b0;
        writer_busy = 1'b0;
      end
    end
  end

  // Rewrite taps with their own values while cells are filtered
  initial begin
    forever begin
      repeat ($urandom_range(90, 20)) @(negedge clk);
      if (refresh_enable && writes.size() == 0) begin
        int tap;
        tap = $urandom_range(127);
        writes.push_back('{tap: tap, value: current_taps[tap]});
        refresh_writes++;
      end
    end
  end

  // Load a tap set while no cell is filtered
  task automatic load_taps(input int tap_set);
    for (int tap = 0; tap < 128; tap++) begin
      current_taps[tap] = taps_memory[tap_set * 128 + tap];
      writes.push_back('{tap: tap, value: current_taps[tap]});
    end
    while (writes.size() != 0 || writer_busy) begin
      @(negedge clk);
    end
    loaded_set = tap_set;
    $display("loaded tap set %0d at cycle %0d", tap_set, cycle);
  endtask

  // Drive one slot with the case's cell
  task automatic run_slot(input int case_index, output bit room);
    logic [31:0] control;
    logic [511:0] window;
    bit produces;
    longint start_cycle;

    control = cases_memory[1 + case_index * CASE_WORDS];
    for (int s = 0; s < 16; s++) begin
      window[32 * s +: 32] = cases_memory[2 + case_index * CASE_WORDS + s];
    end
    produces = control[31] && (control[28:24] >= 5'd16);

    for (int t = 0; t < SLOT_CYCLES; t++) begin
      @(negedge clk);
      slot_start = (t == 0);
      if (t == 0) begin
        start_cycle = cycle;
        stage_valid = control[31];
        stage_cell = control[8:0];
        stage_context = '0;
        stage_context.newest_slot = control[19:16];
        stage_context.fill = control[28:24];
        stage_context.width_scale = 8'($urandom);
        stage_context.band_offset = 16'($urandom);
        if (produces) begin
          for (int f = 0; f < 8; f++) begin
            expected.push_back('{data: expected_memory[case_index * 8 + f], filter: 3'(f),
                                 cell_index: control[8:0], case_index: case_index,
                                 slot_cycle: start_cycle, timed: (ready_mode == 0)});
          end
        end
      end
      window_valid = (t == WINDOW_CYCLE) && control[31];
      window_data = (t == WINDOW_CYCLE) ? window : {16{$urandom}};
      if (case_index == RESET_CASE && t == 40) begin
        reset_in_slot();
        return_to_idle();
        room = 1'b1;
        return;
      end
    end
    room = output_room;
  endtask

  // Reset in mid-slot with a write waiting, which must be taken in the first cycle after reset
  task automatic reset_in_slot();
    int edges;
    $display("reset in mid-slot at cycle %0d", cycle);
    refresh_enable = 1'b0;
    while (writes.size() != 0 || writer_busy) begin
      @(negedge clk);
    end
    in_reset = 1'b1;
    reset_n = 1'b0;
    coefficient_valid = 1'b1;
    coefficient_tap = 7'd5;
    coefficient_data = current_taps[5];
    repeat (6) @(negedge clk);
    expected.delete();
    reset_n = 1'b1;
    edges = 0;
    do begin
      @(posedge clk);
      edges++;
    end while (!coefficient_ready && edges < 10);
    if (edges != 2) begin
      fail($sformatf("coefficient write taken %0d edges after reset", edges));
    end
    @(negedge clk);
    in_reset = 1'b0;
    coefficient_valid = 1'b0;
  endtask

  task automatic return_to_idle();
    slot_start = 1'b0;
    stage_valid = 1'b0;
    window_valid = 1'b0;
  endtask

  initial begin
    bit room;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/taps.hex"}, taps_memory);
    $readmemh({folder, "/cases.hex"}, cases_memory);
    $readmemh({folder, "/expected.hex"}, expected_memory);
    case_count = int'(cases_memory[0]);
    $display("refilter_tb: %0d cases from %s", case_count, folder);

    #1.0;
    reset_n = 1'b0;
    repeat (5) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    in_reset = 1'b0;

    room = 1'b1;
    for (int c = 0; c < case_count; c++) begin
      int tap_set;
      tap_set = int'(cases_memory[1 + c * CASE_WORDS][22:20]);
      ready_mode = (c < 100) ? 0 : (c < 200) ? 1 : 2;
      refresh_enable = (tap_set == 0) && (c < 160);
      if (tap_set != loaded_set) begin
        refresh_enable = 1'b0;
        return_to_idle();
        load_taps(tap_set);
        refresh_enable = (tap_set == 0) && (c < 160);
      end

      // Start a slot only with room for its results, as the sequencer does
      if (!room && cases_memory[1 + c * CASE_WORDS][31]) begin
        stalled_slots++;
        return_to_idle();
        do begin
          @(negedge clk);
        end while (!output_room);
      end
      if ($urandom_range(9) == 0) begin
        return_to_idle();
        repeat ($urandom_range(6, 1)) @(negedge clk);
      end
      run_slot(c, room);
      if (c % 50 == 49) begin
        $display("slot %0d of %0d, %0d results checked", c + 1, case_count, results_checked);
      end
    end

    // Drain the FIFO
    return_to_idle();
    ready_mode = 0;
    refresh_enable = 1'b0;
    repeat (300) @(negedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d results never came", expected.size()));
    end
    $display("checked %0d results, %0d refresh writes, %0d slots held for room",
             results_checked, refresh_writes, stalled_slots);
    $display("last result of %0d unstalled cells taken by slot cycle %0d at the latest", timed_cells,
             latest_result);
    if (errors == 0 && results_checked > 0 && timed_cells > 0 && stalled_slots > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #5ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
