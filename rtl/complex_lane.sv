// Complex multiplier lane

module complex_lane (
  input  logic               clk,

  // Operands and signs, in the issue cycle
  input  logic signed [19:0] x_real,
  input  logic signed [19:0] x_imag,
  input  logic signed [19:0] y_real,
  input  logic signed [19:0] y_imag,
  input  logic signed [19:0] addend_real,
  input  logic signed [19:0] addend_imag,
  input  logic [3:0]         negate,

  // Sums in carry-save form, registered two cycles after the issue
  output logic [41:0]        sum_real,
  output logic [41:0]        sum_imag,
  output logic [41:1]        carry_real,
  output logic [41:1]        carry_imag,

  // Updates, formed three cycles after the issue
  output logic signed [19:0] result_real,
  output logic signed [19:0] result_imag
);

  // Rows of a radix-4 product, and of a sum of two with the addend
  // Rows are 42 bits wide, modulo 2^42, the width of the accumulators that
  // take the sums as they are.
  typedef logic [10:0][41:0] product_rows_t;
  typedef logic [21:0][41:0] sum_rows_t;

  // Sign extension constant of two products
  // Each row carries the inverted sign of its partial product above it, and
  // this constant, minus twice the sum of 2^(21 + 2k) over the ten rows of a
  // product modulo 2^42, takes back the ones that the inversion adds.
  localparam logic [41:0] SIGN_CONSTANT = 42'h2AA_AAC0_0000;

  logic signed [19:0] operand_x_real;
  logic signed [19:0] operand_x_imag;
  logic [19:0]        operand_select_real;
  logic [19:0]        operand_select_imag;
  logic [9:0]         operand_negative [4];
  logic signed [19:0] operand_addend_real;
  logic signed [19:0] operand_addend_imag;
  logic [29:0]        digits_real;
  logic [29:0]        digits_imag;
  product_rows_t      product_rows [4];
  logic [41:0]        sum_next_real;
  logic [41:0]        sum_next_imag;
  logic [41:0]        carry_next_real;
  logic [41:0]        carry_next_imag;
  logic [21:0]        low_real;
  logic [21:0]        low_imag;
  logic [6:0]         result_low_real;
  logic [6:0]         result_low_imag;
  logic               result_carry_real;
  logic               result_carry_imag;
  logic [12:0]        high_sum_real;
  logic [12:0]        high_sum_imag;
  logic [12:0]        high_carry_real;
  logic [12:0]        high_carry_imag;

  // Recode a multiplier into ten radix-4 digits
  // Returns the flags of each digit: negative, times two and times one.
  function automatic logic [29:0] booth_digits(input logic [19:0] multiplier);
    logic [20:0] extended;
    logic [9:0]  negative;
    logic [9:0]  times_two;
    logic [9:0]  times_one;
    extended = {multiplier, 1'b0};
    for (int k = 0; k < 10; k++) begin
      times_one[k] = extended[2*k+1] ^ extended[2*k];
      times_two[k] = (extended[2*k+2] & !extended[2*k+1] & !extended[2*k])
                   | (!extended[2*k+2] & extended[2*k+1] & extended[2*k]);
      negative[k] = extended[2*k+2] & !(extended[2*k+1] & extended[2*k]);
    end
    return {negative, times_two, times_one};
  endfunction

  // Select the partial products of one real product
  // The +1 of a negative row sits in a free bit of the next row, and that of
  // the last row in bit 18 of row 10.
  function automatic product_rows_t booth_rows(input logic [19:0] multiplicand,
                                               input logic [19:0] select,
                                               input logic [9:0] negatives);
    product_rows_t selected;
    logic [20:0]   extended;
    logic [20:0]   doubled;
    logic [20:0]   row;
    logic          negative;
    logic          previous_negative;
    extended = {multiplicand[19], multiplicand};
    doubled = {multiplicand, 1'b0};
    previous_negative = 1'b0;
    for (int k = 0; k < 10; k++) begin
      negative = negatives[k];
      for (int i = 0; i < 21; i++) begin
        row[i] = ((select[k] & extended[i]) | (select[10 + k] & doubled[i])) ^ negative;
      end
      selected[k] = 42'({!row[20], row}) << (2 * k);
      if (k > 0) begin
        selected[k][2*k-2] = previous_negative;
      end
      previous_negative = negative;
    end
    selected[10] = 42'(previous_negative) << 18;
    return selected;
  endfunction

  // Gather the rows of two products and the addend scaled by 2^14
  function automatic sum_rows_t sum_rows(input product_rows_t first,
                                         input product_rows_t second,
                                         input logic [19:0] addend);
    sum_rows_t gathered;
    logic      first_last;
    logic      second_last;
    for (int k = 0; k < 10; k++) begin
      gathered[k] = first[k];
      gathered[10 + k] = second[k];
    end
    first_last = first[10][18];
    second_last = second[10][18];
    gathered[20] = SIGN_CONSTANT | (42'({first_last & second_last, first_last ^ second_last}) << 18);
    gathered[21] = {{8{addend[19]}}, addend, 14'b0};
    return gathered;
  endfunction

  // Add three rows into a sum and a carry row
  function automatic logic [83:0] carry_save(input logic [41:0] a, input logic [41:0] b, input logic [41:0] c);
    logic [41:0] sum;
    logic [41:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[40:0] & b[40:0]) | (a[40:0] & c[40:0]) | (b[40:0] & c[40:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Reduce 22 rows to two in seven levels
  function automatic logic [83:0] compress(input sum_rows_t terms);
    logic [41:0] sum [20];
    logic [41:0] carry [20];
    {carry[0], sum[0]} = carry_save(terms[0], terms[1], terms[2]);
    {carry[1], sum[1]} = carry_save(terms[3], terms[4], terms[5]);
    {carry[2], sum[2]} = carry_save(terms[6], terms[7], terms[8]);
    {carry[3], sum[3]} = carry_save(terms[9], terms[10], terms[11]);
    {carry[4], sum[4]} = carry_save(terms[12], terms[13], terms[14]);
    {carry[5], sum[5]} = carry_save(terms[15], terms[16], terms[17]);
    {carry[6], sum[6]} = carry_save(terms[18], terms[19], terms[20]);
    {carry[7], sum[7]} = carry_save(sum[0], carry[0], sum[1]);
    {carry[8], sum[8]} = carry_save(carry[1], sum[2], carry[2]);
    {carry[9], sum[9]} = carry_save(sum[3], carry[3], sum[4]);
    {carry[10], sum[10]} = carry_save(carry[4], sum[5], carry[5]);
    {carry[11], sum[11]} = carry_save(sum[6], carry[6], terms[21]);
    {carry[12], sum[12]} = carry_save(sum[7], carry[7], sum[8]);
    {carry[13], sum[13]} = carry_save(carry[8], sum[9], carry[9]);
    {carry[14], sum[14]} = carry_save(sum[10], carry[10], sum[11]);
    {carry[15], sum[15]} = carry_save(sum[12], carry[12], sum[13]);
    {carry[16], sum[16]} = carry_save(carry[13], sum[14], carry[14]);
    {carry[17], sum[17]} = carry_save(sum[15], carry[15], sum[16]);
    {carry[18], sum[18]} = carry_save(sum[17], carry[17], carry[16]);
    {carry[19], sum[19]} = carry_save(sum[18], carry[18], carry[11]);
    return {carry[19], sum[19]};
  endfunction

  // Latch the operands with the y operands recoded
  // Products 0 to 3 are xr yr, xi yi, xr yi and xi yr. Negating a product
  // flips the sign of each of its digits, so every product keeps its own
  // negative flags.
  assign digits_real = booth_digits(y_real);
  assign digits_imag = booth_digits(y_imag);

  always_ff @(posedge clk) begin
    operand_x_real <= x_real;
    operand_x_imag <= x_imag;
    operand_select_real <= digits_real[19:0];
    operand_select_imag <= digits_imag[19:0];
    operand_negative[0] <= digits_real[29:20] ^ {10{negate[0]}};
    operand_negative[1] <= digits_imag[29:20] ^ {10{negate[1]}};
    operand_negative[2] <= digits_imag[29:20] ^ {10{negate[2]}};
    operand_negative[3] <= digits_real[29:20] ^ {10{negate[3]}};
    operand_addend_real <= addend_real;
    operand_addend_imag <= addend_imag;
  end

  // Multiply and add into sum and carry rows
  // No carry propagates in this cycle.
  assign product_rows[0] = booth_rows(operand_x_real, operand_select_real, operand_negative[0]);
  assign product_rows[1] = booth_rows(operand_x_imag, operand_select_imag, operand_negative[1]);
  assign product_rows[2] = booth_rows(operand_x_real, operand_select_imag, operand_negative[2]);
  assign product_rows[3] = booth_rows(operand_x_imag, operand_select_real, operand_negative[3]);
  assign {carry_next_real, sum_next_real} = compress(sum_rows(product_rows[0], product_rows[1], operand_addend_real));
  assign {carry_next_imag, sum_next_imag} = compress(sum_rows(product_rows[2], product_rows[3], operand_addend_imag));

  always_ff @(posedge clk) begin
    sum_real <= sum_next_real;
    sum_imag <= sum_next_imag;
    carry_real <= carry_next_real[41:1];
    carry_imag <= carry_next_imag[41:1];
  end

  // Add the rows for the update in two halves
  // Only bits 33:14 of the sum are kept. The low half and its carry are
  // registered before the high half is added, so no cycle carries across
  // more than 21 bits.
  assign low_real = {1'b0, sum_real[20:0]} + {1'b0, carry_real[20:1], 1'b0};
  assign low_imag = {1'b0, sum_imag[20:0]} + {1'b0, carry_imag[20:1], 1'b0};

  always_ff @(posedge clk) begin
    result_low_real <= low_real[20:14];
    result_low_imag <= low_imag[20:14];
    result_carry_real <= low_real[21];
    result_carry_imag <= low_imag[21];
    high_sum_real <= sum_real[33:21];
    high_sum_imag <= sum_imag[33:21];
    high_carry_real <= carry_real[33:21];
    high_carry_imag <= carry_imag[33:21];
  end

  // Add the high half with the carry of the low half
  assign result_real = {high_sum_real + high_carry_real + 13'(result_carry_real), result_low_real};
  assign result_imag = {high_sum_imag + high_carry_imag + 13'(result_carry_imag), result_low_imag};

endmodule
