// Reset state testbench

`timescale 1ns/1ps

module reset_state_tb;

  // Clocks
  localparam realtime CLK_HIGH = 4.166;
  localparam realtime CLK_LOW = 4.167;
  localparam realtime RING_HALF = 25.0;
  localparam realtime RING_OFFSET = 3.7;

  // The resets are asserted before the first clock edge
  localparam realtime POWER_UP_TIME = 1.0;

  // Phase lengths in ring_clk cycles
  localparam int RESET_CYCLES = 10;
  localparam int RESYNC_CYCLES = 12;
  localparam int READY_LIMIT = 30;
  localparam int TAIL_CYCLES = 20;
  localparam int APPLY_CYCLES = 24;

  // Traffic
  localparam int SAMPLE_SPACING = 4;
  localparam int WINDOW_CELLS = 4;
  localparam int WARM_SWEEPS = 17;
  localparam int TAPS = 128;
  localparam int SPIKE_PULSE = 17;
  localparam int LATER_SWEEPS = 4;
  localparam int EXCISE_CYCLES = 300;
  localparam int RESTART_SWEEPS = 2;
  localparam int SAMPLE_LIMIT = 4000;
  localparam int RESULT_LIMIT = 4000;
  localparam int SETTLE_CYCLES = 200;

  // Unknowns reported one by one before the rest are only counted
  localparam int REPORT_LIMIT = 10;

  // Ring frame fields
  localparam logic [7:0] IDLE_BYTE = 8'h00;
  localparam logic [7:0] HEADER_READ = 8'h80;
  localparam logic [7:0] HEADER_WRITE = 8'hC0;
  localparam logic [7:0] HEADER_DONE = 8'h20;
  localparam logic [7:0] TRAILER = 8'h5A;

  // Register map and reset values
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_WIDTH_TEST = 8'h03;
  localparam logic [7:0] ADDRESS_BAND_TEST = 8'h04;
  localparam logic [7:0] ADDRESS_APPLY = 8'h0F;
  localparam logic [7:0] ADDRESS_SWEEP_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_EVENT_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_EXCISED = 8'h12;
  localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;
  localparam logic [7:0] ADDRESS_UNUSED = 8'h20;
  localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;

  localparam logic [31:0] RESET_ID = 32'h53534B33;
  localparam logic [31:0] RESET_CONTROL = 32'h00000001;
  localparam logic [31:0] RESET_WINDOW = 32'h01FF0000;
  localparam logic [31:0] RESET_WIDTH_TEST = 32'h00000030;
  localparam logic [31:0] RESET_BAND_TEST = 32'h00040D4A;

  // Staging values that differ from the reset values
  localparam logic [31:0] OTHER_CONTROL = 32'h00000000;
  localparam logic [31:0] OTHER_WINDOW = 32'h00100004;
  localparam logic [31:0] SHORT_WINDOW = 32'(WINDOW_CELLS - 1) << 16;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  scan_out;
  logic [31:0] in_data = 32'h1234_5678;
  logic        in_valid = 1'b0;
  logic        in_sweep = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic [2:0]  out_filter;
  logic [8:0]  out_cell;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [7:0]  ring_in = IDLE_BYTE;
  logic [7:0]  ring_out;

  sea_spike dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (8'h00),
    .scan_out   (scan_out),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_sweep   (in_sweep),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_filter (out_filter),
    .out_cell   (out_cell),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // Run both clocks, ring_clk offset so that its edges wander across clk
  initial begin
    forever begin
      #(CLK_LOW) clk = 1'b1;
      #(CLK_HIGH) clk = 1'b0;
    end
  end

  initial begin
    #(RING_OFFSET);
    forever begin
      #(RING_HALF) ring_clk = ~ring_clk;
    end
  end

  // Count cycles
  int clk_cycle = 0;
  int ring_cycle = 0;
  int clk_release_cycle = 0;
  int ring_release_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Checker state
  string phase = "power-up";
  bit    clk_checked = 1'b0;
  bit    ring_checked = 1'b0;
  bit    scan_checked = 1'b1;
  int    failures = 0;
  int    clk_checks = 0;
  int    ring_checks = 0;
  int    reads = 0;
  int    results = 0;

  typedef enum int {
    SIGNAL_IN_READY,
    SIGNAL_OUT_VALID,
    SIGNAL_SCAN_OUT,
    SIGNAL_OUT_RESULT,
    SIGNAL_RING_OUT,
    SIGNAL_COUNT
  } signal_t;

  string signal_names [SIGNAL_COUNT] = '{"in_ready", "out_valid", "scan_out", "out_data/out_filter/out_cell", "ring_out"};
  string signal_domains [SIGNAL_COUNT] = '{"clk", "clk", "clk", "clk", "ring_clk"};
  string signal_resets [SIGNAL_COUNT] = '{"rst_n", "rst_n", "rst_n", "rst_n", "ring_rst_n"};
  int    reset_unknowns [SIGNAL_COUNT];
  int    later_unknowns [SIGNAL_COUNT];
  int    wrong_count [SIGNAL_COUNT];
  int    first_later [SIGNAL_COUNT];

  initial begin
    $timeformat(-9, 1, " ns", 0);
    for (int i = 0; i < SIGNAL_COUNT; i++) begin
      reset_unknowns[i] = 0;
      later_unknowns[i] = 0;
      wrong_count[i] = 0;
      first_later[i] = -1;
    end
    if ($test$plusargs("scan_inserted")) begin
      scan_checked = 1'b0;
    end
  end

  // Report an unknown output, in reset or after the release
  function automatic void unknown(input signal_t signal, input string value, input int cycle, input bit in_reset,
                                  input int since);
    failures++;
    if (in_reset) begin
      reset_unknowns[signal]++;
      if (reset_unknowns[signal] <= REPORT_LIMIT) begin
        $error("unknown %s = %s at %s cycle %0d, in reset, phase %s",
               signal_names[signal], value, signal_domains[signal], cycle, phase);
      end
    end else begin
      if (later_unknowns[signal] == 0) begin
        first_later[signal] = cycle;
      end
      later_unknowns[signal]++;
      if (later_unknowns[signal] <= REPORT_LIMIT) begin
        $error("unknown %s = %s at %s cycle %0d, cycle %0d after the release of %s, phase %s",
               signal_names[signal], value, signal_domains[signal], cycle, since, signal_resets[signal], phase);
      end
    end
  endfunction

  // Report a known output with the wrong value
  function automatic void wrong(input signal_t signal, input string value, input string due, input int cycle);
    wrong_count[signal]++;
    failures++;
    if (wrong_count[signal] <= REPORT_LIMIT) begin
      $error("%s = %s where %s is due, at %s cycle %0d, phase %s",
             signal_names[signal], value, due, signal_domains[signal], cycle, phase);
    end
  endfunction

  // Check the clk outputs between edges
  always @(negedge clk) begin
    if (clk_checked) begin
      clk_checks++;
      if ($isunknown(in_ready)) begin
        unknown(SIGNAL_IN_READY, $sformatf("%b", in_ready), clk_cycle, !rst_n, clk_cycle - clk_release_cycle);
      end else if (!rst_n && in_ready) begin
        wrong(SIGNAL_IN_READY, "1", "0 in reset", clk_cycle);
      end
      if ($isunknown(out_valid)) begin
        unknown(SIGNAL_OUT_VALID, $sformatf("%b", out_valid), clk_cycle, !rst_n, clk_cycle - clk_release_cycle);
      end else if (!rst_n && out_valid) begin
        wrong(SIGNAL_OUT_VALID, "1", "0 in reset", clk_cycle);
      end
      if (scan_checked) begin
        if ($isunknown(scan_out)) begin
          unknown(SIGNAL_SCAN_OUT, $sformatf("%b", scan_out), clk_cycle, !rst_n, clk_cycle - clk_release_cycle);
        end else if (scan_out != 8'h00) begin
          wrong(SIGNAL_SCAN_OUT, $sformatf("%h", scan_out), "00", clk_cycle);
        end
      end
      if (out_valid === 1'b1) begin
        if ($isunknown({out_data, out_filter, out_cell})) begin
          unknown(SIGNAL_OUT_RESULT, $sformatf("%h %h %h", out_data, out_filter, out_cell), clk_cycle, !rst_n,
                  clk_cycle - clk_release_cycle);
        end
      end
    end
  end

  // Check the ring output between edges
  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_checks++;
      if ($isunknown(ring_out)) begin
        unknown(SIGNAL_RING_OUT, $sformatf("%b", ring_out), ring_cycle, !ring_rst_n, ring_cycle - ring_release_cycle);
      end else if (!ring_rst_n && (ring_out != IDLE_BYTE)) begin
        wrong(SIGNAL_RING_OUT, $sformatf("%h", ring_out), "00 in reset", ring_cycle);
      end
    end
  end

  // Count results
  always @(posedge clk) begin
    if ((out_valid === 1'b1) && (out_ready === 1'b1)) begin
      results <= results + 1;
    end
  end

  // Send a frame and collect the bytes that come back one cycle later
  task automatic ring_frame(input logic [7:0] header, input logic [7:0] address, input logic [31:0] data,
                            output logic [55:0] received);
    logic [55:0] sent;
    sent = {header, address, data, TRAILER};
    for (int i = 0; i <= 7; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        received[55 - 8 * (i - 1) -: 8] = ring_out;
      end
      ring_in = (i < 7) ? sent[55 - 8 * i -: 8] : IDLE_BYTE;
    end
  endtask

  // Read a register and compare it with its due value
  task automatic read_register(input string name, input logic [7:0] address, input logic [31:0] due);
    logic [55:0] received;
    logic [55:0] expected;
    ring_frame(HEADER_READ, address, 32'h0000_0000, received);
    expected = {HEADER_READ | HEADER_DONE, address, due, TRAILER};
    reads++;
    if (received !== expected) begin
      failures++;
      $error("read of %s returned %h where %h is due, phase %s", name, received, expected, phase);
    end else begin
      $display("read %s %h", name, received[39:8]);
    end
  endtask

  // Read a counter that must have counted
  task automatic read_count(input string name, input logic [7:0] address);
    logic [55:0] received;
    ring_frame(HEADER_READ, address, 32'h0000_0000, received);
    reads++;
    if ($isunknown(received) || (received[39:8] == 32'h0)) begin
      failures++;
      $error("read of %s returned %h where a count above 0 is due, phase %s", name, received, phase);
    end else begin
      $display("read %s %h", name, received[39:8]);
    end
  endtask

  // Write a register
  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [55:0] received;
    ring_frame(HEADER_WRITE, address, value, received);
  endtask

  // Send a frame before the node has seen six idle bytes, which must pass as idle bytes
  task automatic early_frame();
    logic [55:0] received;
    ring_frame(HEADER_READ, ADDRESS_ID, 32'h0000_0000, received);
    if (received !== '0) begin
      failures++;
      $error("a frame right after the release of ring_rst_n came out as %h where idle bytes are due, phase %s",
             received, phase);
    end else begin
      $display("a frame right after the release of ring_rst_n came out as idle bytes");
    end
  endtask

  // Every readable address with its value after both resets
  task automatic read_all();
    read_register("ID", ADDRESS_ID, RESET_ID);
    read_register("CONTROL", ADDRESS_CONTROL, RESET_CONTROL);
    read_register("WINDOW", ADDRESS_WINDOW, RESET_WINDOW);
    read_register("WIDTH_TEST", ADDRESS_WIDTH_TEST, RESET_WIDTH_TEST);
    read_register("BAND_TEST", ADDRESS_BAND_TEST, RESET_BAND_TEST);
    read_register("APPLY", ADDRESS_APPLY, 32'h0);
    read_status();
    read_register("COEFFICIENT_STATUS", ADDRESS_COEFFICIENT_STATUS, 32'h0);
    read_register("COEFFICIENT", ADDRESS_COEFFICIENT, 32'h0);
    read_register("unused", ADDRESS_UNUSED, 32'h0);
  endtask

  task automatic read_status();
    read_register("SWEEP_STATUS", ADDRESS_SWEEP_STATUS, 32'h0);
    read_register("EVENT_STATUS", ADDRESS_EVENT_STATUS, 32'h0);
    read_register("EXCISED", ADDRESS_EXCISED, 32'h0);
  endtask

  // Wait for in_ready after a clk reset
  task automatic wait_ready();
    int waited;
    waited = 0;
    while ((in_ready !== 1'b1) && (waited < READY_LIMIT)) begin
      @(posedge ring_clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      failures++;
      $error("in_ready is %b %0d ring_clk cycles after the release of rst_n, phase %s", in_ready, waited, phase);
    end else begin
      $display("in_ready rose %0d clk cycles after the release of rst_n", clk_cycle - clk_release_cycle);
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) begin
      @(posedge ring_clk);
    end
  endtask

  // Drive the resets between clock edges
  task automatic assert_resets(input bit clk_domain, input bit ring_domain);
    if (clk_domain) begin
      rst_n = 1'b0;
      clk_checked = 1'b1;
    end
    if (ring_domain) begin
      ring_rst_n = 1'b0;
      ring_checked = 1'b1;
    end
    $display("%t: asserted%s%s", $realtime, clk_domain ? " rst_n" : "", ring_domain ? " ring_rst_n" : "");
  endtask

  task automatic release_resets(input bit clk_domain, input bit ring_domain);
    @(posedge ring_clk);
    #(11.3);
    if (clk_domain) begin
      rst_n = 1'b1;
      clk_release_cycle = clk_cycle;
    end
    if (ring_domain) begin
      ring_rst_n = 1'b1;
      ring_release_cycle = ring_cycle;
    end
    $display("%t: released%s%s", $realtime, clk_domain ? " rst_n" : "", ring_domain ? " ring_rst_n" : "");
  endtask

  task automatic assert_later(input bit clk_domain, input bit ring_domain);
    @(posedge ring_clk);
    #(3.1);
    assert_resets(clk_domain, ring_domain);
  endtask

  // Offer one west sample and wait for its transfer
  task automatic send_sample(input logic [31:0] data, input logic sweep);
    int waited;
    @(negedge clk);
    in_valid = 1'b1;
    in_data = data;
    in_sweep = sweep;
    waited = 0;
    while ((in_ready !== 1'b1) && (waited < SAMPLE_LIMIT)) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) begin
      failures++;
      $error("in_ready stayed %b for %0d clk cycles with a sample offered, phase %s", in_ready, waited, phase);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sweep = 1'b0;
    repeat (SAMPLE_SPACING - 2) begin
      @(negedge clk);
    end
  endtask

  // Send whole sweeps of the short window
  // Each cell carries a tone two bins off zero with a little noise. Pulse 17 carries a spike in cell 1,
  // which stage A tests four pulses later, once the statistics are seeded without it.
  localparam logic [15:0] TONE [8] = '{16'sd1000, 16'sd707, 16'sd0, -16'sd707, -16'sd1000, -16'sd707, 16'sd0, 16'sd707};

  logic [31:0] noise = 32'h2545_F491;
  int          pulses_sent = 0;

  task automatic send_sweeps(input int count);
    logic [31:0] sample;
    repeat (count) begin
      pulses_sent++;
      for (int range_cell = 0; range_cell < WINDOW_CELLS; range_cell++) begin
        noise = noise * 32'd1664525 + 32'd1013904223;
        sample[31:16] = TONE[(pulses_sent + range_cell) % 8] + {{11{noise[31]}}, noise[31:27]};
        sample[15:0] = TONE[(pulses_sent + range_cell + 6) % 8] + {{11{noise[15]}}, noise[15:11]};
        if ((pulses_sent == SPIKE_PULSE) && (range_cell == 1)) begin
          sample = 32'h7000_9000;
        end
        send_sample(sample, range_cell == 0);
      end
    end
  endtask

  // Stall the east port one cycle in three
  bit east_pattern = 1'b0;

  always @(negedge clk) begin
    if (east_pattern) begin
      out_ready <= (clk_cycle % 3) != 0;
    end
  end

  // Wait for a result on the east port
  task automatic wait_result();
    int waited;
    waited = 0;
    while ((out_valid !== 1'b1) && (waited < RESULT_LIMIT)) begin
      @(negedge clk);
      waited++;
    end
    if (out_valid !== 1'b1) begin
      failures++;
      $error("no result within %0d clk cycles, phase %s", RESULT_LIMIT, phase);
    end
  endtask

  // Sequence
  initial begin
    $display("phase %s: registers and memories start unknown", phase);
    #(POWER_UP_TIME / 2);

    // A run that starts from known registers proves nothing
    if (!$isunknown(in_ready) || !$isunknown(out_valid) || !$isunknown(ring_out)) begin
      failures++;
      $error("in_ready %b, out_valid %b, ring_out %b are known before the first reset", in_ready, out_valid, ring_out);
    end

    // Both resets together, east port stalled
    #(POWER_UP_TIME / 2);
    phase = "both resets";
    $display("phase %s", phase);
    assert_resets(1'b1, 1'b1);
    ring_cycles(RESET_CYCLES);
    release_resets(1'b1, 1'b1);
    wait_ready();
    ring_cycles(RESYNC_CYCLES);
    read_all();
    in_valid = 1'b1;
    ring_cycles(TAIL_CYCLES);

    // Staging values that the ring reset must undo
    phase = "configuration writes";
    $display("phase %s", phase);
    write_register(ADDRESS_CONTROL, OTHER_CONTROL);
    write_register(ADDRESS_WINDOW, OTHER_WINDOW);
    read_register("CONTROL", ADDRESS_CONTROL, OTHER_CONTROL);
    read_register("WINDOW", ADDRESS_WINDOW, OTHER_WINDOW);

    // rst_n alone, samples offered and the east port ready
    phase = "rst_n alone";
    $display("phase %s", phase);
    out_ready = 1'b1;
    assert_later(1'b1, 1'b0);
    ring_cycles(2);
    read_status();
    read_register("CONTROL", ADDRESS_CONTROL, OTHER_CONTROL);
    release_resets(1'b1, 1'b0);
    wait_ready();
    ring_cycles(RESYNC_CYCLES);
    read_status();
    ring_cycles(TAIL_CYCLES);

    // ring_rst_n alone, east port stalled again
    phase = "ring_rst_n alone";
    $display("phase %s", phase);
    out_ready = 1'b0;
    assert_later(1'b0, 1'b1);
    ring_cycles(RESET_CYCLES);
    release_resets(1'b0, 1'b1);
    early_frame();
    ring_cycles(RESYNC_CYCLES);
    read_all();
    in_valid = 1'b0;
    ring_cycles(TAIL_CYCLES);

    // Short window and taps for traffic
    phase = "traffic set-up";
    $display("phase %s: window of %0d cells, %0d taps", phase, WINDOW_CELLS, TAPS);
    write_register(ADDRESS_WINDOW, SHORT_WINDOW);
    write_register(ADDRESS_APPLY, 32'h0);
    for (int tap = 0; tap < TAPS; tap++) begin
      write_register(ADDRESS_COEFFICIENT + 8'(tap), {16'(tap * 211 - 9000), 16'(4000 - tap * 67)});
    end
    read_register("COEFFICIENT_STATUS", ADDRESS_COEFFICIENT_STATUS, 32'h0);
    ring_cycles(APPLY_CYCLES);

    // Warm sweeps, east port stalled one cycle in three
    phase = "traffic";
    $display("phase %s: %0d sweeps", phase, WARM_SWEEPS);
    east_pattern = 1'b1;
    send_sweeps(WARM_SWEEPS);
    wait_result();
    $display("%t: results leave", $realtime);

    // ring_rst_n alone in mid-frame while results leave
    phase = "ring_rst_n in traffic";
    $display("phase %s", phase);
    fork
      begin
        logic [55:0] cut_frame;
        ring_frame(HEADER_READ, ADDRESS_ID, 32'h0, cut_frame);
      end
    join_none
    ring_cycles(3);
    assert_later(1'b0, 1'b1);
    wait fork;
    ring_cycles(RESET_CYCLES);
    release_resets(1'b0, 1'b1);
    ring_cycles(RESYNC_CYCLES);
    write_register(ADDRESS_WINDOW, SHORT_WINDOW);
    write_register(ADDRESS_APPLY, 32'h0);
    ring_cycles(APPLY_CYCLES);
    send_sweeps(LATER_SWEEPS);
    $display("%0d results so far", results);

    // rst_n alone while results leave and samples are offered
    phase = "rst_n in traffic";
    $display("phase %s", phase);
    fork
      send_sweeps(LATER_SWEEPS);
    join_none
    ring_cycles(EXCISE_CYCLES);
    read_count("EXCISED", ADDRESS_EXCISED);
    wait_result();
    #(2.0);
    assert_resets(1'b1, 1'b0);
    disable fork;
    $display("out_valid %b and in_valid %b as rst_n fell, %0d results so far", out_valid, in_valid, results);
    in_valid = 1'b1;
    in_sweep = 1'b0;
    ring_cycles(RESET_CYCLES);
    release_resets(1'b1, 1'b0);
    wait_ready();
    send_sweeps(RESTART_SWEEPS);
    in_valid = 1'b0;
    ring_cycles(SETTLE_CYCLES);

    // Results must have flowed, or the result check above was empty
    if (results == 0) begin
      failures++;
      $error("no result left the east port, so the traffic phase checked nothing");
    end

    // Summary
    $display("checked %0d clk cycles and %0d ring_clk cycles, %0d register reads, %0d results",
             clk_checks, ring_checks, reads, results);
    for (int i = 0; i < SIGNAL_COUNT; i++) begin
      if ((i == SIGNAL_SCAN_OUT) && !scan_checked) begin
        $display("%s: not checked", signal_names[i]);
        continue;
      end
      $display("%s: %0d unknown in reset, %0d unknown after release (first at %s cycle %s), %0d wrong",
               signal_names[i], reset_unknowns[i], later_unknowns[i], signal_domains[i],
               (first_later[i] < 0) ? "none" : $sformatf("%0d", first_later[i]), wrong_count[i]);
    end
    if (failures == 0) begin
      $display("RESET STATE PASS");
    end else begin
      $error("%0d findings", failures);
      $display("RESET STATE FAIL");
    end
    $finish;
  end

endmodule
