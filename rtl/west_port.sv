// West port and ingress FIFO

module west_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  input  logic        in_sweep,
  output logic        in_ready,

  input  logic        config_valid,

  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_sweep,
  input  logic        pop
);

  localparam int unsigned DEPTH = 4;

  logic        port_valid;
  logic        port_ready;
  logic        port_sweep;
  logic [31:0] port_data;
  logic        push;

  logic [32:0] entry [DEPTH];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [3:0]  committed;
  logic        storage_clk;

  // Capture the pins with no logic in front
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= in_valid;
      port_ready <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= in_data;
    port_sweep <= in_sweep;
  end

  // Push what the port took on the previous edge
  assign push = port_valid & port_ready;

  // Clock the storage only when a sample arrives
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    entry[write_pointer] <= {port_sweep, port_data};
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  assign head_valid = (count != 3'd0);
  assign {head_sweep, head_data} = entry[read_pointer];

  // Keep room for a sample taken on the edge that lowers in_ready.
  // The count includes the sample in the port register and one more
  // that the current in_ready may still let in.
  assign committed = {1'b0, count} + {3'b000, push} + {3'b000, in_ready} - {3'b000, pop};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= config_valid && (committed < 4'(DEPTH));
    end
  end

endmodule
