// Complex multiplier lane

module complex_lane (
  input  logic               clk,

  // Operands and signs, in the issue cycle
  input  logic signed [20:0] x_real,
  input  logic signed [20:0] x_imag,
  input  logic signed [20:0] y_real,
  input  logic signed [20:0] y_imag,
  input  logic signed [20:0] addend_real,
  input  logic signed [20:0] addend_imag,
  input  logic               subtract_second,
  input  logic               negate_third,
  input  logic               negate_fourth,

  // Sums, two cycles after the issue
  output logic signed [42:0] sum_real,
  output logic signed [42:0] sum_imag,
  output logic signed [20:0] result_real,
  output logic signed [20:0] result_imag
);

  logic signed [20:0] operand_x_real;
  logic signed [20:0] operand_x_imag;
  logic signed [20:0] operand_y_real;
  logic signed [20:0] operand_y_imag;
  logic signed [20:0] operand_addend_real;
  logic signed [20:0] operand_addend_imag;
  logic               multiply_subtract_second;
  logic               multiply_negate_third;
  logic               multiply_negate_fourth;
  logic signed [41:0] product [4];
  logic signed [20:0] product_addend_real;
  logic signed [20:0] product_addend_imag;
  logic               combine_subtract_second;
  logic               combine_negate_third;
  logic               combine_negate_fourth;

  // Latch the operands and the signs
  always_ff @(posedge clk) begin
    operand_x_real <= x_real;
    operand_x_imag <= x_imag;
    operand_y_real <= y_real;
    operand_y_imag <= y_imag;
    operand_addend_real <= addend_real;
    operand_addend_imag <= addend_imag;
    multiply_subtract_second <= subtract_second;
    multiply_negate_third <= negate_third;
    multiply_negate_fourth <= negate_fourth;
  end

  // Multiply
  // Products 0 to 3 are xr yr, xi yi, xr yi and xi yr.
  always_ff @(posedge clk) begin
    product[0] <= operand_x_real * operand_y_real;
    product[1] <= operand_x_imag * operand_y_imag;
    product[2] <= operand_x_real * operand_y_imag;
    product[3] <= operand_x_imag * operand_y_real;
    product_addend_real <= operand_addend_real;
    product_addend_imag <= operand_addend_imag;
    combine_subtract_second <= multiply_subtract_second;
    combine_negate_third <= multiply_negate_third;
    combine_negate_fourth <= multiply_negate_fourth;
  end

  // Combine the products with the addend scaled by 2^14
  // The negations are an inversion and a carry in.
  always_comb begin
    sum_real = {{8{product_addend_real[20]}}, product_addend_real, 14'b0}
             + 43'(product[0])
             + (43'(product[1]) ^ {43{combine_subtract_second}})
             + 43'(combine_subtract_second);
    sum_imag = {{8{product_addend_imag[20]}}, product_addend_imag, 14'b0}
             + (43'(product[2]) ^ {43{combine_negate_third}})
             + (43'(product[3]) ^ {43{combine_negate_fourth}})
             + 43'(combine_negate_third)
             + 43'(combine_negate_fourth);
  end

  // Shift the update by 14
  assign result_real = sum_real[34:14];
  assign result_imag = sum_imag[34:14];

endmodule
