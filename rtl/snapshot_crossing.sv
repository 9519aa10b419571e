// Continuously refreshed snapshot between clocks

module snapshot_crossing #(
  parameter int unsigned WIDTH = 1,
  parameter bit CLEAR_WITH_SOURCE = 1'b0
) (
  input  logic             test_mode,

  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             source_reset_pin_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  input  logic             destination_reset_pin_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic             destination_reset_seen_n;
  logic             source_reset_seen_n;
  logic             source_side_reset_n;
  logic             destination_side_reset_n;
  logic             data_reset_n;

  logic [WIDTH-1:0] held;
  logic             request;
  logic             request_sync;
  logic             acknowledge;
  logic             acknowledge_sync;
  logic             idle;

  // Take the other side's reset
  reset_synchronizer u_destination_reset_seen (
    .clk       (source_clk),
    .reset_n   (destination_reset_pin_n),
    .test_mode (test_mode),
    .synced_n  (destination_reset_seen_n)
  );

  reset_synchronizer u_source_reset_seen (
    .clk       (destination_clk),
    .reset_n   (source_reset_pin_n),
    .test_mode (test_mode),
    .synced_n  (source_reset_seen_n)
  );

  assign source_side_reset_n = source_reset_n && destination_reset_seen_n;
  assign destination_side_reset_n = destination_reset_n && source_reset_seen_n;

  // Send a new copy
  assign idle = request == acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (idle) begin
      held <= source_data;
    end
  end

  always_ff @(posedge source_clk or negedge source_side_reset_n) begin
    if (!source_side_reset_n) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= !request;
    end
  end

  synchronizer u_acknowledge_sync (
    .clk     (source_clk),
    .reset_n (source_side_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // Capture on each request
  synchronizer u_request_sync (
    .clk     (destination_clk),
    .reset_n (destination_side_reset_n),
    .d       (request),
    .q       (request_sync)
  );

  assign destination_update = request_sync != acknowledge;

  always_ff @(posedge destination_clk or negedge destination_side_reset_n) begin
    if (!destination_side_reset_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Pick the copy's reset
  assign data_reset_n = CLEAR_WITH_SOURCE ? destination_side_reset_n : destination_reset_n;

  always_ff @(posedge destination_clk or negedge data_reset_n) begin
    if (!data_reset_n) begin
      destination_data <= '0;
    end else if (destination_update) begin
      destination_data <= held;
    end
  end

endmodule
