// Crossing reset unit testbench

`timescale 1ns / 1ps

module crossing_reset_tb;
  import sea_spike_pkg::*;

  localparam logic [7:0] TRAILER = 8'h5A;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW = 8'h02;
  localparam logic [7:0] ADDRESS_WIDTH_TEST = 8'h03;
  localparam logic [7:0] ADDRESS_BAND_TEST = 8'h04;
  localparam logic [7:0] ADDRESS_APPLY = 8'h0F;
  localparam logic [7:0] ADDRESS_SWEEP_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_EVENT_STATUS = 8'h11;
  localparam logic [7:0] ADDRESS_SPIKED = 8'h12;
  localparam logic [7:0] ADDRESS_COEFFICIENT_STATUS = 8'h13;
  localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;
  localparam logic [7:0] STATUS_ADDRESSES [3] = '{ADDRESS_SPIKED, ADDRESS_EVENT_STATUS, ADDRESS_SWEEP_STATUS};

  localparam realtime RATED_CLK_PERIOD = 7.5;
  localparam realtime RATED_RING_PERIOD = 50.0;
  localparam int PHASES = 11;
  localparam realtime PHASE_STEP = 0.7;
  localparam realtime PHASE_START = 0.35;
  localparam realtime SAMPLE_DELAY = 0.05;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RESYNC_IDLE_BYTES = 7;
  localparam int WAIT_CYCLES = 40;
  localparam int STATUS_CLEAR_RING_CYCLES = 5;
  localparam int RANDOM_PULSES = 600;

  localparam int STATUS_CROSSING = 0;
  localparam int CONFIG_CROSSING = 1;
  localparam int COEFFICIENT_CROSSING = 2;
  localparam string CROSSING_NAMES [3] = '{"status snapshot", "configuration copy", "coefficient write"};

  localparam config_t CONFIG_RESET = '{
    window_start:     16'h0000,
    window_length_m1: 9'h1FF,
    excise_enable:    1'b1,
    width_scale:      8'h30,
    band_offset:      16'h0D4A,
    band_limit:       5'd4
  };

  // Sets A and B differ in every field and from the reset values
  localparam config_t SET_A = '{
    window_start:     16'h5A3C,
    window_length_m1: 9'h0A5,
    excise_enable:    1'b0,
    width_scale:      8'h5C,
    band_offset:      16'hA35A,
    band_limit:       5'd3
  };

  localparam config_t SET_B = '{
    window_start:     16'hA5C3,
    window_length_m1: 9'h15A,
    excise_enable:    1'b1,
    width_scale:      8'hA3,
    band_offset:      16'h5CA5,
    band_limit:       5'd12
  };

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        clk_reset_n;
  logic        ring_reset_n;
  logic        clk_reset_ring_n;
  logic        ring_reset_clk_n;
  logic [1:0]  clk_release;
  logic [1:0]  ring_release;
  logic [7:0]  ring_in = '0;
  logic [7:0]  ring_out;
  config_t     config_copy;
  logic        config_valid;
  status_t     status;
  logic        coefficient_valid;
  logic [6:0]  coefficient_tap;
  logic [31:0] coefficient_data;
  logic        coefficient_ready = 1'b1;

  realtime     clk_period = RATED_CLK_PERIOD;
  realtime     ring_period = RATED_RING_PERIOD;
  realtime     clk_half;
  realtime     ring_half;
  realtime     slow_period;
  bit          rated_clocks;
  bit          clocks_set = 1'b0;
  int          refresh_cycles;
  int          release_cycles;
  int          delivery_cycles;
  int          clk_in_ring_cycles;

  realtime     ring_stretch = 0.0;
  realtime     clk_edge = -1.0;
  realtime     ring_edge = -1.0;
  bit          checking = 1'b0;
  bit          ready_enable = 1'b1;
  string       case_name = "reset of both domains";
  int          errors = 0;
  int          failures [string];
  string       first_case [string];

  int unsigned status_step = 0;
  realtime     status_seen [logic [7:0]][logic [31:0]];

  int          write_serial = 0;
  int          written [logic [38:0]];
  int          last_taken = 0;
  bit          set_b_seen = 1'b0;
  int          set_b_runs = 0;
  int          counter_reads = 0;
  int          refused_writes = 0;

  realtime     source_change [3] = '{0.0, 0.0, 0.0};
  realtime     load_time [3] = '{-1.0, -1.0, -1.0};
  int          loads [3] = '{0, 0, 0};
  realtime     clk_previous = 0.0;
  realtime     ring_previous = 0.0;
  bit          request_genuine [3] = '{1'b1, 1'b1, 1'b1};
  logic [2:0]  genuine_seen [3] = '{3'b111, 3'b111, 3'b111};
  bit          decided_genuine [3] = '{1'b1, 1'b1, 1'b1};
  realtime     request_change [3] = '{0.0, 0.0, 0.0};
  realtime     change_seen [3][3];
  realtime     decided_change [3] = '{0.0, 0.0, 0.0};
  realtime     status_aim = -1.0;
  bit          status_aim_hit = 1'b0;

  realtime     status_driven [status_t];
  int          reset_ring_edges = 0;
  bit          clk_reset_low = 1'b1;
  realtime     pending_falls [$];
  int          pending_edges [$];
  realtime     stale_before = 0.0;

  event        header_sent;
  event        trailer_sent;

  // Count a time of both clocks in ring_clk cycles
  function automatic int in_ring_cycles(input int ring_cycles, input int clk_cycles);
    return ring_cycles + int'($ceil(clk_cycles * clk_period / ring_period - 0.001));
  endfunction

  // Take the clock periods, by default the rated clocks
  // The waits for a refresh, for the first snapshot after a release and for a coefficient write count
  // some ring_clk cycles and 20 clk cycles. At the rated clocks they come to 30, 16 and 20 ring_clk
  // cycles, and they grow with a slower clk.
  initial begin
    real value;
    if ($value$plusargs("clk_period=%f", value)) begin
      clk_period = value;
    end
    if ($value$plusargs("ring_period=%f", value)) begin
      ring_period = value;
    end
    clk_half = clk_period / 2.0;
    ring_half = ring_period / 2.0;
    slow_period = clk_period > ring_period ? clk_period : ring_period;
    rated_clocks = clk_period == RATED_CLK_PERIOD && ring_period == RATED_RING_PERIOD;
    refresh_cycles = in_ring_cycles(27, 20);
    release_cycles = in_ring_cycles(13, 20);
    delivery_cycles = in_ring_cycles(17, 20);
    clk_in_ring_cycles = in_ring_cycles(0, 1);
    clocks_set = 1'b1;
  end

  // Clocks
  // ring_clk can be stretched once in a high phase, to set its phase against clk between cases.
  initial begin
    wait (clocks_set);
    forever begin
      #(clk_half);
      clk = !clk;
    end
  end

  initial begin
    wait (clocks_set);
    #3.1;
    forever begin
      ring_clk = 1'b1;
      #(ring_half);
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
      ring_clk = 1'b0;
      #(ring_half);
    end
  end

  // Resets through the top's own reset synchronizers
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

  // Check that each synchronized reset is released on the second edge of its own clock
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_release <= '0;
    end else begin
      clk_release <= {clk_release[0], 1'b1};
    end
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_release <= '0;
    end else begin
      ring_release <= {ring_release[0], 1'b1};
    end
  end

  // A reset that falls again within the sample delay clears the count of edges, so only the edge is
  // checked then.
  always @(posedge clk_reset_n) begin
    #SAMPLE_DELAY;
    if ((rst_n === 1'b1 && clk_release[1] !== 1'b1) || $realtime - SAMPLE_DELAY - clk_edge > 0.001) begin
      fail("clk reset release", $sformatf("clk_reset_n rose %0.3f ns after the last clk edge, not on the second edge after rst_n",
                                          $realtime - SAMPLE_DELAY - clk_edge));
    end
  end

  always @(posedge ring_reset_n) begin
    #SAMPLE_DELAY;
    if ((ring_rst_n === 1'b1 && ring_release[1] !== 1'b1) || $realtime - SAMPLE_DELAY - ring_edge > 0.001) begin
      fail("ring reset release", $sformatf("ring_reset_n rose %0.3f ns after the last ring_clk edge, not on the second edge after ring_rst_n",
                                           $realtime - SAMPLE_DELAY - ring_edge));
    end
  end

  register_ring dut (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
`ifdef PORTS_3_0
    .ring_rst_n        (ring_rst_n),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
`elsif PORTS_3_1
`else
    .clk_reset_ring_n  (clk_reset_ring_n),
    .ring_reset_clk_n  (ring_reset_clk_n),
`endif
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

  // Count a failure and show the first few of each check
  task automatic fail(input string check, input string message);
    errors++;
    if (!failures.exists(check)) begin
      failures[check] = 0;
      first_case[check] = case_name;
    end
    failures[check]++;
    if (failures[check] <= 3) begin
      $display("FAIL at %0.3f ns, %s: %s: %s", $realtime, case_name, check, message);
    end
  endtask

  // Record the clock edges
  always @(posedge clk) begin
    clk_edge = $realtime;
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
  end

  // A register may move on an edge of its own clock, or at any time while its own reset is low
  task automatic check_clk_step(input string name);
    if (checking && $realtime != clk_edge && clk_reset_n !== 1'b0) begin
      fail({"clk step of ", name}, $sformatf("%s changed %0.3f ns after the last clk edge, clk_reset_n high",
                                             name, $realtime - clk_edge));
    end
  endtask

  task automatic check_ring_step(input string name);
    if (checking && $realtime != ring_edge && ring_reset_n !== 1'b0) begin
      fail({"ring_clk step of ", name},
           $sformatf("%s changed %0.3f ns after the last ring_clk edge, ring_reset_n high", name,
                     $realtime - ring_edge));
    end
  endtask

  always @(dut.u_config_crossing.destination_update) check_clk_step("u_config_crossing.destination_update");
  always @(config_copy) check_clk_step("config_copy");
  always @(config_valid) check_clk_step("config_valid");
  always @(dut.u_coefficient_crossing.take) check_clk_step("u_coefficient_crossing.take");
  always @(coefficient_valid) check_clk_step("coefficient_valid");
  always @(coefficient_tap) check_clk_step("coefficient_tap");
  always @(coefficient_data) check_clk_step("coefficient_data");
  always @(dut.u_status_crossing.destination_update) check_ring_step("u_status_crossing.destination_update");
  always @(dut.status_snapshot) check_ring_step("status_snapshot");
  always @(dut.u_ring_node.data_word) check_ring_step("u_ring_node.data_word");

  // Watch the data that each source holds for a transfer
  // A load must find that data unchanged since the previous edge of the loading clock, and since the
  // request toggle that it takes.
  task automatic source_changed(input int crossing);
    source_change[crossing] = $realtime;
    if (checking && $realtime == load_time[crossing]) begin
      fail({"steadiness of ", CROSSING_NAMES[crossing]},
           $sformatf("source data changed at %0.3f ns, on the edge that loads it", $realtime));
    end
  endtask

  always @(dut.u_status_crossing.held) source_changed(STATUS_CROSSING);
  always @(dut.u_config_crossing.held) source_changed(CONFIG_CROSSING);
  always @(dut.u_coefficient_crossing.entries[0]) source_changed(COEFFICIENT_CROSSING);

  task automatic copy_loaded(input int crossing, input realtime previous_edge);
    loads[crossing]++;
    load_time[crossing] = $realtime;
    if (crossing == STATUS_CROSSING && $realtime > status_aim - 0.002 && $realtime < status_aim + 0.002) begin
      status_aim_hit = 1'b1;
    end
    if (checking && source_change[crossing] > previous_edge) begin
      fail({"steadiness of ", CROSSING_NAMES[crossing]},
           $sformatf("loaded at %0.3f ns, source data changed at %0.3f ns (%0.3f ns before), previous edge %0.3f ns",
                     $realtime, source_change[crossing], $realtime - source_change[crossing], previous_edge));
    end
`ifndef PORTS_3_0
    if (checking && source_change[crossing] > decided_change[crossing]) begin
      fail({"data in flight of ", CROSSING_NAMES[crossing]},
           $sformatf("loaded at %0.3f ns, source data changed at %0.3f ns, after the request toggle at %0.3f ns",
                     $realtime, source_change[crossing], decided_change[crossing]));
    end
    if (checking && !decided_genuine[crossing]) begin
      fail({"reset toggle taken by ", CROSSING_NAMES[crossing]},
           $sformatf("loaded at %0.3f ns on the request toggle that a reset made at %0.3f ns", $realtime,
                     decided_change[crossing]));
    end
`endif
  endtask

  // Sample the load enables as they stand before each edge
  always @(posedge ring_clk) begin
    sample_request(STATUS_CROSSING);
    if (dut.u_status_crossing.destination_update === 1'b1) begin
      copy_loaded(STATUS_CROSSING, ring_previous);
    end
    ring_previous = $realtime;
  end

  always @(posedge clk) begin
    sample_request(CONFIG_CROSSING);
    sample_request(COEFFICIENT_CROSSING);
    if (dut.u_config_crossing.destination_update === 1'b1) begin
      copy_loaded(CONFIG_CROSSING, clk_previous);
    end
    if (dut.u_coefficient_crossing.take === 1'b1) begin
      copy_loaded(COEFFICIENT_CROSSING, clk_previous);
    end
    clk_previous = $realtime;
  end

  // Tell request toggles made on a source edge from those made by a reset
  // A decision rests on the request as the destination sampled it two edges earlier, since the
  // synchronizer is two flops deep.
  task automatic request_changed(input int crossing, input realtime source_edge);
    request_genuine[crossing] = $realtime == source_edge;
    request_change[crossing] = $realtime;
  endtask

  task automatic sample_request(input int crossing);
    genuine_seen[crossing] = {genuine_seen[crossing][1:0], request_genuine[crossing]};
    change_seen[crossing][2] = change_seen[crossing][1];
    change_seen[crossing][1] = change_seen[crossing][0];
    change_seen[crossing][0] = request_change[crossing];
  endtask

  task automatic decide(input int crossing);
    decided_genuine[crossing] = genuine_seen[crossing][2];
    decided_change[crossing] = change_seen[crossing][2];
  endtask

  always @(dut.u_status_crossing.request) request_changed(STATUS_CROSSING, clk_edge);
  always @(dut.u_config_crossing.request) request_changed(CONFIG_CROSSING, ring_edge);
  always @(dut.u_coefficient_crossing.request) request_changed(COEFFICIENT_CROSSING, ring_edge);

`ifndef PORTS_3_0
  always @(posedge dut.u_status_crossing.taking) decide(STATUS_CROSSING);
  always @(posedge dut.u_config_crossing.taking) decide(CONFIG_CROSSING);
  always @(posedge dut.u_coefficient_crossing.taking) decide(COEFFICIENT_CROSSING);
`endif

  // Check that each copy changes only by a load that the monitor saw, or by its own reset
  always @(config_copy) begin
    if (checking && clk_reset_n === 1'b1 && load_time[CONFIG_CROSSING] != $realtime) begin
      fail("load seen by the monitor", $sformatf("config_copy changed to %h with no load seen", config_copy));
    end
  end

  always @(coefficient_tap or coefficient_data) begin
    if (checking && clk_reset_n === 1'b1 && load_time[COEFFICIENT_CROSSING] != $realtime) begin
      fail("load seen by the monitor", $sformatf("coefficient write changed to tap %0d data %08x with no take seen",
                                                 coefficient_tap, coefficient_data));
    end
  end

  // Date every word of the counters
  always @(status) begin
    status_driven[status] = $realtime;
  end

  // Count the ring_clk edges since each rst_n fall
  // The count and its flag change together, so that a check at the instant of a fall sees neither.
  always @(negedge rst_n) begin
    reset_ring_edges = 0;
    clk_reset_low = 1'b1;
    pending_falls.push_back($realtime);
    pending_edges.push_back(0);
  end

  always @(posedge rst_n) begin
    clk_reset_low = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (clk_reset_low) begin
      reset_ring_edges++;
    end
    foreach (pending_edges[i]) begin
      pending_edges[i]++;
    end
    while (pending_edges.size() > 0 && pending_edges[0] >= STATUS_CLEAR_RING_CYCLES) begin
      stale_before = pending_falls.pop_front();
      void'(pending_edges.pop_front());
    end
  end

  // Check every status snapshot the ring side holds
  // A word loaded on or after the fifth ring_clk edge after a rst_n fall must be newer than that fall.
  always @(dut.status_snapshot) begin
    if (checking && dut.status_snapshot !== '0) begin
      if (!status_driven.exists(dut.status_snapshot)) begin
        fail("status snapshot value", $sformatf("snapshot %h is neither 0 nor a word of the counters",
                                                dut.status_snapshot));
      end else if (status_driven[dut.status_snapshot] < stale_before) begin
        fail("status snapshot age", $sformatf("snapshot %h was driven at %0.3f ns, before the rst_n fall at %0.3f ns",
                                              dut.status_snapshot, status_driven[dut.status_snapshot],
                                              stale_before));
      end
      if (load_time[STATUS_CROSSING] != $realtime) begin
        fail("load seen by the monitor", $sformatf("status snapshot changed to %h with no load seen",
                                                   dut.status_snapshot));
      end
    end
  end

  always @(posedge ring_clk) begin
    #SAMPLE_DELAY;
    if (checking && clk_reset_low && reset_ring_edges >= STATUS_CLEAR_RING_CYCLES && dut.status_snapshot !== '0) begin
      fail("status snapshot in clk reset", $sformatf("snapshot %h, %0d ring_clk edges after rst_n fell",
                                                     dut.status_snapshot, reset_ring_edges));
    end
  end

  // Check every configuration copy
  always @(config_copy) begin
    if (config_copy === SET_B) begin
      set_b_seen = 1'b1;
    end
    if (checking && clk_reset_n === 1'b1 && config_copy !== SET_A && config_copy !== SET_B &&
        config_copy !== CONFIG_RESET) begin
      fail("config_copy value", $sformatf("config_copy %h is neither set A, set B nor the reset values",
                                          config_copy));
    end
  end

  always @(negedge config_valid) begin
    if (checking && clk_reset_n === 1'b1) begin
      fail("config_valid", "config_valid fell with clk_reset_n high");
    end
  end

  // Drive the status counters, cleared by the clk reset
  // Every byte moves on every cycle, so that a word made of two snapshots is a value never driven.
  function automatic status_t status_value(input int unsigned step);
    status_t value;
    logic [31:0] events;
    events = 32'(step) * 32'h03010507 + 32'h0F1E2D3C;
    value.sweeps = 16'(step) * 16'h0101 + 16'h1234;
    value.fill = 5'(step % 18);
    value.short_sweeps = events[31:16];
    value.overruns = events[15:0];
    value.excised = 32'(step) * 32'h01010101 + 32'h10203040;
    return value;
  endfunction

  always @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      status <= '0;
    end else begin
      status_step = status_step + 1;
      status <= status_value(status_step);
    end
  end

  always @(status) begin
    status_seen[ADDRESS_SWEEP_STATUS][{status.sweeps, 11'd0, status.fill}] = $realtime;
    status_seen[ADDRESS_EVENT_STATUS][{status.short_sweeps, status.overruns}] = $realtime;
    status_seen[ADDRESS_SPIKED][status.excised] = $realtime;
  end

  // Act as the re-filter's coefficient port
  always @(posedge clk) begin
    coefficient_ready <= ready_enable;
  end

  // Check every coefficient write offered and taken
  // Writes carry serial numbers, so a write taken twice or after a later one shows as out of order.
  always @(posedge clk) begin
    if (checking && clk_reset_n === 1'b1 && coefficient_valid !== 1'b0) begin
      logic [38:0] key;
      key = {coefficient_tap, coefficient_data};
      if (!written.exists(key)) begin
        fail("coefficient write offered", $sformatf("tap %0d data %08x was never written", coefficient_tap,
                                                    coefficient_data));
      end else if (coefficient_ready) begin
        if (written[key] <= last_taken) begin
          fail("coefficient write order", $sformatf("write %0d (tap %0d data %08x) taken after write %0d",
                                                    written[key], coefficient_tap, coefficient_data,
                                                    last_taken));
        end else begin
          last_taken = written[key];
        end
      end
    end
  end

  // Send one byte, and return what the node sent for the byte before
  task automatic ring_byte(input logic [7:0] value, output logic [7:0] answer);
    @(negedge ring_clk);
    answer = ring_out;
    ring_in = value;
  endtask

  task automatic idle(input int count);
    logic [7:0] answer;
    for (int i = 0; i < count; i++) begin
      ring_byte(8'h00, answer);
    end
  endtask

  // Send a frame for this node
  task automatic frame(input bit write, input logic [7:0] address, input logic [31:0] data,
                       output logic [31:0] read_value);
    logic [7:0] answer;
    ring_byte({1'b1, write, 1'b0, 5'd0}, answer);
    -> header_sent;
    ring_byte(address, answer);
    for (int b = 3; b >= 0; b--) begin
      ring_byte(data[8*b +: 8], answer);
      if (b < 3) begin
        read_value[8*(b + 1) +: 8] = answer;
      end
    end
    ring_byte(TRAILER, answer);
    read_value[7:0] = answer;
    -> trailer_sent;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    frame(1'b1, address, value, unused);
  endtask

  task automatic write_set(input config_t settings);
    write_register(ADDRESS_CONTROL, {31'd0, settings.excise_enable});
    write_register(ADDRESS_WINDOW, {7'd0, settings.window_length_m1, settings.window_start});
    write_register(ADDRESS_WIDTH_TEST, {24'd0, settings.width_scale});
    write_register(ADDRESS_BAND_TEST, {11'd0, settings.band_limit, settings.band_offset});
  endtask

  task automatic coefficient_write();
    logic [6:0] tap;
    logic [31:0] data;
    write_serial++;
    tap = 7'($urandom_range(127));
    data = {16'(write_serial), 16'($urandom)};
    written[{tap, data}] = write_serial;
    write_register(ADDRESS_COEFFICIENT + 8'(tap), data);
  endtask

  // Wait for clk to hold a set, counting ring cycles
  task automatic wait_copy(input config_t settings, input string what);
    int waited;
    waited = 0;
    while (!(config_valid === 1'b1 && config_copy === settings) && waited < refresh_cycles) begin
      idle(1);
      waited++;
    end
    if (waited >= refresh_cycles) begin
      fail("config refresh", $sformatf("config_copy %h, not %s, %0d ring cycles on", config_copy, what,
                                       refresh_cycles));
    end
  endtask

  // Move the next ring_clk edges to a phase after the clk edge
  task automatic set_ring_phase(input realtime phase);
    realtime next;
    realtime now_phase;
    realtime stretch;
    @(posedge ring_clk);
    next = $realtime + ring_period - clk_half;
    now_phase = next - clk_period * $floor(next / clk_period);
    stretch = phase - now_phase;
    if (stretch < 0.0) begin
      stretch += clk_period;
    end
    ring_stretch = stretch;
    @(posedge ring_clk);
  endtask

  // Give a phase of the sweep across one clk cycle
  function automatic realtime phase_of(input int step);
    return (PHASE_START + step * PHASE_STEP) * (clk_period / RATED_CLK_PERIOD);
  endfunction

  // Count the clk cycles in which an enable is high, and drop a reset inside the chosen one
  task automatic drop_in_cycle(input int which, input int number, input realtime delay, output bit found);
    int seen;
    int cycles;
    logic enable;
    seen = 0;
    cycles = 0;
    found = 1'b0;
    while (seen < number && cycles < WAIT_CYCLES * int'($ceil(slow_period / clk_period))) begin
      @(posedge clk);
      #SAMPLE_DELAY;
      enable = which == 0 ? dut.u_config_crossing.destination_update : dut.u_coefficient_crossing.take;
      if (enable === 1'b1) begin
        seen++;
      end
      cycles++;
    end
    if (seen < number) begin
      return;
    end
    found = 1'b1;
    #(delay - SAMPLE_DELAY);
    ring_rst_n = 1'b0;
  endtask

  // Hold ring_rst_n low for a few ring cycles and release it between clock edges
  task automatic hold_ring_reset(output bit released);
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    #(13.3 * (ring_period / RATED_RING_PERIOD));
    ring_rst_n = 1'b1;
    released = 1'b1;
  endtask

  // Configuration copy with the ring reset inside the load cycle
  task automatic config_case(input int number, input realtime delay);
    bit released;
    bit found;
    released = 1'b0;
    write_set(SET_A);
    write_register(ADDRESS_APPLY, 32'h0);
    wait_copy(SET_A, "set A");
    write_set(SET_B);
    set_b_seen = 1'b0;
    fork
      begin
        write_register(ADDRESS_APPLY, 32'h0);
        while (!released) begin
          idle(1);
        end
        idle(RESYNC_IDLE_BYTES);
      end
      begin
        @(trailer_sent);
        @(posedge ring_clk);
        drop_in_cycle(0, number, delay, found);
        if (!found) begin
          fail("load enable", "u_config_crossing.destination_update never high after APPLY");
          ring_rst_n = 1'b0;
        end
        hold_ring_reset(released);
      end
    join
    if (set_b_seen) begin
      set_b_runs++;
    end
    wait_copy(CONFIG_RESET, "the reset values after the ring reset");
  endtask

  // Coefficient write with the ring reset inside the take cycle
  // Variant 0 is a lone write, 1 the last of three taken in turn, and 2 the second of three that queue
  // behind a write that the re-filter holds.
  task automatic coefficient_case(input int variant, input realtime delay);
    bit released;
    bit found;
    released = 1'b0;
    fork
      begin
        if (variant == 2) begin
          ready_enable = 1'b0;
        end
        repeat (variant == 0 ? 1 : 3) begin
          coefficient_write();
        end
        if (variant == 2) begin
          idle(2 * clk_in_ring_cycles);
          ready_enable = 1'b1;
        end
        while (!released) begin
          idle(1);
        end
        ready_enable = 1'b1;
        idle(RESYNC_IDLE_BYTES);
      end
      begin
        drop_in_cycle(1, variant == 0 ? 1 : variant == 1 ? 3 : 2, delay, found);
        if (!found) begin
          fail("load enable", "u_coefficient_crossing.take not high for the write under test");
          ring_rst_n = 1'b0;
        end
        hold_ring_reset(released);
      end
    join
    write_after_release();
  endtask

  // Write once more in the first frame that the node takes after a ring reset
  // At the rated clocks any write in flight has been taken or dropped by then. A slower clk can still
  // hold one, and the FIFO then refuses the write, so the write must show in COEFFICIENTS_DROPPED and the
  // next write must be taken.
  task automatic write_after_release();
    logic [31:0] dropped;
    int fresh;
    coefficient_write();
    fresh = write_serial;
    idle(delivery_cycles);
    if (last_taken == fresh) begin
      return;
    end
    if (rated_clocks) begin
      fail("coefficient after release", $sformatf("write %0d after the ring reset not taken, last taken %0d",
                                                  fresh, last_taken));
      return;
    end
    frame(1'b0, ADDRESS_COEFFICIENT_STATUS, 32'hFFFFFFFF, dropped);
    refused_writes++;
    if (dropped !== 32'd1) begin
      fail("coefficient after release", $sformatf("write %0d after the ring reset not taken, last taken %0d, %0d dropped",
                                                  fresh, last_taken, dropped));
    end
    coefficient_write();
    fresh = write_serial;
    idle(delivery_cycles);
    if (last_taken != fresh) begin
      fail("coefficient after release", $sformatf("write %0d after a refused write not taken, last taken %0d",
                                                  fresh, last_taken));
    end
  endtask

  // Coefficient write with a short ring reset just after its request toggle
  // The reset falls while the write crosses, so with a slow clk the write is still in flight when the
  // node takes its next frame.
  task automatic coefficient_flight_case(input realtime delay, input realtime low_time);
    bit released;
    bit found;
    logic request;
    released = 1'b0;
    fork
      begin
        coefficient_write();
        while (!released) begin
          idle(1);
        end
        idle(RESYNC_IDLE_BYTES);
      end
      begin
        @(trailer_sent);
        request = dut.u_coefficient_crossing.request;
        found = 1'b0;
        for (int i = 0; i < WAIT_CYCLES && !found; i++) begin
          @(posedge ring_clk);
          #SAMPLE_DELAY;
          found = dut.u_coefficient_crossing.request !== request;
        end
        if (!found) begin
          fail("load enable", "u_coefficient_crossing.request did not toggle for the write under test");
        end
        #(delay - SAMPLE_DELAY);
        pulse_ring_reset(low_time, released);
      end
    join
    write_after_release();
  endtask

  // Check a status word read while rst_n may be low
  task automatic check_status_read(input logic [7:0] address, input logic [31:0] value);
    if (value !== 32'h0) begin
      counter_reads++;
    end
    if (value !== 32'h0 && !status_seen[address].exists(value)) begin
      fail("status value", $sformatf("read of %02x returns %08x, neither 0 nor a value of status", address,
                                     value));
    end
  endtask

  // Read again once the first snapshot after the release has crossed
  task automatic read_after_release(input logic [7:0] address, input realtime release_time);
    logic [31:0] value;
    idle(release_cycles);
    frame(1'b0, address, 32'hFFFFFFFF, value);
    if (value === 32'h0 || !status_seen[address].exists(value)) begin
      fail("status after release", $sformatf("read of %02x returns %08x, not a value of status", address,
                                             value));
    end else if (status_seen[address][value] < release_time) begin
      fail("status after release", $sformatf("read of %02x returns %08x, a value from before rst_n rose",
                                             address, value));
    end
    idle(2);
  endtask

  // Status read with rst_n falling before the edge that latches the address byte
  task automatic status_case(input logic [7:0] address, input realtime lead_time);
    logic [31:0] value;
    realtime release_time;
    fork
      frame(1'b0, address, 32'hFFFFFFFF, value);
      begin
        @(header_sent);
        #(3 * ring_half - lead_time);
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(11.3 * (ring_period / RATED_RING_PERIOD));
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    check_status_read(address, value);
    read_after_release(address, release_time);
  endtask

  // Pick a time in a range, to the picosecond
  function automatic realtime random_time(input realtime low, input realtime high);
    return low + (high - low) * $urandom_range(1000000) / 1000000.0;
  endfunction

  // Wait for the ring side to decide a snapshot load, and give the edge that will load it
  // The level picks the request toggle in flight (-1 takes either), because a reset that clears the
  // request changes it only when it is at 1.
  task automatic wait_status_decision(input int level, output realtime load_edge, output bit found);
    found = 1'b0;
    for (int i = 0; i < WAIT_CYCLES * int'($ceil(slow_period / ring_period)) && !found; i++) begin
      @(posedge ring_clk);
      #SAMPLE_DELAY;
      found = dut.u_status_crossing.destination_update === 1'b1 &&
              (level < 0 || dut.u_status_crossing.request === 1'(level));
    end
    load_edge = ring_edge + ring_period;
  endtask

  // Wait for the snapshot to hold a word driven after a release
  task automatic wait_status_refresh(input realtime release_time);
    int waited;
    waited = 0;
    while (!(dut.status_snapshot !== '0 && status_driven.exists(dut.status_snapshot) &&
             status_driven[dut.status_snapshot] > release_time) && waited < refresh_cycles) begin
      @(posedge ring_clk);
      #SAMPLE_DELAY;
      waited++;
    end
    if (waited >= refresh_cycles) begin
      fail("status refresh", $sformatf("no snapshot driven after the release at %0.3f ns, %0d ring cycles on",
                                       release_time, refresh_cycles));
    end
  endtask

  // Status snapshot load with rst_n falling just before it
  // ring_clk is stretched once so that the load edge lies lead_time after a clk edge, and rst_n falls
  // fall_time before that clk edge, which is then the first clk edge of the reset. The read's address
  // byte is taken on the ring_clk edge after the load.
  task automatic status_load_case(input logic [7:0] address, input int level, input realtime lead_time,
                                  input realtime fall_time, input realtime low_time);
    logic [31:0] value;
    realtime load_edge;
    realtime clk_target;
    realtime release_time;
    bit found;
    wait_status_decision(level, load_edge, found);
    if (!found) begin
      fail("load enable", $sformatf("u_status_crossing.destination_update never high with the request at %0d",
                                    level));
      return;
    end
    clk_target = load_edge - lead_time;
    if (clk_target < $realtime + fall_time + SAMPLE_DELAY) begin
      clk_target = $realtime + fall_time + SAMPLE_DELAY;
    end
    clk_target = clk_half + clk_period * $ceil((clk_target - clk_half) / clk_period);
    ring_stretch = clk_target + lead_time - load_edge;
    load_edge = clk_target + lead_time;
    status_aim = load_edge;
    status_aim_hit = 1'b0;
    fork
      frame(1'b0, address, 32'hFFFFFFFF, value);
      begin
        #(clk_target - fall_time - $realtime);
        rst_n = 1'b0;
        #(low_time);
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join

    // Check that the aimed edge loaded, so that the case tested what it names
    if (!status_aim_hit) begin
      fail("status load aim", $sformatf("no snapshot load at %0.3f ns", load_edge));
    end
    check_status_read(address, value);
    read_after_release(address, release_time);
  endtask

  // Random rst_n pulses against continuous status reads
  // Every other pulse is shorter than a ring_clk cycle. Half the pulses are aimed at a snapshot load,
  // with ring_clk first stretched to a random phase against clk.
  task automatic random_clk_resets(input int pulses);
    bit done;
    int aimed_pulses;
    realtime release_time;
    done = 1'b0;
    aimed_pulses = 0;
    fork
      begin
        logic [7:0] address;
        logic [31:0] value;
        while (!done) begin
          address = STATUS_ADDRESSES[$urandom_range(2)];
          frame(1'b0, address, 32'hFFFFFFFF, value);
          check_status_read(address, value);
          idle($urandom_range(2));
        end
      end
      begin
        for (int pulse = 0; pulse < pulses; pulse++) begin
          realtime low_time;
          realtime fall;
          realtime lead;
          realtime load_edge;
          bit aimed;
          bit found;
          low_time = pulse % 2 == 0 ? random_time(0.1, ring_period - 0.1) :
                                      random_time(ring_period + 0.1, 8 * slow_period);
          aimed = 1'($urandom_range(1));
          found = 1'b0;
          if (aimed) begin
            wait_status_decision(-1, load_edge, found);
            if (!found) begin
              fail("status refresh", "u_status_crossing.destination_update never high");
            end
          end
          if (found) begin
            aimed_pulses++;
            ring_stretch = random_time(0.0, clk_period);
            load_edge += ring_stretch;
            lead = load_edge - $realtime;
            if (lead > 2 * clk_period) begin
              lead = 2 * clk_period;
            end
            fall = load_edge - random_time(-1.0, lead);
            case_name = $sformatf("random rst_n pulse %0d (%0.3f ns low, falling at %0.3f ns, load due at %0.3f ns)",
                                  pulse, low_time, fall, load_edge);
          end else begin
            fall = $realtime + random_time(0.0, 4 * slow_period);
            case_name = $sformatf("random rst_n pulse %0d (%0.3f ns low, falling at %0.3f ns)", pulse, low_time,
                                  fall);
          end
          #(fall - $realtime);
          rst_n = 1'b0;
          #(low_time);
          rst_n = 1'b1;
          release_time = $realtime;
          if ($urandom_range(3) == 0) begin
            wait_status_refresh(release_time);
          end else begin
            #(random_time(0.0, 6 * slow_period));
          end
          if (pulse % 200 == 199) begin
            $display("crossing_reset: random rst_n, %0d pulses, %0d errors so far", pulse + 1, errors);
          end
        end
        wait_status_refresh(release_time);
        done = 1'b1;
      end
    join
    $display("crossing_reset: random rst_n, %0d pulses, %0d aimed at a snapshot load", pulses, aimed_pulses);
  endtask

  // Hold ring_rst_n low for a time
  task automatic pulse_ring_reset(input realtime low_time, output bit released);
    ring_rst_n = 1'b0;
    #(low_time);
    ring_rst_n = 1'b1;
    released = 1'b1;
  endtask

  // Configuration copy with a random ring reset after APPLY
  task automatic random_config_reset(input realtime low_time, input bit aimed);
    bit released;
    bit found;
    released = 1'b0;
    write_set($urandom_range(1) ? SET_A : SET_B);
    fork
      begin
        write_register(ADDRESS_APPLY, 32'h0);
        while (!released) begin
          idle(1);
        end
        idle(RESYNC_IDLE_BYTES);
      end
      begin
        @(trailer_sent);
        found = 1'b0;
        if (aimed) begin
          @(posedge ring_clk);
          drop_in_cycle(0, 1, random_time(SAMPLE_DELAY, clk_period), found);
        end else begin
          #(random_time(0.0, 12 * slow_period));
        end
        pulse_ring_reset(low_time, released);
      end
    join
    wait_copy(CONFIG_RESET, "the reset values after the ring reset");
  endtask

  // Coefficient writes with a random ring reset among them
  task automatic random_coefficient_reset(input realtime low_time, input bit aimed);
    bit released;
    bit found;
    bit hold;
    int writes;
    released = 1'b0;
    writes = $urandom_range(1, 4);
    hold = 1'($urandom_range(1));
    fork
      begin
        if (hold) begin
          ready_enable = 1'b0;
        end
        repeat (writes) begin
          coefficient_write();
        end
        if (hold) begin
          idle($urandom_range(3) * clk_in_ring_cycles);
          ready_enable = 1'b1;
        end
        while (!released) begin
          idle(1);
        end
        ready_enable = 1'b1;
        idle(RESYNC_IDLE_BYTES);
      end
      begin
        found = 1'b0;
        if (aimed) begin
          drop_in_cycle(1, $urandom_range(1, writes), random_time(SAMPLE_DELAY, clk_period), found);
        end else begin
          #(random_time(0.0, 6 * writes * ring_period + 4 * slow_period));
        end
        pulse_ring_reset(low_time, released);
      end
    join
    write_after_release();
  endtask

  // Random ring_rst_n pulses in configuration copies and coefficient writes
  // Every other pulse is shorter than a ring_clk cycle. Half the pulses fall inside the clk cycle of a
  // load, and each case starts at a random ring_clk phase against clk.
  task automatic random_ring_resets(input int pulses);
    int config_runs;
    config_runs = 0;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      realtime low_time;
      realtime phase;
      bit aimed;
      bit config_run;
      low_time = pulse % 2 == 0 ? random_time(0.1, ring_period - 0.1) :
                                  random_time(ring_period + 0.1, 8 * slow_period);
      phase = random_time(0.0, clk_period);
      aimed = 1'($urandom_range(1));
      config_run = 1'($urandom_range(1));
      case_name = $sformatf("random ring_rst_n pulse %0d (%s, ring_clk %0.3f ns after clk, %0.3f ns low%s)", pulse,
                            config_run ? "configuration copy" : "coefficient write", phase, low_time,
                            aimed ? ", falling in a load cycle" : "");
      set_ring_phase(phase);
      if (config_run) begin
        config_runs++;
        random_config_reset(low_time, aimed);
      end else begin
        random_coefficient_reset(low_time, aimed);
      end
      if (pulse % 200 == 199) begin
        $display("crossing_reset: random ring_rst_n, %0d pulses, %0d errors so far", pulse + 1, errors);
      end
    end
    $display("crossing_reset: random ring_rst_n, %0d pulses, %0d in configuration copies", pulses, config_runs);
  endtask

  initial begin
    realtime delays [3];
    realtime flight_delays [2];
    realtime flight_lows [3];
    realtime lead_times [7] = '{0.1, 1.3, 3.7, 7.4, 16.0, 31.0, 49.6};
    realtime load_leads [6] = '{0.02, 0.1, 0.4, 1.0, 2.5, 5.0};
    realtime fall_times [3] = '{0.3, 2.0, 7.0};
    realtime low_times [3] = '{1.5, 30.0, 170.0};
    string variants [3] = '{"lone write", "after two taken", "two queued"};
    int runs;

    // Place the cases against the clocks of this run
    wait (clocks_set);
    $display("crossing_reset: clk %0.3f ns, ring_clk %0.3f ns%s", clk_period, ring_period,
             rated_clocks ? ", the rated clocks" : "");
    delays = '{0.5, clk_half, clk_period - 0.1};
    flight_delays = '{SAMPLE_DELAY, ring_half};
    flight_lows = '{0.5, ring_period + 0.5, 4 * ring_period};
    foreach (lead_times[b]) begin
      lead_times[b] *= ring_period / RATED_RING_PERIOD;
    end

    // Bring both domains out of reset in the documented order
    // The resets start low with no edge, so each reset synchronizer is cleared by its first clock edges.
    $display("crossing_reset: reset both domains");
    fork
      repeat (4) @(posedge ring_clk);
      repeat (4) @(posedge clk);
    join
    #(7.7 * (ring_period / RATED_RING_PERIOD));
    ring_rst_n = 1'b1;
    idle(8);
    rst_n = 1'b1;
    wait_copy(CONFIG_RESET, "the reset values");
    checking = 1'b1;

    // Configuration copy
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: configuration copy, ring_clk %0.2f ns after clk, %0d errors so far",
               phase_of(phase), errors);
      for (int number = 1; number <= 2; number++) begin
        foreach (delays[d]) begin
          case_name = {$sformatf("configuration copy (ring_clk %0.2f ns after clk, load %0d after APPLY, ",
                                 phase_of(phase), number),
                       $sformatf("ring_rst_n %0.2f ns into the cycle)", delays[d])};
          set_ring_phase(phase_of(phase));
          config_case(number, delays[d]);
          runs++;
        end
      end
    end
    $display("crossing_reset: configuration copy, %0d runs, set B reached clk in %0d", runs, set_b_runs);

    // Coefficient writes
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: coefficient write, ring_clk %0.2f ns after clk, %0d errors so far",
               phase_of(phase), errors);
      for (int variant = 0; variant < 3; variant++) begin
        foreach (delays[d]) begin
          case_name = {$sformatf("coefficient write (ring_clk %0.2f ns after clk, %s, ",
                                 phase_of(phase), variants[variant]),
                       $sformatf("ring_rst_n %0.2f ns into the cycle)", delays[d])};
          set_ring_phase(phase_of(phase));
          coefficient_case(variant, delays[d]);
          runs++;
        end
      end
    end
    $display("crossing_reset: coefficient write, %0d runs, %0d writes sent, write %0d taken last", runs,
             write_serial, last_taken);

    // Coefficient writes still in flight
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: coefficient write in flight, ring_clk %0.2f ns after clk, %0d errors so far",
               phase_of(phase), errors);
      foreach (flight_delays[d]) begin
        foreach (flight_lows[w]) begin
          case_name = {$sformatf("coefficient write in flight (ring_clk %0.2f ns after clk, ", phase_of(phase)),
                       $sformatf("ring_rst_n %0.2f ns after the request toggle, %0.2f ns low)", flight_delays[d],
                                 flight_lows[w])};
          set_ring_phase(phase_of(phase));
          coefficient_flight_case(flight_delays[d], flight_lows[w]);
          runs++;
        end
      end
    end
    $display("crossing_reset: coefficient write in flight, %0d runs, %0d writes after a release refused so far",
             runs, refused_writes);

    // Status reads
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: status read, ring_clk %0.2f ns after clk, %0d errors so far",
               phase_of(phase), errors);
      foreach (lead_times[b]) begin
        logic [7:0] address;
        address = STATUS_ADDRESSES[(phase + b) % 3];
        case_name = {$sformatf("status read (ring_clk %0.2f ns after clk, address %02x, ",
                               phase_of(phase), address),
                     $sformatf("rst_n %0.2f ns before the latching edge)", lead_times[b])};
        set_ring_phase(phase_of(phase));
        status_case(address, lead_times[b]);
        runs++;
      end
    end
    $display("crossing_reset: status read, %0d runs, %0d reads returned counters and the rest 0", runs,
             counter_reads);

    // Status loads with rst_n falling just before them
    runs = 0;
    foreach (load_leads[l]) begin
      $display("crossing_reset: status load, clk edge %0.2f ns before the load, %0d errors so far", load_leads[l],
               errors);
      foreach (fall_times[f]) begin
        foreach (low_times[w]) begin
          for (int level = 0; level <= 1; level++) begin
            logic [7:0] address;
            address = STATUS_ADDRESSES[runs % 3];
            case_name = {$sformatf("status load (request at %0d, clk edge %0.2f ns before the load, ", level,
                                   load_leads[l]),
                         $sformatf("rst_n %0.2f ns before that edge, %0.1f ns low, address %02x)", fall_times[f],
                                   low_times[w], address)};
            status_load_case(address, level, load_leads[l], fall_times[f], low_times[w]);
            runs++;
          end
        end
      end
    end
    $display("crossing_reset: status load, %0d runs", runs);

    // Random pulses of each reset
    $display("crossing_reset: random rst_n, %0d errors so far", errors);
    random_clk_resets(RANDOM_PULSES);
    $display("crossing_reset: random ring_rst_n, %0d errors so far", errors);
    random_ring_resets(RANDOM_PULSES);
    $display("crossing_reset: loads checked: %0d status snapshots, %0d configuration copies, %0d coefficient writes",
             loads[STATUS_CROSSING], loads[CONFIG_CROSSING], loads[COEFFICIENT_CROSSING]);
    $display("crossing_reset: %0d coefficient writes after a release refused and counted", refused_writes);

    checking = 1'b0;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      foreach (failures[check]) begin
        $display("crossing_reset: %0d failures of %s, first in %s", failures[check], check,
                 first_case[check]);
      end
      $display("FAIL");
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    wait (clocks_set);
    #(10ms * (slow_period > RATED_RING_PERIOD ? slow_period / RATED_RING_PERIOD : 1.0));
    $display("FAIL: watchdog at %s", case_name);
    $finish;
  end

endmodule
