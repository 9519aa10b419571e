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
  input  logic [3:0]   stage_replace,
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
  // Operands are read one cycle after the phase that issues them, the first
  // in cycle 5. A sum is accumulated two cycles after its read and resolved
  // in the next, the divider loads it in the cycle after and takes nine more,
  // so the coefficient is read 14 cycles after the last sum. An update or a
  // Levinson result is read four cycles after its own read, and the
  // write-back request rises five cycles after the last prediction read.
  localparam int unsigned FIRST_READ = 5;
  localparam int unsigned SUM_LATENCY = 4;
  localparam int unsigned COEFFICIENT_LATENCY = SUM_LATENCY + 10;
  localparam int unsigned UPDATE_LATENCY = 4;
  localparam int unsigned LEVINSON_LATENCY = UPDATE_LATENCY;
  localparam int unsigned SUM_CYCLES_LONG = 3 * (LAST_GROUP_LONG + 1);
  localparam int unsigned SUM_CYCLES_SHORT = 3 * (LAST_GROUP_SHORT + 1);
  localparam int unsigned UPDATE_CYCLES_LONG = 2 * (LAST_GROUP_LONG + 1);
  localparam int unsigned UPDATE_CYCLES_SHORT = 2 * (LAST_GROUP_SHORT + 1);
  localparam int unsigned FIRST_STAGE_GAP = (UPDATE_CYCLES_LONG > UPDATE_LATENCY) ? 0 : 1;
  localparam int unsigned FIRST_STAGE_CYCLES = SUM_CYCLES_LONG - 1 + COEFFICIENT_LATENCY + UPDATE_CYCLES_LONG
                                             + FIRST_STAGE_GAP;
  localparam int unsigned SECOND_STAGE_CYCLES = SUM_CYCLES_LONG - 1 + COEFFICIENT_LATENCY + UPDATE_CYCLES_LONG + 1;
  localparam int unsigned THIRD_STAGE_CYCLES = SUM_CYCLES_LONG - 1 + COEFFICIENT_LATENCY + UPDATE_CYCLES_SHORT + 1;
  localparam int unsigned LAST_STAGE_CYCLES = SUM_CYCLES_SHORT - 1 + COEFFICIENT_LATENCY + LEVINSON_LATENCY + 1
                                            + SUM_LATENCY + 1;
  localparam int unsigned REQUEST_CYCLE = FIRST_READ + FIRST_STAGE_CYCLES + SECOND_STAGE_CYCLES
                                        + THIRD_STAGE_CYCLES + LAST_STAGE_CYCLES;

  typedef enum logic [3:0] {
    IDLE,
    SUM,
    DIVIDE,
    UPDATE,
    LEVINSON,
    LEVINSON_DRAIN,
    PREDICT,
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
  //   PREDICT_FORWARD    -(x y)                  x = a[i], y = s[11-i]
  //   PREDICT_BACKWARD   -(conj(x) y)            x = a[i], y = s[11+i]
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
  logic                loaded;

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
  logic                issue_last;
  operation_t          read_op;
  logic [1:0]          read_group;
  logic [2:0]          read_stage;
  logic [AR_LANES-1:0] read_active;
  logic                read_last;
  operation_t          multiply_op;
  logic [1:0]          multiply_group;
  logic [AR_LANES-1:0] multiply_active;
  logic                multiply_last;
  operation_t          accumulate_op;
  logic [1:0]          accumulate_group;
  logic [AR_LANES-1:0] accumulate_active;
  logic                accumulate_last;
  operation_t          write_op;
  logic [1:0]          write_group;
  logic [AR_LANES-1:0] write_active;
  logic                write_last;
  logic                divider_start;
  logic                prediction_ready;

  logic [3:0]          rotation;
  logic [511:0]        rotated [5];
  logic signed [15:0]  sample_real [16];
  logic signed [15:0]  sample_imag [16];
  logic signed [19:0]  reduced_real [12:15];
  logic signed [19:0]  reduced_imag [12:15];

  logic signed [19:0]  forward_real [16];
  logic signed [19:0]  forward_imag [16];
  logic signed [19:0]  backward_real [16];
  logic signed [19:0]  backward_imag [16];
  logic signed [15:0]  past_real [4];
  logic signed [15:0]  past_imag [4];
  logic signed [15:0]  future_real [2:3];
  logic signed [15:0]  future_imag [2:3];
  logic signed [19:0]  predictor_real [1:4];
  logic signed [19:0]  predictor_imag [1:4];
  logic signed [15:0]  reflection_real;
  logic signed [15:0]  reflection_imag;

  logic signed [19:0]  lane_x_real [AR_LANES];
  logic signed [19:0]  lane_x_imag [AR_LANES];
  logic signed [19:0]  lane_y_real [AR_LANES];
  logic signed [19:0]  lane_y_imag [AR_LANES];
  logic signed [19:0]  lane_addend_real [AR_LANES];
  logic signed [19:0]  lane_addend_imag [AR_LANES];
  logic [3:0]          lane_negate;
  logic [41:0]         lane_sum_real [AR_LANES];
  logic [41:0]         lane_sum_imag [AR_LANES];
  logic [41:1]         lane_carry_real [AR_LANES];
  logic [41:1]         lane_carry_imag [AR_LANES];
  logic signed [19:0]  lane_result_real [AR_LANES];
  logic signed [19:0]  lane_result_imag [AR_LANES];

  logic [17:0][41:0]   accumulate_real;
  logic [17:0][41:0]   accumulate_imag;
  logic                accumulate_denominator;
  logic [41:0]         next_sum_real;
  logic [41:0]         next_sum_imag;
  logic [41:0]         next_carry_real;
  logic [41:0]         next_carry_imag;
  logic [41:0]         numerator_real_sum;
  logic [41:1]         numerator_real_carry;
  logic [41:0]         numerator_imag_sum;
  logic [41:1]         numerator_imag_carry;
  logic [41:0]         denominator_sum;
  logic [41:1]         denominator_carry;
  logic signed [41:0]  numerator_real;
  logic signed [41:0]  numerator_imag;
  logic [41:0]         denominator;

  logic                divider_finishing;
  logic                divider_last;
  logic signed [15:0]  divider_real;
  logic signed [15:0]  divider_imag;

  logic [15:0]         refill_real;
  logic [15:0]         refill_imag;

  // Fit the schedule into the slot
  if (REQUEST_CYCLE > SLOT_CYCLES - 3) begin : g_schedule_check
    $error("write-back request at cycle %0d misses the slot of %0d cycles", REQUEST_CYCLE, SLOT_CYCLES);
  end

  // Keep positions 12 to 15 out of the first group
  // The replacement rewrites them in the cycle after the load, before any
  // group that holds them is read.
  if (AR_LANES > 12) begin : g_replace_check
    $error("AR_LANES %0d reads position 12 in the first group", AR_LANES);
  end

  // Keep the updates ahead of the next sums
  // The next sums follow the updates and the Levinson cycle without a gap,
  // which holds while the updates of a stage take at least UPDATE_LATENCY
  // cycles. The first stage has no Levinson step and spends its cycle as a
  // gap only where its updates are that short.
  if (UPDATE_CYCLES_SHORT < UPDATE_LATENCY) begin : g_update_check
    $error("AR_LANES %0d leaves the updates shorter than their latency", AR_LANES);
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

  // Mark the cycle after the load, in which the replaced positions are written
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      loaded <= 1'b0;
    end else begin
      loaded <= load;
    end
  end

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
  // The phase runs one cycle ahead of the operand reads, so it leaves the
  // divide when the divider is in its last iteration.
  assign sum_last_group = (stage == 3'd4) ? 2'(LAST_GROUP_SHORT) : 2'(LAST_GROUP_LONG);
  assign update_last_group = (stage == 3'd3) ? 2'(LAST_GROUP_SHORT) : 2'(LAST_GROUP_LONG);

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
            phase <= DIVIDE;
            part <= '0;
            group <= '0;
          end
        end
        DIVIDE: begin
          if (divider_finishing) begin
            phase <= (stage == 3'd4) ? LEVINSON : UPDATE;
          end
        end
        UPDATE: begin
          if (part != 2'd1) begin
            part <= part + 2'd1;
          end else if (group != update_last_group) begin
            part <= '0;
            group <= group + 2'd1;
          end else if (stage == 3'd1 && FIRST_STAGE_GAP == 0) begin
            // Skip the empty Levinson step of the first stage
            phase <= SUM;
            part <= '0;
            group <= '0;
            stage <= stage + 3'd1;
          end else begin
            phase <= LEVINSON;
            part <= '0;
            group <= '0;
          end
        end
        LEVINSON: begin
          if (stage != 3'd4) begin
            phase <= SUM;
            stage <= stage + 3'd1;
          end else begin
            phase <= LEVINSON_DRAIN;
            count <= '0;
          end
        end
        LEVINSON_DRAIN: begin
          if (count == 2'(LEVINSON_LATENCY - 2)) begin
            phase <= PREDICT;
          end
          count <= count + 2'd1;
        end
        PREDICT: begin
          if (part == 2'd1) begin
            phase <= FINISH;
            part <= '0;
          end else begin
            part <= part + 2'd1;
          end
        end
        FINISH: begin
          if (prediction_ready) begin
            phase <= stage_excise ? REQUEST : IDLE;
            writeback_request <= stage_excise;
          end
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
    issue_last = 1'b0;
    case (phase)
      SUM: begin
        case (part)
          2'd0: issue_op = OP_NUMERATOR;
          2'd1: issue_op = OP_DENOMINATOR_REAL;
          default: begin
            issue_op = OP_DENOMINATOR_IMAG;
            issue_last = (group == sum_last_group);
          end
        endcase
      end
      UPDATE: issue_op = part[0] ? OP_BACKWARD : OP_FORWARD;
      LEVINSON: issue_op = OP_LEVINSON;
      PREDICT: begin
        issue_op = part[0] ? OP_PREDICT_BACKWARD : OP_PREDICT_FORWARD;
        issue_last = part[0];
      end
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
  // The read stage registers the decode, so the wide operand selects start
  // from flops.
  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_op <= OP_NONE;
      read_group <= '0;
      read_stage <= 3'd1;
      read_active <= '0;
      read_last <= 1'b0;
      multiply_op <= OP_NONE;
      multiply_group <= '0;
      multiply_active <= '0;
      multiply_last <= 1'b0;
      accumulate_op <= OP_NONE;
      accumulate_group <= '0;
      accumulate_active <= '0;
      accumulate_last <= 1'b0;
      write_op <= OP_NONE;
      write_group <= '0;
      write_active <= '0;
      write_last <= 1'b0;
      divider_start <= 1'b0;
      prediction_ready <= 1'b0;
    end else begin
      read_op <= issue_op;
      read_group <= group;
      read_stage <= stage;
      read_active <= issue_active;
      read_last <= issue_last;
      multiply_op <= read_op;
      multiply_group <= read_group;
      multiply_active <= read_active;
      multiply_last <= read_last;
      accumulate_op <= multiply_op;
      accumulate_group <= multiply_group;
      accumulate_active <= multiply_active;
      accumulate_last <= multiply_last;
      write_op <= accumulate_op;
      write_group <= accumulate_group;
      write_active <= accumulate_active;
      write_last <= accumulate_last;
      divider_start <= write_last && (write_op == OP_DENOMINATOR_IMAG);
      prediction_ready <= write_last && (write_op == OP_PREDICT_BACKWARD);
    end
  end

  // Pick the signs of the four products
  always_comb begin
    case (read_op)
      OP_NUMERATOR, OP_LEVINSON: lane_negate = 4'b0100;
      OP_FORWARD: lane_negate = 4'b0010;
      OP_BACKWARD: lane_negate = 4'b1000;
      OP_PREDICT_FORWARD: lane_negate = 4'b1101;
      OP_PREDICT_BACKWARD: lane_negate = 4'b0111;
      default: lane_negate = 4'b0000;
    endcase
  end

  // Select the lane operands
  for (genvar lane = 0; lane < AR_LANES; lane++) begin : g_operand
    logic signed [19:0] stored_forward_real [4];
    logic signed [19:0] stored_forward_imag [4];
    logic signed [19:0] stored_backward_real [4];
    logic signed [19:0] stored_backward_imag [4];
    logic signed [19:0] pair_forward_real;
    logic signed [19:0] pair_forward_imag;
    logic signed [19:0] pair_backward_real;
    logic signed [19:0] pair_backward_imag;
    logic signed [19:0] special_x_real;
    logic signed [19:0] special_x_imag;
    logic signed [19:0] special_y_real;
    logic signed [19:0] special_y_imag;
    logic signed [19:0] special_addend_real;
    logic signed [19:0] special_addend_imag;

    // Pick the pair of the read group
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

    assign pair_forward_real = stored_forward_real[read_group];
    assign pair_forward_imag = stored_forward_imag[read_group];
    assign pair_backward_real = stored_backward_real[read_group];
    assign pair_backward_imag = stored_backward_imag[read_group];

    // Pick the coefficients and samples of the first four lanes
    // Lane i - 1 forms term i of the Levinson step and of both predictions.
    if (lane < 4) begin : g_special
      logic signed [19:0] future_y_real;
      logic signed [19:0] future_y_imag;

      // Positions 12 and 13 stay in backward[13] and forward[13]
      if (lane == 0) begin : g_position_12
        assign future_y_real = backward_real[13];
        assign future_y_imag = backward_imag[13];
      end else if (lane == 1) begin : g_position_13
        assign future_y_real = forward_real[13];
        assign future_y_imag = forward_imag[13];
      end else begin : g_position_kept
        assign future_y_real = 20'(future_real[lane]);
        assign future_y_imag = 20'(future_imag[lane]);
      end

      always_comb begin
        special_x_real = predictor_real[lane + 1];
        special_x_imag = predictor_imag[lane + 1];
        special_y_real = future_y_real;
        special_y_imag = future_y_imag;
        case (read_op)
          OP_LEVINSON: begin
            special_x_real = 20'(reflection_real);
            special_x_imag = 20'(reflection_imag);
            if (int'(read_stage) - lane == 3) begin
              special_y_real = predictor_real[2];
              special_y_imag = predictor_imag[2];
            end else if (int'(read_stage) - lane == 4) begin
              special_y_real = predictor_real[3];
              special_y_imag = predictor_imag[3];
            end else begin
              special_y_real = predictor_real[1];
              special_y_imag = predictor_imag[1];
            end
          end
          OP_PREDICT_FORWARD: begin
            special_y_real = 20'(past_real[lane]);
            special_y_imag = 20'(past_imag[lane]);
          end
          default: begin
          end
        endcase
      end

      assign special_addend_real = predictor_real[lane + 1];
      assign special_addend_imag = predictor_imag[lane + 1];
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
      case (read_op)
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
          lane_x_real[lane] = 20'(reflection_real);
          lane_x_imag[lane] = 20'(reflection_imag);
          lane_y_real[lane] = pair_backward_real;
          lane_y_imag[lane] = pair_backward_imag;
          lane_addend_real[lane] = pair_forward_real;
          lane_addend_imag[lane] = pair_forward_imag;
        end
        OP_BACKWARD: begin
          lane_x_real[lane] = 20'(reflection_real);
          lane_x_imag[lane] = 20'(reflection_imag);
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
          if (read_op == OP_LEVINSON) begin
            lane_addend_real[lane] = special_addend_real;
            lane_addend_imag[lane] = special_addend_imag;
          end
        end
      endcase
      if (!read_active[lane]) begin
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
      .clk         (gated_clk),
      .x_real      (lane_x_real[lane]),
      .x_imag      (lane_x_imag[lane]),
      .y_real      (lane_y_real[lane]),
      .y_imag      (lane_y_imag[lane]),
      .addend_real (lane_addend_real[lane]),
      .addend_imag (lane_addend_imag[lane]),
      .negate      (lane_negate),
      .sum_real    (lane_sum_real[lane]),
      .sum_imag    (lane_sum_imag[lane]),
      .carry_real  (lane_carry_real[lane]),
      .carry_imag  (lane_carry_imag[lane]),
      .result_real (lane_result_real[lane]),
      .result_imag (lane_result_imag[lane])
    );
  end

  // Form the reduced positions 12 to 15 from the loaded window
  // Position 12 takes position 10 when replaced, and each later replaced
  // position the reduced sample before it.
  always_comb begin
    reduced_real[12] = stage_replace[0] ? 20'(past_real[0]) : backward_real[13];
    reduced_imag[12] = stage_replace[0] ? 20'(past_imag[0]) : backward_imag[13];
    for (int n = 13; n < 16; n++) begin
      reduced_real[n] = stage_replace[n - 12] ? reduced_real[n - 1] : forward_real[n];
      reduced_imag[n] = stage_replace[n - 12] ? reduced_imag[n - 1] : forward_imag[n];
    end
  end

  // Load the window and write back the updated errors
  // Forward error f[n] and backward error b[n-1] of pair n sit at index n,
  // and each update overwrites its own inputs. Groups issue in order, the
  // forward update of a pair before its backward one, so pair n + 1 has read
  // backward[n + 1] by the cycle in which the update of pair n writes it.
  // The replaced positions are written in the cycle after the load from the
  // loaded registers, because the load path from the bank capture registers
  // through the rotation is already among the longest into these registers.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int n = 1; n < 16; n++) begin
        if (STORED[n]) begin
          forward_real[n] <= 20'(sample_real[n]);
          forward_imag[n] <= 20'(sample_imag[n]);
          backward_real[n] <= 20'(sample_real[n - 1]);
          backward_imag[n] <= 20'(sample_imag[n - 1]);
        end
      end
    end else if (loaded) begin
      for (int n = 13; n < 16; n++) begin
        forward_real[n] <= reduced_real[n];
        forward_imag[n] <= reduced_imag[n];
        backward_real[n] <= reduced_real[n - 1];
        backward_imag[n] <= reduced_imag[n - 1];
      end
    end else begin
      for (int n = 1; n < 16; n++) begin
        if (STORED[n]
            && write_op == OP_FORWARD
            && int'(write_group) == n / int'(AR_LANES)
            && write_active[n % AR_LANES]) begin
          forward_real[n] <= lane_result_real[n % AR_LANES];
          forward_imag[n] <= lane_result_imag[n % AR_LANES];
        end
        if (STORED[n]
            && write_op == OP_BACKWARD
            && int'(write_group) == (n - 1) / int'(AR_LANES)
            && write_active[(n - 1) % AR_LANES]) begin
          backward_real[n] <= lane_result_real[(n - 1) % AR_LANES];
          backward_imag[n] <= lane_result_imag[(n - 1) % AR_LANES];
        end
      end
    end
  end

  // Keep the samples that the prediction reads
  // Positions 12 and 13 stay in backward[13] and forward[13], which no
  // update writes. Positions 14 and 15 take their reduced samples too.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      for (int i = 0; i < 4; i++) begin
        past_real[i] <= sample_real[10 - i];
        past_imag[i] <= sample_imag[10 - i];
      end
    end
    if (loaded) begin
      for (int i = 2; i < 4; i++) begin
        future_real[i] <= 16'(reduced_real[12 + i]);
        future_imag[i] <= 16'(reduced_imag[12 + i]);
      end
    end
  end

  // Add three rows into a sum and a carry row
  function automatic logic [83:0] carry_save(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Reduce the rows of eight lanes and an accumulator to two in six levels
  function automatic logic [83:0] compress(input logic [17:0][41:0] terms);
    logic [41:0] sum [16];
    logic [41:0] carry [16];
    for (int i = 0; i < 6; i++) begin
      {carry[i], sum[i]} = carry_save(terms[3*i], terms[3*i+1], terms[3*i+2]);
    end
    {carry[6], sum[6]} = carry_save(sum[0], carry[0], sum[1]);
    {carry[7], sum[7]} = carry_save(carry[1], sum[2], carry[2]);
    {carry[8], sum[8]} = carry_save(sum[3], carry[3], sum[4]);
    {carry[9], sum[9]} = carry_save(carry[4], sum[5], carry[5]);
    {carry[10], sum[10]} = carry_save(sum[6], carry[6], sum[7]);
    {carry[11], sum[11]} = carry_save(carry[7], sum[8], carry[8]);
    {carry[12], sum[12]} = carry_save(sum[10], carry[10], sum[11]);
    {carry[13], sum[13]} = carry_save(carry[11], sum[9], carry[9]);
    {carry[14], sum[14]} = carry_save(sum[12], carry[12], sum[13]);
    {carry[15], sum[15]} = carry_save(sum[14], carry[14], carry[13]);
    return {carry[15], sum[15]};
  endfunction

  // Accumulate the lanes in carry-save form
  // No carry propagates across the lanes: the accumulators keep a sum and a
  // carry row, and the next cycle resolves them. The sums fit 42 bits: the
  // errors that they use stay below 370,739, so the denominator stays below
  // 2^41 and the numerator below half of it.
  assign accumulate_denominator = (accumulate_op == OP_DENOMINATOR_REAL)
                               || (accumulate_op == OP_DENOMINATOR_IMAG);

  always_comb begin
    accumulate_real = '0;
    accumulate_imag = '0;
    for (int lane = 0; lane < int'(AR_LANES); lane++) begin
      accumulate_real[2*lane] = lane_sum_real[lane];
      accumulate_real[2*lane+1] = {lane_carry_real[lane], 1'b0};
      accumulate_imag[2*lane] = lane_sum_imag[lane];
      accumulate_imag[2*lane+1] = {lane_carry_imag[lane], 1'b0};
    end
    accumulate_real[16] = accumulate_denominator ? denominator_sum : numerator_real_sum;
    accumulate_real[17] = {accumulate_denominator ? denominator_carry : numerator_real_carry, 1'b0};
    accumulate_imag[16] = numerator_imag_sum;
    accumulate_imag[17] = {numerator_imag_carry, 1'b0};
  end

  assign {next_carry_real, next_sum_real} = compress(accumulate_real);
  assign {next_carry_imag, next_sum_imag} = compress(accumulate_imag);

  always_ff @(posedge gated_clk) begin
    if (load || divider_start) begin
      numerator_real_sum <= '0;
      numerator_real_carry <= '0;
      numerator_imag_sum <= '0;
      numerator_imag_carry <= '0;
      denominator_sum <= '0;
      denominator_carry <= '0;
    end else begin
      case (accumulate_op)
        OP_NUMERATOR, OP_PREDICT_FORWARD, OP_PREDICT_BACKWARD: begin
          numerator_real_sum <= next_sum_real;
          numerator_real_carry <= next_carry_real[41:1];
          numerator_imag_sum <= next_sum_imag;
          numerator_imag_carry <= next_carry_imag[41:1];
        end
        OP_DENOMINATOR_REAL, OP_DENOMINATOR_IMAG: begin
          denominator_sum <= next_sum_real;
          denominator_carry <= next_carry_real[41:1];
        end
        default: begin
        end
      endcase
    end
  end

  // Resolve the sums of a stage or the prediction
  always_ff @(posedge gated_clk) begin
    numerator_real <= numerator_real_sum + {numerator_real_carry, 1'b0};
    numerator_imag <= numerator_imag_sum + {numerator_imag_carry, 1'b0};
    denominator <= denominator_sum + {denominator_carry, 1'b0};
  end

  // Divide for the reflection coefficient
  burg_divider u_divider (
    .clk              (gated_clk),
    .reset_n          (reset_n),
    .start            (divider_start),
    .numerator_real   (numerator_real),
    .numerator_imag   (numerator_imag),
    .denominator      (denominator),
    .finishing        (divider_finishing),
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
      if (write_op == OP_LEVINSON && write_active[lane]) begin
        predictor_real[lane + 1] <= lane_result_real[lane];
        predictor_imag[lane + 1] <= lane_result_imag[lane];
      end
    end
  end

  // Shift by 15 and saturate the negated prediction
  function automatic logic [15:0] saturate(input logic signed [41:0] value);
    if (!value[41] && (|value[40:30])) begin
      return 16'h7fff;
    end
    if (value[41] && !(&value[40:30])) begin
      return 16'h8000;
    end
    return value[30:15];
  endfunction

  assign refill_real = saturate(numerator_real);
  assign refill_imag = saturate(numerator_imag);

  always_ff @(posedge gated_clk) begin
    if (phase == FINISH && prediction_ready) begin
      writeback_data <= {refill_real, refill_imag};
    end
  end

  // Write to the slot of position 11
  assign writeback_cell = stage_cell;
  assign writeback_slot = stage_context.newest_slot + 4'(TEST_POSITION + 1);

endmodule
