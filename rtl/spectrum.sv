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

  logic               issue;
  logic               is_removed;
  logic [1:0]         n2;
  logic [3:0]         position_slot;
  logic [1:0]         rotation;
  logic signed [17:0] term_i [4];
  logic signed [17:0] term_q [4];
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic [31:0]        picked;
  logic [3:0]         twiddle;
  logic [1:0]         turns;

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

  logic               bank_write;
  logic signed [32:0] sum_re [2][4];
  logic signed [32:0] sum_im [2][4];
  logic [1:0]         sum_turns [2][4];
  logic signed [32:0] removed_re [2];
  logic signed [32:0] removed_im [2];
  logic [1:0]         removed_turns [2];
  logic [1:0]         bank_group [2];

  logic               draining;
  logic               drain_bank;
  logic [2:0]         drain_step;
  logic [1:0]         drain_k2;
  logic               drain_reduced;
  logic [1:0]         drain_turns;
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

  // Sum the four slots, turned by (-j)^(j k1)
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic signed [17:0] yi;
      logic signed [17:0] yq;
      yi = 18'(signed'(pulse[{2'(j), position_slot[1:0]}][31:16]));
      yq = 18'(signed'(pulse[{2'(j), position_slot[1:0]}][15:0]));
      case (2'(2'(j) * group))
        2'd0: begin
          term_i[j] = yi;
          term_q[j] = yq;
        end
        2'd1: begin
          term_i[j] = yq;
          term_q[j] = -yi;
        end
        2'd2: begin
          term_i[j] = -yi;
          term_q[j] = -yq;
        end
        default: begin
          term_i[j] = -yq;
          term_q[j] = yi;
        end
      endcase
    end
    sum_i = term_i[0] + term_i[1] + term_i[2] + term_i[3];
    sum_q = term_q[0] + term_q[1] + term_q[2] + term_q[3];
  end

  // Pick position 12 in step 0, 10 in step 2 and 11 in step 3
  assign picked = pulse[{2'(rotation + (step == 3'd0 ? 2'd3 : 2'd2)), position_slot[1:0]}];

  // Form the removed pulse: position 11 less the mean of its neighbours
  always_ff @(posedge clk) begin
    if (running & (step == 3'd0)) begin
      neighbours <= picked;
    end
    if (running & (step == 3'd2)) begin
      neighbours[31:16] <= 16'((17'(signed'(neighbours[31:16])) + 17'(signed'(picked[31:16]))) >>> 1);
      neighbours[15:0] <= 16'((17'(signed'(neighbours[15:0])) + 17'(signed'(picked[15:0]))) >>> 1);
    end
    if (running & (step == 3'd3)) begin
      removed_pulse_i <= 18'(signed'(picked[31:16])) - 18'(signed'(neighbours[31:16]));
      removed_pulse_q <= 18'(signed'(picked[15:0])) - 18'(signed'(neighbours[15:0]));
    end
  end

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

  // Register the operand
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand_removed <= is_removed;
      operand_n2 <= n2;
      operand_group <= group;
      operand_twiddle <= twiddle[1:0];
      operand_turns <= turns;
      operand_i <= is_removed ? removed_pulse_i : sum_i;
      operand_q <= is_removed ? removed_pulse_q : sum_q;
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

  // Multiply by the twiddle into the group's bank
  // Groups alternate between two banks, so that one is read out while the
  // next one is formed.
  assign bank_write = operand_group[0];

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      if (operand_removed) begin
        removed_re[bank_write] <= 33'(operand_i * cosine) + 33'(operand_q * sine);
        removed_im[bank_write] <= 33'(operand_q * cosine) - 33'(operand_i * sine);
        removed_turns[bank_write] <= operand_turns;
        bank_group[bank_write] <= operand_group;
      end else begin
        sum_re[bank_write][operand_n2] <= 33'(operand_i * cosine) + 33'(operand_q * sine);
        sum_im[bank_write][operand_n2] <= 33'(operand_q * cosine) - 33'(operand_i * sine);
        sum_turns[bank_write][operand_n2] <= operand_turns;
      end
    end
  end

  // Read out a finished group, full and reduced bin for k2 = 0 to 3
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_bank <= 1'b0;
      drain_step <= '0;
    end else if (operand_valid & operand_removed) begin
      draining <= 1'b1;
      drain_bank <= bank_write;
      drain_step <= '0;
    end else if (draining) begin
      draining <= (drain_step != 3'd7);
      drain_step <= drain_step + 3'd1;
    end
  end

  assign drain_k2 = drain_step[2:1];
  assign drain_reduced = drain_step[0];

  // Add the turned sums of the bin, less the removed pulse for a reduced bin
  // Sum n2 turns by (-j)^(turns + n2 k2) and the removed pulse by
  // (-j)^(turns + 3 k2). A negated row is its complement plus one, and the
  // ones are added as a last row.
  always_comb begin
    negated_i = '0;
    negated_q = '0;
    for (int n = 0; n < 4; n++) begin
      logic [1:0] bin_turns;
      logic       negate_i;
      logic       negate_q;
      bin_turns = sum_turns[drain_bank][n] + 2'(2'(n) * drain_k2);
      negate_i = bin_turns[1];
      negate_q = bin_turns[1] ^ bin_turns[0];
      row_i[n] = 35'(bin_turns[0] ? sum_im[drain_bank][n] : sum_re[drain_bank][n]) ^ {35{negate_i}};
      row_q[n] = 35'(bin_turns[0] ? sum_re[drain_bank][n] : sum_im[drain_bank][n]) ^ {35{negate_q}};
      negated_i = negated_i + 3'(negate_i);
      negated_q = negated_q + 3'(negate_q);
    end
    drain_turns = removed_turns[drain_bank] + 2'(2'd3 * drain_k2);
    row_i[4] = '0;
    row_q[4] = '0;
    if (drain_reduced) begin
      row_i[4] = 35'(drain_turns[0] ? removed_im[drain_bank] : removed_re[drain_bank]) ^ {35{~drain_turns[1]}};
      row_q[4] = 35'(drain_turns[0] ? removed_re[drain_bank] : removed_im[drain_bank])
               ^ {35{drain_turns[1] == drain_turns[0]}};
      negated_i = negated_i + 3'(!drain_turns[1]);
      negated_q = negated_q + 3'(drain_turns[1] == drain_turns[0]);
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
      amplitude_index <= {drain_k2, bank_group[drain_bank]};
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
