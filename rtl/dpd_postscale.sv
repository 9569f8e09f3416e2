// Forwarded operand post-scale

module dpd_postscale
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            bypass,
  input  logic                            element_clear,
  input  logic signed [CORDIC_WIDTH-1:0]  a,
  input  logic signed [CORDIC_WIDTH-1:0]  b,
  output logic signed [OPERAND_WIDTH-1:0] element_q,
  output logic signed [OPERAND_WIDTH-1:0] forward_q
);

  localparam int FACTOR_WIDTH = SCALE_WIDTH;
  localparam int FRACTION = FACTOR_WIDTH - 1 + GUARD_BITS;
  localparam int PRODUCT_WIDTH = CORDIC_WIDTH + FACTOR_WIDTH + 1;
  localparam int ROUNDED_WIDTH = PRODUCT_WIDTH - FRACTION;
  localparam int ELEMENT_WIDTH = CORDIC_WIDTH - GUARD_BITS;
  localparam int MAGNITUDE = CORDIC_WIDTH - 1;
  localparam logic [FACTOR_WIDTH-1:0] FACTOR = FACTOR_WIDTH'(KINV2);

  // count the rows of the constant factor
  function automatic int set_bits(input logic [FACTOR_WIDTH-1:0] value);
    int count;
    count = 0;
    for (int j = 0; j < FACTOR_WIDTH; j++)
      count += int'(value[j]);
    return count;
  endfunction

  // find the bit of the factor that a row multiplies
  function automatic int factor_bit(input int row);
    int count;
    count = 0;
    for (int j = 0; j < FACTOR_WIDTH; j++) begin
      if (FACTOR[j]) begin
        if (count == row)
          return j;
        count++;
      end
    end
    return 0;
  endfunction

  localparam int PARTIAL_ROWS = set_bits(FACTOR) + 1;
  localparam logic [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(1) << (FRACTION - 1);

  // Every partial product carries its sign bit inverted, and the constant row
  // takes away the weights of those sign bits and adds half an output LSB less
  // one. The free bit 0 of row 1 adds the last one for a positive operand.
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_WEIGHTS = PRODUCT_WIDTH'(FACTOR) << MAGNITUDE;
  localparam logic [PRODUCT_WIDTH-1:0] CONSTANT = HALF - 1 - SIGN_WEIGHTS;

  localparam logic signed [OPERAND_WIDTH-1:0] MAXIMUM = {1'b0, {(OPERAND_WIDTH - 1) {1'b1}}};
  localparam logic signed [OPERAND_WIDTH-1:0] MINIMUM = {1'b1, {(OPERAND_WIDTH - 1) {1'b0}}};

  logic [PARTIAL_ROWS-1:0][PRODUCT_WIDTH-1:0] rows;
  logic [PRODUCT_WIDTH-1:0]                   sum;
  logic [PRODUCT_WIDTH-1:0]                   carry;
  logic [PRODUCT_WIDTH-1:0]                   sum_q;
  logic [PRODUCT_WIDTH-1:0]                   carry_q;
  logic signed [PRODUCT_WIDTH-1:0]            product;
  logic signed [ROUNDED_WIDTH-1:0]            rounded_q;
  logic signed [CORDIC_WIDTH-1:0]             element_rounding;
  logic signed [CORDIC_WIDTH-1:0]             element_sum;
  logic signed [ELEMENT_WIDTH-1:0]            element_rounded_q;
  logic signed [OPERAND_WIDTH-1:0]            element_saturated_q;

  // saturate to the operand width
  function automatic logic signed [OPERAND_WIDTH-1:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
    if (value > ROUNDED_WIDTH'(MAXIMUM))
      return MAXIMUM;
    else if (value < ROUNDED_WIDTH'(MINIMUM))
      return MINIMUM;
    else
      return OPERAND_WIDTH'(value);
  endfunction

  // form one row for each set bit of the constant factor
  for (genvar row = 0; row < PARTIAL_ROWS - 1; row++) begin : g_row
    localparam int SHIFT = factor_bit(row);

    assign rows[row] = (PRODUCT_WIDTH'({!b[MAGNITUDE], b[MAGNITUDE-1:0]}) << SHIFT)
                     | PRODUCT_WIDTH'(row == 1 && !b[MAGNITUDE]);
  end

  assign rows[PARTIAL_ROWS-1] = CONSTANT;

  // reduce the rows to a carry-save pair
  dpd_carry_save_tree #(
    .ROWS (PARTIAL_ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  // select the unity factor of a bypassed row after the tree
  always_ff @(posedge clk) begin
    sum_q <= bypass ? PRODUCT_WIDTH'(b) << (FACTOR_WIDTH - 1) : sum;
    carry_q <= bypass ? HALF - PRODUCT_WIDTH'(b[MAGNITUDE]) : carry;
  end

  // add the pair and drop the fraction
  assign product = sum_q + carry_q;

  always_ff @(posedge clk) begin
    rounded_q <= ROUNDED_WIDTH'(product >>> FRACTION);
  end

  // saturate the forwarded value
  always_ff @(posedge clk) begin
    forward_q <= saturate(rounded_q);
  end

  // round the element off the guard bits, then saturate it
  assign element_rounding = CORDIC_WIDTH'(2 ** (GUARD_BITS - 1)) - CORDIC_WIDTH'(a[MAGNITUDE]);
  assign element_sum = a + element_rounding;

  always_ff @(posedge clk) begin
    element_rounded_q <= element_clear ? '0 : ELEMENT_WIDTH'(element_sum >>> GUARD_BITS);
    element_saturated_q <= saturate(ROUNDED_WIDTH'(element_rounded_q));
    element_q <= element_saturated_q;
  end

endmodule
