// Carry-save reduction tree

module dpd_carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // count the rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2)
      levels++;
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [COUNT-1:0][WIDTH-1:0] vector;

    if (level == 0) begin : g_input
      assign vector = rows;
    end else begin : g_compress
      localparam int INPUTS = rows_after(level - 1);
      localparam int GROUPS = INPUTS / 3;

      // compress each group of three rows into a sum and a carry row
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].vector[3*group];
        assign b = g_level[level-1].vector[3*group+1];
        assign c = g_level[level-1].vector[3*group+2];
        assign vector[2*group] = a ^ b ^ c;
        assign vector[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      // pass the rows left over
      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign vector[row-GROUPS] = g_level[level-1].vector[row];
      end
    end
  end

  if (rows_after(LEVELS) == 2) begin : g_pair
    assign sum = g_level[LEVELS].vector[0];
    assign carry = g_level[LEVELS].vector[1];
  end else begin : g_single
    assign sum = g_level[LEVELS].vector[0];
    assign carry = '0;
  end

endmodule
