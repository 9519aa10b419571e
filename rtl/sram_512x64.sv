// SRAM wrapper, 512x64, two-cycle read

module sram_512x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        capture,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;

  // Tie off the test port and set A_DLY as the datasheet asks
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write_enable),
    .A_REN       (enable & ~write_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture a read on the second edge after the edge that takes it
  // The read path is timed over two cycles, which holds only because the
  // capture register loads on no other edge and the macro is idle between.
  always_ff @(posedge clk) begin
    if (capture) begin
      read_data <= macro_data;
    end
  end

  // A reset may drop a capture, so only a load without its read is an error
  capture_two_cycles_after_read: assert property (@(posedge clk) disable iff (!reset_n)
    capture |-> $past(enable & ~write_enable, 2));

  idle_after_read: assert property (@(posedge clk) disable iff (!reset_n)
    $past(enable & ~write_enable) |-> !enable);

endmodule
