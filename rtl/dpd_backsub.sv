// Back-substitution

module dpd_backsub
  import dpd_pkg::*;
(
  input  logic                                                clk,
  input  logic                                                rst_n,
  input  logic                                                process_start,
  input  logic [19:0]                                         cfg_floor,
  input  logic [3:0]                                          cfg_step,
  input  logic                                                solve_start,
  input  logic [TILES-1:0][2*OPERAND_WIDTH-1:0]               bank_read_data,
  input  logic [BANDS-1:0][COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] coefficient_i,
  input  logic [BANDS-1:0][COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] coefficient_q,
  output logic [TILES-1:0]                                    bank_read,
  output logic [TILES-1:0][ADDRESS_WIDTH-1:0]                 bank_read_address,
  output logic                                                coefficient_write,
  output logic                                                coefficient_band,
  output logic [3:0]                                          coefficient_index,
  output logic [COEFFICIENT_WIDTH-1:0]                        coefficient_new_i,
  output logic [COEFFICIENT_WIDTH-1:0]                        coefficient_new_q,
  output logic [2*COLUMNS-1:0]                                pivot_flags,
  output logic                                                saturated,
  output logic                                                solve_done
);

  localparam int RECIPROCAL_WIDTH = 21;
  localparam int SHIFT_WIDTH = 5;
  localparam int COEFFICIENT_MAX = 2 ** (COEFFICIENT_WIDTH - 1) - 1;
  localparam logic [4:0] PROLOGUE_ROW = 5'd17;
  localparam logic [4:0] LAST_COLUMN = 5'd16;

  // The error-column term enters the sum as z * 2^16 by a multiply with
  // -2^16, because every product is subtracted.
  localparam logic [SOLUTION_WIDTH-1:0] ERROR_WEIGHT = -(SOLUTION_WIDTH'(1) << 16);

  // configuration taken at processing start
  logic [OPERAND_WIDTH-1:0] pivot_floor;
  logic [3:0]               step;

  // sequencer
  logic       sequence_active;
  logic       slot_band;
  logic [4:0] slot_row;
  logic [4:0] slot_position;
  logic [4:0] slot_last;
  logic [4:0] middle_column;
  logic       next_band;
  logic [4:0] next_row;

  // decoded position
  logic       term_lead;
  logic       term_middle;
  logic       term_last;
  logic       decode_term;
  logic       decode_error;
  logic       decode_quotient;
  logic       decode_pivot;
  logic       decode_first;
  logic [4:0] decode_column;

  // decode stage
  logic       select_read;
  logic       select_accumulate;
  logic       select_quotient;
  logic       select_pivot;
  logic       select_swap;
  logic       select_first;
  logic       select_error;
  logic [3:0] select_weight;
  logic       select_band;
  logic [4:0] select_row;
  logic [4:0] select_column;
  logic [2:0] select_bank;
  logic [ADDRESS_WIDTH-1:0] select_address;

  // issue stage, in the cycle of the bank read
  logic                     issue_accumulate;
  logic                     issue_quotient;
  logic                     issue_pivot;
  logic                     issue_swap;
  logic                     issue_first;
  logic                     issue_error;
  logic [3:0]               issue_column;
  logic [ADDRESS_WIDTH-1:0] read_address;

  // fetch stage, in the cycle of the bank data
  logic                       fetch_accumulate;
  logic                       fetch_quotient;
  logic                       fetch_pivot;
  logic                       fetch_swap;
  logic                       fetch_first;
  logic                       fetch_error;
  logic [3:0]                 fetch_column;
  logic [TILES-1:0]           fetch_select;
  logic [2*OPERAND_WIDTH-1:0] fetch_data;
  logic [SOLUTION_WIDTH-1:0]  weight_stored;
  logic [SOLUTION_WIDTH-1:0]  weight_next;

  // reciprocal
  logic                         pivot_start;
  logic [OPERAND_WIDTH-1:0]     pivot;
  logic [RECIPROCAL_WIDTH-1:0]  reciprocal;
  logic [SHIFT_WIDTH-1:0]       reciprocal_shift;
  logic                         reciprocal_below_floor;

  // solutions of the rows solved so far
  logic [COLUMNS-1:0][SOLUTION_WIDTH-1:0] solution_i;
  logic [COLUMNS-1:0][SOLUTION_WIDTH-1:0] solution_q;

  // quotient pipeline
  logic                      multiply_quotient;
  logic                      product_quotient;
  logic                      solution_valid;
  logic [4:0]                solution_count;
  logic                      solution_band;
  logic [3:0]                solution_index;
  logic [SOLUTION_WIDTH-1:0] quotient_i;
  logic [SOLUTION_WIDTH-1:0] quotient_q;
  logic [SOLUTION_WIDTH-1:0] solved_i;
  logic [SOLUTION_WIDTH-1:0] solved_q;

  // coefficient step, in-phase component first
  logic [BANDS*COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] old_i;
  logic [BANDS*COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] old_q;
  logic [SOLUTION_WIDTH-1:0]                       pending_q;
  logic                                            update_second;
  logic                                            pick_band;
  logic [3:0]                                      pick_index;
  logic [SOLUTION_WIDTH-1:0]                       pick_solution;
  logic [COEFFICIENT_WIDTH-1:0]                    pick_old;
  logic                                            update_valid;
  logic                                            update_quadrature;
  logic                                            update_band;
  logic [3:0]                                      update_index;
  logic signed [SOLUTION_WIDTH-1:0]                update_step;
  logic [COEFFICIENT_WIDTH-1:0]                    update_old;
  logic signed [SOLUTION_WIDTH:0]                  update_sum;

  // round a solution component by 2^-(1 + step), ties away from zero
  function automatic logic [SOLUTION_WIDTH-1:0] step_solution(input logic [SOLUTION_WIDTH-1:0] value,
                                                              input logic [3:0] exponent);
    logic signed [SOLUTION_WIDTH:0] half;
    logic signed [SOLUTION_WIDTH:0] bias;
    half = (SOLUTION_WIDTH + 1)'(1) << exponent;
    bias = value[SOLUTION_WIDTH-1] ? half - 1 : half;
    return SOLUTION_WIDTH'(((SOLUTION_WIDTH + 1)'(signed'(value)) + bias) >>> (5'(exponent) + 5'd1));
  endfunction

  // saturate a stepped coefficient component to 18 bits
  function automatic logic above(input logic signed [SOLUTION_WIDTH:0] value);
    return value > (SOLUTION_WIDTH + 1)'(COEFFICIENT_MAX);
  endfunction

  function automatic logic below(input logic signed [SOLUTION_WIDTH:0] value);
    return value < -(SOLUTION_WIDTH + 1)'(COEFFICIENT_MAX) - 1;
  endfunction

  function automatic logic [COEFFICIENT_WIDTH-1:0] clip(input logic signed [SOLUTION_WIDTH:0] value);
    if (above(value))
      return COEFFICIENT_WIDTH'(COEFFICIENT_MAX);
    else if (below(value))
      return COEFFICIENT_WIDTH'(-COEFFICIENT_MAX - 1);
    else
      return COEFFICIENT_WIDTH'(value);
  endfunction

  // latch the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_floor <= OPERAND_WIDTH'(256);
      step <= 4'd1;
    end else if (process_start) begin
      pivot_floor <= (cfg_floor == '0) ? OPERAND_WIDTH'(1) : cfg_floor;
      step <= cfg_step;
    end
  end

  // The bands are solved one after the other, each from row 16 up to row
  // 1, and every row gets a slot of at least twelve cycles, because the
  // reciprocal of the next row takes that long. A slot holds the terms of
  // the row (two cycles each), the quotient of the row before in position 2,
  // the error-column term in position 3, and the term that needs the
  // solution just found in its last two positions. The pivot of the next
  // row is read in the last position. Row 17 of band A only reads the first
  // pivot, and row 0 of band B only takes the last quotient.
  always_comb begin
    if (slot_row == PROLOGUE_ROW)
      slot_last = 5'd0;
    else if (slot_row == 5'd0)
      slot_last = 5'd2;
    else if (slot_row >= 5'd11)
      slot_last = 5'd11;
    else
      slot_last = 5'(6'd33 - {slot_row, 1'b0});
  end

  // find the row after this one
  assign next_band = slot_band || slot_row == 5'd1;
  assign next_row = (slot_row == 5'd1) ? (slot_band ? 5'd0 : LAST_COLUMN) : slot_row - 5'd1;

  // step through the slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      slot_band <= 1'b0;
      slot_row <= '0;
      slot_position <= '0;
    end else if (solve_start) begin
      sequence_active <= 1'b1;
      slot_band <= 1'b0;
      slot_row <= PROLOGUE_ROW;
      slot_position <= '0;
    end else if (sequence_active) begin
      if (slot_position == slot_last) begin
        slot_position <= '0;
        slot_band <= next_band;
        slot_row <= next_row;
        if (slot_band && slot_row == 5'd0)
          sequence_active <= 1'b0;
      end else begin
        slot_position <= slot_position + 5'd1;
      end
    end
  end

  // decode the terms of the slot
  assign middle_column = 5'd17 - {1'b0, slot_position[4:1]};
  assign term_lead = slot_row >= 5'd1 && slot_row <= 5'd14 && slot_position <= 5'd1;
  assign term_middle = slot_row >= 5'd1 && slot_position >= 5'd4 && slot_position < slot_last - 5'd1
                     && middle_column >= slot_row + 5'd2;
  assign term_last = slot_row >= 5'd1 && slot_row <= 5'd15 && slot_position >= slot_last - 5'd1;
  assign decode_term = sequence_active && (term_lead || term_middle || term_last);

  // decode the other operations of the slot
  assign decode_quotient = sequence_active && slot_position == 5'd2 && (slot_band || slot_row < LAST_COLUMN);
  assign decode_error = sequence_active && slot_position == 5'd3 && slot_row >= 5'd1 && slot_row <= LAST_COLUMN;
  assign decode_pivot = sequence_active && slot_position == slot_last && !(slot_band && slot_row <= 5'd1);
  assign decode_first = (decode_term && slot_position == 5'd0) || (decode_error && slot_row >= 5'd15);

  always_comb begin
    if (term_lead)
      decode_column = LAST_COLUMN;
    else if (term_last)
      decode_column = slot_row + 5'd1;
    else
      decode_column = middle_column;
  end

  // register the decoded position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_read <= 1'b0;
      select_accumulate <= 1'b0;
      select_quotient <= 1'b0;
      select_pivot <= 1'b0;
    end else begin
      select_read <= (decode_term && !slot_position[0]) || decode_error || decode_pivot;
      select_accumulate <= decode_term || decode_error;
      select_quotient <= decode_quotient;
      select_pivot <= decode_pivot;
    end
  end

  always_ff @(posedge clk) begin
    select_swap <= decode_term && slot_position[0];
    select_first <= decode_first;
    select_error <= decode_error;
    select_weight <= 4'(decode_column - 5'd1);
    select_band <= decode_pivot ? next_band : slot_band;
    select_row <= decode_pivot ? next_row : slot_row;
    select_column <= decode_pivot ? next_row : decode_column;
  end

  // locate the element, the error-column word or the pivot
  assign select_bank = select_error ? 3'(error_tile(int'(select_row))) : 3'(column_tile(int'(select_column)));
  assign select_address = ADDRESS_WIDTH'(element_address(int'(select_band), int'(select_row),
                                                         select_error ? 0 : int'(select_column)));

  // read one bank a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      for (int bank = 0; bank < TILES; bank++)
        bank_read[bank] <= select_read && select_bank == 3'(bank);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= select_address;
  end

  for (genvar bank = 0; bank < TILES; bank++) begin : g_address
    assign bank_read_address[bank] = read_address;
  end

  // check one read a cycle
  always_ff @(posedge clk) begin
    if (rst_n)
      assert_bank_port: assert ((bank_read & (bank_read - TILES'(1))) == '0);
  end

  // carry the operation to the bank data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_accumulate <= 1'b0;
      issue_quotient <= 1'b0;
      issue_pivot <= 1'b0;
      fetch_accumulate <= 1'b0;
      fetch_quotient <= 1'b0;
      fetch_pivot <= 1'b0;
    end else begin
      issue_accumulate <= select_accumulate;
      issue_quotient <= select_quotient;
      issue_pivot <= select_pivot;
      fetch_accumulate <= issue_accumulate;
      fetch_quotient <= issue_quotient;
      fetch_pivot <= issue_pivot;
    end
  end

  always_ff @(posedge clk) begin
    issue_swap <= select_swap;
    issue_first <= select_first;
    issue_error <= select_error;
    issue_column <= select_weight;
    fetch_swap <= issue_swap;
    fetch_first <= issue_first;
    fetch_error <= issue_error;
    fetch_column <= issue_column;
    fetch_select <= bank_read;
  end

  // The selects below are written as an OR of one-hot terms rather than as
  // an index, because the library has no multiplexer cell and the indexed
  // form maps to about twice the cells.

  // select the word read in the previous cycle
  always_comb begin
    fetch_data = '0;
    for (int bank = 0; bank < TILES; bank++)
      fetch_data = fetch_data | (bank_read_data[bank] & {(2 * OPERAND_WIDTH){fetch_select[bank]}});
  end

  // divide by the pivot
  always_ff @(posedge clk) begin
    if (!rst_n)
      pivot_start <= 1'b0;
    else
      pivot_start <= fetch_pivot;
  end

  always_ff @(posedge clk) begin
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

  // pick the weight of the operation
  always_comb begin
    weight_stored = '0;
    for (int k = 0; k < COLUMNS; k++) begin
      weight_stored = weight_stored | (solution_i[k] & {SOLUTION_WIDTH{fetch_column == 4'(k) && !fetch_swap}});
      weight_stored = weight_stored | (solution_q[k] & {SOLUTION_WIDTH{fetch_column == 4'(k) && fetch_swap}});
    end
  end

  always_comb begin
    if (fetch_quotient)
      weight_next = -SOLUTION_WIDTH'(reciprocal);
    else if (fetch_error)
      weight_next = ERROR_WEIGHT;
    else
      weight_next = weight_stored;
  end

  // accumulate both components
  dpd_complex_mac u_mac (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_accumulate (fetch_accumulate),
    .load_quotient   (fetch_quotient),
    .load_swap       (fetch_swap),
    .load_first      (fetch_first),
    .fetch_data      (fetch_data),
    .weight_next     (weight_next),
    .shift           (reciprocal_shift),
    .solution_i      (quotient_i),
    .solution_q      (quotient_q)
  );

  // follow the quotient to its solution
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_quotient <= 1'b0;
      product_quotient <= 1'b0;
      solution_valid <= 1'b0;
    end else begin
      multiply_quotient <= fetch_quotient;
      product_quotient <= multiply_quotient;
      solution_valid <= product_quotient;
    end
  end

  // count the solutions, which come from row 16 of band A to row 1 of band B
  always_ff @(posedge clk) begin
    if (!rst_n || solve_start)
      solution_count <= '0;
    else if (solution_valid)
      solution_count <= solution_count + 5'd1;
  end

  assign solution_band = solution_count[4];
  assign solution_index = ~solution_count[3:0];

  // Apply the pivot floor. The reciprocal still holds this row's flag,
  // because the next division ends later in the slot.
  assign solved_i = reciprocal_below_floor ? '0 : quotient_i;
  assign solved_q = reciprocal_below_floor ? '0 : quotient_q;

  // store the solution for the rows above
  always_ff @(posedge clk) begin
    if (solution_valid) begin
      solution_i[solution_index] <= solved_i;
      solution_q[solution_index] <= solved_q;
    end
  end

  // Step I in the cycle of the solution and Q in the next one, so that one
  // path serves both components.
  always_ff @(posedge clk) begin
    pending_q <= solved_q;
  end

  assign update_second = update_valid && !update_quadrature;
  assign pick_band = update_second ? update_band : solution_band;
  assign pick_index = update_second ? update_index : solution_index;
  assign pick_solution = update_second ? pending_q : solved_i;

  // pick the old coefficient component
  assign old_i = coefficient_i;
  assign old_q = coefficient_q;

  always_comb begin
    pick_old = '0;
    for (int k = 0; k < BANDS * COLUMNS; k++) begin
      pick_old = pick_old | (old_i[k] & {COEFFICIENT_WIDTH{{pick_band, pick_index} == 5'(k) && !update_second}});
      pick_old = pick_old | (old_q[k] & {COEFFICIENT_WIDTH{{pick_band, pick_index} == 5'(k) && update_second}});
    end
  end

  // round the solution component
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_quadrature <= 1'b0;
    end else begin
      update_valid <= solution_valid || update_second;
      update_quadrature <= update_second;
    end
  end

  always_ff @(posedge clk) begin
    update_band <= pick_band;
    update_index <= pick_index;
    update_step <= step_solution(pick_solution, step);
    update_old <= pick_old;
  end

  // add the step to the coefficient and write both components once Q is done
  assign update_sum = (SOLUTION_WIDTH + 1)'(signed'(update_old)) + (SOLUTION_WIDTH + 1)'(update_step);

  always_ff @(posedge clk) begin
    if (!rst_n)
      coefficient_write <= 1'b0;
    else
      coefficient_write <= update_valid && update_quadrature;
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_quadrature)
      coefficient_new_i <= clip(update_sum);
    coefficient_new_q <= clip(update_sum);
    coefficient_band <= update_band;
    coefficient_index <= update_index;
  end

  // collect the pivot flags and the saturation bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pivot_flags <= '0;
      saturated <= 1'b0;
    end else if (solve_start) begin
      pivot_flags <= '0;
      saturated <= 1'b0;
    end else begin
      if (solution_valid && reciprocal_below_floor)
        pivot_flags[{solution_band, solution_index}] <= 1'b1;
      if (update_valid && (above(update_sum) || below(update_sum)))
        saturated <= 1'b1;
    end
  end

  // finish after the last coefficient, band B row 1, is written
  always_ff @(posedge clk) begin
    if (!rst_n)
      solve_done <= 1'b0;
    else
      solve_done <= coefficient_write && coefficient_band && coefficient_index == 4'd0;
  end

endmodule
