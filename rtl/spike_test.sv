// Spike test, stage A

module spike_test
  import sea_spike_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         slot_start,
  input  logic         stage_valid,
  input  logic [8:0]   stage_cell,
  input  context_t     stage_context,
  input  logic         window_valid,
  input  logic [511:0] window_data,
  output logic         excise,
  output logic         spiked,
  output logic [3:0]   replace
);

  logic unit_clk;

  logic warm;
  logic seeded;

  logic        statistics_enable;
  logic        statistics_write;
  logic [31:0] statistics_word;
  logic [1:0]  statistics_landing;
  logic [31:0] statistics_read;
  logic [31:0] statistics_stored;
  logic [15:0] stored_level;
  logic [15:0] stored_spread;
  logic [16:0] threshold;
  logic [19:0] width_limit;
  logic [16:0] spike_limit;

  logic        window_loaded;
  logic        repeat_pending;
  logic        spectrum_start;
  logic        issue_done;
  logic        second_pass;
  logic        bin_valid;
  logic        bin_reduced;
  logic        bin_first;
  logic        bin_last;
  logic [3:0]  bin_index;
  logic [36:0] power;
  logic        samples_taken;
  logic [3:0]  replaced;

  logic [40:0] total_full;
  logic [40:0] total_reduced;
  logic [4:0]  count_full;
  logic [4:0]  count_reduced;
  logic [15:0] spread_full;
  logic [15:0] spread_reduced;
  logic        figures_valid;
  logic        full_fails;
  logic        reduced_fails;

  logic        decided;
  logic        spiked_decision;
  logic        decision;
  logic        slow_step;
  logic [15:0] total_log;
  logic        source_valid;
  logic [15:0] source_level;
  logic [15:0] source_spread;

  logic signed [16:0] level_difference;
  logic signed [16:0] spread_difference;
  logic signed [16:0] level_step;
  logic signed [16:0] spread_step;
  logic [15:0]        level_update;
  logic [16:0]        spread_sum;
  logic [15:0]        spread_update;

  // Clock the unit for the slots that carry a cell
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (unit_clk)
  );

  assign warm = (stage_context.fill >= 5'(FILL_WARM));
  assign seeded = (stage_context.fill == 5'(FILL_SEEDED));

  // Statistics memory
  // Read the cell's word only in a seeded sweep, since a cell is first written at fill 16.
  // The read is captured on the second edge after it, and the word then stays for the rest of the slot.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      statistics_enable <= 1'b0;
      statistics_write <= 1'b0;
      statistics_landing <= '0;
    end else begin
      statistics_enable <= (slot_start & stage_valid & seeded) | source_valid;
      statistics_write <= source_valid;
      statistics_landing <= {statistics_landing[0], statistics_enable & ~statistics_write};
    end
  end

  sram_512x32 u_statistics (
    .clk          (unit_clk),
    .reset_n      (reset_n),
    .enable       (statistics_enable),
    .write_enable (statistics_write),
    .address      (stage_cell),
    .write_data   (statistics_word),
    .write_mask   ('1),
    .capture      (statistics_landing[1]),
    .read_data    (statistics_read)
  );

  // Copy the word for the logic
  // The capture register drives this copy alone, which lets it stay at the macro pins.
  always_ff @(posedge unit_clk) begin
    statistics_stored <= statistics_read;
  end

  assign stored_level = statistics_stored[31:16];
  assign stored_spread = statistics_stored[15:0];

  // Scale the stored statistics into the three limits
  // Before the statistics are seeded the spike limit stays above every log
  // code, so no position is flagged and no unread word is used.
  always_ff @(posedge unit_clk) begin
    threshold <= 17'(stored_level) + 17'(stage_context.band_offset);
    width_limit <= 20'((24'(stored_spread) * 24'(stage_context.width_scale)) >> 4);
    spike_limit <= seeded ? 17'(stored_level) + 17'(SPIKE_MARGIN) : '1;
  end

  // Run the transform twice, back to back
  // The first pass waits for the spectrum's test of positions 11 to 15, which
  // its reduced sums need. The second pass brings the bin powers again for the
  // second moment, once the first pass has found the peak.
  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      window_loaded <= 1'b0;
      repeat_pending <= 1'b0;
      second_pass <= 1'b0;
    end else begin
      window_loaded <= window_valid & stage_valid & warm;
      if (window_loaded) begin
        repeat_pending <= 1'b1;
      end else if (issue_done) begin
        repeat_pending <= 1'b0;
      end
      if (window_loaded) begin
        second_pass <= 1'b0;
      end else if (bin_valid & bin_reduced & bin_last) begin
        second_pass <= 1'b1;
      end
    end
  end

  assign spectrum_start = samples_taken | (issue_done & repeat_pending);

  spectrum u_spectrum (
    .clk           (unit_clk),
    .reset_n       (reset_n),
    .load          (window_valid & stage_valid & warm),
    .window_data   (window_data),
    .newest_slot   (stage_context.newest_slot),
    .spike_limit   (spike_limit),
    .start         (spectrum_start),
    .issue_done    (issue_done),
    .bin_valid     (bin_valid),
    .bin_reduced   (bin_reduced),
    .bin_first     (bin_first),
    .bin_last      (bin_last),
    .bin_index     (bin_index),
    .power         (power),
    .samples_taken (samples_taken),
    .replaced      (replaced)
  );

  // Figures of the full and the reduced spectrum
  spectral_figures u_figures (
    .clk            (unit_clk),
    .reset_n        (reset_n),
    .second_pass    (second_pass),
    .bin_valid      (bin_valid),
    .bin_reduced    (bin_reduced),
    .bin_first      (bin_first),
    .bin_last       (bin_last),
    .bin_index      (bin_index),
    .power          (power),
    .threshold      (threshold),
    .total_full     (total_full),
    .total_reduced  (total_reduced),
    .count_full     (count_full),
    .count_reduced  (count_reduced),
    .spread_full    (spread_full),
    .spread_reduced (spread_reduced),
    .figures_valid  (figures_valid)
  );

  // Test both windows and decide
  assign full_fails = (20'(spread_full) > width_limit) | (count_full > stage_context.band_limit);
  assign reduced_fails = (20'(spread_reduced) > width_limit) | (count_reduced > stage_context.band_limit);

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      decided <= 1'b0;
      decision <= 1'b0;
      spiked_decision <= 1'b0;
      slow_step <= 1'b0;
    end else begin
      decided <= figures_valid;
      if (figures_valid) begin
        decision <= seeded & stage_context.excise_enable & full_fails & ~reduced_fails;
        spiked_decision <= seeded & full_fails & ~reduced_fails;
        slow_step <= seeded & full_fails & ~(stage_context.excise_enable & ~reduced_fails);
      end
    end
  end

  // Hold the decision and the replaced positions on the free clock until the next slot starts
  // The unit's clock stops in a slot without a cell, and the outputs must read 0 there.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      excise <= 1'b0;
      spiked <= 1'b0;
      replace <= '0;
    end else if (slot_start) begin
      excise <= 1'b0;
      spiked <= 1'b0;
      replace <= '0;
    end else if (decided) begin
      excise <= decision;
      spiked <= spiked_decision;
      replace <= replaced;
    end
  end

  // Take the figures that update the statistics
  // An excised pulse updates them from the reduced spectrum, any other from the full one.
  log_code #(
    .WIDTH (41)
  ) u_total_log (
    .value (decision ? total_reduced : total_full),
    .code  (total_log)
  );

  always_ff @(posedge unit_clk or negedge reset_n) begin
    if (!reset_n) begin
      source_valid <= 1'b0;
    end else begin
      source_valid <= decided;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (decided) begin
      source_level <= (total_log < 16'd4096) ? 16'd0 : total_log - 16'd4096;
      source_spread <= decision ? spread_reduced : spread_full;
    end
  end

  // Form the new statistics word
  // Fill 16 writes the word afresh and fill 17 steps it, so an unwritten word never reaches the step.
  assign level_difference = 17'(source_level) - 17'(stored_level);
  assign spread_difference = 17'(source_spread) - 17'(stored_spread);
  assign level_step = slow_step ? (level_difference >>> 6) : (level_difference >>> 3);
  assign spread_step = slow_step ? (spread_difference >>> 6) : (spread_difference >>> 3);
  assign level_update = 16'(17'(stored_level) + 17'(level_step));
  assign spread_sum = 17'(stored_spread) + 17'(spread_step);
  assign spread_update = (spread_sum < 17'd128) ? 16'd128 : spread_sum[15:0];

  always_ff @(posedge unit_clk) begin
    if (source_valid) begin
      if (seeded) begin
        statistics_word <= {level_update, spread_update};
      end else begin
        statistics_word <= {source_level, (source_spread < 16'd128) ? 16'd128 : source_spread};
      end
    end
  end

endmodule
