// Scan shift testbench of the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int DOMAINS = 2;
  localparam realtime PERIOD = 40ns;
  // Bit 0 goes in first, so every chain starts with 0011.
  localparam logic [3:0] PREAMBLE = 4'b1100;
  localparam int REPORTED_ERRORS = 4;

  // Stimulus
  logic [DOMAINS-1:0] shift_clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Unused outputs
  wire in_ready;
  wire out_valid;
  wire [8:0] out_cell;
  wire [31:0] out_data;
  wire [2:0] out_filter;
  wire [7:0] ring_out;

  // Chain settings from the chain report
  string domain_name [DOMAINS] = '{"clk", "ring_clk"};
  int chain_length [CHAINS];
  int chain_domain [CHAINS];

  // Chain state
  bit [31:0] generator [CHAINS];
  bit pushed [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains;

  // Functional inputs rest, resets stay released, scan enable and test mode are held on
  sea_spike dut (
    .clk        (shift_clock[0]),
    .ring_clk   (shift_clock[1]),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .in_data    (32'd0),
    .in_valid   (1'b0),
    .in_sweep   (1'b0),
    .in_ready   (in_ready),
    .out_ready  (1'b0),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_filter (out_filter),
    .out_cell   (out_cell),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Start the SRAMs from random contents, as after power-up
  bind SRAM_1P_behavioral_bm_bist memory_fill #(.WIDTH(P_DATA_WIDTH), .DEPTH(2 ** P_ADDR_WIDTH)) u_fill ();

  // Read the length and clock of each chain
  task automatic read_chains();
    string clock;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (chain_length[chain] < 1) begin
        $fatal(1, "chain %0d has length %0d", chain, chain_length[chain]);
      end
      if (!$value$plusargs($sformatf("chain_clock_%0d=%%s", chain), clock)) begin
        $fatal(1, "no +chain_clock_%0d", chain);
      end
      chain_domain[chain] = -1;
      for (int domain = 0; domain < DOMAINS; domain++) begin
        if (clock == domain_name[domain]) begin
          chain_domain[chain] = domain;
        end
      end
      if (chain_domain[chain] < 0) begin
        $fatal(1, "chain %0d is on an unknown clock %s", chain, clock);
      end
    end
  endtask

  // Give each chain its own pseudo-random sequence
  function automatic bit next_bit(int chain);
    int index = pushed[chain].size();
    if (index < 4) begin
      return PREAMBLE[index];
    end
    generator[chain] ^= generator[chain] << 13;
    generator[chain] ^= generator[chain] >> 17;
    generator[chain] ^= generator[chain] << 5;
    return generator[chain][0];
  endfunction

  // Compare a chain's output with its input one chain length earlier
  task automatic compare(int chain, int cycle);
    int index = cycle - chain_length[chain];
    logic expected;
    logic observed = scan_out[chain];
    if (index < 0 || index >= pushed[chain].size()) begin
      return;
    end
    expected = pushed[chain][index];
    compared[chain]++;
    if (observed !== expected) begin
      if (mismatches[chain] == 0) begin
        first_mismatch[chain] = cycle;
      end
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED_ERRORS) begin
        $error("chain %0d: scan_out[%0d] is %b at shift %0d where scan_in gave %b at shift %0d",
               chain, chain, observed, cycle, expected, index);
      end
    end
  endtask

  // Shift every chain of the clocks given
  // With one clock alone, a chain that reaches a register of the other clock breaks here. Both
  // clocks together shift every chain at once, as a tester does, for the activity in shift.
  task automatic shift_clocks(bit [DOMAINS-1:0] clocks);
    int longest = 0;
    int cycles;
    string names = "";
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (clocks[domain]) begin
        names = (names == "") ? domain_name[domain] : {names, " and ", domain_name[domain]};
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (clocks[chain_domain[chain]]) begin
        longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
        $display("chain %0d: %0d registers on %s", chain, chain_length[chain], domain_name[chain_domain[chain]]);
      end
    end
    if (longest == 0) begin
      $display("%s: no chain", names);
      return;
    end

    // Fill and flush the longest chain twice
    cycles = 4 * longest;
    $display("%s: %0d shifts at %0t per shift", names, cycles, PERIOD);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!clocks[chain_domain[chain]]) begin
          continue;
        end
        compare(chain, cycle);
        if (cycle == chain_length[chain]) begin
          $display("chain %0d: full after %0d shifts, %0d mismatches so far", chain, cycle, mismatches[chain]);
        end
        if (cycle < cycles) begin
          pushed[chain].push_back(next_bit(chain));
          scan_in[chain] = pushed[chain][cycle];
        end
      end
      if (cycle > 0 && cycle % longest == 0) begin
        $display("%s: %0d of %0d shifts", names, cycle, cycles);
      end
      if (cycle == cycles) begin
        break;
      end
      #(PERIOD / 2);
      shift_clock = shift_clock | clocks;
      #(PERIOD / 2);
      shift_clock = shift_clock & ~clocks;
    end
    scan_in = '0;
  endtask

  initial begin
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    read_chains();
    for (int chain = 0; chain < CHAINS; chain++) begin
      generator[chain] = 32'h9E37_79B9 * (seed + chain + 1);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift the chains of each clock in turn, or of both at once
    #(PERIOD);
    if ($test$plusargs("together")) begin
      shift_clocks('1);
    end else begin
      for (int domain = 0; domain < DOMAINS; domain++) begin
        shift_clocks(DOMAINS'(1) << domain);
      end
    end

    // Judge each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && compared[chain] >= 3 * chain_length[chain]) begin
        $display("chain %0d PASS: length %0d, %0d bits compared", chain, chain_length[chain], compared[chain]);
      end else begin
        failed_chains++;
        $error("chain %0d FAIL: length %0d, %0d of %0d bits wrong, first at shift %0d",
               chain, chain_length[chain], mismatches[chain], compared[chain], first_mismatch[chain]);
      end
    end
    if (failed_chains == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
