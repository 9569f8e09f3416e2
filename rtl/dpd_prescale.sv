// Stored operand pre-scale

module dpd_prescale
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic                            clear,
  input  logic signed [OPERAND_WIDTH-1:0] stored,
  input  logic [SCALE_WIDTH-1:0]          factor,
  output logic signed [CORDIC_WIDTH-1:0]  scaled_q
);

  localparam int FRACTION = SCALE_WIDTH - 1 - GUARD_BITS;
  localparam int PRODUCT_WIDTH = OPERAND_WIDTH + SCALE_WIDTH + 1;
  localparam int MAGNITUDE = OPERAND_WIDTH - 1;
  localparam int PARTIAL_ROWS = SCALE_WIDTH + 1;

  // Every partial product carries its sign bit inverted, and the constant row
  // takes away the weights of those sign bits and adds half an output LSB less
  // one. The free bit 0 of row 1 adds the last one for a positive operand.
  localparam logic [PRODUCT_WIDTH-1:0] SIGN_WEIGHTS =
    ((PRODUCT_WIDTH'(1) << SCALE_WIDTH) - 1) << MAGNITUDE;
  localparam logic [PRODUCT_WIDTH-1:0] CONSTANT =
    (PRODUCT_WIDTH'(1) << (FRACTION - 1)) - 1 - SIGN_WEIGHTS;

  logic signed [OPERAND_WIDTH-1:0]          stored_q;
  logic [PARTIAL_ROWS-1:0][PRODUCT_WIDTH-1:0]       rows;
  logic [PRODUCT_WIDTH-1:0]                 sum;
  logic [PRODUCT_WIDTH-1:0]                 carry;
  logic [PRODUCT_WIDTH-1:0]                 sum_q;
  logic [PRODUCT_WIDTH-1:0]                 carry_q;
  logic signed [PRODUCT_WIDTH-1:0]          product;

  // take the bank word, zero in the first row
  always_ff @(posedge clk) begin
    stored_q <= clear ? '0 : stored;
  end

  // form one row for each factor bit
  for (genvar j = 0; j < SCALE_WIDTH; j++) begin : g_row
    logic [MAGNITUDE:0] partial;

    assign partial = {!(stored_q[MAGNITUDE] && factor[j]), stored_q[MAGNITUDE-1:0] & {MAGNITUDE{factor[j]}}};
    assign rows[j] = (PRODUCT_WIDTH'(partial) << j) | PRODUCT_WIDTH'(j == 1 && !stored_q[MAGNITUDE]);
  end

  assign rows[SCALE_WIDTH] = CONSTANT;

  // reduce the rows to a carry-save pair
  dpd_carry_save_tree #(
    .ROWS (PARTIAL_ROWS),
    .WIDTH(PRODUCT_WIDTH)
  ) u_tree (
    .rows (rows),
    .sum  (sum),
    .carry(carry)
  );

  always_ff @(posedge clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // add the pair and drop the fraction
  assign product = sum_q + carry_q;

  always_ff @(posedge clk) begin
    scaled_q <= CORDIC_WIDTH'(product >>> FRACTION);
  end

endmodule
