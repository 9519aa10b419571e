// AR interpolator

module ar_interpolator
  import sea_spike_pkg::*;
#(
  parameter int unsigned AR_LANES = 6,
  parameter int unsigned SLOT_CYCLES = 160
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         slot_start,
  input  logic         stage_valid,
  input  logic [8:0]   stage_cell,
  input  context_t     stage_context,
  input  logic         stage_excise,
  input  logic         window_valid,
  input  logic [511:0] window_data,
  output logic         writeback_request,
  output logic [8:0]   writeback_cell,
  output logic [3:0]   writeback_slot,
  output logic [31:0]  writeback_data,
  input  logic         writeback_grant
);

  // Positions n of stage m whose span n - m to n leaves out the test pulse
  function automatic logic [15:0] sum_set(input int stage);
    logic [15:0] set;
    set = '0;
    for (int n = 0; n < 16; n++) begin
      if (n >= stage && !(n - stage <= int'(TEST_POSITION) && n >= int'(TEST_POSITION))) begin
        set[n] = 1'b1;
      end
    end
    return set;
  endfunction

  // Issue groups hold positions group * AR_LANES + lane
  // A phase runs up to the group of position 15, or of position 10 where the
  // sets end there. A group takes three cycles of sums or two of updates.
  localparam int unsigned LAST_GROUP_LONG = 15 / AR_LANES;
  localparam int unsigned LAST_GROUP_SHORT = 10 / AR_LANES;

  // Pairs that hold errors: those of the first sums
  localparam logic [15:0] STORED = sum_set(1);

  // Cycle of the write-back request, counted from the slot start
  // The sums start in cycle 4. A stage sums, drains for three cycles while
  // the divider loads, divides for nine, updates its errors and spends two
  // cycles on the Levinson step; the last stage then drains, predicts,
  // drains and finishes in eight cycles.
  localparam int unsigned SUM_CYCLES_LONG = 3 * (LAST_GROUP_LONG + 1);
  localparam int unsigned SUM_CYCLES_SHORT = 3 * (LAST_GROUP_SHORT + 1);
  localparam int unsigned UPDATE_CYCLES_LONG = 2 * (LAST_GROUP_LONG + 1);
  localparam int unsigned UPDATE_CYCLES_SHORT = 2 * (LAST_GROUP_SHORT + 1);
  localparam int unsigned DIVIDE_CYCLES = 12;
  localparam int unsigned EARLY_STAGE_CYCLES = SUM_CYCLES_LONG + DIVIDE_CYCLES + UPDATE_CYCLES_LONG + 2;
  localparam int unsigned THIRD_STAGE_CYCLES = SUM_CYCLES_LONG + DIVIDE_CYCLES + UPDATE_CYCLES_SHORT + 2;
  localparam int unsigned LAST_STAGE_CYCLES = SUM_CYCLES_SHORT + DIVIDE_CYCLES + 8;
  localparam int unsigned REQUEST_CYCLE = 4 + 2 * EARLY_STAGE_CYCLES + THIRD_STAGE_CYCLES + LAST_STAGE_CYCLES;

  typedef enum logic [3:0] {
    IDLE,
    SUM,
    SUM_DRAIN,
    DIVIDE,
    UPDATE,
    LEVINSON,
    LEVINSON_DRAIN,
    PREDICT,
    PREDICT_DRAIN,
    FINISH,
    REQUEST
  } phase_t;

  // Operations: what a lane forms from x, y, the addend z and the
  // coefficient k, with s the window samples
  //   NUMERATOR          x conj(y)               x = f[n], y = b[n-1]
  //   DENOMINATOR_REAL   xr^2 + xi^2             x = y = (fr[n], br[n-1])
  //   DENOMINATOR_IMAG   xr^2 + xi^2             x = y = (fi[n], bi[n-1])
  //   FORWARD            z + (x y >>> 14)        x = k, y = b[n-1], z = f[n]
  //   BACKWARD           z + (conj(x) y >>> 14)  x = k, y = f[n], z = b[n-1]
  //   LEVINSON           z + (x conj(y) >>> 14)  x = k, y = a[m-i], z = a[i]
  //   PREDICT_FORWARD    x conj(y)               x = a[i], y = conj(s[11-i])
  //   PREDICT_BACKWARD   x conj(y)               x = s[11+i], y = a[i]
  typedef enum logic [3:0] {
    OP_NONE,
    OP_NUMERATOR,
    OP_DENOMINATOR_REAL,
    OP_DENOMINATOR_IMAG,
    OP_FORWARD,
    OP_BACKWARD,
    OP_LEVINSON,
    OP_PREDICT_FORWARD,
    OP_PREDICT_BACKWARD
  } operation_t;

  logic                gated_clk;
  logic                busy;
  logic                load;

  phase_t              phase;
  logic [1:0]          group;
  logic [1:0]          part;
  logic [1:0]          count;
  logic [2:0]          stage;
  logic [1:0]          sum_last_group;
  logic [1:0]          update_last_group;
  logic [15:0]         sum_mask;
  logic [15:0]         update_mask;

  operation_t          issue_op;
  logic [AR_LANES-1:0] issue_active;
  operation_t          multiply_op;
  logic [1:0]          multiply_group;
  logic [AR_LANES-1:0] multiply_active;
  operation_t          combine_op;
  logic [1:0]          combine_group;
  logic [AR_LANES-1:0] combine_active;

  logic [3:0]          rotation;
  logic [511:0]        rotated [5];
  logic signed [15:0]  sample_real [16];
  logic signed [15:0]  sample_imag [16];

  logic signed [20:0]  forward_real [16];
  logic signed [20:0]  forward_imag [16];
  logic signed [20:0]  backward_real [16];
  logic signed [20:0]  backward_imag [16];
  logic signed [15:0]  past_real [4];
  logic signed [15:0]  past_imag [4];
  logic signed [15:0]  future_real [2:3];
  logic signed [15:0]  future_imag [2:3];
  logic signed [19:0]  predictor_real [1:4];
  logic signed [19:0]  predictor_imag [1:4];
  logic signed [15:0]  reflection_real;
  logic signed [15:0]  reflection_imag;

  logic signed [20:0]  lane_x_real [AR_LANES];
  logic signed [20:0]  lane_x_imag [AR_LANES];
  logic signed [20:0]  lane_y_real [AR_LANES];
  logic signed [20:0]  lane_y_imag [AR_LANES];
  logic signed [20:0]  lane_addend_real [AR_LANES];
  logic signed [20:0]  lane_addend_imag [AR_LANES];
  logic signed [42:0]  lane_sum_real [AR_LANES];
  logic signed [42:0]  lane_sum_imag [AR_LANES];
  logic signed [20:0]  lane_result_real [AR_LANES];
  logic signed [20:0]  lane_result_imag [AR_LANES];

  logic [45:0]         tree_real;
  logic [45:0]         tree_imag;
  logic [45:0]         total_real;
  logic signed [45:0]  numerator_real;
  logic signed [45:0]  numerator_imag;
  logic [45:0]         denominator;

  logic                divider_start;
  logic                divider_last;
  logic signed [15:0]  divider_real;
  logic signed [15:0]  divider_imag;

  logic signed [46:0]  negated_real;
  logic signed [46:0]  negated_imag;
  logic [15:0]         refill_real;
  logic [15:0]         refill_imag;

  // Fit the schedule into the slot
  if (REQUEST_CYCLE > SLOT_CYCLES - 3) begin : g_schedule_check
    $error("write-back request at cycle %0d misses the slot of %0d cycles", REQUEST_CYCLE, SLOT_CYCLES);
  end

  // Stop the unit when it has no cell
  assign busy = (phase != IDLE);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (stage_valid | busy),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Check that each cell ends within its slot
  assert property (@(posedge clk) disable iff (!reset_n) slot_start |-> !busy);

  assign load = (phase == IDLE) && stage_valid && window_valid;

  // Rotate the window to position order
  // Rotate in four levels of 2:1 selects instead of picking each position
  // with window_sample(), which would build sixteen 16:1 selects.
  assign rotation = stage_context.newest_slot + 4'd1;
  assign rotated[0] = window_data;

  for (genvar level = 0; level < 4; level++) begin : g_rotate
    localparam int unsigned SHIFT = 32 << level;
    assign rotated[level + 1] = rotation[level]
                              ? {rotated[level][SHIFT-1:0], rotated[level][511:SHIFT]}
                              : rotated[level];
  end

  for (genvar n = 0; n < 16; n++) begin : g_sample
    assign sample_real[n] = rotated[4][32*n+16 +: 16];
    assign sample_imag[n] = rotated[4][32*n +: 16];
  end

  // Sequence the phases of the fit
  assign sum_last_group = (stage == 3'd4) ? 2'(LAST_GROUP_SHORT) : 2'(LAST_GROUP_LONG);
  assign update_last_group = (stage == 3'd3) ? 2'(LAST_GROUP_SHORT) : 2'(LAST_GROUP_LONG);
  assign divider_start = (phase == SUM_DRAIN) && (count == 2'd2);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= IDLE;
      group <= '0;
      part <= '0;
      count <= '0;
      stage <= 3'd1;
      writeback_request <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          if (load) begin
            phase <= SUM;
            group <= '0;
            part <= '0;
            stage <= 3'd1;
          end
        end
        SUM: begin
          if (part != 2'd2) begin
            part <= part + 2'd1;
          end else if (group != sum_last_group) begin
            part <= '0;
            group <= group + 2'd1;
          end else begin
            phase <= SUM_DRAIN;
            part <= '0;
            group <= '0;
            count <= '0;
          end
        end
        SUM_DRAIN: begin
          if (count == 2'd2) begin
            phase <= DIVIDE;
          end
          count <= count + 2'd1;
        end
        DIVIDE: begin
          if (divider_last) begin
            phase <= (stage == 3'd4) ? LEVINSON : UPDATE;
          end
        end
        UPDATE: begin
          if (part != 2'd1) begin
            part <= part + 2'd1;
          end else if (group != update_last_group) begin
            part <= '0;
            group <= group + 2'd1;
          end else begin
            phase <= LEVINSON;
            part <= '0;
            group <= '0;
          end
        end
        LEVINSON: begin
          phase <= LEVINSON_DRAIN;
          count <= '0;
        end
        LEVINSON_DRAIN: begin
          if (stage != 3'd4) begin
            phase <= SUM;
            stage <= stage + 3'd1;
          end else if (count == 2'd1) begin
            phase <= PREDICT;
          end
          count <= count + 2'd1;
        end
        PREDICT: begin
          if (part == 2'd1) begin
            phase <= PREDICT_DRAIN;
            part <= '0;
            count <= '0;
          end else begin
            part <= part + 2'd1;
          end
        end
        PREDICT_DRAIN: begin
          if (count == 2'd1) begin
            phase <= FINISH;
          end
          count <= count + 2'd1;
        end
        FINISH: begin
          phase <= stage_excise ? REQUEST : IDLE;
          writeback_request <= stage_excise;
        end
        REQUEST: begin
          if (writeback_grant) begin
            phase <= IDLE;
            writeback_request <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Decode the operation and the lanes that take part
  always_comb begin
    case (phase)
      SUM: begin
        case (part)
          2'd0: issue_op = OP_NUMERATOR;
          2'd1: issue_op = OP_DENOMINATOR_REAL;
          default: issue_op = OP_DENOMINATOR_IMAG;
        endcase
      end
      UPDATE: issue_op = part[0] ? OP_BACKWARD : OP_FORWARD;
      LEVINSON: issue_op = OP_LEVINSON;
      PREDICT: issue_op = part[0] ? OP_PREDICT_BACKWARD : OP_PREDICT_FORWARD;
      default: issue_op = OP_NONE;
    endcase
  end

  assign sum_mask = sum_set(int'(stage));
  assign update_mask = sum_set(int'(stage) + 1);

  for (genvar lane = 0; lane < AR_LANES; lane++) begin : g_active
    logic [4:0] position;

    assign position = 5'(group) * 5'(AR_LANES) + 5'(lane);

    // Backward errors of pair n serve pair n + 1 of the next stage
    always_comb begin
      case (issue_op)
        OP_NUMERATOR, OP_DENOMINATOR_REAL, OP_DENOMINATOR_IMAG: begin
          issue_active[lane] = !position[4] && sum_mask[position[3:0]];
        end
        OP_FORWARD: begin
          issue_active[lane] = !position[4] && update_mask[position[3:0]];
        end
        OP_BACKWARD: begin
          issue_active[lane] = (position < 5'd15) && update_mask[position[3:0] + 4'd1];
        end
        OP_LEVINSON: begin
          issue_active[lane] = (lane + 1 < int'(stage));
        end
        OP_PREDICT_FORWARD, OP_PREDICT_BACKWARD: begin
          issue_active[lane] = (lane < 4);
        end
        default: begin
          issue_active[lane] = 1'b0;
        end
      endcase
    end
  end

  // Carry the operation down the lane pipeline
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      multiply_op <= OP_NONE;
      multiply_group <= '0;
      multiply_active <= '0;
      combine_op <= OP_NONE;
      combine_group <= '0;
      combine_active <= '0;
    end else begin
      multiply_op <= issue_op;
      multiply_group <= group;
      multiply_active <= issue_active;
      combine_op <= multiply_op;
      combine_group <= multiply_group;
      combine_active <= multiply_active;
    end
  end

  // Select the lane operands
  for (genvar lane = 0; lane < AR_LANES; lane++) begin : g_operand
    logic signed [20:0] stored_forward_real [4];
    logic signed [20:0] stored_forward_imag [4];
    logic signed [20:0] stored_backward_real [4];
    logic signed [20:0] stored_backward_imag [4];
    logic signed [20:0] pair_forward_real;
    logic signed [20:0] pair_forward_imag;
    logic signed [20:0] pair_backward_real;
    logic signed [20:0] pair_backward_imag;
    logic signed [20:0] special_x_real;
    logic signed [20:0] special_x_imag;
    logic signed [20:0] special_y_real;
    logic signed [20:0] special_y_imag;
    logic signed [20:0] special_addend_real;
    logic signed [20:0] special_addend_imag;

    // Pick the pair of the issue group
    for (genvar g = 0; g < 4; g++) begin : g_group
      localparam int unsigned POSITION = g * AR_LANES + lane;
      if (POSITION < 16) begin : g_position
        if (STORED[POSITION % 16]) begin : g_stored
          assign stored_forward_real[g] = forward_real[POSITION];
          assign stored_forward_imag[g] = forward_imag[POSITION];
          assign stored_backward_real[g] = backward_real[POSITION];
          assign stored_backward_imag[g] = backward_imag[POSITION];
        end else begin : g_unused
          assign stored_forward_real[g] = '0;
          assign stored_forward_imag[g] = '0;
          assign stored_backward_real[g] = '0;
          assign stored_backward_imag[g] = '0;
        end
      end else begin : g_outside
        assign stored_forward_real[g] = '0;
        assign stored_forward_imag[g] = '0;
        assign stored_backward_real[g] = '0;
        assign stored_backward_imag[g] = '0;
      end
    end

    assign pair_forward_real = stored_forward_real[group];
    assign pair_forward_imag = stored_forward_imag[group];
    assign pair_backward_real = stored_backward_real[group];
    assign pair_backward_imag = stored_backward_imag[group];

    // Pick the coefficients and samples of the first four lanes
    // Lane i - 1 forms term i of the Levinson step and of both predictions.
    if (lane < 4) begin : g_special
      logic signed [20:0] future_x_real;
      logic signed [20:0] future_x_imag;

      // Positions 12 and 13 stay in backward[13] and forward[13]
      if (lane == 0) begin : g_position_12
        assign future_x_real = backward_real[13];
        assign future_x_imag = backward_imag[13];
      end else if (lane == 1) begin : g_position_13
        assign future_x_real = forward_real[13];
        assign future_x_imag = forward_imag[13];
      end else begin : g_position_kept
        assign future_x_real = 21'(future_real[lane]);
        assign future_x_imag = 21'(future_imag[lane]);
      end

      always_comb begin
        special_x_real = 21'(predictor_real[lane + 1]);
        special_x_imag = 21'(predictor_imag[lane + 1]);
        special_y_real = 21'(predictor_real[lane + 1]);
        special_y_imag = 21'(predictor_imag[lane + 1]);
        case (issue_op)
          OP_LEVINSON: begin
            special_x_real = 21'(reflection_real);
            special_x_imag = 21'(reflection_imag);
            if (int'(stage) - lane == 3) begin
              special_y_real = 21'(predictor_real[2]);
              special_y_imag = 21'(predictor_imag[2]);
            end else if (int'(stage) - lane == 4) begin
              special_y_real = 21'(predictor_real[3]);
              special_y_imag = 21'(predictor_imag[3]);
            end else begin
              special_y_real = 21'(predictor_real[1]);
              special_y_imag = 21'(predictor_imag[1]);
            end
          end
          OP_PREDICT_FORWARD: begin
            special_y_real = 21'(past_real[lane]);
            special_y_imag = -21'(past_imag[lane]);
          end
          OP_PREDICT_BACKWARD: begin
            special_x_real = future_x_real;
            special_x_imag = future_x_imag;
          end
          default: begin
          end
        endcase
      end

      assign special_addend_real = 21'(predictor_real[lane + 1]);
      assign special_addend_imag = 21'(predictor_imag[lane + 1]);
    end else begin : g_plain
      assign special_x_real = '0;
      assign special_x_imag = '0;
      assign special_y_real = '0;
      assign special_y_imag = '0;
      assign special_addend_real = '0;
      assign special_addend_imag = '0;
    end

    always_comb begin
      lane_addend_real[lane] = '0;
      lane_addend_imag[lane] = '0;
      case (issue_op)
        OP_NUMERATOR: begin
          lane_x_real[lane] = pair_forward_real;
          lane_x_imag[lane] = pair_forward_imag;
          lane_y_real[lane] = pair_backward_real;
          lane_y_imag[lane] = pair_backward_imag;
        end
        OP_DENOMINATOR_REAL: begin
          lane_x_real[lane] = pair_forward_real;
          lane_x_imag[lane] = pair_backward_real;
          lane_y_real[lane] = pair_forward_real;
          lane_y_imag[lane] = pair_backward_real;
        end
        OP_DENOMINATOR_IMAG: begin
          lane_x_real[lane] = pair_forward_imag;
          lane_x_imag[lane] = pair_backward_imag;
          lane_y_real[lane] = pair_forward_imag;
          lane_y_imag[lane] = pair_backward_imag;
        end
        OP_FORWARD: begin
          lane_x_real[lane] = 21'(reflection_real);
          lane_x_imag[lane] = 21'(reflection_imag);
          lane_y_real[lane] = pair_backward_real;
          lane_y_imag[lane] = pair_backward_imag;
          lane_addend_real[lane] = pair_forward_real;
          lane_addend_imag[lane] = pair_forward_imag;
        end
        OP_BACKWARD: begin
          lane_x_real[lane] = 21'(reflection_real);
          lane_x_imag[lane] = 21'(reflection_imag);
          lane_y_real[lane] = pair_forward_real;
          lane_y_imag[lane] = pair_forward_imag;
          lane_addend_real[lane] = pair_backward_real;
          lane_addend_imag[lane] = pair_backward_imag;
        end
        default: begin
          lane_x_real[lane] = special_x_real;
          lane_x_imag[lane] = special_x_imag;
          lane_y_real[lane] = special_y_real;
          lane_y_imag[lane] = special_y_imag;
          if (issue_op == OP_LEVINSON) begin
            lane_addend_real[lane] = special_addend_real;
            lane_addend_imag[lane] = special_addend_imag;
          end
        end
      endcase
      if (!issue_active[lane]) begin
        lane_x_real[lane] = '0;
        lane_x_imag[lane] = '0;
        lane_y_real[lane] = '0;
        lane_y_imag[lane] = '0;
        lane_addend_real[lane] = '0;
        lane_addend_imag[lane] = '0;
      end
    end
  end

  // Multiplier lanes
  for (genvar lane = 0; lane < AR_LANES; lane++) begin : g_lane
    complex_lane u_lane (
      .clk             (gated_clk),
      .x_real          (lane_x_real[lane]),
      .x_imag          (lane_x_imag[lane]),
      .y_real          (lane_y_real[lane]),
      .y_imag          (lane_y_imag[lane]),
      .addend_real     (lane_addend_real[lane]),
      .addend_imag     (lane_addend_imag[lane]),
      .subtract_second (issue_op == OP_FORWARD),
      .negate_third    (issue_op == OP_NUMERATOR
                        || issue_op == OP_LEVINSON
                        || issue_op == OP_PREDICT_FORWARD
                        || issue_op == OP_PREDICT_BACKWARD),
      .negate_fourth   (issue_op == OP_BACKWARD),
      .sum_real        (lane_sum_real[lane]),
      .sum_imag        (lane_sum_imag[lane]),
      .result_real     (lane_result_real[lane]),
      .result_imag     (lane_result_imag[lane])
    );
  end

  // Load the window and write back the updated errors
  // Forward error f[n] and backward error b[n-1] of pair n sit at index n,
  // and each update overwrites its own inputs. Groups issue in order, the
  // forward update of a pair before its backward one, so pair n + 1 has read
  // backward[n + 1] by the cycle in which the update of pair n writes it.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int n = 1; n < 16; n++) begin
        if (STORED[n]) begin
          forward_real[n] <= 21'(sample_real[n]);
          forward_imag[n] <= 21'(sample_imag[n]);
          backward_real[n] <= 21'(sample_real[n - 1]);
          backward_imag[n] <= 21'(sample_imag[n - 1]);
        end
      end
    end else begin
      for (int n = 1; n < 16; n++) begin
        if (STORED[n]
            && combine_op == OP_FORWARD
            && int'(combine_group) == n / int'(AR_LANES)
            && combine_active[n % AR_LANES]) begin
          forward_real[n] <= lane_result_real[n % AR_LANES];
          forward_imag[n] <= lane_result_imag[n % AR_LANES];
        end
        if (STORED[n]
            && combine_op == OP_BACKWARD
            && int'(combine_group) == (n - 1) / int'(AR_LANES)
            && combine_active[(n - 1) % AR_LANES]) begin
          backward_real[n] <= lane_result_real[(n - 1) % AR_LANES];
          backward_imag[n] <= lane_result_imag[(n - 1) % AR_LANES];
        end
      end
    end
  end

  // Keep the samples that the prediction reads
  // Positions 12 and 13 stay in backward[13] and forward[13], which no
  // update writes.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        past_real[i] <= sample_real[10 - i];
        past_imag[i] <= sample_imag[10 - i];
      end
      for (int i = 2; i < 4; i++) begin
        future_real[i] <= sample_real[12 + i];
        future_imag[i] <= sample_imag[12 + i];
      end
    end
  end

  // Sum the lanes
  always_comb begin
    tree_real = '0;
    tree_imag = '0;
    for (int lane = 0; lane < int'(AR_LANES); lane++) begin
      tree_real = tree_real + 46'(lane_sum_real[lane]);
      tree_imag = tree_imag + 46'(lane_sum_imag[lane]);
    end
  end

  // Accumulate the sums of a stage or the prediction
  // One adder serves the real part of the numerator and the denominator.
  assign total_real = ((combine_op == OP_DENOMINATOR_REAL || combine_op == OP_DENOMINATOR_IMAG)
                       ? denominator
                       : numerator_real)
                    + tree_real;

  always_ff @(posedge gated_clk) begin
    if (load || divider_start) begin
      numerator_real <= '0;
      numerator_imag <= '0;
      denominator <= '0;
    end else begin
      case (combine_op)
        OP_NUMERATOR, OP_PREDICT_FORWARD, OP_PREDICT_BACKWARD: begin
          numerator_real <= total_real;
          numerator_imag <= numerator_imag + tree_imag;
        end
        OP_DENOMINATOR_REAL, OP_DENOMINATOR_IMAG: begin
          denominator <= total_real;
        end
        default: begin
        end
      endcase
    end
  end

  // Divide for the reflection coefficient
  burg_divider u_divider (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .start            (divider_start),
    .numerator_real   (numerator_real),
    .numerator_imag   (numerator_imag),
    .denominator      (denominator),
    .last             (divider_last),
    .coefficient_real (divider_real),
    .coefficient_imag (divider_imag)
  );

  // Keep the coefficient and update the predictor
  always_ff @(posedge gated_clk) begin
    if (divider_last) begin
      reflection_real <= divider_real;
      reflection_imag <= divider_imag;
      predictor_real[stage] <= 20'(divider_real);
      predictor_imag[stage] <= 20'(divider_imag);
    end
    for (int lane = 0; lane < 3; lane++) begin
      if (combine_op == OP_LEVINSON && combine_active[lane]) begin
        predictor_real[lane + 1] <= lane_result_real[lane][19:0];
        predictor_imag[lane + 1] <= lane_result_imag[lane][19:0];
      end
    end
  end

  // Negate, shift by 15 and saturate the prediction
  assign negated_real = -47'(numerator_real);
  assign negated_imag = -47'(numerator_imag);

  function automatic logic [15:0] saturate(input logic signed [46:0] value);
    logic signed [46:0] shifted;
    shifted = value >>> 15;
    if (shifted > 47'sd32767) begin
      return 16'h7fff;
    end
    if (shifted < -47'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  assign refill_real = saturate(negated_real);
  assign refill_imag = saturate(negated_imag);

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      writeback_data <= '0;
    end else if (phase == FINISH) begin
      writeback_data <= {refill_real, refill_imag};
    end
  end

  // Write to the slot of position 11
  assign writeback_cell = stage_cell;
  assign writeback_slot = stage_context.newest_slot + 4'(TEST_POSITION + 1);

endmodule
