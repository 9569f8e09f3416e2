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

  localparam int SCALED_WIDTH = 24;
  localparam int RECIPROCAL_WIDTH = 21;
  localparam int QUOTIENT_WIDTH = SCALED_WIDTH + RECIPROCAL_WIDTH + 1;
  localparam int QUOTIENT_ROWS = RECIPROCAL_WIDTH + 2;
  localparam int SCALED_MAGNITUDE = SCALED_WIDTH - 1;
  localparam int ROUNDED_WIDTH = QUOTIENT_WIDTH - 20;
  localparam int SOLUTION_MAX = 2 ** (SOLUTION_WIDTH - 1) - 1;
  localparam int COEFFICIENT_MAX = 2 ** (COEFFICIENT_WIDTH - 1) - 1;

  // The partial products carry their sign bits inverted, and the constant
  // row restores their weights. The rounding row adds half an output LSB, one
  // less for a negative product, because the reciprocal is always positive.
  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_CONSTANT =
    (QUOTIENT_WIDTH'(1) << SCALED_MAGNITUDE) - (QUOTIENT_WIDTH'(1) << (SCALED_MAGNITUDE + RECIPROCAL_WIDTH));
  localparam logic [QUOTIENT_WIDTH-1:0] QUOTIENT_HALF = QUOTIENT_WIDTH'(1) << 19;
  localparam logic [4:0] FIRST_SLOT_ROW = 5'd17;
  localparam logic [4:0] LAST_COLUMN = 5'd16;
  localparam logic [ADDRESS_WIDTH-1:0] BAND_OFFSET = ADDRESS_WIDTH'(element_address(1, 1, 1));

  // configuration taken at processing start
  logic [OPERAND_WIDTH-1:0] pivot_floor;
  logic [3:0]               step;

  // sequencer
  logic       sequence_active;
  logic       sequence_phase;
  logic [4:0] slot_row;
  logic [3:0] slot_position;
  logic [4:0] slot_column;
  logic [3:0] slot_last;
  logic [3:0] slot_pads;

  // decoded operation of band A
  logic                     decode_pivot;
  logic                     decode_error;
  logic                     decode_term;
  logic                     decode_read;
  logic                     decode_first;
  logic [4:0]               decode_row;
  logic [4:0]               decode_column;
  logic                     select_read;
  logic                     select_accumulate;
  logic                     select_pivot;
  logic                     select_error;
  logic                     select_first;
  logic [4:0]               select_row;
  logic [4:0]               select_column;
  logic [2:0]               select_bank;
  logic [ADDRESS_WIDTH-1:0] select_address;

  // issued operations, band B three cycles behind band A
  logic                     band_a_read;
  logic                     band_a_accumulate;
  logic                     band_a_pivot;
  logic                     band_a_error;
  logic                     band_a_first;
  logic [3:0]               band_a_row;
  logic [3:0]               band_a_column;
  logic [2:0]               band_a_bank;
  logic [1:0]               delay_read;
  logic [1:0]               delay_accumulate;
  logic [1:0]               delay_pivot;
  logic [1:0]               delay_error;
  logic [1:0]               delay_first;
  logic [1:0][3:0]          delay_row;
  logic [1:0][3:0]          delay_column;
  logic [1:0][2:0]          delay_bank;
  logic [2:0][ADDRESS_WIDTH-1:0] delay_address;
  logic                     band_b_accumulate;
  logic                     band_b_pivot;
  logic                     band_b_error;
  logic                     band_b_first;
  logic [3:0]               band_b_row;
  logic [3:0]               band_b_column;
  logic [2:0]               band_b_bank;
  logic [2:0]               fetch_bank;
  logic [2*OPERAND_WIDTH-1:0] fetch_data;

  // lane outputs
  logic [BANDS-1:0]                          scaled_valid;
  logic [BANDS-1:0]                          scaled_quadrature;
  logic [BANDS-1:0][3:0]                     scaled_row;
  logic [BANDS-1:0][SCALED_WIDTH-1:0]        scaled_value;
  logic [BANDS-1:0][RECIPROCAL_WIDTH-1:0]    reciprocal;
  logic [BANDS-1:0]                          reciprocal_below_floor;

  // quotient stage
  logic                                      divide_valid;
  logic                                      divide_band;
  logic                                      divide_quadrature;
  logic [3:0]                                divide_row;
  logic signed [SCALED_WIDTH-1:0]            divide_value;
  logic [RECIPROCAL_WIDTH-1:0]               divide_reciprocal;
  logic [QUOTIENT_ROWS-1:0][QUOTIENT_WIDTH-1:0] quotient_rows;
  logic [QUOTIENT_WIDTH-1:0]                 tree_sum;
  logic [QUOTIENT_WIDTH-1:0]                 tree_carry;
  logic                                      quotient_valid;
  logic                                      quotient_band;
  logic                                      quotient_quadrature;
  logic [3:0]                                quotient_row;
  logic [QUOTIENT_WIDTH-1:0]                 quotient_sum;
  logic [QUOTIENT_WIDTH-1:0]                 quotient_carry;
  logic signed [QUOTIENT_WIDTH-1:0]          quotient;
  logic signed [ROUNDED_WIDTH-1:0]           rounded;
  logic                                      solution_valid;
  logic                                      solution_band;
  logic                                      solution_quadrature;
  logic                                      solution_below_floor;
  logic [3:0]                                solution_row;
  logic signed [SOLUTION_WIDTH-1:0]          solution_value;

  // coefficient step
  logic [4:0]                                step_shift;
  logic signed [SOLUTION_WIDTH:0]            step_half;
  logic signed [SOLUTION_WIDTH:0]            step_bias;
  logic                                      update_valid;
  logic                                      update_band;
  logic                                      update_quadrature;
  logic [3:0]                                update_row;
  logic signed [SOLUTION_WIDTH-1:0]          update_step;
  logic [COEFFICIENT_WIDTH-1:0]              update_old;
  logic [COEFFICIENT_WIDTH-1:0]              solution_old;
  logic [BANDS*COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] old_i;
  logic [BANDS*COLUMNS-1:0][COEFFICIENT_WIDTH-1:0] old_q;
  logic signed [SOLUTION_WIDTH:0]            update_sum;
  logic                                      update_high;
  logic                                      update_low;
  logic [COEFFICIENT_WIDTH-1:0]              update_new;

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

  // Give every row a slot of at least seven operations, each two cycles
  // long. The pivot of the next row sits second to last and the error-column
  // term last. Seven operations cover the reciprocal and the solution of the
  // row below, so short rows wait at the start of their slot.
  always_comb begin
    if (slot_row == FIRST_SLOT_ROW)
      slot_last = 4'd1;
    else if (slot_row == 5'd1)
      slot_last = 4'd15;
    else if (slot_row >= 5'd11)
      slot_last = 4'd6;
    else
      slot_last = 4'(5'd17 - slot_row);
  end

  assign slot_pads = (slot_row > 5'd11) ? 4'(slot_row - 5'd11) : 4'd0;

  // step through the slots from row 17, which holds only the pivot of row 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_active <= 1'b0;
      sequence_phase <= 1'b0;
      slot_row <= '0;
      slot_position <= '0;
      slot_column <= '0;
    end else if (solve_start) begin
      sequence_active <= 1'b1;
      sequence_phase <= 1'b0;
      slot_row <= FIRST_SLOT_ROW;
      slot_position <= '0;
      slot_column <= LAST_COLUMN;
    end else if (sequence_active) begin
      sequence_phase <= !sequence_phase;
      if (decode_term)
        slot_column <= slot_column - 5'd1;
      if (sequence_phase && slot_position == slot_last) begin
        slot_row <= slot_row - 5'd1;
        slot_position <= '0;
        slot_column <= LAST_COLUMN;
        if (slot_row == 5'd1)
          sequence_active <= 1'b0;
      end else if (sequence_phase) begin
        slot_position <= slot_position + 4'd1;
      end
    end
  end

  // decode the slot position
  assign decode_pivot = sequence_active && !sequence_phase && slot_position == slot_last - 4'd1 && slot_row >= 5'd2;
  assign decode_error = sequence_active && !sequence_phase && slot_position == slot_last && slot_row <= 5'd16;
  assign decode_term = sequence_active && !sequence_phase && !decode_pivot && !decode_error
                     && slot_position >= slot_pads && slot_column > slot_row;
  assign decode_read = decode_pivot || decode_error || decode_term;
  assign decode_first = (decode_term && slot_column == LAST_COLUMN) || (decode_error && slot_row == 5'd16);
  assign decode_row = decode_pivot ? slot_row - 5'd1 : slot_row;

  always_comb begin
    if (decode_error)
      decode_column = '0;
    else if (decode_pivot)
      decode_column = slot_row - 5'd1;
    else
      decode_column = slot_column;
  end

  // register the decoded operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_read <= 1'b0;
      select_accumulate <= 1'b0;
      select_pivot <= 1'b0;
    end else begin
      select_read <= decode_read;
      select_accumulate <= decode_error || decode_term;
      select_pivot <= decode_pivot;
    end
  end

  always_ff @(posedge clk) begin
    select_error <= decode_error;
    select_first <= decode_first;
    select_row <= decode_row;
    select_column <= decode_column;
  end

  // locate the element of band A
  assign select_bank = select_error ? 3'(error_tile(int'(select_row))) : 3'(column_tile(int'(select_column)));
  assign select_address = ADDRESS_WIDTH'(element_address(0, int'(select_row), int'(select_column)));

  // issue the operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_a_read <= 1'b0;
      band_a_accumulate <= 1'b0;
      band_a_pivot <= 1'b0;
      delay_read <= '0;
      delay_accumulate <= '0;
      delay_pivot <= '0;
      band_b_accumulate <= 1'b0;
      band_b_pivot <= 1'b0;
    end else begin
      band_a_read <= select_read;
      band_a_accumulate <= select_accumulate;
      band_a_pivot <= select_pivot;
      delay_read <= {delay_read[0], band_a_read};
      delay_accumulate <= {delay_accumulate[0], band_a_accumulate};
      delay_pivot <= {delay_pivot[0], band_a_pivot};
      band_b_accumulate <= delay_accumulate[1];
      band_b_pivot <= delay_pivot[1];
    end
  end

  always_ff @(posedge clk) begin
    band_a_error <= select_error;
    band_a_first <= select_first;
    band_a_row <= 4'(select_row - 5'd1);
    band_a_column <= 4'(select_column - 5'd1);
    band_a_bank <= select_bank;
    delay_error <= {delay_error[0], band_a_error};
    delay_first <= {delay_first[0], band_a_first};
    delay_row <= {delay_row[0], band_a_row};
    delay_column <= {delay_column[0], band_a_column};
    delay_bank <= {delay_bank[0], band_a_bank};
    delay_address <= {delay_address[1:0], select_address + BAND_OFFSET};
    band_b_error <= delay_error[1];
    band_b_first <= delay_first[1];
    band_b_row <= delay_row[1];
    band_b_column <= delay_column[1];
    band_b_bank <= delay_bank[1];
  end

  // Drive the bank ports from band A in even cycles and from band B in odd
  // cycles, so that the two bands never meet on a bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read <= '0;
    end else begin
      for (int bank = 0; bank < TILES; bank++)
        bank_read[bank] <= (select_read && select_bank == 3'(bank)) || (delay_read[1] && delay_bank[1] == 3'(bank));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < TILES; bank++)
      bank_read_address[bank] <= select_read ? select_address : delay_address[2];
  end

  // check one read a cycle
  always_ff @(posedge clk) begin
    if (rst_n)
      assert_bank_port: assert (!(select_read && delay_read[1]));
  end

  // select the word read in the previous cycle
  always_ff @(posedge clk) begin
    fetch_bank <= band_a_read ? band_a_bank : band_b_bank;
  end

  assign fetch_data = bank_read_data[fetch_bank];

  // solve each band
  dpd_backsub_lane u_lane_a (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pivot_floor            (pivot_floor),
    .op_accumulate          (band_a_accumulate),
    .op_pivot               (band_a_pivot),
    .op_error               (band_a_error),
    .op_first               (band_a_first),
    .op_row                 (band_a_row),
    .op_column              (band_a_column),
    .fetch_data             (fetch_data),
    .solution_write         (solution_valid && !solution_band),
    .solution_quadrature    (solution_quadrature),
    .solution_row           (solution_row),
    .solution_value         (solution_value),
    .scaled_valid           (scaled_valid[0]),
    .scaled_quadrature      (scaled_quadrature[0]),
    .scaled_row             (scaled_row[0]),
    .scaled_value           (scaled_value[0]),
    .reciprocal             (reciprocal[0]),
    .reciprocal_below_floor (reciprocal_below_floor[0])
  );

  dpd_backsub_lane u_lane_b (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .pivot_floor            (pivot_floor),
    .op_accumulate          (band_b_accumulate),
    .op_pivot               (band_b_pivot),
    .op_error               (band_b_error),
    .op_first               (band_b_first),
    .op_row                 (band_b_row),
    .op_column              (band_b_column),
    .fetch_data             (fetch_data),
    .solution_write         (solution_valid && solution_band),
    .solution_quadrature    (solution_quadrature),
    .solution_row           (solution_row),
    .solution_value         (solution_value),
    .scaled_valid           (scaled_valid[1]),
    .scaled_quadrature      (scaled_quadrature[1]),
    .scaled_row             (scaled_row[1]),
    .scaled_value           (scaled_value[1]),
    .reciprocal             (reciprocal[1]),
    .reciprocal_below_floor (reciprocal_below_floor[1])
  );

  // Take the scaled sums of both bands in turn. Band B runs three cycles
  // behind band A, so the four components of a row never meet here.
  always_ff @(posedge clk) begin
    if (rst_n)
      assert_quotient_port: assert (!(scaled_valid[0] && scaled_valid[1]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      divide_valid <= 1'b0;
    else
      divide_valid <= |scaled_valid;
  end

  always_ff @(posedge clk) begin
    divide_band <= scaled_valid[1];
    divide_quadrature <= scaled_quadrature[scaled_valid[1]];
    divide_row <= scaled_row[scaled_valid[1]];
    divide_value <= scaled_value[scaled_valid[1]];
    divide_reciprocal <= reciprocal[scaled_valid[1]];
  end

  // form the partial products of the scaled sum and the reciprocal
  for (genvar j = 0; j < RECIPROCAL_WIDTH; j++) begin : g_quotient_row
    logic [SCALED_MAGNITUDE:0] partial;

    assign partial = {!(divide_value[SCALED_MAGNITUDE] && divide_reciprocal[j]),
                      divide_value[SCALED_MAGNITUDE-1:0] & {SCALED_MAGNITUDE{divide_reciprocal[j]}}};
    assign quotient_rows[j] = QUOTIENT_WIDTH'(partial) << j;
  end

  assign quotient_rows[RECIPROCAL_WIDTH] = QUOTIENT_CONSTANT;
  assign quotient_rows[RECIPROCAL_WIDTH+1] = QUOTIENT_HALF - QUOTIENT_WIDTH'(divide_value[SCALED_MAGNITUDE]);

  // reduce the rows to a carry-save pair
  dpd_carry_save_tree #(
    .ROWS  (QUOTIENT_ROWS),
    .WIDTH (QUOTIENT_WIDTH)
  ) u_quotient_tree (
    .rows  (quotient_rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      quotient_valid <= 1'b0;
    else
      quotient_valid <= divide_valid;
  end

  always_ff @(posedge clk) begin
    quotient_band <= divide_band;
    quotient_quadrature <= divide_quadrature;
    quotient_row <= divide_row;
    quotient_sum <= tree_sum;
    quotient_carry <= tree_carry;
  end

  // add the pair and drop 20 fraction bits, the rounding already added
  assign quotient = signed'(quotient_sum + quotient_carry);
  assign rounded = ROUNDED_WIDTH'(quotient >>> 20);

  // saturate to 22 bits and apply the pivot floor
  always_ff @(posedge clk) begin
    if (!rst_n)
      solution_valid <= 1'b0;
    else
      solution_valid <= quotient_valid;
  end

  always_ff @(posedge clk) begin
    solution_band <= quotient_band;
    solution_quadrature <= quotient_quadrature;
    solution_row <= quotient_row;
    solution_below_floor <= reciprocal_below_floor[quotient_band];
    if (reciprocal_below_floor[quotient_band])
      solution_value <= '0;
    else if (rounded > ROUNDED_WIDTH'(SOLUTION_MAX))
      solution_value <= SOLUTION_WIDTH'(SOLUTION_MAX);
    else if (rounded < -ROUNDED_WIDTH'(SOLUTION_MAX) - 1)
      solution_value <= SOLUTION_WIDTH'(-SOLUTION_MAX - 1);
    else
      solution_value <= SOLUTION_WIDTH'(rounded);
  end

  // scale the solution by 2^-(1 + step), ties away from zero
  assign step_shift = 5'(step) + 5'd1;
  assign step_half = (SOLUTION_WIDTH + 1)'(1) << step;
  assign step_bias = solution_value < 0 ? step_half - 1 : step_half;

  always_ff @(posedge clk) begin
    if (!rst_n)
      update_valid <= 1'b0;
    else
      update_valid <= solution_valid;
  end

  // pick the old coefficient component
  assign old_i = coefficient_i;
  assign old_q = coefficient_q;
  assign solution_old = solution_quadrature ? old_q[{solution_band, solution_row}] : old_i[{solution_band, solution_row}];

  always_ff @(posedge clk) begin
    update_band <= solution_band;
    update_quadrature <= solution_quadrature;
    update_row <= solution_row;
    update_old <= solution_old;
    update_step <= SOLUTION_WIDTH'(((SOLUTION_WIDTH + 1)'(solution_value) + step_bias) >>> step_shift);
  end

  // step the coefficient component and saturate to 18 bits
  assign update_sum = (SOLUTION_WIDTH + 1)'(signed'(update_old)) + (SOLUTION_WIDTH + 1)'(update_step);
  assign update_high = update_sum > (SOLUTION_WIDTH + 1)'(COEFFICIENT_MAX);
  assign update_low = update_sum < -(SOLUTION_WIDTH + 1)'(COEFFICIENT_MAX) - 1;

  always_comb begin
    if (update_high)
      update_new = COEFFICIENT_WIDTH'(COEFFICIENT_MAX);
    else if (update_low)
      update_new = COEFFICIENT_WIDTH'(-COEFFICIENT_MAX - 1);
    else
      update_new = COEFFICIENT_WIDTH'(update_sum);
  end

  // write both components once Q has passed
  always_ff @(posedge clk) begin
    if (!rst_n)
      coefficient_write <= 1'b0;
    else
      coefficient_write <= update_valid && update_quadrature;
  end

  always_ff @(posedge clk) begin
    if (update_valid && !update_quadrature)
      coefficient_new_i <= update_new;
    if (update_valid && update_quadrature) begin
      coefficient_new_q <= update_new;
      coefficient_band <= update_band;
      coefficient_index <= update_row;
    end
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
      if (solution_valid && solution_below_floor)
        pivot_flags[{solution_band, solution_row}] <= 1'b1;
      if (update_valid && (update_high || update_low))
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
