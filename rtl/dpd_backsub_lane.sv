// Back-substitution lane of one component

module dpd_backsub_lane
  import dpd_pkg::*;
#(
  parameter bit NEGATE_PARTNER = 1'b0,
  localparam int MULTIPLICAND_WIDTH = 24,
  localparam int SHIFT_WIDTH = 5
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  load_accumulate,
  input  logic                                  load_quotient,
  input  logic                                  load_swap,
  input  logic                                  load_first,
  input  logic [OPERAND_WIDTH-1:0]              fetch_value,
  input  logic [MULTIPLICAND_WIDTH-1:0]         partner,
  input  logic [SOLUTION_WIDTH-1:0]             weight,
  input  logic [SHIFT_WIDTH-1:0]                shift,
  output logic [MULTIPLICAND_WIDTH-1:0]         multiplicand,
  output logic [SOLUTION_WIDTH-1:0]             solution
);

  // Fifteen terms of two products below 2^40 each and z * 2^16 stay below
  // 2^46, so 47 bits hold the row sum exactly.
  localparam int ACCUMULATOR_WIDTH = 47;
  localparam int DIGITS = SOLUTION_WIDTH / 2;
  localparam int MULTIPLE_WIDTH = MULTIPLICAND_WIDTH + 1;
  localparam int PARTIAL_ROWS = DIGITS + 1;
  localparam int QUOTIENT_WIDTH = 25;
  localparam int QUOTIENT_LSB = 20;
  localparam int SCALED_MAX = 2 ** (MULTIPLICAND_WIDTH - 1) - 1;
  localparam int SCALED_TOP = MULTIPLICAND_WIDTH - 1;
  localparam int MAX_SHIFT = OPERAND_WIDTH - 1;
  localparam int ABOVE_BITS = ACCUMULATOR_WIDTH - 1 - SCALED_TOP;
  localparam int SOLUTION_MAX = 2 ** (SOLUTION_WIDTH - 1) - 1;
  localparam logic [ACCUMULATOR_WIDTH-1:0] ROUNDING_HALF = ACCUMULATOR_WIDTH'(1) << (QUOTIENT_LSB - 1);

  // The radix-4 rows carry their sign bits inverted, and the sign constant
  // takes away the weights of the inverted bits.
  function automatic logic [ACCUMULATOR_WIDTH-1:0] sign_constant();
    logic [ACCUMULATOR_WIDTH-1:0] constant;
    constant = '0;
    for (int k = 0; k < DIGITS; k++)
      constant = constant - (ACCUMULATOR_WIDTH'(1) << (MULTIPLE_WIDTH - 1 + 2 * k));
    return constant;
  endfunction

  localparam logic [ACCUMULATOR_WIDTH-1:0] SIGN_CONSTANT = sign_constant();

  // Each row holds -2, -1, 0, 1 or 2 times the multiplicand, inverted for a
  // negative digit, whose missing one is added in the constant row.
  function automatic logic [MULTIPLE_WIDTH-1:0] booth_row(input logic [2:0] code,
                                                         input logic [MULTIPLICAND_WIDTH-1:0] value);
    logic                      one;
    logic                      two;
    logic [MULTIPLE_WIDTH-1:0] multiple;
    one = code[1] ^ code[0];
    two = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    multiple = ({MULTIPLE_WIDTH{one}} & {value[MULTIPLICAND_WIDTH-1], value})
             | ({MULTIPLE_WIDTH{two}} & {value, 1'b0});
    multiple = multiple ^ {MULTIPLE_WIDTH{code[2]}};
    return {!multiple[MULTIPLE_WIDTH-1], multiple[MULTIPLE_WIDTH-2:0]};
  endfunction

  // operand stage
  logic [MULTIPLICAND_WIDTH-1:0] swapped;
  logic [MULTIPLICAND_WIDTH-1:0] scaled;
  logic                          operand_accumulate;
  logic                          operand_quotient;
  logic                          operand_first;

  // partial products
  logic [2*DIGITS:0]                              code;
  logic [ACCUMULATOR_WIDTH-1:0]                   correction;
  logic [PARTIAL_ROWS-1:0][ACCUMULATOR_WIDTH-1:0] rows;
  logic [ACCUMULATOR_WIDTH-1:0]                   tree_sum;
  logic [ACCUMULATOR_WIDTH-1:0]                   tree_carry;

  // product stage
  logic                         product_accumulate;
  logic                         product_quotient;
  logic                         product_first;
  logic                         product_negative;
  logic [ACCUMULATOR_WIDTH-1:0] product_sum;
  logic [ACCUMULATOR_WIDTH-1:0] product_carry;

  // accumulator and quotient
  logic signed [ACCUMULATOR_WIDTH-1:0]   accumulator;
  logic signed [ACCUMULATOR_WIDTH-1:0]   base;
  logic signed [ACCUMULATOR_WIDTH-1:0]   total;
  logic [ACCUMULATOR_WIDTH-2:SCALED_TOP] differs_above;
  logic [ACCUMULATOR_WIDTH-2:SCALED_TOP] shift_mask;
  logic                                  scaled_overflow;
  logic [MULTIPLICAND_WIDTH-1:0]         scaled_low;
  logic signed [QUOTIENT_WIDTH-1:0]      quotient;

  // Take the other part of the element for the second half of a term. The
  // partner holds an element part then, so 21 bits carry its negation.
  assign swapped = NEGATE_PARTNER ? MULTIPLICAND_WIDTH'(-signed'(partner[OPERAND_WIDTH:0])) : partner;

  // Scale the finished row sum by the pivot exponent and saturate to 24
  // bits. The sum overflows when a bit from 23 + e upward differs from its
  // sign, so only the 24 kept bits pass through the shifter.
  assign differs_above = accumulator[ACCUMULATOR_WIDTH-2:SCALED_TOP] ^ {ABOVE_BITS{accumulator[ACCUMULATOR_WIDTH-1]}};
  assign shift_mask = {ABOVE_BITS{1'b1}} << shift;
  assign scaled_overflow = |(differs_above & shift_mask);
  assign scaled_low = MULTIPLICAND_WIDTH'(accumulator[SCALED_TOP+MAX_SHIFT:0] >> shift);

  always_comb begin
    if (!scaled_overflow)
      scaled = scaled_low;
    else if (accumulator[ACCUMULATOR_WIDTH-1])
      scaled = MULTIPLICAND_WIDTH'(-SCALED_MAX - 1);
    else
      scaled = MULTIPLICAND_WIDTH'(SCALED_MAX);
  end

  // load the multiplicand
  always_ff @(posedge clk) begin
    if (load_quotient)
      multiplicand <= scaled;
    else if (load_swap)
      multiplicand <= swapped;
    else
      multiplicand <= MULTIPLICAND_WIDTH'(signed'(fetch_value));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_accumulate <= 1'b0;
      operand_quotient <= 1'b0;
    end else begin
      operand_accumulate <= load_accumulate;
      operand_quotient <= load_quotient;
    end
  end

  always_ff @(posedge clk) begin
    operand_first <= load_first;
  end

  // recode the weight in radix 4, with a zero below bit 0
  assign code = {weight, 1'b0};

  // form the rows, with the ones of the negative digits in the constant row
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign rows[k] = ACCUMULATOR_WIDTH'(booth_row(code[2*k+2:2*k], multiplicand)) << (2 * k);
    assign correction[2*k] = code[2*k+2];
    assign correction[2*k+1] = 1'b0;
  end

  assign correction[ACCUMULATOR_WIDTH-1:2*DIGITS] = SIGN_CONSTANT[ACCUMULATOR_WIDTH-1:2*DIGITS];
  assign rows[DIGITS] = correction;

  // reduce the rows to one carry-save pair
  dpd_carry_save_tree #(
    .ROWS  (PARTIAL_ROWS),
    .WIDTH (ACCUMULATOR_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_accumulate <= 1'b0;
      product_quotient <= 1'b0;
    end else begin
      product_accumulate <= operand_accumulate;
      product_quotient <= operand_quotient;
    end
  end

  always_ff @(posedge clk) begin
    product_first <= operand_first;
    product_negative <= multiplicand[MULTIPLICAND_WIDTH-1];
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // A quotient multiplies by the negated reciprocal, so that every product
  // is subtracted. Its base is half an output LSB, one less for a negative
  // scaled sum, which rounds ties away from zero.
  always_comb begin
    if (product_first)
      base = '0;
    else if (product_quotient)
      base = ROUNDING_HALF - ACCUMULATOR_WIDTH'(product_negative);
    else
      base = accumulator;
  end

  assign total = base - signed'(product_sum) - signed'(product_carry);

  // subtract the product from the row sum
  always_ff @(posedge clk) begin
    if (product_accumulate)
      accumulator <= total;
  end

  // keep the rounded quotient
  always_ff @(posedge clk) begin
    quotient <= total[QUOTIENT_LSB+QUOTIENT_WIDTH-1:QUOTIENT_LSB];
  end

  // saturate the quotient to 22 bits
  always_comb begin
    if (quotient > QUOTIENT_WIDTH'(SOLUTION_MAX))
      solution = SOLUTION_WIDTH'(SOLUTION_MAX);
    else if (quotient < -QUOTIENT_WIDTH'(SOLUTION_MAX) - 1)
      solution = SOLUTION_WIDTH'(-SOLUTION_MAX - 1);
    else
      solution = SOLUTION_WIDTH'(quotient);
  end

endmodule
