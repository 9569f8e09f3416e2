// Complex multiply-accumulate

module dpd_complex_mac
  import dpd_pkg::*;
#(
  localparam int SHIFT_WIDTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         load_accumulate,
  input  logic                         load_quotient,
  input  logic                         load_swap,
  input  logic                         load_first,
  input  logic [2*OPERAND_WIDTH-1:0]   fetch_data,
  input  logic [SOLUTION_WIDTH-1:0]    weight_next,
  input  logic [SHIFT_WIDTH-1:0]       shift,
  output logic [SOLUTION_WIDTH-1:0]    solution_i,
  output logic [SOLUTION_WIDTH-1:0]    solution_q
);

  localparam int MULTIPLICAND_WIDTH = 24;

  logic [SOLUTION_WIDTH-1:0]     weight;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_i;
  logic [MULTIPLICAND_WIDTH-1:0] multiplicand_q;

  // share the weight between both lanes
  always_ff @(posedge clk) begin
    weight <= weight_next;
  end

  // A term takes two cycles: I * wI and Q * wI, then -Q * wQ and I * wQ,
  // so that each lane accumulates one component of the complex product.
  dpd_backsub_lane #(
    .NEGATE_PARTNER (1'b1)
  ) u_lane_i (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_accumulate (load_accumulate),
    .load_quotient   (load_quotient),
    .load_swap       (load_swap),
    .load_first      (load_first),
    .fetch_value     (fetch_data[OPERAND_WIDTH-1:0]),
    .partner         (multiplicand_q),
    .weight          (weight),
    .shift           (shift),
    .multiplicand    (multiplicand_i),
    .solution        (solution_i)
  );

  dpd_backsub_lane #(
    .NEGATE_PARTNER (1'b0)
  ) u_lane_q (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_accumulate (load_accumulate),
    .load_quotient   (load_quotient),
    .load_swap       (load_swap),
    .load_first      (load_first),
    .fetch_value     (fetch_data[2*OPERAND_WIDTH-1:OPERAND_WIDTH]),
    .partner         (multiplicand_i),
    .weight          (weight),
    .shift           (shift),
    .multiplicand    (multiplicand_q),
    .solution        (solution_q)
  );

endmodule
