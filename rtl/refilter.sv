// Stage C re-filter

module refilter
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
  output logic         output_room,

  input  logic         coefficient_valid,
  input  logic [6:0]   coefficient_tap,
  input  logic [31:0]  coefficient_data,
  output logic         coefficient_ready,

  output logic [31:0]  out_data,
  output logic [2:0]   out_filter,
  output logic [8:0]   out_cell,
  output logic         out_valid,
  input  logic         out_ready
);

  localparam logic [5:0] LAST_STEP = 6'd63;
  localparam logic [3:0] RESULTS_PER_CELL = 4'd8;

  logic        compute_clk;
  logic        coefficient_clk;

  logic        warm;
  logic        start;
  logic        read_valid;
  logic        read_valid_next;
  logic [5:0]  read_step;
  logic        capture_valid;
  logic [2:0]  capture_pair;
  logic        operand_valid;
  logic [2:0]  operand_pair;
  logic        multiply_valid;
  logic [2:0]  multiply_pair;
  logic        accumulate_valid;
  logic        accumulate_first_i;
  logic        accumulate_first_q;
  logic        accumulate_last;
  logic        push_valid;
  logic [3:0]  reserved;
  logic [4:0]  fifo_count;
  logic        room;
  logic        busy;

  logic [3:0]  first_slot;
  logic [8:0]  cell_index;
  logic [2:0]  word_offset;
  logic        straddle;
  logic [511:0] window;

  logic        coefficient_write;
  logic        memory_enable;
  logic [5:0]  read_address;
  logic [5:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_write_mask;
  logic [63:0] memory_read_data;
  logic [63:0] taps;

  logic [31:0] samples [2];
  logic [63:0] tap_operands;
  logic [15:0] sample_highs [2];
  logic signed [23:0] partial_ii [2];
  logic signed [23:0] partial_qq [2];
  logic signed [23:0] partial_iq [2];
  logic signed [23:0] partial_qi [2];
  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_qq [2];
  logic signed [31:0] product_iq [2];
  logic signed [31:0] product_qi [2];
  logic signed [36:0] step_i;
  logic signed [36:0] step_q;
  logic signed [36:0] accumulator_i;
  logic signed [36:0] accumulator_q;
  logic [31:0] result;

  // Round and saturate
  function automatic logic [15:0] saturate_output(input logic signed [36:0] sum);
    logic signed [21:0] shifted;
    shifted = sum[36:15];
    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Start on warm cells
  assign warm = stage_context.fill >= 5'(FILL_WARM);
  assign start = window_valid && stage_valid && warm;
  assign read_valid_next = start || (read_valid && (read_step != LAST_STEP));
  assign busy = read_valid || capture_valid || operand_valid || multiply_valid || accumulate_valid;

  // Gate the compute path
  clock_gate u_compute_gate (
    .clk       (clk),
    .enable    (stage_valid || busy),
    .scan_en   (scan_en),
    .gated_clk (compute_clk)
  );

  // Gate the coefficient path
  clock_gate u_coefficient_gate (
    .clk       (clk),
    .enable    (read_valid || capture_valid || coefficient_valid),
    .scan_en   (scan_en),
    .gated_clk (coefficient_clk)
  );

  // Step through the taps
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_step <= '0;
      capture_valid <= 1'b0;
      capture_pair <= '0;
      operand_valid <= 1'b0;
      operand_pair <= '0;
      multiply_valid <= 1'b0;
      multiply_pair <= '0;
      accumulate_valid <= 1'b0;
      accumulate_first_i <= 1'b0;
      accumulate_first_q <= 1'b0;
      accumulate_last <= 1'b0;
      push_valid <= 1'b0;
      coefficient_ready <= 1'b0;
    end else begin
      read_valid <= read_valid_next;
      if (start) begin
        read_step <= '0;
      end else if (read_valid) begin
        read_step <= read_step + 6'd1;
      end
      capture_valid <= read_valid;
      capture_pair <= read_step[2:0];
      operand_valid <= capture_valid;
      operand_pair <= capture_pair;
      multiply_valid <= operand_valid;
      multiply_pair <= operand_pair;
      accumulate_valid <= multiply_valid;
      accumulate_first_i <= multiply_pair == 3'd0;
      accumulate_first_q <= multiply_pair == 3'd0;
      accumulate_last <= multiply_pair == 3'd7;
      push_valid <= accumulate_valid && accumulate_last;
      coefficient_ready <= !read_valid_next;
    end
  end

  // Reserve room for a cell
  assign room = fifo_count + 5'(reserved) <= 5'd8;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      reserved <= '0;
      output_room <= 1'b0;
    end else begin
      if (slot_start && stage_valid && warm) begin
        reserved <= RESULTS_PER_CELL;
      end else if (push_valid) begin
        reserved <= reserved - 4'd1;
      end
      output_room <= room;
    end
  end

  // Latch the cell and offset
  assign first_slot = stage_context.newest_slot + 4'd1;

  always_ff @(posedge compute_clk or negedge reset_n) begin
    if (!reset_n) begin
      cell_index <= '0;
      word_offset <= '0;
      straddle <= 1'b0;
    end else if (start) begin
      cell_index <= stage_cell;
      word_offset <= first_slot[3:1];
      straddle <= first_slot[0];
    end
  end

  // Latch and rotate the window
  // Each step turns it by one bank word, so the words of the step always sit at the bottom.
  always_ff @(posedge compute_clk) begin
    if (start) begin
      window <= window_data;
    end else if (capture_valid) begin
      window <= {window[63:0], window[511:64]};
    end
  end

  // Pick the step's samples
  // Positions 2j and 2j+1 share a bank word when position 0 starts a word. Otherwise they are
  // the upper half of one word and the lower half of the next.
  always_ff @(posedge compute_clk) begin
    samples[0] <= straddle ? window[63:32] : window[31:0];
    samples[1] <= straddle ? window[95:64] : window[63:32];
  end

  // Address the matching taps
  assign read_address = {read_step[5:3], read_step[2:0] - word_offset};

  // Share the memory port, reads first
  assign coefficient_write = coefficient_valid && coefficient_ready;
  assign memory_enable = read_valid || coefficient_write;
  assign memory_address = read_valid ? read_address : {coefficient_tap[6:4], coefficient_tap[3:1]};
  assign memory_write_data = {coefficient_data, coefficient_data};
  assign memory_write_mask = coefficient_tap[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  sram_64x64 u_coefficients (
    .clk          (coefficient_clk),
    .enable       (memory_enable),
    .write_enable (!read_valid),
    .address      (memory_address),
    .write_data   (memory_write_data),
    .write_mask   (memory_write_mask),
    .read_data    (memory_read_data)
  );

  // Capture the taps
  always_ff @(posedge coefficient_clk) begin
    taps <= memory_read_data;
  end

  // Multiply both taps over two cycles
  // A whole 16 x 16 product with its wires does not fit one cycle. The first
  // cycle takes the taps times the unsigned low bytes of the samples, the
  // second adds the taps times the signed high bytes.
  always_ff @(posedge compute_clk) begin
    tap_operands <= taps;
    for (int h = 0; h < 2; h++) begin
      sample_highs[h] <= {samples[h][31:24], samples[h][15:8]};
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic signed [15:0] tap_i;
    logic signed [15:0] tap_q;
    logic signed [8:0]  low_i;
    logic signed [8:0]  low_q;
    logic signed [15:0] operand_tap_i;
    logic signed [15:0] operand_tap_q;
    logic signed [7:0]  high_i;
    logic signed [7:0]  high_q;

    assign tap_i = taps[32*half+16 +: 16];
    assign tap_q = taps[32*half +: 16];
    assign low_i = {1'b0, samples[half][23:16]};
    assign low_q = {1'b0, samples[half][7:0]};

    always_ff @(posedge compute_clk) begin
      partial_ii[half] <= tap_i * low_i;
      partial_qq[half] <= tap_q * low_q;
      partial_iq[half] <= tap_i * low_q;
      partial_qi[half] <= tap_q * low_i;
    end

    assign operand_tap_i = tap_operands[32*half+16 +: 16];
    assign operand_tap_q = tap_operands[32*half +: 16];
    assign high_i = sample_highs[half][15:8];
    assign high_q = sample_highs[half][7:0];

    always_ff @(posedge compute_clk) begin
      product_ii[half] <= (32'(operand_tap_i * high_i) <<< 8) + 32'(partial_ii[half]);
      product_qq[half] <= (32'(operand_tap_q * high_q) <<< 8) + 32'(partial_qq[half]);
      product_iq[half] <= (32'(operand_tap_i * high_q) <<< 8) + 32'(partial_iq[half]);
      product_qi[half] <= (32'(operand_tap_q * high_i) <<< 8) + 32'(partial_qi[half]);
    end
  end

  // Accumulate each filter exactly
  // Each accumulator clears on its own copy of the first flag, which reaches all 37 bits.
  assign step_i = 37'(product_ii[0]) - 37'(product_qq[0]) + 37'(product_ii[1]) - 37'(product_qq[1]);
  assign step_q = 37'(product_iq[0]) + 37'(product_qi[0]) + 37'(product_iq[1]) + 37'(product_qi[1]);

  always_ff @(posedge compute_clk) begin
    if (accumulate_valid) begin
      accumulator_i <= (accumulate_first_i ? 37'sd0 : accumulator_i) + step_i;
      accumulator_q <= (accumulate_first_q ? 37'sd0 : accumulator_q) + step_q;
    end
  end

  // Push finished filters
  assign result = {saturate_output(accumulator_i), saturate_output(accumulator_q)};

  output_fifo u_output_fifo (
    .clk         (clk),
    .reset_n     (reset_n),
    .push        (push_valid),
    .push_data   (result),
    .push_cell   (cell_index),
    .count       (fifo_count),
    .out_data    (out_data),
    .out_filter  (out_filter),
    .out_cell    (out_cell),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

endmodule
