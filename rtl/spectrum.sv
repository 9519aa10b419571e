// Window spectrum and reduced spectrum

module spectrum (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         load,
  input  logic [511:0] window_data,
  input  logic [3:0]   newest_slot,
  input  logic         start,
  output logic         issue_done,
  output logic         bin_valid,
  output logic         bin_reduced,
  output logic         bin_first,
  output logic         bin_last,
  output logic [3:0]   bin_index,
  output logic [36:0]  power
);

  // The transform is split into four-point sums over positions n = n2 + 4 n1
  // and bins k = k1 + 4 k2. The split gives the same bits as the direct sum,
  // because the rounded table keeps W^(m + 4) = -j W^m exactly.
  // The window stays in pulse slot order. Slots c, c + 4, c + 8 and c + 12 hold
  // the positions of one n2 in an order rotated by q, which turns the sum by
  // (-j)^(-q k1), and that turn joins the twiddle's own.

  logic [31:0] pulse [16];

  logic       running;
  logic [1:0] group;
  logic [2:0] step;

  logic       issue;
  logic       is_removed;
  logic [1:0] n2;
  logic [3:0] position_slot;
  logic [1:0] rotation;
  logic [3:0] twiddle;
  logic [1:0] turns;

  logic       select_valid;
  logic       select_removed;
  logic       select_first;
  logic       select_mean;
  logic       select_test;
  logic [1:0] select_n2;
  logic [1:0] select_group;
  logic [1:0] select_twiddle;
  logic [1:0] select_turns;
  logic [1:0] select_row;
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
  logic [31:0]        picked;

  logic [31:0]        neighbours;
  logic signed [17:0] removed_pulse_i;
  logic signed [17:0] removed_pulse_q;

  logic               operand_valid;
  logic               operand_removed;
  logic [1:0]         operand_n2;
  logic [1:0]         operand_group;
  logic [1:0]         operand_twiddle;
  logic [1:0]         operand_turns;
  logic signed [17:0] operand_i;
  logic signed [17:0] operand_q;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  logic               product_valid;
  logic               product_removed;
  logic [1:0]         product_n2;
  logic [1:0]         product_group;
  logic [1:0]         product_turns;
  logic signed [31:0] product_ic;
  logic signed [31:0] product_qs;
  logic signed [31:0] product_qc;
  logic signed [31:0] product_is;
  logic signed [32:0] term_re;
  logic signed [32:0] term_im;

  logic signed [32:0] sum_re [4];
  logic signed [32:0] sum_im [4];
  logic [1:0]         sum_turns [4];

  logic signed [32:0] drain_re [5];
  logic signed [32:0] drain_im [5];
  logic [1:0]         drain_turns [5];
  logic [1:0]         next_turns [5];
  logic               next_reduced;
  logic               pick_re_i [5];
  logic               pick_im_i [5];
  logic               pick_re_q [5];
  logic               pick_im_q [5];
  logic               negate_i [5];
  logic               negate_q [5];
  logic [1:0]         drain_group;
  logic               draining;
  logic [2:0]         drain_step;
  logic [1:0]         drain_k2;
  logic               drain_reduced;
  logic [34:0]        row_i [5];
  logic [34:0]        row_q [5];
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
  // A group takes the sums of n2 = 0 to 3, the removed pulse and three idle
  // steps, because its eight bins leave one a cycle.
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
  assign issue = running & (step <= 3'd4);
  assign is_removed = (step == 3'd4);
  assign n2 = step[1:0];

  // Find the slots of n2 and their rotation q
  assign position_slot = newest_slot + 4'd1 + 4'(n2);
  assign rotation = position_slot[3:2];

  // Pick the twiddle m: n2 k1 for a sum, 11 k1 for the removed pulse
  always_comb begin
    if (is_removed) begin
      case (group)
        2'd0: twiddle = 4'd0;
        2'd1: twiddle = 4'd11;
        2'd2: twiddle = 4'd6;
        default: twiddle = 4'd1;
      endcase
      turns = twiddle[3:2];
    end else begin
      twiddle = 4'(n2 * group);
      turns = twiddle[3:2] - 2'(rotation * group);
    end
  end

  // Register the selects of the step and gather its slots
  // Slots c, c + 4, c + 8 and c + 12 of the column c = position_slot mod 4 are
  // the four rows of the sum.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      select_removed <= is_removed;
      select_first <= (step == 3'd0);
      select_mean <= (step == 3'd2);
      select_test <= (step == 3'd3);
      select_n2 <= n2;
      select_group <= group;
      select_twiddle <= twiddle[1:0];
      select_turns <= turns;
      select_row <= rotation + ((step == 3'd0) ? 2'd3 : 2'd2);
      for (int j = 0; j < 4; j++) begin
        logic [1:0] row_turn;
        row_turn = 2'(2'(j) * group);
        gathered[j] <= pulse[{2'(j), position_slot[1:0]}];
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

  // Pick position 12 in step 0, 10 in step 2 and 11 in step 3
  // Each lies in the column of its step, in row q + 3 or q + 2.
  assign picked = gathered[select_row];

  // Form the removed pulse: position 11 less the mean of its neighbours
  always_ff @(posedge clk) begin
    if (select_valid & select_first) begin
      neighbours <= picked;
    end
    if (select_valid & select_mean) begin
      neighbours[31:16] <= 16'((17'(signed'(neighbours[31:16])) + 17'(signed'(picked[31:16]))) >>> 1);
      neighbours[15:0] <= 16'((17'(signed'(neighbours[15:0])) + 17'(signed'(picked[15:0]))) >>> 1);
    end
    if (select_valid & select_test) begin
      removed_pulse_i <= 18'(signed'(picked[31:16])) - 18'(signed'(neighbours[31:16]));
      removed_pulse_q <= 18'(signed'(picked[15:0])) - 18'(signed'(neighbours[15:0]));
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
      operand_removed <= select_removed;
      operand_n2 <= select_n2;
      operand_group <= select_group;
      operand_twiddle <= select_twiddle;
      operand_turns <= select_turns;
      operand_i <= select_removed ? removed_pulse_i : sum_i;
      operand_q <= select_removed ? removed_pulse_q : sum_q;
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
      product_removed <= operand_removed;
      product_n2 <= operand_n2;
      product_group <= operand_group;
      product_turns <= operand_turns;
      product_ic <= 32'(operand_i * cosine);
      product_qs <= 32'(operand_q * sine);
      product_qc <= 32'(operand_q * cosine);
      product_is <= 32'(operand_i * sine);
    end
  end

  // Add the products into the group's sums
  // The removed pulse closes a group: it goes with the four sums into the
  // drain registers, which are read out while the next group is formed.
  assign term_re = 33'(product_ic) + 33'(product_qs);
  assign term_im = 33'(product_qc) - 33'(product_is);

  always_ff @(posedge clk) begin
    if (product_valid) begin
      if (product_removed) begin
        for (int n = 0; n < 4; n++) begin
          drain_re[n] <= sum_re[n];
          drain_im[n] <= sum_im[n];
        end
        drain_re[4] <= term_re;
        drain_im[4] <= term_im;
        drain_group <= product_group;
      end else begin
        sum_re[product_n2] <= term_re;
        sum_im[product_n2] <= term_im;
        sum_turns[product_n2] <= product_turns;
      end
    end
  end

  // Read out a finished group, full and reduced bin for k2 = 0 to 3
  // Sum n2 turns by (-j)^(turns + n2 k2) and the removed pulse by
  // (-j)^(turns + 3 k2). Each row keeps its turn and steps it when k2 moves on.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_step <= '0;
    end else if (product_valid & product_removed) begin
      draining <= 1'b1;
      drain_step <= '0;
    end else if (draining) begin
      draining <= (drain_step != 3'd7);
      drain_step <= drain_step + 3'd1;
    end
  end

  assign drain_k2 = drain_step[2:1];
  assign drain_reduced = drain_step[0];

  // Decode each row's turn a cycle ahead
  // Every decoded bit steers a whole row of 35 bits, so the bin adder starts
  // from registers. The removed pulse is subtracted, and only in a reduced bin.
  always_comb begin
    next_reduced = ~(product_valid & product_removed) & ~drain_step[0];
    for (int n = 0; n < 5; n++) begin
      if (product_valid & product_removed) begin
        next_turns[n] = (n == 4) ? product_turns : sum_turns[n];
      end else if (drain_step[0]) begin
        next_turns[n] = drain_turns[n] + 2'((n == 4) ? 3 : n);
      end else begin
        next_turns[n] = drain_turns[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((product_valid & product_removed) | draining) begin
      for (int n = 0; n < 5; n++) begin
        logic used;
        logic subtract;
        used = (n < 4) | next_reduced;
        subtract = (n == 4);
        drain_turns[n] <= next_turns[n];
        pick_re_i[n] <= used & ~next_turns[n][0];
        pick_im_i[n] <= used & next_turns[n][0];
        pick_re_q[n] <= used & next_turns[n][0];
        pick_im_q[n] <= used & ~next_turns[n][0];
        negate_i[n] <= used & (next_turns[n][1] ^ subtract);
        negate_q[n] <= used & (next_turns[n][1] ^ next_turns[n][0] ^ subtract);
      end
    end
  end

  // Add the turned rows of the bin
  // A negated row is its complement plus one, and the ones are added with the rows.
  always_comb begin
    negated_i = '0;
    negated_q = '0;
    for (int n = 0; n < 5; n++) begin
      row_i[n] = ((35'(drain_re[n]) & {35{pick_re_i[n]}}) | (35'(drain_im[n]) & {35{pick_im_i[n]}}))
               ^ {35{negate_i[n]}};
      row_q[n] = ((35'(drain_re[n]) & {35{pick_re_q[n]}}) | (35'(drain_im[n]) & {35{pick_im_q[n]}}))
               ^ {35{negate_q[n]}};
      negated_i = negated_i + 3'(negate_i[n]);
      negated_q = negated_q + 3'(negate_q[n]);
    end
    bin_i = row_i[0] + row_i[1] + row_i[2] + row_i[3] + row_i[4] + 35'(negated_i);
    bin_q = row_q[0] + row_q[1] + row_q[2] + row_q[3] + row_q[4] + 35'(negated_q);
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

  // Bins leave in group order 0, 4, 8, 12, 1, 5 and so on to 15, full before reduced
  assign bin_first = (bin_index == 4'd0);
  assign bin_last = (bin_index == 4'd15);

endmodule
