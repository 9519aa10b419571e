// Slot sequencer

module slot_sequencer
  import sea_spike_pkg::*;
#(
  parameter int unsigned SLOT_CYCLES = 160
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        sweep_push,
  input  context_t    sweep_context,
  input  logic [8:0]  sweep_length_m1,
  input  logic        sweep_tag,
  input  logic        written_tag,
  input  logic [9:0]  written_cells,

  input  logic        a_excise,
  input  logic        a_spiked,
  input  logic [3:0]  a_replace,
  input  logic        output_room,

  output logic        slot_start,
  output logic        a_valid,
  output logic [8:0]  a_cell,
  output context_t    a_context,
  output logic        b_valid,
  output logic [8:0]  b_cell,
  output context_t    b_context,
  output logic        b_excise,
  output logic [3:0]  b_replace,
  output logic        c_valid,
  output logic [8:0]  c_cell,
  output context_t    c_context,
  output logic        c_tag,

  output logic [31:0] excised
);

  localparam int unsigned LAST_CYCLE = SLOT_CYCLES - 1;

  logic       head_valid;
  context_t   head_context;
  logic [8:0] head_length_m1;
  logic       head_tag;
  logic       tail_valid;
  context_t   tail_context;
  logic [8:0] tail_length_m1;
  logic       tail_tag;

  logic [8:0] next_cell;
  logic       a_ready;
  logic       a_taken;
  logic       head_pop;

  logic       slot_active;
  logic [7:0] slot_cycle;
  logic       slot_last;
  logic       start;
  logic       a_held;
  logic       b_held;
  logic       a_tag;
  logic       b_tag;
  logic       decision;
  logic       sampled_excise;
  logic [3:0] replace_decision;
  logic [3:0] sampled_replace;
  logic       count_excised;
  logic       lower_full;

  // Stage A takes the next written cell of the oldest sweep it has not finished.
  // Stage A never overtakes the ingress, so not-equal serves as less-than.
  assign a_ready = head_valid
                 & ((head_tag != written_tag) | ({1'b0, next_cell} != written_cells));

  // Start a slot when a stage has work and stage C's results have room
  assign start = (~slot_active | slot_last)
               & (a_ready | a_held | b_held)
               & (~b_held | output_room);

  // Advance the cell pointer in the first cycle of the slot, which keeps
  // the wide queue update off the start decision. The pointer is next read
  // at the end of the slot.
  assign a_taken = slot_start & a_valid;
  assign head_pop = a_taken & (next_cell == head_length_m1);

  // Queue of sweeps waiting for stage A
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_context <= '0;
      head_length_m1 <= '0;
      head_tag <= 1'b0;
      tail_valid <= 1'b0;
      tail_context <= '0;
      tail_length_m1 <= '0;
      tail_tag <= 1'b0;
    end else begin
      if (head_pop && tail_valid) begin
        head_context <= tail_context;
        head_length_m1 <= tail_length_m1;
        head_tag <= tail_tag;
      end else if (sweep_push && (head_pop || !head_valid)) begin
        head_context <= sweep_context;
        head_length_m1 <= sweep_length_m1;
        head_tag <= sweep_tag;
      end
      if (head_pop && !tail_valid) begin
        head_valid <= sweep_push;
      end else if (sweep_push) begin
        head_valid <= 1'b1;
      end

      if (sweep_push && head_valid && (tail_valid || !head_pop)) begin
        tail_valid <= 1'b1;
        tail_context <= sweep_context;
        tail_length_m1 <= sweep_length_m1;
        tail_tag <= sweep_tag;
      end else if (head_pop) begin
        tail_valid <= 1'b0;
      end
    end
  end

  // The ingress starts a sweep only after stage C has read every cell of
  // the sweep two before, so two entries always suffice
  queue_room: assert property (@(posedge clk) disable iff (!reset_n)
    !(sweep_push && head_valid && tail_valid && !head_pop));

  // Cell pointer of the oldest sweep
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_cell <= '0;
    end else if (head_pop) begin
      next_cell <= '0;
    end else if (a_taken) begin
      next_cell <= next_cell + 9'd1;
    end
  end

  // Slot counter, with the last cycle flagged a cycle ahead
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_active <= 1'b0;
      slot_cycle <= '0;
      slot_last <= 1'b0;
      slot_start <= 1'b0;
    end else begin
      slot_start <= start;
      slot_last <= slot_active & ~start & (slot_cycle == 8'(LAST_CYCLE - 1));
      if (start) begin
        slot_active <= 1'b1;
        slot_cycle <= '0;
      end else if (slot_last) begin
        slot_active <= 1'b0;
      end else if (slot_active) begin
        slot_cycle <= slot_cycle + 8'd1;
      end
    end
  end

  // Sample stage A's decision and replaced positions in the last cycle of its slot
  assign sampled_excise = slot_last ? (a_valid & a_excise) : decision;
  assign sampled_replace = slot_last ? (a_replace & {4{a_valid}}) : replace_decision;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decision <= 1'b0;
      replace_decision <= '0;
      count_excised <= 1'b0;
    end else begin
      decision <= sampled_excise;
      replace_decision <= sampled_replace;
      count_excised <= slot_last & a_valid & a_spiked;
    end
  end

  // Count the spiked pulses, excised or not. Take the carry into the upper half from a flag
  // formed a cycle ahead, which holds because counts come a slot apart.
  // The count keeps its release 1.0 register names, so that the change can be made on the routed layout.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lower_full <= 1'b0;
      excised <= '0;
    end else begin
      lower_full <= (excised[15:0] == 16'hffff);
      if (count_excised) begin
        excised[15:0] <= excised[15:0] + 16'd1;
        if (lower_full) begin
          excised[31:16] <= excised[31:16] + 16'd1;
        end
      end
    end
  end

  // Move the cells one stage on at each slot start, and clear the valid
  // bits in idle cycles between slots
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      a_held <= 1'b0;
      b_held <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      a_cell <= '0;
      b_cell <= '0;
      c_cell <= '0;
      a_context <= '0;
      b_context <= '0;
      c_context <= '0;
      a_tag <= 1'b0;
      b_tag <= 1'b0;
      c_tag <= 1'b0;
      b_excise <= 1'b0;
      b_replace <= '0;
    end else if (start) begin
      a_held <= a_ready;
      b_held <= a_held;
      a_valid <= a_ready;
      b_valid <= a_held;
      c_valid <= b_held;
      a_cell <= next_cell;
      b_cell <= a_cell;
      c_cell <= b_cell;
      a_context <= head_context;
      b_context <= a_context;
      c_context <= b_context;
      a_tag <= head_tag;
      b_tag <= a_tag;
      c_tag <= b_tag;
      b_excise <= sampled_excise;
      b_replace <= sampled_replace;
    end else if (slot_last) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end
  end

endmodule
