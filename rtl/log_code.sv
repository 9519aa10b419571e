// Piecewise linear log2 code

module log_code #(
  parameter int unsigned WIDTH = 37
) (
  input  logic [WIDTH-1:0] value,
  output logic [15:0]      code
);

  logic [5:0] exponent;
  logic [9:0] fraction;

  // Find the leading one
  always_comb begin
    exponent = '0;
    for (int i = 1; i < WIDTH; i++) begin
      if (value[i]) begin
        exponent = 6'(i);
      end
    end
  end

  // Take the ten bits below it
  assign fraction = 10'({value, 10'b0} >> exponent);
  assign code = {exponent, fraction};

endmodule
