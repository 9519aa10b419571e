// Ingress, slot sequencer and history

module ingress_history
  import sea_spike_pkg::*;
#(
  parameter int unsigned SLOT_CYCLES = 160
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic [31:0]  in_data,
  input  logic         in_valid,
  input  logic         in_sweep,
  output logic         in_ready,

  input  config_t      config_copy,
  input  logic         config_valid,
  output status_t      status,

  output logic [511:0] window_data,
  output logic         slot_start,

  output logic         a_valid,
  output logic [8:0]   a_cell,
  output context_t     a_context,
  output logic         a_window_valid,
  input  logic         a_excise,
  input  logic         a_spiked,
  input  logic [3:0]   a_replace,

  output logic         b_valid,
  output logic [8:0]   b_cell,
  output context_t     b_context,
  output logic         b_excise,
  output logic [3:0]   b_replace,
  output logic         b_window_valid,
  input  logic         writeback_request,
  input  logic [8:0]   writeback_cell,
  input  logic [3:0]   writeback_slot,
  input  logic [31:0]  writeback_data,
  output logic         writeback_grant,

  output logic         c_valid,
  output logic [8:0]   c_cell,
  output context_t     c_context,
  output logic         c_window_valid,
  input  logic         output_room
);

  logic        sweep_push;
  context_t    sweep_context;
  logic [8:0]  sweep_length_m1;
  logic        sweep_tag;
  logic        written_tag;
  logic [9:0]  written_cells;

  logic        c_read;
  logic        c_tag;

  logic        write_request;
  logic [8:0]  write_cell;
  logic [3:0]  write_slot;
  logic [31:0] write_data;
  logic        write_grant;

  logic [15:0] sweeps;
  logic [4:0]  fill;
  logic [15:0] short_sweeps;
  logic [15:0] overruns;
  logic [31:0] excised;

  // West port, window counting and sweep contexts
  ingress u_ingress (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_sweep        (in_sweep),
    .in_ready        (in_ready),
    .config_copy     (config_copy),
    .config_valid    (config_valid),
    .sweep_push      (sweep_push),
    .sweep_context   (sweep_context),
    .sweep_length_m1 (sweep_length_m1),
    .sweep_tag       (sweep_tag),
    .written_tag     (written_tag),
    .written_cells   (written_cells),
    .c_read          (c_read),
    .c_read_tag      (c_tag),
    .c_read_cell     (c_cell),
    .write_request   (write_request),
    .write_cell      (write_cell),
    .write_slot      (write_slot),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .sweeps          (sweeps),
    .fill            (fill),
    .short_sweeps    (short_sweeps),
    .overruns        (overruns)
  );

  // Slots and the stage pipeline
  slot_sequencer #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_slot_sequencer (
    .clk             (clk),
    .reset_n         (reset_n),
    .sweep_push      (sweep_push),
    .sweep_context   (sweep_context),
    .sweep_length_m1 (sweep_length_m1),
    .sweep_tag       (sweep_tag),
    .written_tag     (written_tag),
    .written_cells   (written_cells),
    .a_excise        (a_excise),
    .a_spiked        (a_spiked),
    .a_replace       (a_replace),
    .output_room     (output_room),
    .slot_start      (slot_start),
    .a_valid         (a_valid),
    .a_cell          (a_cell),
    .a_context       (a_context),
    .b_valid         (b_valid),
    .b_cell          (b_cell),
    .b_context       (b_context),
    .b_excise        (b_excise),
    .b_replace       (b_replace),
    .c_valid         (c_valid),
    .c_cell          (c_cell),
    .c_context       (c_context),
    .c_tag           (c_tag),
    .excised         (excised)
  );

  // Banks, capture registers and port arbitration
  history u_history (
    .clk               (clk),
    .reset_n           (reset_n),
    .slot_start        (slot_start),
    .a_valid           (a_valid),
    .a_cell            (a_cell),
    .b_valid           (b_valid),
    .b_cell            (b_cell),
    .c_valid           (c_valid),
    .c_cell            (c_cell),
    .window_data       (window_data),
    .a_window_valid    (a_window_valid),
    .b_window_valid    (b_window_valid),
    .c_window_valid    (c_window_valid),
    .c_read            (c_read),
    .writeback_request (writeback_request),
    .writeback_cell    (writeback_cell),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant),
    .write_request     (write_request),
    .write_cell        (write_cell),
    .write_slot        (write_slot),
    .write_data        (write_data),
    .write_grant       (write_grant)
  );

  // Status counters for the register ring
  assign status.sweeps = sweeps;
  assign status.fill = fill;
  assign status.short_sweeps = short_sweeps;
  assign status.overruns = overruns;
  assign status.excised = excised;

endmodule
