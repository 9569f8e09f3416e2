// CORDIC micro-rotation stage

module dpd_cordic_stage
  import dpd_pkg::*;
#(
  parameter int SHIFT = 0
) (
  input  logic                           clk,
  input  logic                           direction,
  input  logic                           bypass,
  input  logic signed [CORDIC_WIDTH-1:0] a,
  input  logic signed [CORDIC_WIDTH-1:0] b,
  output logic signed [CORDIC_WIDTH-1:0] a_q,
  output logic signed [CORDIC_WIDTH-1:0] b_q
);

  logic signed [CORDIC_WIDTH-1:0] arithmetic_a;
  logic signed [CORDIC_WIDTH-1:0] arithmetic_b;
  logic signed [CORDIC_WIDTH-1:0] shifted_a;
  logic signed [CORDIC_WIDTH-1:0] shifted_b;
  logic signed [CORDIC_WIDTH-1:0] addend_a;
  logic signed [CORDIC_WIDTH-1:0] addend_b;

  // Shift in a signed net of its own, because the unsigned fill of the gating
  // below would turn the shift into a logical one.
  assign arithmetic_a = a >>> SHIFT;
  assign arithmetic_b = b >>> SHIFT;

  // gate the shifted operands in a bypassed row
  assign shifted_a = bypass ? '0 : arithmetic_a;
  assign shifted_b = bypass ? '0 : arithmetic_b;

  // invert the subtracted addend of each side
  assign addend_a = direction ? shifted_b : ~shifted_b;
  assign addend_b = direction ? ~shifted_a : shifted_a;

  // register the rotated pair
  always_ff @(posedge clk) begin
    a_q <= a + addend_a + CORDIC_WIDTH'(!direction);
    b_q <= b + addend_b + CORDIC_WIDTH'(direction);
  end

endmodule
