// Basis generator multiplier

module dpd_basis_multiplier (
  input  logic               clk,

  // operands and controls, cycle 0
  input  logic signed [17:0] multiplicand,
  input  logic signed [18:0] multiplier,
  input  logic               round_unsigned,
  input  logic               round_signed,

  // rounded product, cycle 3
  output logic signed [33:0] product,

  // sum of the two latest products, cycle 4
  output logic signed [33:0] product_sum
);

  logic signed [17:0] multiplicand_operand;
  logic signed [18:0] multiplier_operand;
  logic               round_unsigned_operand;
  logic               round_signed_operand;
  logic signed [23:0] chunk_product [4];
  logic               round_unsigned_chunk;
  logic               round_signed_chunk;
  logic               negative_chunk;
  logic signed [28:0] low_pair;
  logic signed [28:0] high_pair;
  logic               round_unsigned_pair;
  logic               round_signed_pair;
  logic               negative_pair;
  logic signed [33:0] round_constant;
  logic signed [33:0] latest_product;
  logic signed [33:0] previous_product;

  // Register the operands
  always_ff @(posedge clk) begin
    multiplicand_operand <= multiplicand;
    multiplier_operand <= multiplier;
    round_unsigned_operand <= round_unsigned;
    round_signed_operand <= round_signed;
  end

  // Multiply by four 5-bit chunks of the multiplier
  // Short chunks keep each stage to one small partial-product tree or one
  // carry-propagate adder, which the slow corner needs at 1.0 GHz.
  always_ff @(posedge clk) begin
    chunk_product[0] <= multiplicand_operand * $signed({1'b0, multiplier_operand[4:0]});
    chunk_product[1] <= multiplicand_operand * $signed({1'b0, multiplier_operand[9:5]});
    chunk_product[2] <= multiplicand_operand * $signed({1'b0, multiplier_operand[14:10]});
    chunk_product[3] <= multiplicand_operand * $signed(multiplier_operand[18:15]);
    round_unsigned_chunk <= round_unsigned_operand;
    round_signed_chunk <= round_signed_operand;
    negative_chunk <= multiplicand_operand[17] ^ multiplier_operand[18];
  end

  // Add the chunks in pairs
  always_ff @(posedge clk) begin
    low_pair <= (29'(chunk_product[1]) <<< 5) + 29'(chunk_product[0]);
    high_pair <= (29'(chunk_product[3]) <<< 5) + 29'(chunk_product[2]);
    round_unsigned_pair <= round_unsigned_chunk;
    round_signed_pair <= round_signed_chunk;
    negative_pair <= negative_chunk;
  end

  // Select the rounding constant
  // A signed product rounds ties away from zero: half less one LSB below zero.
  always_comb begin
    if (round_signed_pair) begin
      round_constant = negative_pair ? 34'sd131071 : 34'sd131072;
    end else if (round_unsigned_pair) begin
      round_constant = 34'sd16384;
    end else begin
      round_constant = 34'sd0;
    end
  end

  // Add the pairs and the rounding constant
  // 34 bits hold every product and sum of squares that the basis generator
  // forms, so the upper bits of the full 37-bit product are dropped.
  assign product = (34'(high_pair) <<< 10) + 34'(low_pair) + round_constant;

  // Add the two latest products for a sum of squares
  always_ff @(posedge clk) begin
    latest_product <= product;
    previous_product <= latest_product;
  end

  assign product_sum = latest_product + previous_product;

endmodule
