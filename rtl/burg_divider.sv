// Reflection coefficient divider

module burg_divider (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               start,
  input  logic signed [45:0] numerator_real,
  input  logic signed [45:0] numerator_imag,
  input  logic        [45:0] denominator,
  output logic               last,
  output logic signed [15:0] coefficient_real,
  output logic signed [15:0] coefficient_imag
);

  localparam int unsigned ITERATIONS = 8;
  localparam logic [14:0] UNITY = 15'd16384;

  logic [3:0]  step;
  logic [45:0] divisor;
  logic        divisor_zero;
  logic        negative_real;
  logic        negative_imag;
  logic [45:0] remainder_real;
  logic [45:0] remainder_imag;
  logic [15:0] quotient_real;
  logic [15:0] quotient_imag;
  logic [46:0] first_real;
  logic [46:0] first_imag;
  logic [46:0] second_real;
  logic [46:0] second_imag;

  // Shift in one quotient bit of a restoring division
  // Returns the quotient bit above the new remainder. The remainder stays
  // below the divisor, since |num| <= den / 2 at the start.
  function automatic logic [46:0] divide_step(input logic [45:0] remainder,
                                              input logic [45:0] divisor_value);
    logic [46:0] doubled;
    logic [47:0] difference;
    doubled = {remainder, 1'b0};
    difference = {1'b0, doubled} - {2'b0, divisor_value};
    if (difference[47]) begin
      return {1'b0, doubled[45:0]};
    end
    return {1'b1, difference[45:0]};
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

  assign last = (step == 4'(ITERATIONS + 1));

  // Take two quotient bits a cycle per component
  // 16 bits of 65536 |num| / den are formed and the lowest is dropped,
  // which gives trunc(32768 |num| / den) with one step shape throughout.
  always_comb begin
    first_real = divide_step(remainder_real, divisor);
    first_imag = divide_step(remainder_imag, divisor);
    second_real = divide_step(first_real[45:0], divisor);
    second_imag = divide_step(first_imag[45:0], divisor);
  end

  // Load the magnitudes, then iterate
  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= denominator;
      divisor_zero <= (denominator == '0);
      negative_real <= numerator_real[45];
      negative_imag <= numerator_imag[45];
      remainder_real <= numerator_real[45] ? 46'(-numerator_real) : 46'(numerator_real);
      remainder_imag <= numerator_imag[45] ? 46'(-numerator_imag) : 46'(numerator_imag);
      quotient_real <= '0;
      quotient_imag <= '0;
    end else if (step != '0 && !last) begin
      remainder_real <= second_real[45:0];
      remainder_imag <= second_imag[45:0];
      quotient_real <= {quotient_real[13:0], first_real[46], second_real[46]};
      quotient_imag <= {quotient_imag[13:0], first_imag[46], second_imag[46]};
    end
  end

  assign coefficient_real = coefficient(quotient_real, negative_real, divisor_zero);
  assign coefficient_imag = coefficient(quotient_imag, negative_imag, divisor_zero);

endmodule
