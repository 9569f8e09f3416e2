// Quadrant pre-rotation

module dpd_quadrant
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic signed [OPERAND_WIDTH-1:0] x_i,
  input  logic signed [OPERAND_WIDTH-1:0] x_q,
  input  logic                            from_operand,
  input  logic [1:0]                      word_quadrant,
  output logic [1:0]                      quadrant,
  output logic signed [CORDIC_WIDTH-1:0]  a_q,
  output logic signed [CORDIC_WIDTH-1:0]  b_q
);

  logic signed [OPERAND_WIDTH-1:0] x_i_q;
  logic signed [OPERAND_WIDTH-1:0] x_q_q;
  logic signed [CORDIC_WIDTH-1:0]  wide_i;
  logic signed [CORDIC_WIDTH-1:0]  wide_q;
  logic [1:0]                      operand_quadrant;

  // hold the operand while the direction word arrives
  always_ff @(posedge clk) begin
    x_i_q <= x_i;
    x_q_q <= x_q;
  end

  // enter the datapath above the guard bits
  assign wide_i = CORDIC_WIDTH'(x_i_q) <<< GUARD_BITS;
  assign wide_q = CORDIC_WIDTH'(x_q_q) <<< GUARD_BITS;

  // find the quadrant of a boundary operand
  always_comb begin
    if (!x_i_q[OPERAND_WIDTH-1])
      operand_quadrant = 2'd0;
    else if (!x_q_q[OPERAND_WIDTH-1])
      operand_quadrant = 2'd1;
    else
      operand_quadrant = 2'd2;
  end

  assign quadrant = from_operand ? operand_quadrant : word_quadrant;

  // rotate by 0, -90 or +90 degrees
  always_ff @(posedge clk) begin
    if (quadrant == 2'd0) begin
      a_q <= wide_i;
      b_q <= wide_q;
    end else if (quadrant == 2'd1) begin
      a_q <= wide_q;
      b_q <= -wide_i;
    end else begin
      a_q <= -wide_q;
      b_q <= wide_i;
    end
  end

endmodule
