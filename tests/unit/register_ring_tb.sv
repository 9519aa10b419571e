// Register ring unit testbench

`timescale 1ns / 1ps

module register_ring_tb;
  import sea_spike_pkg::*;

  localparam logic [7:0] TRAILER = 8'h5A;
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
  localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
  localparam int APPLY_RING_CYCLES = 20;
  localparam logic [31:0] BLOCK_ID = 32'h53534B33;
  localparam int DROPPED_ALL_ONES = 255;
  localparam int LOG_LENGTH = 1 << 16;

  localparam config_t CONFIG_RESET = '{
    window_start:     16'h0000,
    window_length_m1: 9'h1FF,
    excise_enable:    1'b1,
    width_scale:      8'h30,
    band_offset:      16'h0D4A,
    band_limit:       5'd4
  };

  typedef enum int {IGNORE, EXACT, CAPTURE} check_t;

  typedef struct packed {
    logic [6:0]  tap;
    logic [31:0] data;
  } coefficient_t;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        clk_reset_n;
  logic        ring_reset_n;
  logic        clk_reset_ring_n;
  logic        ring_reset_clk_n;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  config_t     config_copy;
  logic        config_valid;
  status_t     status = '0;
  logic        coefficient_valid;
  logic [6:0]  coefficient_tap;
  logic [31:0] coefficient_data;
  logic        coefficient_ready = 1'b0;

  int           errors = 0;
  longint       ring_cycle = 0;
  logic [7:0]   pending_expect = '0;
  check_t       pending_check = IGNORE;
  logic [7:0]   captured [$];
  coefficient_t sent_writes [$];
  coefficient_t received_writes [$];
  config_t      allowed_configs [$];
  logic [31:0]  excised_log [LOG_LENGTH];
  int           ready_mode = 0;
  int           status_mode = 0;
  int           carry_reads = 0;
  int           dropped_expected = 0;
  logic [7:0]   unused_addresses [8] = '{8'h05, 8'h0E, 8'h14, 8'h20, 8'h7F, 8'h80, 8'hC3, 8'hFF};

  // Clocks and resets as the top makes them
  always #4.1665 clk = !clk;

  initial begin
    #3.1;
    forever #25.0 ring_clk = !ring_clk;
  end

  reset_synchronizer u_clk_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .synced_n  (clk_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (1'b0),
    .synced_n  (ring_reset_n)
  );

  reset_synchronizer u_clk_reset_ring (
    .clk       (ring_clk),
    .reset_n   (rst_n),
    .test_mode (1'b0),
    .synced_n  (clk_reset_ring_n)
  );

  reset_synchronizer u_ring_reset_clk (
    .clk       (clk),
    .reset_n   (ring_rst_n),
    .test_mode (1'b0),
    .synced_n  (ring_reset_clk_n)
  );

  register_ring dut (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
    .clk_reset_ring_n  (clk_reset_ring_n),
    .ring_reset_clk_n  (ring_reset_clk_n),
    .scan_en           (1'b0),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .config_copy       (config_copy),
    .config_valid      (config_valid),
    .status            (status),
    .coefficient_valid (coefficient_valid),
    .coefficient_tap   (coefficient_tap),
    .coefficient_data  (coefficient_data),
    .coefficient_ready (coefficient_ready)
  );

  // Fail with a message
  task automatic fail(input string message);
    errors++;
    $display("FAIL at ring cycle %0d: %s", ring_cycle, message);
    if (errors > 10) begin
      $display("FAIL");
      $finish;
    end
  endtask

  // Log EXCISED as clk sees it at each ring edge
  always @(posedge ring_clk) begin
    excised_log[ring_cycle % LOG_LENGTH] <= status.excised;
    ring_cycle <= ring_cycle + 1;
  end

  // Drive the status counters
  // Mode 1 counts EXCISED and SWEEPS every clk cycle, so that reads meet carries.
  always @(negedge clk) begin
    case (status_mode)
      0: begin
        status.sweeps <= 16'h1234;
        status.fill <= 5'd17;
        status.short_sweeps <= 16'hA5C3;
        status.overruns <= 16'h0F0E;
        status.excised <= 32'h89ABCDEF;
      end
      1: begin
        status.sweeps <= status.sweeps + 16'd1;
        status.excised <= status.excised + 32'd1;
      end
      default: begin
      end
    endcase
  end

  // Act as the re-filter's coefficient port
  always @(negedge clk) begin
    case (ready_mode)
      0: coefficient_ready <= clk_reset_n;
      1: coefficient_ready <= clk_reset_n && ($urandom_range(159) >= 64);
      default: coefficient_ready <= 1'b0;
    endcase
  end

  // Skip the first edges, before the reset has reached a random start state
  always @(posedge clk) begin
    if ($time > 20 && coefficient_valid === 1'b1 && !clk_reset_n) begin
      fail("coefficient_valid high while clk is in reset");
    end
    if (coefficient_valid && coefficient_ready) begin
      received_writes.push_back('{tap: coefficient_tap, data: coefficient_data});
    end
  end

  // Check every configuration copy that clk sees
  always @(posedge clk) begin
    if (clk_reset_n && config_valid) begin
      bit known;
      known = 1'b0;
      foreach (allowed_configs[i]) begin
        if (config_copy === allowed_configs[i]) begin
          known = 1'b1;
        end
      end
      if (!known) begin
        fail($sformatf("config_copy %h is no set that was active", config_copy));
      end
    end
    if (clk_reset_n && (config_valid === 1'bx || coefficient_valid === 1'bx)) begin
      fail("clk control output unknown after reset");
    end
  end

  // Send one byte and check the answer to the byte before
  task automatic ring_byte(input logic [7:0] value, input logic [7:0] answer, input check_t check);
    @(negedge ring_clk);
    if (pending_check == EXACT && ring_out !== pending_expect) begin
      fail($sformatf("ring_out %02x, expected %02x", ring_out, pending_expect));
    end
    if (pending_check == CAPTURE) begin
      captured.push_back(ring_out);
    end
    ring_in = value;
    pending_expect = answer;
    pending_check = check;
  endtask

  // Send one byte and set ring_rst_n with it
  task automatic ring_byte_reset(input logic [7:0] value, input logic [7:0] answer, input logic reset_level);
    ring_byte(value, answer, EXACT);
    ring_rst_n = reset_level;
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++) begin
      ring_byte(8'h00, 8'h00, EXACT);
    end
  endtask

  // Send a frame and check what the node passes on
  task automatic frame(input bit write, input bit done, input int hop, input logic [7:0] address,
                       input logic [31:0] data, input logic [7:0] trailer,
                       output logic [31:0] read_value);
    logic [7:0] header;
    logic [7:0] header_out;
    bit here;

    here = !done && (hop == 0);
    header = {1'b1, write, done, 5'(hop)};
    if (here) begin
      header_out = header | 8'h20;
    end else if (!done) begin
      header_out = {header[7:5], 5'(hop - 1)};
    end else begin
      header_out = header;
    end

    captured.delete();
    ring_byte(header, header_out, EXACT);
    ring_byte(address, address, EXACT);
    for (int b = 3; b >= 0; b--) begin
      if (here && !write) begin
        ring_byte(data[8*b +: 8], 8'h00, CAPTURE);
      end else begin
        ring_byte(data[8*b +: 8], data[8*b +: 8], EXACT);
      end
    end
    ring_byte(trailer, trailer, EXACT);
    read_value = '0;
    if (here && !write) begin
      read_value = {captured[0], captured[1], captured[2], captured[3]};
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    frame(1'b1, 1'b0, 0, address, value, TRAILER, unused);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    frame(1'b0, 1'b0, 0, address, $urandom, TRAILER, value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("read of %02x gives %08x, expected %08x", address, value, expected));
    end
  endtask

  // Send a frame that the node must neither answer nor perform
  task automatic frame_silenced(input bit write, input int hop, input logic [7:0] address,
                                input logic [31:0] data);
    ring_byte({1'b1, write, 1'b0, 5'(hop)}, 8'h00, EXACT);
    ring_byte(address, 8'h00, EXACT);
    for (int b = 3; b >= 0; b--) begin
      ring_byte(data[8*b +: 8], 8'h00, EXACT);
    end
    ring_byte(TRAILER, 8'h00, EXACT);
  endtask

  // Encode a configuration as the registers hold it
  function automatic logic [31:0] window_word(input config_t settings);
    return {7'd0, settings.window_length_m1, settings.window_start};
  endfunction

  function automatic logic [31:0] band_word(input config_t settings);
    return {11'd0, settings.band_limit, settings.band_offset};
  endfunction

  task automatic expect_staging(input config_t settings);
    expect_register(ADDRESS_CONTROL, {31'd0, settings.excise_enable});
    expect_register(ADDRESS_WINDOW, window_word(settings));
    expect_register(ADDRESS_WIDTH_TEST, {24'd0, settings.width_scale});
    expect_register(ADDRESS_BAND_TEST, band_word(settings));
  endtask

  task automatic write_staging(input config_t settings);
    write_register(ADDRESS_CONTROL, {$urandom, settings.excise_enable});
    write_register(ADDRESS_WINDOW, {7'h55, settings.window_length_m1, settings.window_start});
    write_register(ADDRESS_WIDTH_TEST, {24'hFFFFFF, settings.width_scale});
    write_register(ADDRESS_BAND_TEST, {11'h3AB, settings.band_limit, settings.band_offset});
  endtask

  // Wait for clk's copy to become a set, counting ring cycles
  task automatic expect_copy(input config_t settings, input int limit, input string what);
    int waited;
    waited = 0;
    while (!(config_valid === 1'b1 && config_copy === settings) && waited <= limit) begin
      ring_byte(8'h00, 8'h00, EXACT);
      waited++;
    end
    if (waited > limit) begin
      fail($sformatf("%s: config_copy %h not %h after %0d ring cycles", what, config_copy, settings, limit));
    end else begin
      $display("  %s: clk copy up to date %0d ring cycles later", what, waited);
    end
  endtask

  function automatic config_t random_config();
    config_t settings;
    settings.window_start = 16'($urandom);
    settings.window_length_m1 = 9'($urandom);
    settings.excise_enable = 1'($urandom);
    settings.width_scale = 8'($urandom);
    settings.band_offset = 16'($urandom);
    settings.band_limit = 5'($urandom_range(16));
    return settings;
  endfunction

  task automatic coefficient_write(input int tap, input logic [31:0] value, input bit expect_taken);
    write_register(ADDRESS_COEFFICIENT + 8'(tap), value);
    if (expect_taken) begin
      sent_writes.push_back('{tap: 7'(tap), data: value});
    end
  endtask

  // Compare the writes that reached clk with those expected
  task automatic expect_writes(input string what);
    idle(40);
    if (received_writes.size() != sent_writes.size()) begin
      fail($sformatf("%s: %0d coefficient writes reached clk, expected %0d", what,
                     received_writes.size(), sent_writes.size()));
    end
    foreach (sent_writes[i]) begin
      if (i < received_writes.size() && received_writes[i] !== sent_writes[i]) begin
        fail($sformatf("%s: write %0d is tap %0d %08x, expected tap %0d %08x", what, i,
                       received_writes[i].tap, received_writes[i].data, sent_writes[i].tap,
                       sent_writes[i].data));
      end
    end
    $display("  %s: %0d coefficient writes in order", what, received_writes.size());
    sent_writes.delete();
    received_writes.delete();
  endtask

  // Read EXCISED while it counts and check that no read mixes two values
  task automatic read_while_counting(input int reads);
    for (int r = 0; r < reads; r++) begin
      logic [31:0] value;
      longint address_cycle;
      logic [31:0] earliest;
      logic [31:0] latest;

      read_register(ADDRESS_EXCISED, value);

      // The address byte was latched 5 edges before the trailer's negedge
      address_cycle = ring_cycle - 5;
      earliest = excised_log[(address_cycle - 12) % LOG_LENGTH];
      latest = excised_log[address_cycle % LOG_LENGTH];
      if (value < earliest || value > latest) begin
        fail($sformatf("EXCISED read %08x outside %08x to %08x", value, earliest, latest));
      end
      if (latest[7:0] < earliest[7:0]) begin
        carry_reads++;
      end
    end
  endtask

  initial begin
    logic [31:0] value;
    config_t settings;
    config_t applied;

    allowed_configs.push_back(CONFIG_RESET);

    // Reset both domains with frames arriving
    $display("MARK reset");
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (3) ring_byte(8'hC0, 8'h00, EXACT);
    rst_n = 1'b1;
    frame_silenced(1'b1, 0, ADDRESS_CONTROL, 32'h0);

    // Frames in the first cycles after the ring reset are not taken
    $display("MARK first cycles after ring reset");
    ring_rst_n = 1'b1;
    frame_silenced(1'b1, 0, ADDRESS_CONTROL, 32'h0);
    frame_silenced(1'b0, 2, ADDRESS_ID, 32'h0);
    frame_silenced(1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0);
    idle(5);
    frame_silenced(1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0);
    idle(6);
    expect_register(ADDRESS_ID, BLOCK_ID);
    expect_register(ADDRESS_CONTROL, 32'h00000001);
    expect_copy(CONFIG_RESET, 30, "first copy after reset");

    // Reset values and the register map
    $display("MARK register map");
    expect_register(ADDRESS_WINDOW, 32'h01FF0000);
    expect_register(ADDRESS_WIDTH_TEST, 32'h00000030);
    expect_register(ADDRESS_BAND_TEST, 32'h00040D4A);
    expect_register(ADDRESS_APPLY, 32'h0);
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h0);
    foreach (unused_addresses[i]) begin
      expect_register(unused_addresses[i], 32'h0);
    end
    expect_register(ADDRESS_SWEEP_STATUS, 32'h12340011);
    expect_register(ADDRESS_EVENT_STATUS, 32'hA5C30F0E);
    expect_register(ADDRESS_EXCISED, 32'h89ABCDEF);

    // Writes go to staging only, back to back
    $display("MARK staging writes");
    settings = random_config();
    write_staging(settings);
    expect_staging(settings);
    idle(30);
    if (config_copy !== CONFIG_RESET) begin
      fail("staging write reached the clk copy without APPLY");
    end

    // Writes that must be ignored
    $display("MARK ignored writes");
    frame(1'b1, 1'b0, 0, ADDRESS_CONTROL, {31'd0, !settings.excise_enable}, 8'h5B, value);
    frame(1'b1, 1'b0, 0, ADDRESS_WINDOW, 32'h0, 8'h00, value);
    idle(1);
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_SWEEP_STATUS, 32'h0);
    write_register(8'h07, 32'hFFFFFFFF);
    expect_register(ADDRESS_ID, BLOCK_ID);
    expect_staging(settings);

    // APPLY copies staging to active and clk takes it whole
    $display("MARK apply");
    allowed_configs.push_back(settings);
    write_register(ADDRESS_APPLY, 32'h0);
    applied = settings;
    expect_copy(applied, APPLY_RING_CYCLES, "APPLY");
    allowed_configs.delete();
    allowed_configs.push_back(applied);

    // Frames for other nodes pass with the hop count decremented
    $display("MARK passing frames");
    for (int hop = 1; hop < 32; hop += 3) begin
      frame(1'b1, 1'b0, hop, ADDRESS_CONTROL, 32'h0, TRAILER, value);
      frame(1'b0, 1'b0, hop, ADDRESS_ID, $urandom, TRAILER, value);
    end
    frame(1'b1, 1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0, TRAILER, value);
    frame(1'b0, 1'b1, 0, ADDRESS_ID, 32'hCAFEF00D, TRAILER, value);
    frame(1'b0, 1'b1, 7, ADDRESS_ID, 32'h01020304, TRAILER, value);
    ring_byte(8'h33, 8'h33, EXACT);
    ring_byte(8'h7F, 8'h7F, EXACT);
    ring_byte(8'h5A, 8'h5A, EXACT);
    expect_staging(settings);

    // Back-to-back frames of every kind
    $display("MARK back-to-back frames");
    for (int i = 0; i < 12; i++) begin
      config_t next;
      next = random_config();
      write_register(ADDRESS_WIDTH_TEST, {24'd0, next.width_scale});
      frame(1'b0, 1'b0, 1 + i, ADDRESS_WIDTH_TEST, $urandom, TRAILER, value);
      expect_register(ADDRESS_WIDTH_TEST, {24'd0, next.width_scale});
      frame(1'b1, 1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0, TRAILER, value);
      expect_register(ADDRESS_ID, BLOCK_ID);
      settings.width_scale = next.width_scale;
    end
    idle(2);

    // Status reads while the counters carry
    $display("MARK status while counting");
    status_mode = 2;
    @(negedge clk);
    status.excised = 32'h00FFFF00;
    status.sweeps = 16'hFFC0;
    status_mode = 1;
    idle(10);
    read_while_counting(80);
    read_register(ADDRESS_SWEEP_STATUS, value);
    if (value[15:0] !== 16'h0011) begin
      fail($sformatf("SWEEP_STATUS low half %04x", value[15:0]));
    end
    status_mode = 0;
    idle(2);
    if (carry_reads < 5) begin
      fail($sformatf("only %0d reads met a carry", carry_reads));
    end
    $display("  %0d of 80 reads met a carry out of the low byte", carry_reads);

    // Coefficient writes back to back while clk takes them at stage C's pace
    $display("MARK coefficient writes");
    ready_mode = 1;
    for (int tap = 0; tap < 40; tap++) begin
      coefficient_write(tap, $urandom, 1'b1);
    end
    idle(2);
    expect_writes("back-to-back writes");
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h0);

    // Coefficient writes that find the FIFO full are dropped and counted
    $display("MARK coefficient FIFO full");
    ready_mode = 2;
    for (int tap = 0; tap < 9; tap++) begin
      coefficient_write(100 + tap, $urandom, tap < 5);
    end
    idle(10);
    dropped_expected += 4;
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(dropped_expected));
    ready_mode = 0;
    expect_writes("FIFO full");

    // Reset clk alone
    // Writes are dropped and counted, status reads return 0 and the configuration holds.
    $display("MARK clk reset alone");
    status_mode = 0;
    @(negedge clk);
    rst_n = 1'b0;
    idle(1);
    expect_register(ADDRESS_EXCISED, 32'h0);
    expect_register(ADDRESS_SWEEP_STATUS, 32'h0);
    for (int tap = 0; tap < 3; tap++) begin
      coefficient_write(tap, $urandom, 1'b0);
    end
    dropped_expected += 3;
    if (config_valid !== 1'b0) begin
      fail("config_valid high while clk is in reset");
    end
    expect_staging(settings);
    @(negedge clk);
    rst_n = 1'b1;
    coefficient_write(11, 32'h12345678, 1'b1);
    expect_copy(applied, 12, "clk copy after clk reset");
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(dropped_expected));
    expect_register(ADDRESS_EXCISED, 32'h89ABCDEF);
    expect_writes("write in the first cycles after clk reset");

    // Reset clk in coefficient traffic
    $display("MARK clk reset in mid-traffic");
    ready_mode = 1;
    fork
      begin
        for (int tap = 20; tap < 30; tap++) begin
          write_register(ADDRESS_COEFFICIENT + 8'(tap), 32'(tap));
        end
      end
      begin
        repeat (30) @(posedge ring_clk);
        #7.0;
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #11.0;
        rst_n = 1'b1;
      end
    join
    idle(40);
    foreach (received_writes[i]) begin
      if (received_writes[i].data !== 32'(received_writes[i].tap) ||
          (i > 0 && received_writes[i].tap <= received_writes[i - 1].tap)) begin
        fail($sformatf("write %0d after clk reset is tap %0d %08x", i, received_writes[i].tap,
                       received_writes[i].data));
      end
    end
    read_register(ADDRESS_COEFFICIENT_STATUS, value);
    $display("  %0d of 10 writes reached clk, %0d dropped", received_writes.size(),
             value - dropped_expected);
    if (received_writes.size() + value - dropped_expected > 10) begin
      fail("more writes reached clk or were counted than were sent");
    end
    dropped_expected = value;
    received_writes.delete();
    ready_mode = 0;

    // Reset the ring in mid-frame
    // The rest of the frame must go out as idle bytes.
    $display("MARK ring reset in mid-frame");
    allowed_configs.push_back(CONFIG_RESET);
    ring_byte({3'b100, 5'd3}, {3'b100, 5'd2}, EXACT);
    ring_byte(ADDRESS_CONTROL, ADDRESS_CONTROL, EXACT);
    ring_byte(8'h11, 8'h11, EXACT);
    ring_byte_reset(8'h22, 8'h00, 1'b0);
    ring_byte(8'h33, 8'h00, EXACT);
    ring_byte(8'h44, 8'h00, EXACT);
    ring_byte(TRAILER, 8'h00, EXACT);
    frame_silenced(1'b1, 0, ADDRESS_WINDOW, 32'h0);
    if (config_valid !== 1'b1 || config_copy !== applied) begin
      fail("clk copy changed while the ring is in reset");
    end

    // Release the ring among back-to-back frames
    // Nothing may be taken before six idle bytes.
    $display("MARK ring release in mid-frame");
    ring_byte({3'b110, 5'd0}, 8'h00, EXACT);
    ring_byte(ADDRESS_WIDTH_TEST, 8'h00, EXACT);
    ring_byte_reset(8'h00, 8'h00, 1'b1);
    ring_byte(8'h00, 8'h00, EXACT);
    ring_byte(8'h00, 8'h00, EXACT);
    ring_byte(8'h00, 8'h00, EXACT);
    ring_byte(TRAILER, 8'h00, EXACT);
    for (int i = 0; i < 6; i++) begin
      frame_silenced(1'b1, 0, ADDRESS_WIDTH_TEST, 32'h0);
      frame_silenced(1'b0, 4, ADDRESS_ID, 32'h0);
    end
    idle(5);
    frame_silenced(1'b1, 0, ADDRESS_CONTROL, 32'h0);
    idle(6);
    expect_staging(CONFIG_RESET);
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h0);
    expect_copy(CONFIG_RESET, 20, "clk copy after ring reset");
    allowed_configs.delete();
    allowed_configs.push_back(CONFIG_RESET);
    dropped_expected = 0;

    // Reset the ring with a write in clk
    // The write must still finish.
    $display("MARK ring reset with a write in clk");
    ready_mode = 2;
    coefficient_write(77, 32'hA1B2C3D4, 1'b1);
    idle(3);
    ring_byte_reset(8'h00, 8'h00, 1'b0);
    idle(4);
    ready_mode = 0;
    idle(4);
    ring_byte_reset(8'h00, 8'h00, 1'b1);
    idle(8);
    expect_writes("write across a ring reset");
    expect_register(ADDRESS_ID, BLOCK_ID);
    idle(1);

    // Dropped writes stop at all ones and hold there through rst_n, until ring_rst_n
    $display("MARK dropped writes held at all ones");
    @(negedge clk);
    rst_n = 1'b0;
    for (int tap = dropped_expected; tap < DROPPED_ALL_ONES - 3; tap++) begin
      coefficient_write(tap % 128, $urandom, 1'b0);
    end
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES - 3));
    for (int tap = 0; tap < 3; tap++) begin
      coefficient_write(tap, $urandom, 1'b0);
    end
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
    for (int tap = 0; tap < 4; tap++) begin
      coefficient_write(tap, $urandom, 1'b0);
    end
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
    @(negedge clk);
    rst_n = 1'b1;
    expect_copy(CONFIG_RESET, 12, "clk copy after a clk reset with the count held");
    coefficient_write(12, 32'h0BADF00D, 1'b1);
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'(DROPPED_ALL_ONES));
    expect_writes("write after a clk reset with the count held");

    // ring_rst_n clears the held count, and the first frame the node takes after it counts one
    $display("MARK held count cleared by ring_rst_n");
    @(negedge clk);
    rst_n = 1'b0;
    ring_byte_reset(8'h00, 8'h00, 1'b0);
    idle(4);
    ring_byte_reset(8'h00, 8'h00, 1'b1);
    idle(5);
    frame_silenced(1'b1, 0, ADDRESS_COEFFICIENT + 8'd3, 32'h0);
    idle(6);
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h0);
    coefficient_write(3, $urandom, 1'b0);
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h1);
    @(negedge clk);
    rst_n = 1'b1;
    expect_copy(CONFIG_RESET, 12, "clk copy after both resets");
    expect_register(ADDRESS_COEFFICIENT_STATUS, 32'h1);
    dropped_expected = 1;

    $display("ring cycles run: %0d", ring_cycle);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #3ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
