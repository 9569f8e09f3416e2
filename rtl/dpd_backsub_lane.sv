// Back-substitution lane of one band

module dpd_backsub_lane
  import dpd_pkg::*;
#(
  localparam int SCALED_WIDTH = 24,
  localparam int RECIPROCAL_WIDTH = 21
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [OPERAND_WIDTH-1:0]             pivot_floor,
  input  logic                                 op_accumulate,
  input  logic                                 op_pivot,
  input  logic                                 op_error,
  input  logic                                 op_first,
  input  logic [3:0]                           op_row,
  input  logic [3:0]                           op_column,
  input  logic [2*OPERAND_WIDTH-1:0]           fetch_data,
  input  logic                                 solution_write,
  input  logic                                 solution_quadrature,
  input  logic [3:0]                           solution_row,
  input  logic [SOLUTION_WIDTH-1:0]            solution_value,
  output logic                                 scaled_valid,
  output logic                                 scaled_quadrature,
  output logic [3:0]                           scaled_row,
  output logic signed [SCALED_WIDTH-1:0]       scaled_value,
  output logic [RECIPROCAL_WIDTH-1:0]          reciprocal,
  output logic                                 reciprocal_below_floor
);

  localparam int ACCUMULATOR_WIDTH = 48;
  localparam int SHIFT_WIDTH = 5;
  localparam int SCALED_MAX = 2 ** (SCALED_WIDTH - 1) - 1;

  // The error-column term enters the sum as z * 2^16 by a multiply with
  // -2^16, because every term is subtracted.
  localparam logic [SOLUTION_WIDTH-1:0] ERROR_WEIGHT = -(SOLUTION_WIDTH'(1) << 16);

  // fetch stage
  logic       fetch_accumulate;
  logic       fetch_pivot;
  logic       fetch_error;
  logic       fetch_first;
  logic [3:0] fetch_row;
  logic [3:0] fetch_column;

  // solutions of the rows solved so far
  logic [COLUMNS-1:0][SOLUTION_WIDTH-1:0] solution_i;
  logic [COLUMNS-1:0][SOLUTION_WIDTH-1:0] solution_q;
  logic [SOLUTION_WIDTH-1:0]              weight_i;
  logic [SOLUTION_WIDTH-1:0]              weight_q;

  // pivot and row sum
  logic                                pivot_start;
  logic [OPERAND_WIDTH-1:0]            pivot;
  logic [SHIFT_WIDTH-1:0]              reciprocal_shift;
  logic                                sum_valid;
  logic                                sum_quadrature;
  logic [3:0]                          sum_row;
  logic signed [ACCUMULATOR_WIDTH-1:0] sum;
  logic signed [ACCUMULATOR_WIDTH-1:0] shifted;

  // register the operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_accumulate <= 1'b0;
      fetch_pivot <= 1'b0;
    end else begin
      fetch_accumulate <= op_accumulate;
      fetch_pivot <= op_pivot;
    end
  end

  always_ff @(posedge clk) begin
    fetch_error <= op_error;
    fetch_first <= op_first;
    fetch_row <= op_row;
    fetch_column <= op_column;
  end

  // select the weight of the term
  assign weight_i = fetch_error ? ERROR_WEIGHT : solution_i[fetch_column];
  assign weight_q = fetch_error ? '0 : solution_q[fetch_column];

  // accumulate the row, which the error-column term ends
  dpd_complex_mac #(
    .TAG_WIDTH (4)
  ) u_mac (
    .clk               (clk),
    .rst_n             (rst_n),
    .operand_valid     (fetch_accumulate),
    .operand_first     (fetch_first),
    .operand_last      (fetch_error),
    .operand_tag       (fetch_row),
    .element_i         (fetch_data[OPERAND_WIDTH-1:0]),
    .element_q         (fetch_data[2*OPERAND_WIDTH-1:OPERAND_WIDTH]),
    .weight_i          (weight_i),
    .weight_q          (weight_q),
    .result_valid      (sum_valid),
    .result_quadrature (sum_quadrature),
    .result_tag        (sum_row),
    .result            (sum)
  );

  // divide by the pivot
  always_ff @(posedge clk) begin
    if (!rst_n)
      pivot_start <= 1'b0;
    else
      pivot_start <= fetch_pivot;
  end

  always_ff @(posedge clk) begin
    if (fetch_pivot)
      pivot <= fetch_data[OPERAND_WIDTH-1:0];
  end

  dpd_reciprocal u_reciprocal (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (pivot_start),
    .pivot       (pivot),
    .pivot_floor (pivot_floor),
    .reciprocal  (reciprocal),
    .shift       (reciprocal_shift),
    .below_floor (reciprocal_below_floor)
  );

  // shift the sum by the pivot exponent and saturate to 24 bits
  assign shifted = sum >>> reciprocal_shift;

  always_ff @(posedge clk) begin
    if (!rst_n)
      scaled_valid <= 1'b0;
    else
      scaled_valid <= sum_valid;
  end

  always_ff @(posedge clk) begin
    scaled_quadrature <= sum_quadrature;
    scaled_row <= sum_row;
    if (shifted > ACCUMULATOR_WIDTH'(SCALED_MAX))
      scaled_value <= SCALED_WIDTH'(SCALED_MAX);
    else if (shifted < -ACCUMULATOR_WIDTH'(SCALED_MAX) - 1)
      scaled_value <= SCALED_WIDTH'(-SCALED_MAX - 1);
    else
      scaled_value <= SCALED_WIDTH'(shifted);
  end

  // store the solution for the rows above
  always_ff @(posedge clk) begin
    if (solution_write && !solution_quadrature)
      solution_i[solution_row] <= solution_value;
    if (solution_write && solution_quadrature)
      solution_q[solution_row] <= solution_value;
  end

endmodule
