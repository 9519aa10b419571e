// SWEEP_STATUS across sweep starts

`timescale 1ns/1ps

module sweep_status_tb;

  // Sweep plan
  localparam int          TABLE_DEPTH  = 4096;
  localparam logic [31:0] TABLE_END    = 32'hFFFF_FFFF;
  localparam logic [31:0] SAMPLE_VALUE = 32'h0100_FF00;
  localparam int          TAPS         = 128;

  // Clocks
  localparam real CLK_HALF_NS    = 3.75;
  localparam real CLK_PERIOD_NS  = 7.5;
  localparam real RING_HALF_NS   = 25.0;
  localparam real RING_OFFSET_NS = 3.1;

  // Resets and waits
  localparam int RING_RESET_CYCLES = 4;
  localparam int IDLE_BYTES        = 8;
  localparam int APPLY_RING_CYCLES = 20;
  localparam int NEAR_START_CYCLES = 10;
  localparam int READY_LIMIT       = 2000;
  localparam int SWEEPS_LIMIT      = 400;
  localparam int RETURN_LIMIT      = 64;
  localparam int FINAL_READS       = 4;
  localparam int WATCHDOG_NS       = 4_000_000;
  localparam int SHOWN_MISMATCHES  = 5;

  // Ring frames and registers
  localparam logic [7:0] HEADER_START         = 8'h80;
  localparam logic [7:0] HEADER_WRITE         = 8'h40;
  localparam logic [7:0] HEADER_DONE          = 8'h20;
  localparam logic [7:0] TRAILER              = 8'h5A;
  localparam logic [7:0] ADDRESS_WINDOW       = 8'h02;
  localparam logic [7:0] ADDRESS_APPLY        = 8'h0F;
  localparam logic [7:0] ADDRESS_SWEEP_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_COEFFICIENT  = 8'h80;

  typedef struct packed {
    logic [7:0]  header;
    logic [7:0]  address;
    logic [31:0] data;
  } frame_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_sweep = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic [2:0]  out_filter;
  logic [8:0]  out_cell;
  logic        out_valid;
  logic [7:0]  ring_in = 8'h00;
  logic [7:0]  ring_out;
  logic [7:0]  scan_out;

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
    .out_ready  (1'b1),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  // Offset ring_clk so that no edge meets a clk edge
  initial begin
    #(RING_OFFSET_NS);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Sweep plan: samples in 31:16, window start in 15:8, fill count in 4:0
  logic [31:0] plan [TABLE_DEPTH];
  int          sweep_count = 0;

  // Run state
  realtime     start_time [TABLE_DEPTH];
  int          sweeps_started = 0;
  longint      refused_cycles = 0;
  int          errors = 0;
  int          mismatches = 0;
  int          words_checked = 0;
  int          words_near_start = 0;
  int          last_sweeps_read = 0;
  bit          stop_reads = 0;
  bit          reads_stopped = 0;
  int          writes_queued = 0;
  int          writes_sent = 0;

  frame_t      write_queue [$];
  frame_t      frames_due [$];
  realtime     latch_times [$];
  bit          read_address_on_ring = 0;

  task automatic finish_fail(input string message);
    $display("ERROR: %s at %0.1f ns", message, $realtime);
    $display("FAIL");
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS * 1.0);
    finish_fail("watchdog");
  end

  // Drive one frame, noting what must come back
  task automatic send_frame(input frame_t frame);
    logic [55:0] bytes;
    frame_t      returned;
    bytes = {frame.header, frame.address, frame.data, TRAILER};
    returned = frame;
    returned.header = frame.header | HEADER_DONE;
    frames_due.push_back(returned);
    for (int i = 0; i < 7; i++) begin
      @(negedge ring_clk);
      ring_in = bytes[55 - 8 * i -: 8];
      read_address_on_ring = (i == 1) && !frame.header[6];
    end
  endtask

  // Note the ring_clk edge on which the node takes a read's address byte
  always @(posedge ring_clk) begin
    if (read_address_on_ring) begin
      latch_times.push_back($realtime);
    end
  end

  // Read SWEEP_STATUS back to back, sending queued writes in between
  task automatic ring_driver();
    frame_t frame;
    while (!stop_reads) begin
      if (write_queue.size() > 0) begin
        send_frame(write_queue.pop_front());
        writes_sent = writes_sent + 1;
      end else begin
        frame.header = HEADER_START;
        frame.address = ADDRESS_SWEEP_STATUS;
        frame.data = 32'h0;
        send_frame(frame);
      end
    end
    @(negedge ring_clk);
    ring_in = 8'h00;
    read_address_on_ring = 1'b0;
    reads_stopped = 1'b1;
  endtask

  // Queue a register write and wait until its trailer has been taken
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    frame_t frame;
    frame.header = HEADER_START | HEADER_WRITE;
    frame.address = address;
    frame.data = data;
    write_queue.push_back(frame);
    writes_queued = writes_queued + 1;
    wait (writes_sent == writes_queued);
    @(posedge ring_clk);
  endtask

  // Check one status word against the sweep it names
  task automatic check_word(input logic [31:0] word, input realtime latch);
    int      sweeps_read;
    int      fill_read;
    int      fill_expected;
    int      newest;
    realtime since;
    sweeps_read = int'(word[31:16]);
    fill_read = int'(word[4:0]);

    // Find the newest sweep start that transferred before the latch
    newest = sweeps_started;
    while (newest > 0 && start_time[newest] > latch) begin
      newest = newest - 1;
    end
    since = (newest > 0) ? latch - start_time[newest] : -1.0;
    if (newest > 0 && since <= NEAR_START_CYCLES * CLK_PERIOD_NS) begin
      words_near_start = words_near_start + 1;
    end
    words_checked = words_checked + 1;

    if (sweeps_read > newest || sweeps_read < last_sweeps_read) begin
      errors = errors + 1;
      $display("ERROR: SWEEPS %0d read at %0.1f ns, after %0d sweep starts and a read of %0d", sweeps_read, latch,
               newest, last_sweeps_read);
      return;
    end
    last_sweeps_read = sweeps_read;
    fill_expected = int'(plan[sweeps_read][4:0]);
    if (fill_read != fill_expected || word[15:5] != 11'h0) begin
      mismatches = mismatches + 1;
      if (mismatches <= SHOWN_MISMATCHES) begin
        $display("MISMATCH: word %08h: SWEEPS %0d FILL %0d, expected FILL %0d (latched at %0.1f ns, %0.1f clk cycles after the start of sweep %0d)",
                 word, sweeps_read, fill_read, fill_expected, latch, since / CLK_PERIOD_NS, newest);
      end
    end
  endtask

  // Follow the frames that leave the node
  logic [55:0] frame_bytes = '0;
  int          frame_length = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b1) begin
      if (frame_length == 0) begin
        if (ring_out[7] === 1'b1) begin
          frame_bytes = {ring_out, 48'h0};
          frame_length = 1;
        end else if (ring_out !== 8'h00) begin
          errors = errors + 1;
          $display("ERROR: byte %02h on ring_out outside a frame at %0.1f ns", ring_out, $realtime);
        end
      end else begin
        frame_bytes[55 - 8 * frame_length -: 8] = ring_out;
        frame_length = frame_length + 1;
      end
      if (frame_length == 7) begin
        frame_length = 0;
        if (frames_due.size() == 0) begin
          finish_fail($sformatf("frame %014h came back unsent", frame_bytes));
        end
        if (frame_bytes[55:40] !== {frames_due[0].header, frames_due[0].address} || frame_bytes[7:0] !== TRAILER
            || (frames_due[0].header[6] && frame_bytes[39:8] !== frames_due[0].data)) begin
          finish_fail($sformatf("frame %014h came back for %02h %02h %08h", frame_bytes, frames_due[0].header,
                                frames_due[0].address, frames_due[0].data));
        end
        if (!frames_due[0].header[6]) begin
          if (latch_times.size() == 0) begin
            finish_fail("read came back with no address edge noted");
          end
          check_word(frame_bytes[39:8], latch_times.pop_front());
        end
        void'(frames_due.pop_front());
      end
    end
  end

  // Write the window and apply it, then wait until a sweep start takes the new set for certain
  task automatic set_window(input int start);
    ring_write(ADDRESS_WINDOW, {7'h0, 9'd0, 16'(start)});
    ring_write(ADDRESS_APPLY, 32'h0);
    repeat (APPLY_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    $display("window start %0d applied at %0.1f ns", start, $realtime);
  endtask

  // Wait until a status read shows the sweep count
  task automatic wait_sweeps(input int count);
    int waited;
    waited = 0;
    while (last_sweeps_read != count) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > SWEEPS_LIMIT) begin
        finish_fail($sformatf("SWEEPS reads %0d, not %0d, after %0d ring_clk cycles", last_sweeps_read, count,
                              SWEEPS_LIMIT));
      end
    end
  endtask

  // Send one sweep, its start first, every sample held until it is taken
  task automatic send_sweep(input int sweep, input int samples);
    for (int r = 0; r < samples; r++) begin
      in_valid = 1'b1;
      in_sweep = (r == 0);
      in_data = SAMPLE_VALUE;
      forever begin
        @(posedge clk);
        if (in_ready === 1'b1) begin
          break;
        end
        refused_cycles = refused_cycles + 1;
      end
      if (r == 0) begin
        start_time[sweep] = $realtime;
        sweeps_started = sweep;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_sweep = 1'b0;
  endtask

  initial begin
    string path;
    int    file;
    int    start;
    int    waited;
    int    reads_before;

    // Read the sweep plan
    if (!$value$plusargs("table=%s", path)) begin
      finish_fail("no +table=PATH given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      finish_fail({"cannot read ", path});
    end
    $fclose(file);
    $readmemh(path, plan);
    while (sweep_count + 1 < TABLE_DEPTH && plan[sweep_count + 1] !== TABLE_END) begin
      sweep_count = sweep_count + 1;
    end
    if (sweep_count == 0 || plan[sweep_count + 1] !== TABLE_END || plan[0] !== 32'h0) begin
      finish_fail({"sweep plan ", path, " has no sweeps or no end mark"});
    end
    $display("sweep plan of %0d sweeps from %s", sweep_count, path);

    // Release the ring first and let the node see idle bytes
    repeat (RING_RESET_CYCLES) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (IDLE_BYTES) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("resets released at %0.1f ns", $realtime);

    fork
      ring_driver();
    join_none

    // Load the taps and the first window
    for (int tap = 0; tap < TAPS; tap++) begin
      ring_write(ADDRESS_COEFFICIENT + 8'(tap), 32'h0);
    end
    $display("%0d taps loaded at %0.1f ns", TAPS, $realtime);
    start = int'(plan[1][15:8]);
    set_window(start);

    waited = 0;
    while (in_ready !== 1'b1) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > READY_LIMIT) begin
        finish_fail("in_ready did not rise after the resets");
      end
    end

    // Send the sweeps, moving the window where the plan does
    for (int sweep = 1; sweep <= sweep_count; sweep++) begin
      if (int'(plan[sweep][15:8]) != start) begin
        wait_sweeps(sweep - 1);
        start = int'(plan[sweep][15:8]);
        set_window(start);
      end
      send_sweep(sweep, int'(plan[sweep][31:16]));
      if (sweep % 50 == 0) begin
        $display("sweep %0d sent at %0.1f ns, %0d words checked, %0d mismatched", sweep, $realtime, words_checked,
                 mismatches);
      end
    end

    // Read the last sweep a few more times, then let the frames come back
    wait_sweeps(sweep_count);
    reads_before = words_checked;
    wait (words_checked >= reads_before + FINAL_READS);
    stop_reads = 1'b1;
    wait (reads_stopped);
    waited = 0;
    while (frames_due.size() > 0) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RETURN_LIMIT) begin
        finish_fail("ring frames did not come back");
      end
    end

    $display("%0d sweeps sent, in_ready low for %0d clk cycles while a sample waited", sweeps_started,
             refused_cycles);
    $display("%0d words checked, %0d read within %0d clk cycles after a sweep start", words_checked,
             words_near_start, NEAR_START_CYCLES);
    $display("%0d words mismatched, %0d other errors", mismatches, errors);
    if (mismatches == 0 && errors == 0 && words_checked > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
