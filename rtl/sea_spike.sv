// Sea-spike blanker top

module sea_spike
  import sea_spike_pkg::*;
#(
  parameter int unsigned AR_LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_sweep,
  output logic        in_ready,

  output logic [31:0] out_data,
  output logic [2:0]  out_filter,
  output logic [8:0]  out_cell,
  output logic        out_valid,
  input  logic        out_ready,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out
);

  localparam int unsigned SLOT_CYCLES = slot_cycles(AR_LANES);

  logic clk_reset_n;
  logic ring_reset_n;
  logic clk_reset_ring_n;
  logic ring_reset_clk_n;

  config_t  config_copy;
  logic     config_valid;
  status_t  status;

  logic [511:0] window_data;

  logic       slot_start;
  logic       a_valid;
  logic [8:0] a_cell;
  context_t   a_context;
  logic       a_window_valid;
  logic       a_excise;
  logic       a_spiked;
  logic [3:0] a_replace;

  logic       b_valid;
  logic [8:0] b_cell;
  context_t   b_context;
  logic       b_excise;
  logic [3:0] b_replace;
  logic       b_window_valid;
  logic       writeback_request;
  logic [8:0] writeback_cell;
  logic [3:0] writeback_slot;
  logic [31:0] writeback_data;
  logic       writeback_grant;

  logic       c_valid;
  logic [8:0] c_cell;
  context_t   c_context;
  logic       c_window_valid;
  logic       output_room;

  logic        coefficient_valid;
  logic [6:0]  coefficient_tap;
  logic [31:0] coefficient_data;
  logic        coefficient_ready;

  // Scan chains are stitched after the floorplan
  assign scan_out = '0;

  // Release resets in their own domains
  reset_synchronizer u_clk_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (clk_reset_n)
  );

  reset_synchronizer u_ring_reset (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .synced_n  (ring_reset_n)
  );

  // Release each reset on the other clock for the crossings' handshakes
  reset_synchronizer u_clk_reset_ring (
    .clk       (ring_clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (clk_reset_ring_n)
  );

  reset_synchronizer u_ring_reset_clk (
    .clk       (clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .synced_n  (ring_reset_clk_n)
  );

  // Ingress, history and slot sequencing
  ingress_history #(
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_ingress_history (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .scan_en           (scan_en),
    .in_data           (in_data),
    .in_valid          (in_valid),
    .in_sweep          (in_sweep),
    .in_ready          (in_ready),
    .config_copy       (config_copy),
    .config_valid      (config_valid),
    .status            (status),
    .window_data       (window_data),
    .slot_start        (slot_start),
    .a_valid           (a_valid),
    .a_cell            (a_cell),
    .a_context         (a_context),
    .a_window_valid    (a_window_valid),
    .a_excise          (a_excise),
    .a_spiked          (a_spiked),
    .a_replace         (a_replace),
    .b_valid           (b_valid),
    .b_cell            (b_cell),
    .b_context         (b_context),
    .b_excise          (b_excise),
    .b_replace         (b_replace),
    .b_window_valid    (b_window_valid),
    .writeback_request (writeback_request),
    .writeback_cell    (writeback_cell),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant),
    .c_valid           (c_valid),
    .c_cell            (c_cell),
    .c_context         (c_context),
    .c_window_valid    (c_window_valid),
    .output_room       (output_room)
  );

  // Stage A
  spike_test u_spike_test (
    .clk            (clk),
    .reset_n        (clk_reset_n),
    .scan_en        (scan_en),
    .slot_start     (slot_start),
    .stage_valid    (a_valid),
    .stage_cell     (a_cell),
    .stage_context  (a_context),
    .window_valid   (a_window_valid),
    .window_data    (window_data),
    .excise         (a_excise),
    .spiked         (a_spiked),
    .replace        (a_replace)
  );

  // Stage B
  ar_interpolator #(
    .AR_LANES    (AR_LANES),
    .SLOT_CYCLES (SLOT_CYCLES)
  ) u_ar_interpolator (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .stage_valid       (b_valid),
    .stage_cell        (b_cell),
    .stage_context     (b_context),
    .stage_excise      (b_excise),
    .stage_replace     (b_replace),
    .window_valid      (b_window_valid),
    .window_data       (window_data),
    .writeback_request (writeback_request),
    .writeback_cell    (writeback_cell),
    .writeback_slot    (writeback_slot),
    .writeback_data    (writeback_data),
    .writeback_grant   (writeback_grant)
  );

  // Stage C and the east port
  refilter u_refilter (
    .clk               (clk),
    .reset_n           (clk_reset_n),
    .scan_en           (scan_en),
    .slot_start        (slot_start),
    .stage_valid       (c_valid),
    .stage_cell        (c_cell),
    .stage_context     (c_context),
    .window_valid      (c_window_valid),
    .window_data       (window_data),
    .output_room       (output_room),
    .coefficient_valid (coefficient_valid),
    .coefficient_tap   (coefficient_tap),
    .coefficient_data  (coefficient_data),
    .coefficient_ready (coefficient_ready),
    .out_data          (out_data),
    .out_filter        (out_filter),
    .out_cell          (out_cell),
    .out_valid         (out_valid),
    .out_ready         (out_ready)
  );

  // Register ring node and its crossings
  register_ring u_register_ring (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
    .clk_reset_ring_n  (clk_reset_ring_n),
    .ring_reset_clk_n  (ring_reset_clk_n),
    .scan_en           (scan_en),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .config_copy       (config_copy),
    .config_valid      (config_valid),
    .status            (status),
    .coefficient_valid (coefficient_valid),
    .coefficient_tap   (coefficient_tap),
    .coefficient_data  (coefficient_data),
    .coefficient_ready (coefficient_ready)
  );

endmodule
