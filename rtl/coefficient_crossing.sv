// Coefficient write FIFO and crossing to clk

module coefficient_crossing (
  input  logic        test_mode,

  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_rst_n,
  input  logic        push,
  input  logic [6:0]  push_tap,
  input  logic [31:0] push_data,
  output logic        space,

  input  logic        clk,
  input  logic        clk_reset_n,
  input  logic        rst_n,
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

  logic       clk_reset_seen_n;
  logic       ring_reset_seen_n;
  logic       ring_side_reset_n;
  logic       clk_side_reset_n;

  write_t     entries [DEPTH];
  logic [2:0] count;
  logic [2:0] count_after_pop;
  logic [2:0] count_next;
  logic       sent;
  logic       request;
  logic       acknowledge_sync;
  logic       acknowledged;
  logic       send;

  logic       request_sync;
  logic       acknowledge;
  logic       take;

  // Take the other side's reset
  reset_synchronizer u_clk_reset_seen (
    .clk       (ring_clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .synced_n  (clk_reset_seen_n)
  );

  reset_synchronizer u_ring_reset_seen (
    .clk       (clk),
    .reset_n   (ring_rst_n),
    .test_mode (test_mode),
    .synced_n  (ring_reset_seen_n)
  );

  assign ring_side_reset_n = ring_reset_n && clk_reset_seen_n;
  assign clk_side_reset_n = clk_reset_n && ring_reset_seen_n;

  // Retire and send entries
  assign acknowledged = sent && (acknowledge_sync == request);
  assign count_after_pop = count - 3'(acknowledged);
  assign count_next = count_after_pop + 3'(push);
  assign send = (!sent || acknowledged) && (count_after_pop != 3'd0);

  // Queue writes with the head at entry 0
  // Entry 0 changes only on the edge that toggles the request, so it is stable while clk reads it.
  always_ff @(posedge ring_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && (count_after_pop == 3'(i))) begin
        entries[i] <= '{tap: push_tap, data: push_data};
      end else if (acknowledged && (i < DEPTH - 1)) begin
        entries[i] <= entries[i + 1];
      end
    end
  end

  always_ff @(posedge ring_clk or negedge ring_side_reset_n) begin
    if (!ring_side_reset_n) begin
      count <= '0;
      space <= 1'b0;
      sent <= 1'b0;
      request <= 1'b0;
    end else begin
      count <= count_next;
      space <= count_next != 3'(DEPTH);
      sent <= send || (sent && !acknowledged);
      if (send) begin
        request <= !request;
      end
    end
  end

  synchronizer u_acknowledge_sync (
    .clk     (ring_clk),
    .reset_n (ring_side_reset_n),
    .d       (acknowledge),
    .q       (acknowledge_sync)
  );

  // Take requests in clk
  synchronizer u_request_sync (
    .clk     (clk),
    .reset_n (clk_side_reset_n),
    .d       (request),
    .q       (request_sync)
  );

  assign take = (request_sync != acknowledge) && (!coefficient_valid || coefficient_ready);

  always_ff @(posedge clk or negedge clk_side_reset_n) begin
    if (!clk_side_reset_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_sync;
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
