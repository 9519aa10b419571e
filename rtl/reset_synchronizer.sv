// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic synced_n
);

  logic meta;
  logic released;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      meta <= 1'b0;
      released <= 1'b0;
    end else begin
      meta <= 1'b1;
      released <= meta;
    end
  end

  // Hand the reset pin straight to the flops under test
  assign synced_n = test_mode ? reset_n : released;

endmodule
