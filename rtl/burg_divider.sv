// Reflection coefficient divider

module burg_divider (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [41:0] numerator_real,
  input  logic signed [41:0] numerator_imag,
  input  logic        [41:0] denominator,
  output logic               finishing,
  output logic               last,
  output logic signed [15:0] coefficient_real,
  output logic signed [15:0] coefficient_imag
);

  localparam int unsigned ITERATIONS = 8;
  localparam logic [14:0] UNITY = 15'd16384;

  logic [3:0]  step;
  logic        iterate;
  logic [41:0] divisor;
  logic [43:0] divisor_triple;
  logic        divisor_zero;
  logic        negative_real;
  logic        negative_imag;
  logic [41:0] remainder_real;
  logic [41:0] remainder_imag;
  logic [15:0] quotient_real;
  logic [15:0] quotient_imag;
  logic [41:0] next_remainder_real;
  logic [41:0] next_remainder_imag;
  logic [1:0]  digit_real;
  logic [1:0]  digit_imag;

  // Form one radix-4 quotient digit of a restoring division
  // The three trial subtractions run side by side and the sign bits pick
  // the digit, so no subtraction waits on another. The remainder stays below
  // the divisor, since |num| <= den / 2 at the start.
  function automatic logic [43:0] divide_step(input logic [41:0] remainder,
                                              input logic [41:0] divisor_value,
                                              input logic [43:0] triple_value);
    logic [43:0] shifted;
    logic [44:0] trial_one;
    logic [44:0] trial_two;
    logic [44:0] trial_three;
    shifted = {remainder, 2'b00};
    trial_one = {1'b0, shifted} - {3'b0, divisor_value};
    trial_two = {1'b0, shifted} - {2'b0, divisor_value, 1'b0};
    trial_three = {1'b0, shifted} - {1'b0, triple_value};
    if (!trial_three[44]) begin
      return {2'd3, trial_three[41:0]};
    end
    if (!trial_two[44]) begin
      return {2'd2, trial_two[41:0]};
    end
    if (!trial_one[44]) begin
      return {2'd1, trial_one[41:0]};
    end
    return {2'd0, shifted[41:0]};
  endfunction

  // Negate a clipped quotient unless the numerator is negative
  function automatic logic signed [15:0] coefficient(input logic [15:0] quotient,
                                                    input logic negative,
                                                    input logic zero);
    logic [14:0] magnitude;
    magnitude = quotient[15:1];
    if (magnitude > UNITY) begin
      magnitude = UNITY;
    end
    if (zero) begin
      return '0;
    end
    if (negative) begin
      return 16'(magnitude);
    end
    return -16'(magnitude);
  endfunction

  // Count the load, the iterations and the last cycle
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step <= '0;
    end else if (start) begin
      step <= 4'd1;
    end else if (step == 4'(ITERATIONS + 1)) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 4'd1;
    end
  end

  assign iterate = (step != '0) && !last;
  assign finishing = (step == 4'(ITERATIONS));
  assign last = (step == 4'(ITERATIONS + 1));

  // Take two quotient bits a cycle per component
  // 16 bits of 65536 |num| / den are formed and the lowest is dropped,
  // which gives trunc(32768 |num| / den) with one step shape throughout.
  assign {digit_real, next_remainder_real} = divide_step(remainder_real, divisor, divisor_triple);
  assign {digit_imag, next_remainder_imag} = divide_step(remainder_imag, divisor, divisor_triple);

  // Load the magnitudes, then iterate
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= denominator;
      divisor_triple <= {1'b0, denominator, 1'b0} + {2'b0, denominator};
      divisor_zero <= (denominator == '0);
      negative_real <= numerator_real[41];
      negative_imag <= numerator_imag[41];
      remainder_real <= numerator_real[41] ? 42'(-numerator_real) : 42'(numerator_real);
      remainder_imag <= numerator_imag[41] ? 42'(-numerator_imag) : 42'(numerator_imag);
      quotient_real <= '0;
      quotient_imag <= '0;
    end else if (iterate) begin
      remainder_real <= next_remainder_real;
      remainder_imag <= next_remainder_imag;
      quotient_real <= {quotient_real[13:0], digit_real};
      quotient_imag <= {quotient_imag[13:0], digit_imag};
    end
  end

  assign coefficient_real = coefficient(quotient_real, negative_real, divisor_zero);
  assign coefficient_imag = coefficient(quotient_imag, negative_imag, divisor_zero);

endmodule
