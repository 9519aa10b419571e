// AR interpolator unit testbench

`timescale 1ns / 1ps

module ar_interpolator_tb;

  import sea_spike_pkg::*;

  parameter int unsigned AR_LANES = 6;

  localparam int unsigned SLOT_CYCLES = slot_cycles(AR_LANES);
  localparam int unsigned MAX_SLOTS = 4096;
  localparam int unsigned RECORD_BITS = 572;
  localparam int WINDOW_CYCLE = 5;
  localparam int FIRST_WRITE_CYCLE = 6;

  logic         clk = 1'b0;
  logic         reset_n = 1'b0;
  logic         slot_start = 1'b0;
  logic         stage_valid = 1'b0;
  logic [8:0]   stage_cell = '0;
  context_t     stage_context = '0;
  logic         stage_excise = 1'b0;
  logic [3:0]   stage_replace = '0;
  logic         window_valid = 1'b0;
  logic [511:0] window_data = '0;
  logic         writeback_request;
  logic [8:0]   writeback_cell;
  logic [3:0]   writeback_slot;
  logic [31:0]  writeback_data;
  logic         writeback_grant = 1'b0;

  logic [RECORD_BITS-1:0] records [MAX_SLOTS];
  string        vector_file;
  int           slots;
  int           errors = 0;
  int           writebacks = 0;
  int           checked = 0;
  int           latest_request = 0;

  ar_interpolator #(
    .AR_LANES    (AR_LANES),
    .SLOT_CYCLES (SLOT_CYCLES)
  ) dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .slot_start        (slot_start),
    .stage_valid       (stage_valid),
    .stage_cell        (stage_cell),
    .stage_context     (stage_context),
    .stage_excise      (stage_excise),
    .stage_replace     (stage_replace),
    .window_valid      (window_valid),
    .window_data       (window_data),
    .writeback_request (writeback_request),
    .writeback_cell    (writeback_cell),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant)
  );

  always #3.75 clk = ~clk;

  // Fill the window bus with other data outside the window cycle
  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Report a mismatch
  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, message);
    end
  endtask

  // Run one slot and check the write-back
  task automatic run_slot(input int index, input bit unknown_window, input int reset_cycle);
    logic [RECORD_BITS-1:0] entry;
    logic        valid;
    logic        excise;
    logic [3:0]  replace;
    logic [3:0]  newest;
    logic [8:0]  range_cell;
    logic [31:0] expected;
    logic [511:0] window;
    int          request_cycle;
    int          grant_delay;
    bit          granted;

    entry = records[index];
    valid = entry[564];
    excise = entry[560];
    replace = entry[571:568];
    newest = entry[559:556];
    range_cell = entry[552:544];
    expected = entry[543:512];
    window = entry[511:0];
    request_cycle = -1;
    grant_delay = $urandom_range(1, 0);
    granted = 1'b0;

    for (int t = 0; t < int'(SLOT_CYCLES); t++) begin
      #1;
      slot_start = (t == 0);
      stage_valid = valid;
      stage_cell = valid ? range_cell : 9'($urandom());
      stage_context = '0;
      stage_context.newest_slot = newest;
      stage_context.fill = 5'd17;
      stage_excise = valid & excise;
      stage_replace = valid ? replace : 4'($urandom());
      window_valid = (t == WINDOW_CYCLE);
      if (t == WINDOW_CYCLE) begin
        window_data = unknown_window ? 'x : window;
      end else begin
        window_data = noise();
      end
      if (t == reset_cycle) begin
        reset_n = 1'b0;
      end else if (t == reset_cycle + 2) begin
        reset_n = 1'b1;
      end

      // Check the request as it stands in this cycle
      if ($isunknown(writeback_request)) begin
        fail($sformatf("slot %0d cycle %0d: request unknown", index, t));
      end
      writeback_grant = 1'b0;
      if (writeback_request && !granted) begin
        if (request_cycle < 0) begin
          request_cycle = t;
          if (t <= WINDOW_CYCLE || t > int'(SLOT_CYCLES) - 3) begin
            fail($sformatf("slot %0d: request in cycle %0d", index, t));
          end
          if (t > latest_request) begin
            latest_request = t;
          end
          if (!(valid && excise)) begin
            fail($sformatf("slot %0d: request without an excised cell", index));
          end
          if (reset_cycle >= 0 && t > reset_cycle) begin
            fail($sformatf("slot %0d: request after a reset in cycle %0d", index, reset_cycle));
          end
          if (writeback_data !== expected) begin
            fail($sformatf("slot %0d: refill %08h, expected %08h", index, writeback_data, expected));
          end
          if (writeback_cell !== range_cell) begin
            fail($sformatf("slot %0d: cell %0d, expected %0d", index, writeback_cell, range_cell));
          end
          if (writeback_slot !== 4'(newest + 4'd12)) begin
            fail($sformatf("slot %0d: slot %0d, expected %0d", index, writeback_slot, 4'(newest + 4'd12)));
          end
          checked++;
        end
        // Grant as the history does, never before cycle 6
        if (t - request_cycle >= grant_delay && t >= FIRST_WRITE_CYCLE) begin
          writeback_grant = 1'b1;
          granted = 1'b1;
          writebacks++;
        end
      end else if (writeback_request && granted) begin
        fail($sformatf("slot %0d cycle %0d: request held after its grant", index, t));
      end
      @(posedge clk);
    end

    #1;
    writeback_grant = 1'b0;
    if (reset_cycle < 0 && valid && excise && request_cycle < 0) begin
      fail($sformatf("slot %0d: no request for an excised cell", index));
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "vectors";
    end
    if (!$value$plusargs("slots=%d", slots)) begin
      slots = 400;
    end
    $readmemh(vector_file, records, 0, slots - 1);
    $display("AR_LANES=%0d SLOT_CYCLES=%0d, %0d slots", AR_LANES, SLOT_CYCLES, slots);

    // Leave reset and check the idle outputs
    repeat (3) @(posedge clk);
    #1;
    if ($isunknown(writeback_request) || writeback_request) begin
      fail("request not low in reset");
    end
    reset_n = 1'b1;
    repeat (2) @(posedge clk);

    // Run slots with unknown history and no excision
    $display("slots with unknown history");
    for (int i = 0; i < 4; i++) begin
      run_slot(0, 1'b1, -1);
    end

    // Run the vectors back to back with idle gaps
    for (int i = 0; i < slots; i++) begin
      if (i % 100 == 0) begin
        $display("slot %0d of %0d", i, slots);
      end
      if ($urandom_range(7, 0) == 0) begin
        #1;
        stage_valid = 1'b0;
        slot_start = 1'b0;
        window_valid = 1'b0;
        repeat ($urandom_range(5, 1)) @(posedge clk);
      end
      run_slot(i, 1'b0, -1);
    end

    // Reset in the middle of a fit, then run a slot
    $display("reset in mid-slot");
    for (int i = 0; i < 4; i++) begin
      run_slot(i + 16, 1'b0, 20 + 17 * i);
      run_slot(i + 16, 1'b0, -1);
    end

    $display("%0d write-backs checked, latest request in cycle %0d of %0d", checked, latest_request, SLOT_CYCLES);
    if (errors == 0 && checked > 0) begin
      $display("PASS");
    end else begin
      $display("%0d errors", errors);
      $display("FAIL");
    end
    $finish;
  end

endmodule
