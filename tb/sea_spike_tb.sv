// Sea-spike top-level testbench

`timescale 1ns/1ps

module sea_spike_tb;

  // Script opcodes
  localparam logic [7:0] OP_SAMPLE             = 8'h01;
  localparam logic [7:0] OP_RING_WRITE         = 8'h02;
  localparam logic [7:0] OP_RING_READ          = 8'h03;
  localparam logic [7:0] OP_RING_READ_ANY      = 8'h04;
  localparam logic [7:0] OP_RING_PASS          = 8'h05;
  localparam logic [7:0] OP_WAIT               = 8'h06;
  localparam logic [7:0] OP_DRAIN              = 8'h07;
  localparam logic [7:0] OP_RESET_CLK          = 8'h08;
  localparam logic [7:0] OP_RESET_RING         = 8'h09;
  localparam logic [7:0] OP_EAST               = 8'h0A;
  localparam logic [7:0] OP_MARK               = 8'h0B;
  localparam logic [7:0] OP_FIGURES            = 8'h0C;
  localparam logic [7:0] OP_ACCESS_AFTER_RESET = 8'h0D;
  localparam logic [7:0] OP_RING_READ_MASKED   = 8'h0E;
  localparam logic [7:0] OP_RESET_CLK_WRITE    = 8'h0F;
  localparam logic [7:0] OP_HOLD_RING          = 8'h10;
  localparam logic [7:0] OP_RELEASE_RING       = 8'h11;
  localparam logic [7:0] OP_SWEEPS             = 8'h12;
  localparam logic [7:0] OP_HOLD_CLK           = 8'h13;
  localparam logic [7:0] OP_RELEASE_CLK        = 8'h14;
  localparam logic [7:0] OP_WATCHDOG           = 8'h15;
  localparam logic [7:0] OP_END                = 8'hFF;

  // Expected stream marks
  localparam logic [47:0] SEGMENT_END = 48'hF000_0000_0000;
  localparam logic [47:0] STREAM_END  = 48'hFFFF_FFFF_FFFF;

  // Limits
  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 262144;
  localparam int WAIT_LIMIT     = 200000;
  localparam int DRAIN_TAIL     = 400;
  localparam int RING_LIMIT     = 64;
  localparam int RESYNC_IDLE    = 8;
  // The node's reset synchronizer releases on the second ring_clk edge, and the node then needs
  // six idle bytes, so the header on the eighth edge after the release is the first it can take.
  localparam int RESYNC_FIRST   = 7;
  localparam int POWER_UP_RESET = 4;
  localparam int HOLD_PHASES    = 6;
  localparam int HOLD_TRIES     = 400;

  // Clock schedules
  localparam real RING_OFFSET_NS = 3.1;
  localparam real RING_HALF_NS   = 25.0;
  localparam real HOLD_MARGIN_NS = 0.5;

  // Ring frame fields
  localparam logic [7:0] HEADER_START = 8'h80;
  localparam logic [7:0] HEADER_WRITE = 8'h40;
  localparam logic [7:0] HEADER_DONE  = 8'h20;
  localparam logic [7:0] CUT_HEADER   = 8'hC3;
  localparam logic [7:0] TRAILER      = 8'h5A;
  localparam logic [7:0] BAD_TRAILER  = 8'h00;

  // Register map
  localparam logic [7:0]  ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDRESS_WINDOW     = 8'h02;
  localparam logic [7:0]  ADDRESS_WIDTH_TEST = 8'h03;
  localparam logic [7:0]  ADDRESS_APPLY      = 8'h0F;
  localparam logic [31:0] WINDOW_RESET       = 32'h01FF_0000;
  localparam logic [31:0] WINDOW_MASK        = 32'h01FF_FFFF;

  // Results of a cell and warm-up
  localparam int FILTERS    = 8;
  localparam int FILL_WARM  = 16;
  localparam int FILL_LIMIT = 17;

  typedef enum logic [2:0] {
    FRAME_WRITE,
    FRAME_BAD_WRITE,
    FRAME_READ,
    FRAME_READ_ANY,
    FRAME_PASS,
    FRAME_CUT
  } frame_kind_t;

  typedef struct packed {
    frame_kind_t kind;
    logic [55:0] bytes;
    logic [31:0] compare;
    logic [31:0] line;
    logic [63:0] due;
  } frame_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  scan_out;
  logic [31:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_sweep = 1'b0;
  logic        in_ready;
  logic [31:0] out_data;
  logic [2:0]  out_filter;
  logic [8:0]  out_cell;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [7:0]  ring_in = 8'h00;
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

  // Case files
  logic [63:0] stimulus [STIMULUS_DEPTH];
  logic [47:0] expected [EXPECTED_DEPTH];
  string       case_name;

  // Run state
  bit     failed = 0;
  bit     checking = 0;
  bit     ring_checking = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  int     expected_index = 0;
  int     results_checked = 0;
  int     results_forgiven = 0;
  int     frames_checked = 0;
  longint samples_refused = 0;
  bit     ring_held = 0;
  bit     clk_held = 0;
  longint ring_release_cycle = 0;

  // Clocks
  real clk_period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 8.333;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Offset ring_clk so that its edges wander across clk
  initial begin
    #(RING_OFFSET_NS);
    forever begin
      #(RING_HALF_NS);
      ring_clk = ~ring_clk;
    end
  end

  realtime clk_rise_ns = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // End the run and hold the calling process until it ends
  task automatic stop();
    $finish;
    forever begin
      @(posedge clk);
    end
  endtask

  // Report a failure
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (clk cycle %0d, %0.1f ns)", message, cycle, $realtime);
    end
    stop();
  endtask

  // Watchdog
  longint watchdog_cycles;

  initial begin
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 3000000;
    end
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: the script did not end in %0d clk cycles", watchdog_cycles));
  end

  // Configuration as written through the ring
  logic [31:0] staging_window = WINDOW_RESET;
  logic [31:0] active_window = WINDOW_RESET;

  // Sweeps and the results they owe
  int          sweeps_started = 0;
  int          range_sample = -1;
  int          fill = 0;
  bit          sweep_open = 0;
  bit          sweep_warm = 0;
  int          sweep_cells = 0;
  int          closed_results = 0;
  int          segment_start = 0;
  logic [31:0] sweep_window = WINDOW_RESET;
  logic [31:0] previous_window = WINDOW_RESET;
  longint      sweep_cycle = -1;
  longint      previous_sweep_cycle = -1;

  function automatic int window_start(input logic [31:0] window);
    return int'(window[15:0]);
  endfunction

  function automatic int window_length(input logic [31:0] window);
    return int'(window[24:16]) + 1;
  endfunction

  // Expected line that the results so far reach
  function automatic int results_due();
    return segment_start + closed_results + ((sweep_open && sweep_warm) ? FILTERS * sweep_cells : 0);
  endfunction

  // Figure measurement
  bit     figures_on = 0;
  bit     first_seen = 0;
  bit     stall_since_first = 0;
  int     first_cell = 0;
  longint first_cycle = 0;
  longint cell_distance_sum = 0;
  int     cell_pairs = 0;
  bit     latency_pending = 0;
  bit     stall_since_window = 0;
  longint window_cycle = 0;
  longint latency_max = 0;
  int     latency_sweeps = 0;
  int     last_cell = -1;
  int     last_filter = -1;
  longint last_result_cycle = -1;

  // East readiness
  localparam logic [1:0] EAST_READY  = 2'd0;
  localparam logic [1:0] EAST_RANDOM = 2'd1;
  localparam logic [1:0] EAST_HOLD   = 2'd2;

  logic [1:0]  east_mode = EAST_READY;
  int          east_hold = 0;
  logic [31:0] random_state;

  initial begin
    if (!$value$plusargs("seed=%d", random_state) || random_state == 0) begin
      random_state = 32'h1;
    end
  end

  // Step a xorshift generator so that every simulator draws the same values
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  always @(negedge clk) begin
    case (east_mode)
      EAST_RANDOM: begin
        random_state = next_random(random_state);
        out_ready = random_state[7];
      end
      EAST_HOLD: begin
        if (east_hold > 0) begin
          out_ready = 1'b0;
          east_hold = east_hold - 1;
        end else begin
          out_ready = 1'b1;
          east_mode = EAST_READY;
        end
      end
      default: begin
        out_ready = 1'b1;
      end
    endcase
  end

  // Compare a taken result with the next expected line
  task automatic check_result();
    logic [47:0] want;
    logic [47:0] got;
    want = expected[expected_index];
    got = {out_filter, out_cell, 4'h0, out_data};
    if (want === STREAM_END || want === SEGMENT_END) begin
      $display("result %0d: expected none, got filter %0d cell %0d data %08h", results_checked, out_filter,
               out_cell, out_data);
      fail("extra result on the east port");
    end
    if (got !== want) begin
      $display("result %0d (expected.hex line %0d): expected filter %0d cell %0d data %08h, got filter %0d cell %0d data %08h",
               results_checked, expected_index + 1, want[47:45], want[44:36], want[31:0],
               out_filter, out_cell, out_data);
      fail("east result mismatch");
    end
    expected_index = expected_index + 1;
    results_checked = results_checked + 1;
  endtask

  // Time the taken result for the figures
  task automatic measure_result();
    longint latency;
    if (latency_pending) begin
      if (out_cell == 0 && out_filter == 7 && !stall_since_window) begin
        latency = cycle - window_cycle;
        latency_max = (latency > latency_max) ? latency : latency_max;
        latency_sweeps = latency_sweeps + 1;
        latency_pending = 1'b0;
        $display("latency of sweep %0d: %0d cycles", sweeps_started, latency);
      end else if (out_cell != 0 || stall_since_window) begin
        latency_pending = 1'b0;
      end
    end
    if (figures_on && out_filter == 0) begin
      if (first_seen && int'(out_cell) == first_cell + 1 && !stall_since_first) begin
        cell_distance_sum = cell_distance_sum + (cycle - first_cycle);
        cell_pairs = cell_pairs + 1;
      end
      first_seen = 1'b1;
      first_cell = int'(out_cell);
      first_cycle = cycle;
      stall_since_first = 1'b0;
    end
    last_cell = int'(out_cell);
    last_filter = int'(out_filter);
    last_result_cycle = cycle;
  endtask

  // East port checks
  bit          east_held = 0;
  logic [31:0] held_data = '0;
  logic [2:0]  held_filter = '0;
  logic [8:0]  held_cell = '0;

  always @(posedge clk) begin
    if (checking) begin
      if (rst_n !== 1'b1) begin
        if (out_valid !== 1'b0) begin
          fail("out_valid is not low while rst_n is low");
        end
        if (in_ready !== 1'b0) begin
          fail("in_ready is not low while rst_n is low");
        end
        east_held = 1'b0;
      end else begin
        if ($isunknown(out_valid) || $isunknown(in_ready)) begin
          fail($sformatf("unknown control output: out_valid %b in_ready %b", out_valid, in_ready));
        end

        // Check that a stalled result holds
        if (east_held) begin
          if (out_valid !== 1'b1 || out_data !== held_data || out_filter !== held_filter
              || out_cell !== held_cell) begin
            $display("stalled result: was filter %0d cell %0d data %08h, now valid %b filter %0d cell %0d data %08h",
                     held_filter, held_cell, held_data, out_valid, out_filter, out_cell, out_data);
            fail("east outputs changed while out_valid was high and out_ready low");
          end
        end
        east_held = out_valid && !out_ready;
        held_data = out_data;
        held_filter = out_filter;
        held_cell = out_cell;

        if (!out_ready) begin
          stall_since_first = 1'b1;
          stall_since_window = 1'b1;
        end
        if (out_valid && out_ready) begin
          check_result();
          measure_result();
        end
      end
    end
  end

  // Ring monitor
  frame_t      frames_due [$];
  logic [55:0] frame_bytes = '0;
  int          frame_length = 0;

  function automatic string frame_text(input logic [55:0] bytes);
    return $sformatf("%02h %02h %02h%02h%02h%02h %02h", bytes[55:48], bytes[47:40], bytes[39:32],
                     bytes[31:24], bytes[23:16], bytes[15:8], bytes[7:0]);
  endfunction

  // Compare the bytes that came back with what the node must send on
  task automatic check_frame(input frame_t due, input logic [55:0] bytes, input int length);
    logic [55:0] mask;
    mask = '1;
    mask[39:8] = due.compare;
    mask = (length == 0) ? '0 : mask & ~((56'h1 << (8 * (7 - length))) - 56'h1);
    if ((bytes & mask) !== (due.bytes & mask)) begin
      $display("ring frame %0d (stimulus line %0d): expected %s, got %s", frames_checked, due.line + 1,
               frame_text(due.bytes & mask), frame_text(bytes & mask));
      if (due.kind == FRAME_READ) begin
        $display("read of address %02h: expected %08h under mask %08h, got %08h", due.bytes[47:40],
                 due.bytes[39:8], due.compare, bytes[39:8]);
      end
      fail("ring frame mismatch");
    end
  endtask

  // Follow the configuration that the node has taken
  task automatic note_frame(input frame_t due, input logic [55:0] bytes);
    if (due.kind == FRAME_READ_ANY || (due.kind == FRAME_READ && due.compare != '1)) begin
      $display("read of address %02h: %08h", bytes[47:40], bytes[39:8]);
    end
    if (due.kind == FRAME_WRITE && bytes[47:40] == ADDRESS_WINDOW) begin
      staging_window = bytes[39:8] & WINDOW_MASK;
    end
    if (due.kind == FRAME_WRITE && bytes[47:40] == ADDRESS_APPLY) begin
      active_window = staging_window;
    end
  endtask

  always @(posedge ring_clk) begin
    if (ring_checking) begin
      if (ring_rst_n !== 1'b1) begin
        if (ring_out !== 8'h00) begin
          fail($sformatf("ring_out is %02h while ring_rst_n is low", ring_out));
        end
        if (frames_due.size() > 0 && frames_due[0].kind == FRAME_CUT) begin
          check_frame(frames_due[0], frame_bytes, frame_length);
          void'(frames_due.pop_front());
        end
        if (frames_due.size() > 0) begin
          fail("ring reset with frames still travelling");
        end
        frame_length = 0;
      end else if (frame_length == 0) begin
        if (ring_out[7] === 1'b1) begin
          if (frames_due.size() == 0) begin
            fail($sformatf("unexpected header %02h on ring_out", ring_out));
          end
          if (ring_cycle != frames_due[0].due) begin
            fail($sformatf("header came back at ring cycle %0d, expected %0d, one cycle after it went in",
                           ring_cycle, frames_due[0].due));
          end
          frame_bytes = {ring_out, 48'h0};
          frame_length = 1;
        end else if (ring_out !== 8'h00) begin
          fail($sformatf("byte %02h on ring_out outside a frame", ring_out));
        end
      end else begin
        frame_bytes[55 - 8 * frame_length -: 8] = ring_out;
        frame_length = frame_length + 1;
        if (frame_length == 7) begin
          if (frames_due[0].kind == FRAME_CUT) begin
            fail("the frame cut by the ring reset came out whole");
          end
          check_frame(frames_due[0], frame_bytes, 7);
          note_frame(frames_due[0], frame_bytes);
          void'(frames_due.pop_front());
          frames_checked = frames_checked + 1;
          frame_length = 0;
        end
      end
    end
  end

  // Drive one ring byte for the next ring_clk edge
  task automatic send_byte(input logic [7:0] value);
    @(negedge ring_clk);
    ring_in = value;
  endtask

  // Drive a frame and note what must come back
  task automatic send_frame(input frame_kind_t kind, input logic [55:0] bytes, input logic [55:0] returned,
                            input logic [31:0] compare, input int line);
    frame_t due;
    @(negedge ring_clk);
    due.kind = kind;
    due.bytes = returned;
    due.compare = compare;
    due.line = line;
    due.due = ring_cycle + 1;
    frames_due.push_back(due);
    ring_in = bytes[55:48];
    for (int i = 1; i < 7; i++) begin
      send_byte(bytes[55 - 8 * i -: 8]);
    end
  endtask

  // Wait until every frame has come back
  task automatic wait_frames();
    int waited;
    send_byte(8'h00);
    waited = 0;
    while (frames_due.size() > 0) begin
      @(posedge ring_clk);
      waited = waited + 1;
      if (waited > RING_LIMIT) begin
        fail($sformatf("ring frame of stimulus line %0d did not come back", frames_due[0].line + 1));
      end
    end
  endtask

  // Build and send the frame of a ring command
  task automatic ring_command(input int line);
    logic [7:0]  opcode;
    logic [23:0] argument;
    logic [31:0] data;
    logic [7:0]  header;
    logic [7:0]  trailer;
    logic [55:0] bytes;
    logic [55:0] returned;
    logic [31:0] compare;
    frame_kind_t kind;
    opcode = stimulus[line][63:56];
    argument = stimulus[line][55:32];
    data = stimulus[line][31:0];
    compare = '1;
    case (opcode)
      OP_RING_WRITE, OP_RESET_CLK_WRITE: begin
        // Spoil the trailer of a write marked so, which must then write nothing
        kind = FRAME_WRITE;
        trailer = TRAILER;
        if (opcode == OP_RING_WRITE && argument[8]) begin
          kind = FRAME_BAD_WRITE;
          trailer = BAD_TRAILER;
        end
        header = HEADER_START | HEADER_WRITE;
        bytes = {header, argument[7:0], data, trailer};
        returned = {header | HEADER_DONE, argument[7:0], data, trailer};
      end
      OP_RING_READ, OP_RING_READ_MASKED: begin
        kind = FRAME_READ;
        header = HEADER_START;
        bytes = {header, argument[7:0], ~data, TRAILER};
        returned = {header | HEADER_DONE, argument[7:0], data, TRAILER};
        if (opcode == OP_RING_READ_MASKED) begin
          compare = {{16{argument[8]}}, {16{argument[9]}}};
        end
      end
      OP_RING_READ_ANY: begin
        kind = FRAME_READ_ANY;
        header = HEADER_START;
        bytes = {header, argument[7:0], 32'h0, TRAILER};
        returned = bytes | {HEADER_DONE, 48'h0};
        compare = '0;
      end
      default: begin
        kind = FRAME_PASS;
        if (argument[12:8] == 5'd0) begin
          fail($sformatf("RING_PASS on stimulus line %0d has a hop count of 0", line + 1));
        end
        header = HEADER_START | (argument[16] ? HEADER_WRITE : 8'h00) | {3'b000, argument[12:8]};
        bytes = {header, argument[7:0], data, TRAILER};
        returned = {header - 8'h01, argument[7:0], data, TRAILER};
      end
    endcase
    send_frame(kind, bytes, returned, compare, line);
  endtask

  function automatic bit is_ring_command(input logic [7:0] opcode);
    return opcode == OP_RING_WRITE || opcode == OP_RING_READ || opcode == OP_RING_READ_ANY
        || opcode == OP_RING_PASS || opcode == OP_RING_READ_MASKED;
  endfunction

  // Follow sweeps, window samples and the fill count of a taken sample
  task automatic note_sample(input bit sweep, input bit quiet = 1'b0);
    if (sweep) begin
      if (sweep_open && sweep_warm) begin
        closed_results = closed_results + FILTERS * window_length(sweep_window);
      end
      previous_window = sweep_window;
      previous_sweep_cycle = sweep_cycle;
      if (!sweep_open || active_window != sweep_window) begin
        fill = 0;
      end
      fill = (fill < FILL_LIMIT) ? fill + 1 : FILL_LIMIT;
      sweep_window = active_window;
      sweep_warm = fill >= FILL_WARM;
      sweep_open = 1'b1;
      sweep_cells = 0;
      sweep_cycle = cycle;
      range_sample = 0;
      sweeps_started = sweeps_started + 1;
      latency_pending = 1'b0;
      if (!quiet) begin
        $display("sweep %0d started at clk cycle %0d, fill %0d, %0d results checked", sweeps_started, cycle,
                 fill, results_checked);
      end
    end else if (range_sample >= 0) begin
      range_sample = range_sample + 1;
    end
    if (range_sample >= window_start(sweep_window)
        && range_sample < window_start(sweep_window) + window_length(sweep_window)) begin
      sweep_cells = sweep_cells + 1;
    end

    // Time the first window sample of a sweep that finds the pipeline idle
    if (figures_on && range_sample == window_start(sweep_window) && previous_sweep_cycle >= 0
        && last_cell == window_length(previous_window) - 1 && last_filter == 7
        && last_result_cycle > previous_sweep_cycle && east_mode == EAST_READY) begin
      latency_pending = 1'b1;
      stall_since_window = 1'b0;
      window_cycle = cycle;
    end
  endtask

  // Present one sample and hold it until it is taken
  task automatic send_sample(input int line);
    logic [23:0] argument;
    int idle;
    int waited;
    argument = stimulus[line][55:32];
    idle = int'(argument[23:8]);
    if (idle > 0) begin
      in_valid = 1'b0;
      in_sweep = 1'bx;
      in_data = 'x;
      repeat (idle) @(negedge clk);
    end
    in_valid = 1'b1;
    in_sweep = argument[0];
    in_data = stimulus[line][31:0];
    waited = 0;
    forever begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        break;
      end
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("sample of stimulus line %0d not taken in %0d cycles", line + 1, WAIT_LIMIT));
      end
    end
    samples_refused = samples_refused + longint'(waited);
    note_sample(argument[0]);
    @(negedge clk);
    in_valid = 1'b0;
    in_sweep = 1'bx;
    in_data = 'x;
  endtask

  // Offer sweeps whose samples follow each other with no idle cycle, each held until it is taken
  task automatic send_sweeps(input int line);
    int count;
    int samples;
    int waited;
    longint start_cycle;
    count = int'(stimulus[line][55:40]);
    samples = int'(stimulus[line][39:32]) + 1;
    if (count == 0) begin
      fail($sformatf("SWEEPS on stimulus line %0d has no sweep", line + 1));
    end
    start_cycle = cycle;
    for (int k = 0; k < count; k++) begin
      for (int r = 0; r < samples; r++) begin
        in_valid = 1'b1;
        in_sweep = (r == 0);
        in_data = stimulus[line][31:0];
        waited = 0;
        forever begin
          @(posedge clk);
          if (in_ready === 1'b1) begin
            break;
          end
          waited = waited + 1;
          if (waited > WAIT_LIMIT) begin
            fail($sformatf("SWEEPS on stimulus line %0d: sample %0d of sweep %0d not taken in %0d cycles", line + 1,
                           r, k + 1, WAIT_LIMIT));
          end
        end
        samples_refused = samples_refused + longint'(waited);
        note_sample(r == 0, 1'b1);
        @(negedge clk);
      end
    end
    in_valid = 1'b0;
    in_sweep = 1'bx;
    in_data = 'x;
    $display("%0d sweeps of %0d samples sent back to back in %0d clk cycles, up to sweep %0d, fill %0d", count,
             samples, cycle - start_cycle, sweeps_started, fill);
  endtask

  // Wait for the results owed so far, then for the tail
  task automatic drain(input int line);
    int target;
    int waited;
    target = results_due();
    waited = 0;
    while (expected_index < target) begin
      if (expected[expected_index] === SEGMENT_END || expected[expected_index] === STREAM_END) begin
        fail($sformatf("DRAIN on stimulus line %0d: the sweeps so far owe %0d results in this segment, expected.hex has %0d",
                       line + 1, target - segment_start, expected_index - segment_start));
      end
      @(negedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("DRAIN on stimulus line %0d: result %0d (expected.hex line %0d) missing after %0d cycles",
                       line + 1, results_checked, expected_index + 1, WAIT_LIMIT));
      end
    end
    repeat (DRAIN_TAIL) @(negedge clk);
    $display("drained at clk cycle %0d, %0d results checked", cycle, results_checked);
  endtask

  // Forgive the rest of the reset segment
  task automatic skip_segment(input int line);
    int mark;
    mark = expected_index;
    while (expected[mark] !== SEGMENT_END) begin
      if (expected[mark] === STREAM_END || mark >= EXPECTED_DEPTH - 1) begin
        fail($sformatf("RESET_CLK on stimulus line %0d has no reset mark in expected.hex", line + 1));
      end
      mark = mark + 1;
    end
    if (mark != results_due()) begin
      fail($sformatf("RESET_CLK on stimulus line %0d: the sweeps so far owe %0d results in this segment, expected.hex has %0d",
                     line + 1, results_due() - segment_start, mark - segment_start));
    end
    results_forgiven = results_forgiven + mark - expected_index;
    $display("clk reset: %0d results of the segment forgiven", mark - expected_index);
    expected_index = mark + 1;
    segment_start = mark + 1;
    closed_results = 0;
    sweep_open = 1'b0;
    fill = 0;
    range_sample = -1;
  endtask

  // Drain to the end of the stream and pass
  task automatic finish_run();
    int waited;
    waited = 0;
    if (expected[results_due()] !== STREAM_END) begin
      fail($sformatf("END: the sweeps owe %0d results in the last segment, expected.hex has a different count",
                     results_due() - segment_start));
    end
    while (expected[expected_index] !== STREAM_END) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("END: result %0d (expected.hex line %0d) missing after %0d cycles", results_checked,
                       expected_index + 1, WAIT_LIMIT));
      end
    end
    repeat (DRAIN_TAIL) @(negedge clk);
    if (frames_due.size() > 0) begin
      fail("ring frames still travelling at the end");
    end
    if (figures_on) begin
      fail("FIGURES started and never stopped");
    end
    $display("%0d results checked, %0d forgiven at clk resets, %0d ring frames checked, %0d sweeps",
             results_checked, results_forgiven, frames_checked, sweeps_started);
    $display("west samples refused for %0d cycles in all", samples_refused);
    $display("BENCH PASS");
    stop();
  endtask

  // Check that the two files agree on their marks
  task automatic check_files();
    int resets;
    int marks;
    int last;
    resets = 0;
    last = -1;
    for (int i = 0; i < STIMULUS_DEPTH && last < 0; i++) begin
      if (stimulus[i][63:56] === OP_RESET_CLK || stimulus[i][63:56] === OP_RESET_CLK_WRITE
          || stimulus[i][63:56] === OP_HOLD_CLK) begin
        resets = resets + 1;
      end
      if (stimulus[i][63:56] === OP_END) begin
        last = i;
      end
    end
    if (last < 0) begin
      fail("stimulus.hex has no END");
    end
    marks = 0;
    last = -1;
    for (int i = 0; i < EXPECTED_DEPTH && last < 0; i++) begin
      if (expected[i] === SEGMENT_END) begin
        marks = marks + 1;
      end
      if (expected[i] === STREAM_END) begin
        last = i;
      end
    end
    if (last < 0) begin
      fail("expected.hex has no end mark");
    end
    if (marks != resets) begin
      fail($sformatf("stimulus.hex makes %0d clk resets but expected.hex marks %0d", resets, marks));
    end
    $display("%0d results expected, %0d clk resets", last - marks, resets);
  endtask

  // Print the figures
  task automatic report_figures();
    longint per_cell;
    if (cell_pairs == 0) begin
      fail("cycles_per_cell: no pair of consecutive cells measured");
    end
    if (latency_sweeps == 0) begin
      fail("latency_cycles: no sweep started with the pipeline idle");
    end
    per_cell = (cell_distance_sum + longint'(cell_pairs) - 1) / longint'(cell_pairs);
    $display("figures over %0d cell pairs and %0d sweeps", cell_pairs, latency_sweeps);
    $display("FIGURE cycles_per_cell %0d", per_cell);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // Pull rst_n low in mid-traffic, offering a sweep start throughout
  task automatic reset_clk(input int line, input int cycles, input bit ring_write);
    if (cycles == 0 && !ring_write) begin
      fail($sformatf("RESET_CLK on stimulus line %0d lasts no cycle", line + 1));
    end
    $display("clk reset for %0d cycles at clk cycle %0d", cycles, cycle);
    rst_n = 1'b0;
    in_valid = 1'b1;
    in_sweep = 1'b1;
    in_data = 32'h7FFF_8000;
    skip_segment(line);
    latency_pending = 1'b0;
    first_seen = 1'b0;

    // Send a write that meets the clk domain in reset
    if (ring_write) begin
      ring_command(line);
      wait_frames();
      $display("ring write to address %02h sent while rst_n is low", stimulus[line][39:32]);
    end
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    in_valid = 1'b0;
    in_sweep = 1'bx;
    in_data = 'x;
  endtask

  // Pull rst_n low and go on with the script, offering a sweep start throughout
  // Ring commands go on while it is held, and the clk domain drops the coefficient writes among them.
  task automatic hold_clk(input int line);
    if (clk_held) begin
      fail($sformatf("HOLD_CLK on stimulus line %0d while rst_n is already held", line + 1));
    end
    $display("clk held in reset at clk cycle %0d", cycle);
    rst_n = 1'b0;
    clk_held = 1'b1;
    in_valid = 1'b1;
    in_sweep = 1'b1;
    in_data = 32'h7FFF_8000;
    skip_segment(line);
    latency_pending = 1'b0;
    first_seen = 1'b0;
    @(negedge clk);
  endtask

  task automatic release_clk(input int line);
    if (!clk_held) begin
      fail($sformatf("RELEASE_CLK on stimulus line %0d without HOLD_CLK", line + 1));
    end
    @(negedge clk);
    rst_n = 1'b1;
    clk_held = 1'b0;
    in_valid = 1'b0;
    in_sweep = 1'bx;
    in_data = 'x;
    $display("clk released at clk cycle %0d", cycle);
  endtask

  // Pull ring_rst_n low, after the third byte of a frame to a node further on when asked
  task automatic reset_ring(input int line, input int cycles, input bit mid_frame, input bit early_access,
                            input bit first_frame);
    logic [55:0] cut_bytes;
    frame_t      cut;
    int          sent;
    if (cycles == 0) begin
      fail($sformatf("RESET_RING on stimulus line %0d lasts no cycle", line + 1));
    end
    if (mid_frame) begin
      $display("ring reset for %0d ring cycles at clk cycle %0d, in mid-frame", cycles, cycle);
    end else begin
      $display("ring reset for %0d ring cycles at clk cycle %0d", cycles, cycle);
    end
    cut_bytes = {CUT_HEADER, ADDRESS_WINDOW, stimulus[line][31:0], TRAILER};
    sent = 7;
    if (mid_frame) begin
      @(negedge ring_clk);
      cut.kind = FRAME_CUT;
      cut.bytes = {CUT_HEADER - 8'h01, cut_bytes[47:0]};
      cut.compare = '1;
      cut.line = line;
      cut.due = ring_cycle + 1;
      frames_due.push_back(cut);
      ring_in = cut_bytes[55:48];
      send_byte(cut_bytes[47:40]);
      send_byte(cut_bytes[39:32]);
      sent = 3;
    end

    // Keep sending the rest of the frame through the reset
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    staging_window = WINDOW_RESET;
    active_window = WINDOW_RESET;
    for (int i = 0; i < cycles; i++) begin
      ring_in = (sent < 7) ? cut_bytes[55 - 8 * sent -: 8] : 8'h00;
      sent = sent + 1;
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    ring_in = (sent < 7) ? cut_bytes[55 - 8 * sent -: 8] : 8'h00;
    sent = sent + 1;

    // Leave the first ring cycle to an early access, or the first cycle that takes a frame to the next
    // command, else resynchronize
    if (first_frame) begin
      if (mid_frame || early_access || !is_ring_command(stimulus[line + 1][63:56])) begin
        fail($sformatf("RESET_RING on stimulus line %0d asks for the first frame, but is cut or not followed by one",
                       line + 1));
      end
      repeat (RESYNC_FIRST) send_byte(8'h00);
      $display("ring released, the next frame goes out on the first ring cycle that can take it");
    end else if (early_access) begin
      if (sent <= 7) begin
        fail("ACCESS_AFTER_RESET 1 follows a ring reset that ends inside the cut frame");
      end
    end else begin
      while (sent < 7) begin
        send_byte(cut_bytes[55 - 8 * sent -: 8]);
        sent = sent + 1;
      end
      repeat (RESYNC_IDLE) send_byte(8'h00);
      @(negedge clk);
    end
  endtask

  // Pull ring_rst_n low and go on with the script
  // The fall is placed after a clk rising edge and before the next ring_clk rising edge, so the
  // ring domain takes a clock edge in reset before the clk domain takes one. The phase counts ring
  // cycles since the last release, modulo HOLD_PHASES.
  task automatic hold_ring(input int line, input int phase);
    realtime rise;
    realtime fall;
    int      tries;
    if (ring_held) begin
      fail($sformatf("HOLD_RING on stimulus line %0d while ring_rst_n is already held", line + 1));
    end
    if (phase >= HOLD_PHASES) begin
      fail($sformatf("HOLD_RING on stimulus line %0d has phase %0d, above %0d", line + 1, phase, HOLD_PHASES - 1));
    end

    // Find a ring_clk edge of the phase with no clk edge close to it
    tries = 0;
    forever begin
      @(negedge ring_clk);
      if ((ring_cycle - ring_release_cycle) % HOLD_PHASES == longint'(phase)) begin
        rise = $realtime + RING_HALF_NS;
        @(posedge clk);
        while ($realtime + clk_period_ns < rise) begin
          @(posedge clk);
        end
        if (rise - $realtime >= HOLD_MARGIN_NS && $realtime + clk_period_ns >= rise + HOLD_MARGIN_NS) begin
          break;
        end
      end
      tries = tries + 1;
      if (tries > HOLD_TRIES) begin
        fail($sformatf("HOLD_RING on stimulus line %0d found no ring_clk edge clear of clk in %0d ring cycles",
                       line + 1, HOLD_TRIES));
      end
    end

    // Fall halfway between the two edges and check that clk stayed still
    #((rise - $realtime) / 2.0);
    fall = $realtime;
    ring_rst_n = 1'b0;
    ring_in = 8'h00;
    ring_held = 1'b1;
    staging_window = WINDOW_RESET;
    @(posedge ring_clk);
    if (clk_rise_ns >= fall) begin
      fail($sformatf("HOLD_RING on stimulus line %0d: a clk edge came between the fall and the ring_clk edge",
                     line + 1));
    end
    $display("ring held in reset at clk cycle %0d, phase %0d, %0.3f ns before the ring_clk edge", cycle, phase,
             rise - fall);
  endtask

  // Release a held ring_rst_n and resynchronize the node
  task automatic release_ring(input int line);
    if (!ring_held) begin
      fail($sformatf("RELEASE_RING on stimulus line %0d without HOLD_RING", line + 1));
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_held = 1'b0;
    ring_release_cycle = ring_cycle;
    ring_in = 8'h00;

    // The clk domain takes the reset values at its next sweep start
    active_window = WINDOW_RESET;
    repeat (RESYNC_IDLE) send_byte(8'h00);
    @(negedge clk);
    $display("ring released at clk cycle %0d", cycle);
  endtask

  // Offer a plain zero sample in the first cycle after rst_n rises
  task automatic early_sample();
    in_valid = 1'b1;
    in_sweep = 1'b0;
    in_data = '0;
    @(posedge clk);
    if (in_ready !== 1'b0) begin
      fail("in_ready is high in the first cycle after rst_n rises");
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_sweep = 1'bx;
    in_data = 'x;
    $display("west port refused a sample in the first cycle after the clk reset");
  endtask

  // Send a write in the first ring cycle after ring_rst_n rises
  task automatic early_frame();
    logic [111:0] bytes;

    // Follow it at once with a second write, which also comes before six idle bytes
    bytes = {HEADER_START | HEADER_WRITE, ADDRESS_CONTROL, 32'h0, TRAILER,
             HEADER_START | HEADER_WRITE, ADDRESS_WIDTH_TEST, 32'h0, TRAILER};
    ring_in = bytes[111:104];
    for (int i = 1; i < 14; i++) begin
      send_byte(bytes[111 - 8 * i -: 8]);
    end
    repeat (RESYNC_IDLE) send_byte(8'h00);
    @(negedge clk);
    $display("ring node ignored two frames in the first ring cycles after the ring reset");
  endtask

  // Script
  int          line = 0;
  logic [7:0]  opcode;
  logic [23:0] argument;
  logic [31:0] data;
  logic [7:0]  previous_opcode;

  initial begin
    string path;
    int    file;

    // Read the case
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case=NAME given");
    end
    path = {"tests/cases/release_2_1/", case_name, "/stimulus.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
    end
    $fclose(file);
    $readmemh(path, stimulus);
    path = {"tests/cases/release_2_1/", case_name, "/expected.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot read ", path});
    end
    $fclose(file);
    $readmemh(path, expected);
    $display("case %s, clk period %0.3f ns", case_name, clk_period_ns);
    check_files();

    // Reset both domains at power-up
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    @(negedge clk);
    checking = 1'b1;
    ring_checking = 1'b1;
    repeat (POWER_UP_RESET) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_cycle = ring_cycle;
    repeat (RESYNC_IDLE) @(negedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Run the commands in order
    previous_opcode = 8'h00;
    line = 0;
    forever begin
      if (line >= STIMULUS_DEPTH) begin
        fail("stimulus has no END");
      end
      opcode = stimulus[line][63:56];
      argument = stimulus[line][55:32];
      data = stimulus[line][31:0];
      case (opcode)
        OP_SAMPLE: begin
          if (clk_held) begin
            fail($sformatf("sample on stimulus line %0d while rst_n is held", line + 1));
          end
          send_sample(line);
        end

        OP_SWEEPS: begin
          if (clk_held) begin
            fail($sformatf("SWEEPS on stimulus line %0d while rst_n is held", line + 1));
          end
          send_sweeps(line);
        end

        OP_HOLD_CLK: begin
          hold_clk(line);
        end

        OP_RELEASE_CLK: begin
          release_clk(line);
        end

        OP_WATCHDOG: begin
          if (longint'(data) > watchdog_cycles) begin
            watchdog_cycles = longint'(data);
          end
          $display("watchdog at %0d clk cycles", watchdog_cycles);
        end

        OP_RING_WRITE, OP_RING_READ, OP_RING_READ_ANY, OP_RING_PASS, OP_RING_READ_MASKED: begin
          if (ring_held) begin
            fail($sformatf("ring command on stimulus line %0d while ring_rst_n is held", line + 1));
          end

          // Send consecutive ring commands back to back
          while (line < STIMULUS_DEPTH && is_ring_command(stimulus[line][63:56])) begin
            ring_command(line);
            line = line + 1;
          end
          line = line - 1;
          opcode = stimulus[line][63:56];
          wait_frames();
          @(negedge clk);
        end

        OP_WAIT: begin
          repeat (int'(argument)) @(negedge clk);
        end

        OP_DRAIN: begin
          drain(line);
        end

        OP_RESET_CLK: begin
          if (clk_held) begin
            fail($sformatf("RESET_CLK on stimulus line %0d while rst_n is held", line + 1));
          end
          reset_clk(line, int'(argument[15:0]), 1'b0);
        end

        OP_RESET_CLK_WRITE: begin
          if (clk_held) begin
            fail($sformatf("RESET_CLK_WRITE on stimulus line %0d while rst_n is held", line + 1));
          end
          reset_clk(line, int'(argument[23:8]), 1'b1);
        end

        OP_RESET_RING: begin
          if (ring_held) begin
            fail($sformatf("RESET_RING on stimulus line %0d while ring_rst_n is held", line + 1));
          end
          reset_ring(line, int'(argument[15:0]), argument[16],
                     stimulus[line + 1][63:56] == OP_ACCESS_AFTER_RESET && stimulus[line + 1][32], argument[17]);
        end

        OP_HOLD_RING: begin
          hold_ring(line, int'(argument[7:0]));
        end

        OP_RELEASE_RING: begin
          release_ring(line);
        end

        OP_EAST: begin
          if (argument[1:0] == 2'd3) begin
            fail($sformatf("EAST on stimulus line %0d has an unknown mode", line + 1));
          end
          east_hold = int'(data);
          east_mode = argument[1:0];
          if (argument[1:0] == EAST_READY) begin
            $display("east port always ready");
          end else if (argument[1:0] == EAST_RANDOM) begin
            $display("east port ready at random");
          end else begin
            $display("east port held for %0d cycles", data);
          end
        end

        OP_MARK: begin
          $display("MARK %0d at clk cycle %0d, %0d results checked, %0d frames checked", argument, cycle,
                   results_checked, frames_checked);
        end

        OP_FIGURES: begin
          if (argument[0]) begin
            figures_on = 1'b1;
            first_seen = 1'b0;
            cell_distance_sum = 0;
            cell_pairs = 0;
            latency_max = 0;
            latency_sweeps = 0;
            $display("figures started at clk cycle %0d", cycle);
          end else begin
            if (!figures_on) begin
              fail("FIGURES stop without a start");
            end
            figures_on = 1'b0;
            report_figures();
          end
        end

        OP_ACCESS_AFTER_RESET: begin
          if (!argument[0] && previous_opcode != OP_RESET_CLK && previous_opcode != OP_RESET_CLK_WRITE
              && previous_opcode != OP_RELEASE_CLK) begin
            fail($sformatf("ACCESS_AFTER_RESET 0 on stimulus line %0d does not follow RESET_CLK", line + 1));
          end
          if (argument[0] && previous_opcode != OP_RESET_RING) begin
            fail($sformatf("ACCESS_AFTER_RESET 1 on stimulus line %0d does not follow RESET_RING", line + 1));
          end
          if (argument[0]) begin
            early_frame();
          end else begin
            early_sample();
          end
        end

        OP_END: begin
          if (ring_held) begin
            fail("END while ring_rst_n is held");
          end
          if (clk_held) begin
            fail("END while rst_n is held");
          end
          finish_run();
        end

        default: begin
          fail($sformatf("unknown opcode %02h on stimulus line %0d", opcode, line + 1));
        end
      endcase
      previous_opcode = opcode;
      line = line + 1;
    end
  end

endmodule
