// Continuously refreshed snapshot between clocks

module snapshot_crossing #(
  parameter int unsigned WIDTH = 1,
  parameter bit CLEAR_WITH_SOURCE = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_reset_n,
  input  logic             request_reset_n,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_reset_n,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_update
);

  logic [WIDTH-1:0] held;
  logic             request;
  logic             acknowledge_sync;
  logic             idle;

  logic             source_running;
  logic             request_sync;
  logic             acknowledge;
  logic             taking;

  // Send a new copy once the last one is acknowledged
  // The request and the copy keep their state through the source's own reset, so a copy in flight stays
  // as it is until the destination has loaded or dropped it. Only the destination's reset, released on
  // this clock, clears the request, and the destination adopts that level when it comes out of reset.
  assign idle = request == acknowledge_sync;

  always_ff @(posedge source_clk) begin
    if (idle) begin
      held <= source_data;
    end
  end

  always_ff @(posedge source_clk or negedge request_reset_n) begin
    if (!request_reset_n) begin
      request <= 1'b0;
    end else if (idle) begin
      request <= !request;
    end
  end

  // The toggle synchronizers have no reset, so that a reset of either side never shows the other side a
  // toggle of its own making.
  synchronizer u_acknowledge_sync (
    .clk     (source_clk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  synchronizer u_request_sync (
    .clk     (destination_clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_sync)
  );

  // See the source's reset in step with this clock
  // Where the source's reset can be shorter than a cycle of this clock, source_reset_n is that reset
  // released on this clock, so that every reset of the source is seen.
  synchronizer u_source_reset_sync (
    .clk     (destination_clk),
    .reset_n (destination_reset_n),
    .d       (source_reset_n),
    .q       (source_running)
  );

  // Decide a cycle ahead of the load
  // A decision loads only if the source is still running a cycle on. While the source is in reset, and
  // for two cycles after this side's own reset, the acknowledge follows the request, so that a copy in
  // flight then is dropped and the request cleared by this side's reset is never taken.
  always_ff @(posedge destination_clk or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      taking <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!source_running || taking) begin
      taking <= 1'b0;
      acknowledge <= request_sync;
    end else begin
      taking <= request_sync != acknowledge;
    end
  end

  assign destination_update = taking && source_running;

  // Load the copy, or clear it while the source is in reset
  always_ff @(posedge destination_clk or negedge destination_reset_n) begin
    if (!destination_reset_n) begin
      destination_data <= '0;
    end else if (CLEAR_WITH_SOURCE && !source_running) begin
      destination_data <= '0;
    end else if (destination_update) begin
      destination_data <= held;
    end
  end

endmodule
