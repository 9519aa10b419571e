// History banks and capture registers

module history (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         slot_start,
  input  logic         a_valid,
  input  logic [8:0]   a_cell,
  input  logic         b_valid,
  input  logic [8:0]   b_cell,
  input  logic         c_valid,
  input  logic [8:0]   c_cell,

  output logic [511:0] window_data,
  output logic         a_window_valid,
  output logic         b_window_valid,
  output logic         c_window_valid,
  output logic         c_read,

  input  logic         writeback_request,
  input  logic [8:0]   writeback_cell,
  input  logic [3:0]   writeback_slot,
  input  logic [31:0]  writeback_data,
  output logic         writeback_grant,

  input  logic         write_request,
  input  logic [8:0]   write_cell,
  input  logic [3:0]   write_slot,
  input  logic [31:0]  write_data,
  output logic         write_grant
);

  logic [5:1]   phase;
  logic         reserved;
  logic         read_a;
  logic         read_b;
  logic         read_any;
  logic [8:0]   read_cell;
  logic [2:0]   landing_a;
  logic [2:0]   landing_b;
  logic [2:0]   landing_c;
  logic         capture;

  logic         write_any;
  logic [8:0]   store_cell;
  logic [3:0]   store_slot;
  logic [31:0]  store_data;
  logic [8:0]   address;
  logic [63:0]  bank_data;
  logic [63:0]  bank_mask;

  // Count the first six cycles of the slot
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[4:1], slot_start};
    end
  end

  // Read for stage A in cycle 0, B in cycle 2 and C in cycle 4
  // Each read takes two cycles, so the banks stay idle in cycles 1, 3 and 5.
  assign read_a = slot_start & a_valid;
  assign read_b = phase[2] & b_valid;
  assign c_read = phase[4] & c_valid;
  assign read_any = read_a | read_b | c_read;
  assign reserved = slot_start | (|phase);
  assign read_cell = read_a ? a_cell
                   : read_b ? b_cell
                   : c_cell;

  // Reads first, then stage B's write-back, then the ingress, after cycle 5
  assign writeback_grant = writeback_request & ~reserved;
  assign write_grant = write_request & ~reserved & ~writeback_request;
  assign write_any = writeback_grant | write_grant;

  assign store_cell = writeback_request ? writeback_cell : write_cell;
  assign store_slot = writeback_request ? writeback_slot : write_slot;
  assign store_data = writeback_request ? writeback_data : write_data;
  assign address = read_any ? read_cell : store_cell;

  // Write one pulse slot through the bit mask
  assign bank_data = {store_data, store_data};
  assign bank_mask = store_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic enable;

    assign enable = read_any | (write_any & (store_slot[3:1] == 3'(b)));

    sram_512x64 u_bank (
      .clk          (clk),
      .reset_n      (reset_n),
      .enable       (enable),
      .write_enable (~read_any),
      .address      (address),
      .write_data   (bank_data),
      .write_mask   (bank_mask),
      .capture      (capture),
      .read_data    (window_data[64*b +: 64])
    );
  end

  // Mark the capture edge and the cycle in which each stage's read has landed
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      landing_a <= '0;
      landing_b <= '0;
      landing_c <= '0;
      capture <= 1'b0;
    end else begin
      landing_a <= {landing_a[1:0], read_a};
      landing_b <= {landing_b[1:0], read_b};
      landing_c <= {landing_c[1:0], c_read};
      capture <= landing_a[0] | landing_b[0] | landing_c[0];
    end
  end

  assign a_window_valid = landing_a[2];
  assign b_window_valid = landing_b[2];
  assign c_window_valid = landing_c[2];

endmodule
