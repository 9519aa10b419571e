// Coefficient write FIFO and crossing to clk

module coefficient_crossing (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        clk_reset_ring_n,
  input  logic        push,
  input  logic [6:0]  push_tap,
  input  logic [31:0] push_data,
  output logic        space,

  input  logic        clk,
  input  logic        clk_reset_n,
  output logic        coefficient_valid,
  output logic [6:0]  coefficient_tap,
  output logic [31:0] coefficient_data,
  input  logic        coefficient_ready
);

  localparam int unsigned DEPTH = 4;

  typedef struct packed {
    logic [6:0]  tap;
    logic [31:0] data;
  } write_t;

  write_t     entries [DEPTH];
  logic [2:0] count;
  logic [2:0] count_after_pop;
  logic [2:0] count_next;
  logic       sent;
  logic       request;
  logic       acknowledge_sync;
  logic       idle;
  logic       acknowledged;
  logic       send;
  logic       clk_running;

  logic       request_sync;
  logic       acknowledge;
  logic       taking;
  logic       take;
  logic       ring_running;

  // See the clk side's reset in step with ring_clk
  // The clk reset released on ring_clk lasts at least two ring_clk edges, so no clk reset goes unseen.
  synchronizer u_clk_reset_sync (
    .clk     (ring_clk),
    .reset_n (ring_reset_n),
    .d       (clk_reset_ring_n),
    .q       (clk_running)
  );

  // Retire the head and send the next
  // A new toggle waits until the last one is acknowledged, also after a reset of either side.
  assign idle = request == acknowledge_sync;
  assign acknowledged = sent && idle;
  assign count_after_pop = count - 3'(acknowledged);
  assign count_next = count_after_pop + 3'(push);
  assign send = idle && (count_after_pop != 3'd0);

  // Queue writes with the head at entry 0
  // Entry 0 is written only while no write is in flight, so it is stable while clk reads it. The idle term
  // holds it also on the edge at which a ring reset falls, when the count may already read 0.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (count_after_pop == 3'(i)) && ((i != 0) || idle)) begin
        entries[i] <= '{tap: push_tap, data: push_data};
      end else if (acknowledged && (i < DEPTH - 1)) begin
        entries[i] <= entries[i + 1];
      end
    end
  end

  // Empty the FIFO while clk is in reset
  // After either reset the FIFO takes no write until a write still in flight is taken or dropped, because
  // a write lands in entry 0 when the FIFO is empty.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      count <= '0;
      space <= 1'b0;
      sent <= 1'b0;
    end else if (!clk_running) begin
      count <= '0;
      space <= 1'b0;
      sent <= 1'b0;
    end else begin
      count <= count_next;
      space <= (count_next != 3'(DEPTH)) && (space || idle);
      sent <= send || (sent && !acknowledged);
    end
  end

  // Toggle the request for each write sent
  // The request keeps its level through a ring reset, so a write in flight stays whole. Only the clk
  // side's reset, released on ring_clk, clears it, and the clk side adopts that level.
  always_ff @(posedge ring_clk or negedge clk_reset_ring_n) begin
    if (!clk_reset_ring_n) begin
      request <= 1'b0;
    end else if (send && clk_running) begin
      request <= !request;
    end
  end

  // The toggle synchronizers have no reset, so that a reset of either side never shows the other side a
  // toggle of its own making.
  synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (1'b1),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  synchronizer u_request_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (request),
    .q       (request_sync)
  );

  // See the ring side's reset in step with clk
  synchronizer u_ring_reset_sync (
    .clk     (clk),
    .reset_n (clk_reset_n),
    .d       (ring_reset_n),
    .q       (ring_running)
  );

  // Decide a cycle ahead of the take
  // A write sent on the edge at which a ring reset falls can hold bits from both sides of the fall, and
  // the two synchronizers may resolve a cycle apart. A decision therefore takes the write only if the ring side is still running a
  // cycle on. While the ring side is in reset, and for two cycles after a clk reset, the acknowledge follows
  // the request, so a write in flight then is dropped and no toggle made by a reset is ever taken.
  assign take = taking && ring_running && (!coefficient_valid || coefficient_ready);

  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      taking <= 1'b0;
      acknowledge <= 1'b0;
    end else if (!ring_running || take) begin
      taking <= 1'b0;
      acknowledge <= request_sync;
    end else if (!taking) begin
      taking <= request_sync != acknowledge;
    end
  end

  // Offer writes to the re-filter
  // A write taken before a ring reset is still offered, so that it finishes.
  always_ff @(posedge clk or negedge clk_reset_n) begin
    if (!clk_reset_n) begin
      coefficient_valid <= 1'b0;
      coefficient_tap <= '0;
      coefficient_data <= '0;
    end else if (take) begin
      coefficient_valid <= 1'b1;
      coefficient_tap <= entries[0].tap;
      coefficient_data <= entries[0].data;
    end else if (coefficient_ready) begin
      coefficient_valid <= 1'b0;
    end
  end

endmodule
