// Register ring and its crossings

module register_ring
  import sea_spike_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        clk_reset_ring_n,
  input  logic        ring_reset_clk_n,
  input  logic        scan_en,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output config_t     config_copy,
  output logic        config_valid,
  input  status_t     status,

  output logic        coefficient_valid,
  output logic [6:0]  coefficient_tap,
  output logic [31:0] coefficient_data,
  input  logic        coefficient_ready
);

  config_t     active;
  status_t     status_snapshot;
  logic        config_update;
  logic        coefficient_push;
  logic [6:0]  push_tap;
  logic [31:0] push_data;
  logic        coefficient_space;

  // Ring node and registers
  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .active            (active),
    .status_snapshot   (status_snapshot),
    .coefficient_push  (coefficient_push),
    .coefficient_tap   (push_tap),
    .coefficient_data  (push_data),
    .coefficient_space (coefficient_space)
  );

  // Active configuration to clk
  // clk keeps its copy through a ring reset.
  snapshot_crossing #(
    .WIDTH             ($bits(config_t)),
    .CLEAR_WITH_SOURCE (1'b0)
  ) u_config_crossing (
    .source_clk              (ring_clk),
    .source_reset_n          (ring_reset_n),
    .request_reset_n         (clk_reset_ring_n),
    .source_data             (active),
    .destination_clk         (clk),
    .destination_reset_n     (clk_reset_n),
    .destination_data        (config_copy),
    .destination_update      (config_update)
  );

  // Flag the first copy
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      config_valid <= 1'b0;
    end else if (config_update) begin
      config_valid <= 1'b1;
    end
  end

  // Status counters to the ring
  // The snapshot clears while clk is in reset, so status reads return 0 then.
  snapshot_crossing #(
    .WIDTH             ($bits(status_t)),
    .CLEAR_WITH_SOURCE (1'b1)
  ) u_status_crossing (
    .source_clk              (clk),
    .source_reset_n          (clk_reset_ring_n),
    .request_reset_n         (ring_reset_clk_n),
    .source_data             (status),
    .destination_clk         (ring_clk),
    .destination_reset_n     (ring_reset_n),
    .destination_data        (status_snapshot),
    .destination_update      ()
  );

  // Coefficient writes to clk
  coefficient_crossing u_coefficient_crossing (
    .ring_clk          (ring_clk),
    .ring_reset_n      (ring_reset_n),
    .clk_reset_ring_n  (clk_reset_ring_n),
    .push              (coefficient_push),
    .push_tap          (push_tap),
    .push_data         (push_data),
    .space             (coefficient_space),
    .clk               (clk),
    .clk_reset_n       (clk_reset_n),
    .coefficient_valid (coefficient_valid),
    .coefficient_tap   (coefficient_tap),
    .coefficient_data  (coefficient_data),
    .coefficient_ready (coefficient_ready)
  );

endmodule
