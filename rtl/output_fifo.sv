// Output FIFO and east port

module output_fifo (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        push,
  input  logic [31:0] push_data,
  input  logic [8:0]  push_cell,
  output logic [4:0]  count,

  output logic [31:0] out_data,
  output logic [2:0]  out_filter,
  output logic [8:0]  out_cell,
  output logic        out_valid,
  input  logic        out_ready
);

  localparam int unsigned DEPTH = 16;

  logic [31:0] storage [DEPTH];
  logic [8:0]  cells [2];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        load;
  logic        pop;

  // Refill the port register
  assign load = !out_valid || out_ready;
  assign pop = load && (count != 5'd0);

  // Store results
  // A cell pushes filters 0 to 7 into one aligned half, so the filter is the entry's place in its half.
  // The re-filter starts a cell only with 8 or fewer results stored, so the half it fills has been read out.
  always_ff @(posedge clk) begin
    if (push) begin
      storage[write_pointer] <= push_data;
      cells[write_pointer[3]] <= push_cell;
    end
  end

  // Move pointers and the port register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      out_valid <= 1'b0;
      out_data <= '0;
      out_filter <= '0;
      out_cell <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      if (load) begin
        out_valid <= pop;
      end
      if (pop) begin
        out_data <= storage[read_pointer];
        out_filter <= read_pointer[2:0];
        out_cell <= cells[read_pointer[3]];
      end
    end
  end

  // Check for an empty half
  always_ff @(posedge clk) begin
    if (reset_n && push && (write_pointer[2:0] == 3'd0)) begin
      assert (count <= 5'd8);
    end
  end

endmodule
