// Complex multiply-accumulate

module dpd_complex_mac
  import dpd_pkg::*;
#(
  parameter int TAG_WIDTH = 4,
  localparam int ACCUMULATOR_WIDTH = 48
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                operand_valid,
  input  logic                                operand_first,
  input  logic                                operand_last,
  input  logic [TAG_WIDTH-1:0]                operand_tag,
  input  logic signed [OPERAND_WIDTH-1:0]     element_i,
  input  logic signed [OPERAND_WIDTH-1:0]     element_q,
  input  logic signed [SOLUTION_WIDTH-1:0]    weight_i,
  input  logic signed [SOLUTION_WIDTH-1:0]    weight_q,
  output logic                                result_valid,
  output logic                                result_quadrature,
  output logic [TAG_WIDTH-1:0]                result_tag,
  output logic signed [ACCUMULATOR_WIDTH-1:0] result
);

  localparam int WEIGHT_WIDTH = SOLUTION_WIDTH + 1;
  localparam int DIGITS = (WEIGHT_WIDTH + 1) / 2;
  localparam int MULTIPLE_WIDTH = OPERAND_WIDTH + 1;
  localparam int PARTIAL_ROWS = 2 * DIGITS + 3;

  // add up the sign corrections of the radix-4 rows of both products
  function automatic logic [ACCUMULATOR_WIDTH-1:0] sign_constant();
    logic [ACCUMULATOR_WIDTH-1:0] constant;
    constant = '0;
    for (int k = 0; k < DIGITS; k++)
      constant = constant - (ACCUMULATOR_WIDTH'(1) << (MULTIPLE_WIDTH - 1 + 2 * k));
    return constant << 1;
  endfunction

  // Each row holds -2, -1, 0, 1 or 2 times the element, inverted for a
  // negative digit, with its sign bit inverted so that it needs no sign
  // extension. A row of negative digits adds the missing ones, and the
  // constant row takes away the weights of the inverted sign bits.
  function automatic logic [MULTIPLE_WIDTH-1:0] booth_row(input logic [2:0] code,
                                                         input logic [OPERAND_WIDTH-1:0] element);
    logic                      one;
    logic                      two;
    logic [MULTIPLE_WIDTH-1:0] multiple;
    one = code[1] ^ code[0];
    two = (code[2] && !code[1] && !code[0]) || (!code[2] && code[1] && code[0]);
    multiple = ({MULTIPLE_WIDTH{one}} & {element[OPERAND_WIDTH-1], element})
             | ({MULTIPLE_WIDTH{two}} & {element, 1'b0});
    multiple = multiple ^ {MULTIPLE_WIDTH{code[2]}};
    return {!multiple[MULTIPLE_WIDTH-1], multiple[MULTIPLE_WIDTH-2:0]};
  endfunction

  // operands, held for the in-phase and the quadrature cycle
  logic                            hold_valid;
  logic                            hold_quadrature;
  logic                            hold_first;
  logic                            hold_last;
  logic [TAG_WIDTH-1:0]            hold_tag;
  logic [OPERAND_WIDTH-1:0]        hold_element_i;
  logic [OPERAND_WIDTH-1:0]        hold_element_q;
  logic [WEIGHT_WIDTH-1:0]         hold_weight_a;
  logic [WEIGHT_WIDTH-1:0]         hold_weight_b;
  logic [WEIGHT_WIDTH-1:0]         hold_weight_c;

  // partial products and their carry-save sum
  logic [2*DIGITS:0]                              code_a;
  logic [2*DIGITS:0]                              code_b;
  logic [ACCUMULATOR_WIDTH-1:0]                   negative_a;
  logic [ACCUMULATOR_WIDTH-1:0]                   negative_b;
  logic [PARTIAL_ROWS-1:0][ACCUMULATOR_WIDTH-1:0] rows;
  logic [ACCUMULATOR_WIDTH-1:0]                   tree_sum;
  logic [ACCUMULATOR_WIDTH-1:0]                   tree_carry;
  logic                                           product_valid;
  logic                                           product_quadrature;
  logic                                           product_first;
  logic                                           product_last;
  logic [TAG_WIDTH-1:0]                           product_tag;
  logic [ACCUMULATOR_WIDTH-1:0]                   product_sum;
  logic [ACCUMULATOR_WIDTH-1:0]                   product_carry;

  // accumulator pair, the component updated next in front
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_next;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator_last;

  // Load I * wI and Q * -wQ for the in-phase cycle and keep wQ for the
  // quadrature cycle, I * wQ and Q * wI, so that the two products always
  // add. The weights carry one bit more, because -wQ can be 2^21.
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_valid <= 1'b0;
    else
      hold_valid <= operand_valid || (hold_valid && !hold_quadrature);
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      hold_quadrature <= 1'b0;
      hold_first <= operand_first;
      hold_last <= operand_last;
      hold_tag <= operand_tag;
      hold_element_i <= element_i;
      hold_element_q <= element_q;
      hold_weight_a <= WEIGHT_WIDTH'(weight_i);
      hold_weight_b <= -WEIGHT_WIDTH'(weight_q);
      hold_weight_c <= WEIGHT_WIDTH'(weight_q);
    end else if (!hold_quadrature) begin
      hold_quadrature <= 1'b1;
      hold_weight_a <= hold_weight_c;
      hold_weight_b <= hold_weight_a;
    end
  end

  // recode the weights in radix 4, with a zero below bit 0
  assign code_a = {hold_weight_a[WEIGHT_WIDTH-1], hold_weight_a, 1'b0};
  assign code_b = {hold_weight_b[WEIGHT_WIDTH-1], hold_weight_b, 1'b0};

  // form the rows of element_i * weight_a and element_q * weight_b
  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    assign rows[2*k] = ACCUMULATOR_WIDTH'(booth_row(code_a[2*k+2:2*k], hold_element_i)) << (2 * k);
    assign rows[2*k+1] = ACCUMULATOR_WIDTH'(booth_row(code_b[2*k+2:2*k], hold_element_q)) << (2 * k);
    assign negative_a[2*k] = code_a[2*k+2];
    assign negative_b[2*k] = code_b[2*k+2];
    assign negative_a[2*k+1] = 1'b0;
    assign negative_b[2*k+1] = 1'b0;
  end

  assign negative_a[ACCUMULATOR_WIDTH-1:2*DIGITS] = '0;
  assign negative_b[ACCUMULATOR_WIDTH-1:2*DIGITS] = '0;
  assign rows[2*DIGITS] = negative_a;
  assign rows[2*DIGITS+1] = negative_b;
  assign rows[2*DIGITS+2] = sign_constant();

  // reduce both products to one carry-save pair
  dpd_carry_save_tree #(
    .ROWS  (PARTIAL_ROWS),
    .WIDTH (ACCUMULATOR_WIDTH)
  ) u_tree (
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= hold_valid;
  end

  always_ff @(posedge clk) begin
    product_quadrature <= hold_quadrature;
    product_first <= hold_first;
    product_last <= hold_last;
    product_tag <= hold_tag;
    product_sum <= tree_sum;
    product_carry <= tree_carry;
  end

  // Subtract from the running sum and rotate the pair, because I and Q
  // alternate cycle by cycle. The first term of a row starts from zero.
  always_ff @(posedge clk) begin
    if (product_valid) begin
      accumulator_last <= (product_first ? '0 : accumulator_next) - signed'(product_sum) - signed'(product_carry);
      accumulator_next <= accumulator_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= product_valid && product_last;
  end

  always_ff @(posedge clk) begin
    result_quadrature <= product_quadrature;
    result_tag <= product_tag;
  end

  assign result = accumulator_last;

endmodule
