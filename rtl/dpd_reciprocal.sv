// Pivot reciprocal

module dpd_reciprocal
  import dpd_pkg::*;
#(
  localparam int RECIPROCAL_WIDTH = 21,
  localparam int SHIFT_WIDTH = 5
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         start,
  input  logic [OPERAND_WIDTH-1:0]     pivot,
  input  logic [OPERAND_WIDTH-1:0]     pivot_floor,
  output logic [RECIPROCAL_WIDTH-1:0]  reciprocal,
  output logic [SHIFT_WIDTH-1:0]       shift,
  output logic                         below_floor
);

  localparam int STEPS = 11;
  localparam int REMAINDER_WIDTH = OPERAND_WIDTH + 2;
  localparam int QUOTIENT_WIDTH = RECIPROCAL_WIDTH - 2;

  // Start every division from 2^17 so that eleven radix-4 digits give
  // floor(2^39 / divisor), because 2^17 * 4^11 = 2^39. The first digit is
  // 0 or 1, so the quotient keeps only its low bit.
  localparam logic [REMAINDER_WIDTH-1:0] DIVIDEND = REMAINDER_WIDTH'(1) << 17;

  // control
  logic [3:0] remaining;
  logic       triple_cycle;
  logic       step_cycle;
  logic       last_step;

  // datapath
  logic [SHIFT_WIDTH-1:0]     leading_one;
  logic [OPERAND_WIDTH-1:0]   normalized;
  logic                       pivot_below;
  logic [OPERAND_WIDTH-1:0]   divisor;
  logic [SHIFT_WIDTH-1:0]     divisor_shift;
  logic                       divisor_below;
  logic [REMAINDER_WIDTH-1:0] divisor_triple;
  logic [REMAINDER_WIDTH-1:0] remainder;
  logic [QUOTIENT_WIDTH-1:0]  quotient;
  logic [REMAINDER_WIDTH-1:0] remainder_shifted;
  logic [REMAINDER_WIDTH:0]   difference_one;
  logic [REMAINDER_WIDTH:0]   difference_two;
  logic [REMAINDER_WIDTH:0]   difference_three;
  logic [1:0]                 digit;
  logic [REMAINDER_WIDTH-1:0] remainder_next;

  // sequence the division
  always_ff @(posedge clk) begin
    if (!rst_n)
      remaining <= '0;
    else if (start)
      remaining <= 4'(STEPS + 1);
    else if (remaining != '0)
      remaining <= remaining - 4'd1;
  end

  assign triple_cycle = remaining == 4'(STEPS + 1);
  assign step_cycle = remaining != '0 && !triple_cycle;
  assign last_step = remaining == 4'd1;

  // find the leading one
  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < OPERAND_WIDTH; bit_index++) begin
      if (pivot[bit_index])
        leading_one = SHIFT_WIDTH'(bit_index);
    end
  end

  // normalize and compare with the floor
  assign normalized = pivot << (SHIFT_WIDTH'(OPERAND_WIDTH - 1) - leading_one);
  assign pivot_below = signed'({pivot[OPERAND_WIDTH-1], pivot}) < signed'({1'b0, pivot_floor});

  always_ff @(posedge clk) begin
    if (start) begin
      divisor <= normalized;
      divisor_shift <= leading_one;
      divisor_below <= pivot_below;
    end
  end

  // prepare the divisor multiples
  always_ff @(posedge clk) begin
    if (triple_cycle)
      divisor_triple <= REMAINDER_WIDTH'(divisor) + (REMAINDER_WIDTH'(divisor) << 1);
  end

  // select the largest digit that leaves a positive remainder
  assign remainder_shifted = remainder << 2;
  assign difference_one = {1'b0, remainder_shifted} - (REMAINDER_WIDTH + 1)'(divisor);
  assign difference_two = {1'b0, remainder_shifted} - ((REMAINDER_WIDTH + 1)'(divisor) << 1);
  assign difference_three = {1'b0, remainder_shifted} - {1'b0, divisor_triple};

  always_comb begin
    if (!difference_three[REMAINDER_WIDTH]) begin
      digit = 2'd3;
      remainder_next = difference_three[REMAINDER_WIDTH-1:0];
    end else if (!difference_two[REMAINDER_WIDTH]) begin
      digit = 2'd2;
      remainder_next = difference_two[REMAINDER_WIDTH-1:0];
    end else if (!difference_one[REMAINDER_WIDTH]) begin
      digit = 2'd1;
      remainder_next = difference_one[REMAINDER_WIDTH-1:0];
    end else begin
      digit = 2'd0;
      remainder_next = remainder_shifted;
    end
  end

  // iterate the digits
  always_ff @(posedge clk) begin
    if (triple_cycle) begin
      remainder <= DIVIDEND;
      quotient <= '0;
    end else if (step_cycle) begin
      remainder <= remainder_next;
      quotient <= {quotient[QUOTIENT_WIDTH-3:0], digit};
    end
  end

  // Hold the result until the next division ends, because the solution
  // stage of a row reads it after the next pivot has been loaded.
  always_ff @(posedge clk) begin
    if (last_step) begin
      reciprocal <= {quotient, digit};
      shift <= divisor_shift;
      below_floor <= divisor_below;
    end
  end

endmodule
