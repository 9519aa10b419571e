// Spectral figures of the full and the reduced spectrum

module spectral_figures (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        second_pass,
  input  logic        bin_valid,
  input  logic        bin_reduced,
  input  logic        bin_first,
  input  logic        bin_last,
  input  logic [3:0]  bin_index,
  input  logic [36:0] power,
  input  logic [16:0] threshold,
  output logic [40:0] total_full,
  output logic [40:0] total_reduced,
  output logic [4:0]  count_full,
  output logic [4:0]  count_reduced,
  output logic [15:0] spread_full,
  output logic [15:0] spread_reduced,
  output logic        figures_valid
);

  // State of each spectrum, 0 full and 1 reduced
  logic [40:0] power_total [2];
  logic [36:0] peak_power [2];
  logic [3:0]  peak_index [2];
  logic [4:0]  band_count [2];
  logic [56:0] division [2];

  logic        take_valid;
  logic        take_second;
  logic        take_reduced;
  logic        take_first;
  logic        take_last;
  logic [3:0]  take_index;
  logic [36:0] take_power;

  logic        side;
  logic        first_pass_bin;
  logic        second_pass_bin;
  logic        peak_update;
  logic [15:0] power_log;

  logic        weight_valid;
  logic        weight_reduced;
  logic        weight_first;
  logic        weight_last;
  logic [3:0]  weight_distance;
  logic [36:0] weight_power;
  logic [42:0] moment_rows [3];
  logic        term_valid;
  logic        term_reduced;
  logic        term_first;
  logic        term_last;
  logic [42:0] moment_term;

  logic [4:0]  divide_steps;

  // Register the bins beside the figures
  // The pass flag goes with each bin, since it turns between the passes.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      take_valid <= 1'b0;
      take_second <= 1'b0;
      take_reduced <= 1'b0;
      take_first <= 1'b0;
      take_last <= 1'b0;
    end else begin
      take_valid <= bin_valid;
      if (bin_valid) begin
        take_second <= second_pass;
        take_reduced <= bin_reduced;
        take_first <= bin_first;
        take_last <= bin_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bin_valid) begin
      take_index <= bin_index;
      take_power <= power;
    end
  end

  assign side = take_reduced;
  assign first_pass_bin = take_valid & ~take_second;
  assign second_pass_bin = take_valid & take_second;

  // Take the first pass figures
  // The peak is the first bin of largest power, the lowest index on a tie,
  // and the band count takes bins whose log code is above the threshold.
  assign peak_update = take_first | (take_power > peak_power[side])
                     | ((take_power == peak_power[side]) & (take_index < peak_index[side]));

  log_code #(
    .WIDTH (37)
  ) u_bin_log (
    .value (take_power),
    .code  (power_log)
  );

  always_ff @(posedge clk) begin
    if (first_pass_bin) begin
      power_total[side] <= (take_first ? 41'd0 : power_total[side]) + 41'(take_power);
      band_count[side] <= (take_first ? 5'd0 : band_count[side]) + 5'({1'b0, power_log} > threshold);
      if (peak_update) begin
        peak_power[side] <= take_power;
        peak_index[side] <= take_index;
      end
    end
  end

  // Find each second pass bin's distance from the peak
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      weight_valid <= 1'b0;
      weight_reduced <= 1'b0;
      weight_first <= 1'b0;
      weight_last <= 1'b0;
    end else begin
      weight_valid <= second_pass_bin;
      if (second_pass_bin) begin
        weight_reduced <= take_reduced;
        weight_first <= take_first;
        weight_last <= take_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_pass_bin) begin
      weight_distance <= take_index - peak_index[side];
      weight_power <= take_power;
    end
  end

  // Weight the second pass bins
  // The weight is the squared circular distance from the peak, one of 0, 1, 4,
  // 9, 16, 25, 36, 49 and 64, so P d^2 takes at most three shifted copies of P.
  always_comb begin
    moment_rows[0] = '0;
    moment_rows[1] = '0;
    moment_rows[2] = '0;
    case (weight_distance)
      4'd0: begin
      end
      4'd1, 4'd15: begin
        moment_rows[0] = 43'(weight_power);
      end
      4'd2, 4'd14: begin
        moment_rows[0] = 43'(weight_power) << 2;
      end
      4'd3, 4'd13: begin
        moment_rows[0] = 43'(weight_power) << 3;
        moment_rows[1] = 43'(weight_power);
      end
      4'd4, 4'd12: begin
        moment_rows[0] = 43'(weight_power) << 4;
      end
      4'd5, 4'd11: begin
        moment_rows[0] = 43'(weight_power) << 4;
        moment_rows[1] = 43'(weight_power) << 3;
        moment_rows[2] = 43'(weight_power);
      end
      4'd6, 4'd10: begin
        moment_rows[0] = 43'(weight_power) << 5;
        moment_rows[1] = 43'(weight_power) << 2;
      end
      4'd7, 4'd9: begin
        moment_rows[0] = 43'(weight_power) << 5;
        moment_rows[1] = 43'(weight_power) << 4;
        moment_rows[2] = 43'(weight_power);
      end
      default: begin
        moment_rows[0] = 43'(weight_power) << 6;
      end
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      term_valid <= 1'b0;
      term_reduced <= 1'b0;
      term_first <= 1'b0;
      term_last <= 1'b0;
    end else begin
      term_valid <= weight_valid;
      term_reduced <= weight_reduced;
      term_first <= weight_first;
      term_last <= weight_last;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_valid) begin
      moment_term <= moment_rows[0] + moment_rows[1] + moment_rows[2];
    end
  end

  // Sum 1024 M2 and divide it by the total
  // Each spectrum has its own divider, one quotient bit a cycle. The quotient
  // always fits 16 bits, because every bin lies within eight bins of a peak
  // that carries power, so the clip to 65535 never acts.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      divide_steps <= '0;
      figures_valid <= 1'b0;
    end else begin
      figures_valid <= (divide_steps == 5'd1);
      if (term_valid & term_reduced & term_last) begin
        divide_steps <= 5'd16;
      end else if (divide_steps != 5'd0) begin
        divide_steps <= divide_steps - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      division[term_reduced] <= {(term_first ? 47'd0 : division[term_reduced][56:10]) + 47'(moment_term), 10'd0};
    end else if (divide_steps != 5'd0) begin
      for (int s = 0; s < 2; s++) begin
        logic [41:0] shifted;
        logic [42:0] trial;
        shifted = {division[s][56:16], division[s][15]};
        trial = {1'b0, shifted} - {2'b0, power_total[s]};
        if (trial[42]) begin
          division[s] <= {shifted[40:0], division[s][14:0], 1'b0};
        end else begin
          division[s] <= {trial[40:0], division[s][14:0], 1'b1};
        end
      end
    end
  end

  // Give zero spread for zero power
  assign total_full = power_total[0];
  assign total_reduced = power_total[1];
  assign count_full = band_count[0];
  assign count_reduced = band_count[1];
  assign spread_full = (power_total[0] == 41'd0) ? 16'd0 : division[0][15:0];
  assign spread_reduced = (power_total[1] == 41'd0) ? 16'd0 : division[1][15:0];

endmodule
