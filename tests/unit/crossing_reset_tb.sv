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
  localparam logic [7:0] ADDRESS_COEFFICIENT = 8'h80;

  localparam realtime CLK_HALF = 3.75;
  localparam realtime CLK_PERIOD = 7.5;
  localparam realtime RING_HALF = 25.0;
  localparam realtime RING_PERIOD = 50.0;
  localparam int PHASES = 11;
  localparam realtime PHASE_STEP = 0.7;
  localparam realtime PHASE_START = 0.35;
  localparam realtime SAMPLE_DELAY = 0.05;
  localparam int RESET_RING_CYCLES = 4;
  localparam int RESYNC_IDLE_BYTES = 7;
  localparam int REFRESH_RING_CYCLES = 30;
  localparam int WAIT_RING_CYCLES = 40;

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

  event        header_sent;
  event        trailer_sent;

  // Clocks
  // ring_clk can be stretched once in a high phase, to set its phase against clk between cases.
  always #CLK_HALF clk = !clk;

  initial begin
    #3.1;
    forever begin
      ring_clk = 1'b1;
      #RING_HALF;
      if (ring_stretch > 0.0) begin
        #(ring_stretch);
        ring_stretch = 0.0;
      end
      ring_clk = 1'b0;
      #RING_HALF;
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

  always @(posedge clk_reset_n) begin
    #SAMPLE_DELAY;
    if (clk_release[1] !== 1'b1 || $realtime - SAMPLE_DELAY - clk_edge > 0.001) begin
      fail("clk reset release", $sformatf("clk_reset_n rose %0.3f ns after the last clk edge, not on the second edge after rst_n",
                                          $realtime - SAMPLE_DELAY - clk_edge));
    end
  end

  always @(posedge ring_reset_n) begin
    #SAMPLE_DELAY;
    if (ring_release[1] !== 1'b1 || $realtime - SAMPLE_DELAY - ring_edge > 0.001) begin
      fail("ring reset release", $sformatf("ring_reset_n rose %0.3f ns after the last ring_clk edge, not on the second edge after ring_rst_n",
                                           $realtime - SAMPLE_DELAY - ring_edge));
    end
  end

  register_ring dut (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
`ifdef OLD_PORTS
    .ring_rst_n        (ring_rst_n),
    .rst_n             (rst_n),
    .test_mode         (1'b0),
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
    while (!(config_valid === 1'b1 && config_copy === settings) && waited < REFRESH_RING_CYCLES) begin
      idle(1);
      waited++;
    end
    if (waited >= REFRESH_RING_CYCLES) begin
      fail("config refresh", $sformatf("config_copy %h, not %s, %0d ring cycles on", config_copy, what,
                                       REFRESH_RING_CYCLES));
    end
  endtask

  // Move the next ring_clk edges to a phase after the clk edge
  task automatic set_ring_phase(input realtime phase);
    realtime next;
    realtime now_phase;
    realtime stretch;
    @(posedge ring_clk);
    next = $realtime + RING_PERIOD - CLK_HALF;
    now_phase = next - CLK_PERIOD * $floor(next / CLK_PERIOD);
    stretch = phase - now_phase;
    if (stretch < 0.0) begin
      stretch += CLK_PERIOD;
    end
    ring_stretch = stretch;
    @(posedge ring_clk);
  endtask

  // Count the clk cycles in which an enable is high, and drop a reset inside the chosen one
  task automatic drop_in_cycle(input int which, input int number, input realtime delay, output bit found);
    int seen;
    int cycles;
    logic enable;
    seen = 0;
    cycles = 0;
    found = 1'b0;
    while (seen < number && cycles < WAIT_RING_CYCLES * 7) begin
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
    #13.3;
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
    int fresh;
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
          idle(2);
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

    // Write once more in the first frame that the node takes
    coefficient_write();
    fresh = write_serial;
    idle(20);
    if (last_taken != fresh) begin
      fail("coefficient after release", $sformatf("write %0d after the ring reset not taken, last taken %0d",
                                                  fresh, last_taken));
    end
  endtask

  // Status read with rst_n falling before the edge that latches the address byte
  task automatic status_case(input logic [7:0] address, input realtime lead_time);
    logic [31:0] value;
    realtime release_time;
    fork
      frame(1'b0, address, 32'hFFFFFFFF, value);
      begin
        @(header_sent);
        #(3 * RING_HALF - lead_time);
        rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #11.3;
        rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    if (value !== 32'h0) begin
      counter_reads++;
    end
    if (value !== 32'h0 && !status_seen[address].exists(value)) begin
      fail("status value", $sformatf("read of %02x returns %08x, neither 0 nor a value of status", address,
                                     value));
    end

    // Read again once the first snapshot has crossed
    idle(16);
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

  initial begin
    realtime delays [3] = '{0.5, CLK_HALF, CLK_PERIOD - 0.1};
    realtime lead_times [7] = '{0.1, 1.3, 3.7, 7.4, 16.0, 31.0, 49.6};
    logic [7:0] addresses [3] = '{ADDRESS_SPIKED, ADDRESS_EVENT_STATUS, ADDRESS_SWEEP_STATUS};
    string variants [3] = '{"lone write", "after two taken", "two queued"};
    int runs;

    // Bring both domains out of reset in the documented order
    $display("crossing_reset: reset both domains");
    repeat (4) @(posedge ring_clk);
    #7.7;
    ring_rst_n = 1'b1;
    idle(8);
    rst_n = 1'b1;
    wait_copy(CONFIG_RESET, "the reset values");
    checking = 1'b1;

    // Configuration copy
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: configuration copy, ring_clk %0.2f ns after clk, %0d errors so far",
               PHASE_START + phase * PHASE_STEP, errors);
      for (int number = 1; number <= 2; number++) begin
        foreach (delays[d]) begin
          case_name = {$sformatf("configuration copy (ring_clk %0.2f ns after clk, load %0d after APPLY, ",
                                 PHASE_START + phase * PHASE_STEP, number),
                       $sformatf("ring_rst_n %0.2f ns into the cycle)", delays[d])};
          set_ring_phase(PHASE_START + phase * PHASE_STEP);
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
               PHASE_START + phase * PHASE_STEP, errors);
      for (int variant = 0; variant < 3; variant++) begin
        foreach (delays[d]) begin
          case_name = {$sformatf("coefficient write (ring_clk %0.2f ns after clk, %s, ",
                                 PHASE_START + phase * PHASE_STEP, variants[variant]),
                       $sformatf("ring_rst_n %0.2f ns into the cycle)", delays[d])};
          set_ring_phase(PHASE_START + phase * PHASE_STEP);
          coefficient_case(variant, delays[d]);
          runs++;
        end
      end
    end
    $display("crossing_reset: coefficient write, %0d runs, %0d writes sent, write %0d taken last", runs,
             write_serial, last_taken);

    // Status reads
    runs = 0;
    for (int phase = 0; phase < PHASES; phase++) begin
      $display("crossing_reset: status read, ring_clk %0.2f ns after clk, %0d errors so far",
               PHASE_START + phase * PHASE_STEP, errors);
      foreach (lead_times[b]) begin
        logic [7:0] address;
        address = addresses[(phase + b) % 3];
        case_name = {$sformatf("status read (ring_clk %0.2f ns after clk, address %02x, ",
                               PHASE_START + phase * PHASE_STEP, address),
                     $sformatf("rst_n %0.2f ns before the latching edge)", lead_times[b])};
        set_ring_phase(PHASE_START + phase * PHASE_STEP);
        status_case(address, lead_times[b]);
        runs++;
      end
    end
    $display("crossing_reset: status read, %0d runs, %0d reads returned counters and the rest 0", runs,
             counter_reads);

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
    #10ms;
    $display("FAIL: watchdog at %s", case_name);
    $finish;
  end

endmodule
