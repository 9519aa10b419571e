// Window spectrum and reduced spectrum

module spectrum (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         load,
  input  logic [511:0] window_data,
  input  logic [3:0]   newest_slot,
  input  logic [16:0]  spike_limit,
  input  logic         start,
  output logic         issue_done,
  output logic         bin_valid,
  output logic         bin_reduced,
  output logic         bin_first,
  output logic         bin_last,
  output logic [3:0]   bin_index,
  output logic [36:0]  power,
  output logic         samples_taken,
  output logic [3:0]   replaced
);

  // The transform is split into four-point sums over positions n = n2 + 4 n1
  // and bins k = k1 + 4 k2. The split gives the same bits as the direct sum,
  // because the rounded table keeps W^(m + 4) = -j W^m exactly.
  // The window stays in pulse slot order. Slots c, c + 4, c + 8 and c + 12 hold
  // the positions of one n2 in an order rotated by q, which turns the sum by
  // (-j)^(-q k1), and that turn joins the twiddle's own.
  // The reduced window differs only in positions 11 to 15, which lie in rows
  // q + 2 (n1 = 2) and q + 3 (n1 = 3), so its sums take the same twiddles.

  logic [31:0] pulse [16];

  logic       running;
  logic [1:0] group;
  logic [2:0] step;

  logic       is_reduced;
  logic [1:0] n2;
  logic [3:0] position_slot;
  logic [1:0] rotation;
  logic [1:0] newer_row;
  logic [1:0] older_row;
  logic [3:0] twiddle;
  logic [1:0] turns;

  logic [31:0] newer_pulse;
  logic [31:0] reduced_test;
  logic [31:0] reduced_previous;
  logic [31:0] reduced_newer;

  logic       select_valid;
  logic       select_reduced;
  logic       select_first;
  logic       select_mean;
  logic [1:0] select_n2;
  logic [1:0] select_group;
  logic [1:0] select_twiddle;
  logic [1:0] select_turns;
  logic [1:0] select_newer_row;
  logic [1:0] select_older_row;
  logic       select_swap [4];
  logic       select_negate_i [4];
  logic       select_negate_q [4];

  logic [31:0]        gathered [4];
  logic [17:0]        term_i [4];
  logic [17:0]        term_q [4];
  logic [2:0]         term_ones_i;
  logic [2:0]         term_ones_q;
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [31:0]        picked_newer;
  logic [31:0]        picked_older;

  logic [31:0]        neighbours;
  logic [31:0]        lower_neighbour;

  logic               sampling;
  logic [2:0]         take_index;
  logic [3:0]         sample_slot;
  logic [31:0]        sampled_pulse;
  logic               sample_valid;
  logic [2:0]         sample_index;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic               square_valid;
  logic [2:0]         square_index;
  logic [30:0]        square_i;
  logic [30:0]        square_q;
  logic               sample_power_valid;
  logic [2:0]         sample_power_index;
  logic [31:0]        sample_power;
  logic [15:0]        sample_log;
  logic [4:0]         flagged;
  logic [2:0]         newer_flags;
  logic               one_newer;

  logic               operand_valid;
  logic               operand_reduced;
  logic [1:0]         operand_n2;
  logic [1:0]         operand_group;
  logic [1:0]         operand_twiddle;
  logic [1:0]         operand_turns;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  logic               product_valid;
  logic               product_reduced;
  logic [1:0]         product_n2;
  logic [1:0]         product_group;
  logic [1:0]         product_turns;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_qc;
  logic signed [31:0] product_is;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;

  logic signed [32:0] sum_re [8];
  logic signed [32:0] sum_im [8];
  logic [1:0]         sum_turns [4];

  logic               drain_begin;
  logic [1:0]         drain_turns [4];
  logic [1:0]         next_turns [4];
  logic [2:0]         next_step;
  logic               row_reduced [4];
  logic               pick_re_i [4];
  logic               pick_im_i [4];
  logic               pick_re_q [4];
  logic               pick_im_q [4];
  logic               negate_i [4];
  logic               negate_q [4];
  logic [1:0]         drain_group;
  logic               draining;
  logic [2:0]         drain_step;
  logic [1:0]         drain_k2;
  logic               drain_reduced;
  logic [34:0]        row_i [4];
  logic [34:0]        row_q [4];
  logic [2:0]         negated_i;
  logic [2:0]         negated_q;
  logic signed [34:0] bin_i;
  logic signed [34:0] bin_q;

  logic               amplitude_valid;
  logic               amplitude_reduced;
  logic [3:0]         amplitude_index;
  logic signed [18:0] amplitude_i;
  logic signed [18:0] amplitude_q;

  // Hold the window
  always_ff @(posedge clk) begin
    if (load) begin
      for (int s = 0; s < 16; s++) begin
        pulse[s] <= window_data[32 * s +: 32];
      end
    end
  end

  // Step through the bin groups k1
  // A group takes the full sums of n2 = 0 to 3 and then the reduced sums, one
  // a cycle, and its eight bins leave one a cycle while the next group is formed.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      group <= '0;
      step <= '0;
    end else if (start) begin
      running <= 1'b1;
      group <= '0;
      step <= '0;
    end else if (running) begin
      step <= step + 3'd1;
      if (step == 3'd7) begin
        group <= group + 2'd1;
        running <= (group != 2'd3);
      end
    end
  end

  assign issue_done = running & (group == 2'd3) & (step == 3'd7);
  assign is_reduced = step[2];
  assign n2 = step[1:0];

  // Find the slots of n2, their rotation q and the rows of n1 = 2 and 3
  assign position_slot = newest_slot + 4'd1 + 4'(n2);
  assign rotation = position_slot[3:2];
  assign newer_row = rotation + 2'd3;
  assign older_row = rotation + 2'd2;

  // Pick the twiddle m = n2 k1
  assign twiddle = 4'(n2 * group);
  assign turns = twiddle[3:2] - 2'(rotation * group);

  // Form the reduced pulses
  // Position 11 takes the mean of 10 and 12, or 10 itself when 12 is replaced.
  // A replaced newer position repeats the reduced pulse before it, which the
  // previous reduced step has just gathered.
  assign newer_pulse = pulse[{newer_row, position_slot[1:0]}];
  assign reduced_test = replaced[0] ? lower_neighbour : neighbours;
  assign reduced_previous = (n2 == 2'd0) ? reduced_test : picked_newer;
  assign reduced_newer = replaced[n2] ? reduced_previous : newer_pulse;

  // Register the selects of the step and gather its slots
  // Slots c, c + 4, c + 8 and c + 12 of the column c = position_slot mod 4 are
  // the four rows of the sum. A reduced step swaps in the reduced pulses.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= running;
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      select_reduced <= is_reduced;
      select_first <= (step == 3'd0);
      select_mean <= (step == 3'd2);
      select_n2 <= n2;
      select_group <= group;
      select_twiddle <= twiddle[1:0];
      select_turns <= turns;
      select_newer_row <= newer_row;
      select_older_row <= older_row;
      for (int j = 0; j < 4; j++) begin
        logic [1:0] row_turn;
        row_turn = 2'(2'(j) * group);
        if (is_reduced & (2'(j) == newer_row)) begin
          gathered[j] <= reduced_newer;
        end else if (is_reduced & (n2 == 2'd3) & (2'(j) == older_row)) begin
          gathered[j] <= reduced_test;
        end else begin
          gathered[j] <= pulse[{2'(j), position_slot[1:0]}];
        end
        select_swap[j] <= row_turn[0];
        select_negate_i[j] <= row_turn[1];
        select_negate_q[j] <= row_turn[1] ^ row_turn[0];
      end
    end
  end

  // Sum the four slots, turned by (-j)^(j k1)
  // A negated term is its complement plus one, and the ones are added with the terms.
  always_comb begin
    term_ones_i = '0;
    term_ones_q = '0;
    for (int j = 0; j < 4; j++) begin
      logic [15:0] yi;
      logic [15:0] yq;
      yi = gathered[j][31:16];
      yq = gathered[j][15:0];
      term_i[j] = 18'(signed'(select_swap[j] ? yq : yi)) ^ {18{select_negate_i[j]}};
      term_q[j] = 18'(signed'(select_swap[j] ? yi : yq)) ^ {18{select_negate_q[j]}};
      term_ones_i = term_ones_i + 3'(select_negate_i[j]);
      term_ones_q = term_ones_q + 3'(select_negate_q[j]);
    end
    sum_i = term_i[0] + term_i[1] + term_i[2] + term_i[3] + 18'(term_ones_i);
    sum_q = term_q[0] + term_q[1] + term_q[2] + term_q[3] + 18'(term_ones_q);
  end

  // Pick the rows of n1 = 3 (positions 12 to 15) and n1 = 2 (8 to 11)
  assign picked_newer = gathered[select_newer_row];
  assign picked_older = gathered[select_older_row];

  // Keep position 12 from step 0, then position 10 and the mean from step 2
  always_ff @(posedge clk) begin
    if (select_valid & select_first) begin
      neighbours <= picked_newer;
    end
    if (select_valid & select_mean) begin
      lower_neighbour <= picked_older;
      neighbours[31:16] <= 16'((17'(signed'(neighbours[31:16])) + 17'(signed'(picked_older[31:16]))) >>> 1);
      neighbours[15:0] <= 16'((17'(signed'(neighbours[15:0])) + 17'(signed'(picked_older[15:0]))) >>> 1);
    end
  end

  // Test positions 11 to 15 against the spike limit
  // The positions enter the sample pipeline one a cycle from the cycle after
  // the load, and the first pass starts with position 15. Every replacement
  // bit needs all four newer flags, so the bits are formed once the last flag
  // is stored, in the first group's step 3, just before its reduced step 0.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sampling <= 1'b0;
      take_index <= '0;
      sample_valid <= 1'b0;
      square_valid <= 1'b0;
      sample_power_valid <= 1'b0;
    end else begin
      if (load) begin
        sampling <= 1'b1;
        take_index <= '0;
      end else if (sampling) begin
        sampling <= (take_index != 3'd4);
        take_index <= take_index + 3'd1;
      end
      sample_valid <= sampling;
      square_valid <= sample_valid;
      sample_power_valid <= square_valid;
    end
  end

  assign samples_taken = sampling & (take_index == 3'd4);

  // Check that the replacement bits are formed before the first reduced step reads them
  assert property (@(posedge clk) disable iff (!reset_n)
    sample_power_valid & (sample_power_index == 3'd4) |-> running & (group == 2'd0) & (step == 3'd2));

  // Pick position 11 + take_index (slot newest + 12 + take_index)
  assign sample_slot = newest_slot + 4'd12 + 4'(take_index);
  assign sampled_pulse = pulse[sample_slot];

  always_ff @(posedge clk) begin
    if (sampling) begin
      sample_index <= take_index;
      sample_i <= sampled_pulse[31:16];
      sample_q <= sampled_pulse[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      square_index <= sample_index;
      square_i <= 31'(sample_i * sample_i);
      square_q <= 31'(sample_q * sample_q);
    end
  end

  always_ff @(posedge clk) begin
    if (square_valid) begin
      sample_power_index <= square_index;
      sample_power <= 32'(square_i) + 32'(square_q);
    end
  end

  log_code #(
    .WIDTH (32)
  ) u_sample_log (
    .value (sample_power),
    .code  (sample_log)
  );

  // Flag each position above the limit
  always_ff @(posedge clk) begin
    if (sample_power_valid) begin
      flagged[sample_power_index] <= ({1'b0, sample_log} > spike_limit);
    end
  end

  // Replace a flagged newer position only beside a flagged test pulse and no other newer flag
  // A lasting rise flags every newer position, and replacing them all would excise it.
  assign newer_flags = 3'(flagged[1]) + 3'(flagged[2]) + 3'(flagged[3]) + 3'(flagged[4]);
  assign one_newer = (newer_flags == 3'd1);

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      replaced[n] <= flagged[0] & flagged[n + 1] & one_newer;
    end
  end

  // Register the operand
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (select_valid) begin
      operand_reduced <= select_reduced;
      operand_n2 <= select_n2;
      operand_group <= select_group;
      operand_twiddle <= select_twiddle;
      operand_turns <= select_turns;
      operand_i <= sum_i;
      operand_q <= sum_q;
    end
  end

  // Look up W^(m mod 4); the rest of m is a turn by (-j)^(m / 4)
  always_comb begin
    case (operand_twiddle)
      2'd0: begin
        cosine = 16'sd16384;
        sine = 16'sd0;
      end
      2'd1: begin
        cosine = 16'sd15137;
        sine = 16'sd6270;
      end
      2'd2: begin
        cosine = 16'sd11585;
        sine = 16'sd11585;
      end
      default: begin
        cosine = 16'sd6270;
        sine = 16'sd15137;
      end
    endcase
  end

  // Multiply by the twiddle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      product_reduced <= operand_reduced;
      product_n2 <= operand_n2;
      product_group <= operand_group;
      product_turns <= operand_turns;
      product_ic <= 32'(operand_i * cosine);
      product_qs <= 32'(operand_q * sine);
      product_qc <= 32'(operand_q * cosine);
      product_is <= 32'(operand_i * sine);
    end
  end

  // Keep the products of the group, full in rows 0 to 3 and reduced in 4 to 7
  // The bins read them in place. A full row is read in the four cycles after
  // the group's reduced step 0, and a reduced row in the four after that, each
  // before the next group overwrites it.
  assign term_re = 33'(product_ic) + 33'(product_qs);
  assign term_im = 33'(product_qc) - 33'(product_is);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      sum_re[{product_reduced, product_n2}] <= term_re;
      sum_im[{product_reduced, product_n2}] <= term_im;
      if (!product_reduced) begin
        sum_turns[product_n2] <= product_turns;
      end
    end
  end

  // Read out a group, full bins for k2 = 0 to 3 and then reduced bins
  // Row n2 turns by (-j)^(turns + n2 k2). Each row keeps its turn and steps it
  // every bin, so it comes back to the start for the reduced bins.
  assign drain_begin = product_valid & product_reduced & (product_n2 == 2'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_step <= '0;
    end else if (drain_begin) begin
      draining <= 1'b1;
      drain_step <= '0;
    end else if (draining) begin
      draining <= (drain_step != 3'd7);
      drain_step <= drain_step + 3'd1;
    end
  end

  assign drain_k2 = drain_step[1:0];
  assign drain_reduced = drain_step[2];

  // Decode each row's turn a cycle ahead
  // Every decoded bit steers a whole row of 35 bits, so the bin adder starts
  // from registers.
  always_comb begin
    next_step = drain_begin ? 3'd0 : drain_step + 3'd1;
    for (int n = 0; n < 4; n++) begin
      next_turns[n] = drain_begin ? sum_turns[n] : drain_turns[n] + 2'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_begin | draining) begin
      if (drain_begin) begin
        drain_group <= product_group;
      end
      for (int n = 0; n < 4; n++) begin
        drain_turns[n] <= next_turns[n];
        row_reduced[n] <= next_step[2];
        pick_re_i[n] <= ~next_turns[n][0];
        pick_im_i[n] <= next_turns[n][0];
        pick_re_q[n] <= next_turns[n][0];
        pick_im_q[n] <= ~next_turns[n][0];
        negate_i[n] <= next_turns[n][1];
        negate_q[n] <= next_turns[n][1] ^ next_turns[n][0];
      end
    end
  end

  // Add the turned rows of the bin
  // A negated row is its complement plus one, and the ones are added with the rows.
  always_comb begin
    negated_i = '0;
    negated_q = '0;
    for (int n = 0; n < 4; n++) begin
      logic signed [32:0] row_re;
      logic signed [32:0] row_im;
      row_re = row_reduced[n] ? sum_re[4 + n] : sum_re[n];
      row_im = row_reduced[n] ? sum_im[4 + n] : sum_im[n];
      row_i[n] = ((35'(row_re) & {35{pick_re_i[n]}}) | (35'(row_im) & {35{pick_im_i[n]}}))
               ^ {35{negate_i[n]}};
      row_q[n] = ((35'(row_re) & {35{pick_re_q[n]}}) | (35'(row_im) & {35{pick_im_q[n]}}))
               ^ {35{negate_q[n]}};
      negated_i = negated_i + 3'(negate_i[n]);
      negated_q = negated_q + 3'(negate_q[n]);
    end
    bin_i = row_i[0] + row_i[1] + row_i[2] + row_i[3] + 35'(negated_i);
    bin_q = row_q[0] + row_q[1] + row_q[2] + row_q[3] + 35'(negated_q);
  end

  // Take the amplitudes A = X >>> 16
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      amplitude_valid <= 1'b0;
    end else begin
      amplitude_valid <= draining;
    end
  end

  always_ff @(posedge clk) begin
    if (draining) begin
      amplitude_reduced <= drain_reduced;
      amplitude_index <= {drain_k2, drain_group};
      amplitude_i <= bin_i[34:16];
      amplitude_q <= bin_q[34:16];
    end
  end

  // Square and add the amplitudes
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= amplitude_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (amplitude_valid) begin
      bin_reduced <= amplitude_reduced;
      bin_index <= amplitude_index;
      power <= 37'(amplitude_i * amplitude_i) + 37'(amplitude_q * amplitude_q);
    end
  end

  // Group k1 sends bins k1, k1 + 4, k1 + 8 and k1 + 12, full and then reduced
  assign bin_first = (bin_index == 4'd0);
  assign bin_last = (bin_index == 4'd15);

endmodule
