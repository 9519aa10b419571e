// Ingress window counting

module ingress
  import sea_spike_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_sweep,
  output logic        in_ready,

  input  config_t     config_copy,
  input  logic        config_valid,

  output logic        sweep_push,
  output context_t    sweep_context,
  output logic [8:0]  sweep_length_m1,
  output logic        sweep_tag,
  output logic        written_tag,
  output logic [9:0]  written_cells,

  input  logic        c_read,
  input  logic        c_read_tag,
  input  logic [8:0]  c_read_cell,

  output logic        write_request,
  output logic [8:0]  write_cell,
  output logic [3:0]  write_slot,
  output logic [31:0] write_data,
  input  logic        write_grant,

  output logic [15:0] sweeps,
  output logic [4:0]  fill,
  output logic [15:0] short_sweeps,
  output logic [15:0] overruns
);

  logic        head_valid;
  logic [31:0] head_data;
  logic        head_sweep;
  logic        pop;

  logic        sweep_active;
  logic        window_open;
  logic        start_taken;
  logic [15:0] offset_left;
  logic        offset_zero;
  logic [8:0]  next_cell;
  logic [15:0] window_start;
  logic [8:0]  length_m1;
  logic [3:0]  pulse_slot;
  logic        tag;
  logic        excise_enable;
  logic [7:0]  width_scale;
  logic [15:0] band_offset;
  logic [4:0]  band_limit;

  logic [9:0]  current_cells;
  logic [9:0]  current_read;
  logic [9:0]  previous_cells;
  logic [9:0]  previous_read;
  logic        previous_done;

  logic        request_valid;
  logic        request_sample;
  logic        request_counted;
  logic        request_allowed;
  logic        overrun;
  logic        count_short;
  logic        count_overrun;

  logic        start_pending;
  logic        request_free;
  logic        fill_step;
  logic        sample_step;
  logic        window_step;
  logic        load;
  logic        take;
  logic        same_window;
  logic [4:0]  fill_next;
  logic        read_current;
  logic        read_previous;
  logic [9:0]  read_count;
  logic [9:0]  previous_read_next;
  logic        allowed_new;
  logic        allowed_held;

  // Port registers and FIFO
  west_port u_west_port (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .in_sweep     (in_sweep),
    .in_ready     (in_ready),
    .config_valid (config_valid),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_sweep   (head_sweep),
    .pop          (pop)
  );

  // Decide what the head sample does this cycle
  assign start_pending = head_valid & head_sweep & ~start_taken;
  assign request_free = ~request_valid | write_grant;
  assign fill_step = start_pending & window_open & request_free;
  assign take = start_pending & ~window_open & ~request_valid & previous_done;
  assign sample_step = head_valid & ~start_pending;
  assign window_step = sample_step & sweep_active & offset_zero & window_open;
  assign load = fill_step | (window_step & request_free);
  assign pop = sample_step & (~window_step | request_free);

  // Count the fill of the new sweep
  assign same_window = (config_copy.window_start == window_start)
                     & (config_copy.window_length_m1 == length_m1);
  assign fill_next = !same_window ? 5'd1
                   : (fill == 5'(FILL_SEEDED)) ? fill
                   : fill + 5'd1;

  // Hand the new sweep's context to the sequencer a cycle after the start,
  // from the sweep's own registers
  assign sweep_tag = tag;
  assign sweep_length_m1 = length_m1;
  assign sweep_context.newest_slot = pulse_slot;
  assign sweep_context.fill = fill;
  assign sweep_context.excise_enable = excise_enable;
  assign sweep_context.width_scale = width_scale;
  assign sweep_context.band_offset = band_offset;
  assign sweep_context.band_limit = band_limit;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_push <= 1'b0;
      excise_enable <= 1'b0;
      width_scale <= '0;
      band_offset <= '0;
      band_limit <= '0;
    end else begin
      sweep_push <= take;
      if (take) begin
        excise_enable <= config_copy.excise_enable;
        width_scale <= config_copy.width_scale;
        band_offset <= config_copy.band_offset;
        band_limit <= config_copy.band_limit;
      end
    end
  end

  // Sweep state and window counting
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      window_open <= 1'b0;
      start_taken <= 1'b0;
      offset_left <= '0;
      offset_zero <= 1'b1;
      next_cell <= '0;
      window_start <= '0;
      length_m1 <= '0;
      pulse_slot <= 4'd15;
      tag <= 1'b0;
      fill <= '0;
    end else begin
      if (take) begin
        sweep_active <= 1'b1;
        window_open <= 1'b1;
        start_taken <= 1'b1;
        offset_left <= config_copy.window_start;
        offset_zero <= (config_copy.window_start == 16'd0);
        next_cell <= '0;
        window_start <= config_copy.window_start;
        length_m1 <= config_copy.window_length_m1;
        pulse_slot <= pulse_slot + 4'd1;
        tag <= ~tag;
        fill <= fill_next;
      end else begin
        if (pop) begin
          start_taken <= 1'b0;
        end
        if (sample_step && sweep_active && !offset_zero) begin
          offset_left <= offset_left - 16'd1;
          offset_zero <= (offset_left == 16'd1);
        end
        if (load) begin
          next_cell <= next_cell + 9'd1;
          if (next_cell == length_m1) begin
            window_open <= 1'b0;
          end
        end
      end
    end
  end

  // Track stage C's reads of the current and previous sweep
  assign read_current = c_read & (c_read_tag == tag);
  assign read_previous = c_read & (c_read_tag != tag);
  assign read_count = {1'b0, c_read_cell} + 10'd1;
  assign previous_done = (previous_read == previous_cells);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      current_cells <= '0;
      current_read <= '0;
      previous_cells <= '0;
      previous_read <= '0;
    end else begin
      if (take) begin
        previous_cells <= current_cells;
        previous_read <= read_current ? read_count : current_read;
        current_cells <= {1'b0, config_copy.window_length_m1} + 10'd1;
        current_read <= '0;
      end else begin
        if (read_current) begin
          current_read <= read_count;
        end
        if (read_previous) begin
          previous_read <= read_count;
        end
      end
    end
  end

  // Write cell c once the previous sweep's stage C has read it or has no cell c.
  // Decide it a cycle ahead, from the read count as it will stand after this edge.
  assign previous_read_next = read_previous ? read_count : previous_read;
  assign allowed_new = ({1'b0, next_cell} >= previous_cells)
                     | ({1'b0, next_cell} < previous_read_next);
  assign allowed_held = ({1'b0, write_cell} >= previous_cells)
                      | ({1'b0, write_cell} < previous_read_next);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_allowed <= 1'b0;
    end else begin
      request_allowed <= load ? allowed_new : allowed_held;
    end
  end

  assign write_request = request_valid & request_allowed;
  assign overrun = ~load & request_valid & request_sample & ~request_allowed & ~request_counted;
  assign write_slot = pulse_slot;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_sample <= 1'b0;
      request_counted <= 1'b0;
      write_cell <= '0;
    end else begin
      if (load) begin
        request_valid <= 1'b1;
        request_sample <= window_step;
        request_counted <= 1'b0;
        write_cell <= next_cell;
      end else if (write_grant) begin
        request_valid <= 1'b0;
      end
      if (overrun) begin
        request_counted <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      write_data <= fill_step ? 32'd0 : head_data;
    end
  end

  // Status counters
  // SWEEPS counts on the edge that loads the sweep's fill count, so a snapshot always pairs the two. The
  // error counters follow their events a cycle later, stop at all ones, and SWEEPS wraps.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_short <= 1'b0;
      count_overrun <= 1'b0;
      sweeps <= '0;
      short_sweeps <= '0;
      overruns <= '0;
    end else begin
      count_short <= fill_step & (next_cell == length_m1);
      count_overrun <= overrun;
      if (take) begin
        sweeps <= sweeps + 16'd1;
      end
      if (count_short && (short_sweeps != 16'hFFFF)) begin
        short_sweeps <= short_sweeps + 16'd1;
      end
      if (count_overrun && (overruns != 16'hFFFF)) begin
        overruns <= overruns + 16'd1;
      end
    end
  end

  // Count the cells of the current sweep in the banks
  assign written_tag = tag;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      written_cells <= '0;
    end else if (take) begin
      written_cells <= '0;
    end else if (write_grant) begin
      written_cells <= written_cells + 10'd1;
    end
  end

endmodule
