// Operation scheduler

module dpd_scheduler
  import dpd_pkg::*;
  import dpd_schedule_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,
  input  logic                                       process_start,
  input  logic                                       basis_ready,
  input  logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_i,
  input  logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_q,
  input  logic [16:0]                                cfg_beta,
  output logic                                       period_advance,
  output logic [TILES-1:0]                           op_valid,
  output logic [TILES-1:0]                           op_boundary,
  output logic [TILES-1:0]                           op_band,
  output logic [TILES-1:0][3:0]                      op_row,
  output logic [TILES-1:0][1:0]                      op_column,
  output logic [TILES-1:0][ADDRESS_WIDTH-1:0]        op_address,
  output logic [TILES-1:0]                           op_first,
  output logic [TILES-1:0]                           op_external,
  output logic [TILES-1:0][5:0]                      op_read_slot,
  output logic [TILES-1:0][1:0]                      op_forward,
  output logic [TILES-1:0][5:0]                      op_write_slot,
  output logic [TILES-1:0][OPERAND_WIDTH-1:0]        x_ext_i,
  output logic [TILES-1:0][OPERAND_WIDTH-1:0]        x_ext_q,
  output logic [SCALE_WIDTH-1:0]                     cfg_prescale,
  output logic [SCALE_WIDTH-1:0]                     cfg_bypass_scale,
  output logic                                       tile_enable,
  output logic                                       process_done
);

  localparam int LAST_ROW = ROWS - 1;
  localparam int LAST_PERIOD = LAST_ROW + SCHEDULE_LAG_MAX;
  localparam int ERROR_INDEX = COLUMNS;
  localparam int DRAIN_START = 2 * CORDIC_ITERATIONS + 9;
  localparam int GAIN_STEPS = 18;
  localparam int ROUND_BIAS = 1 << 15;
  localparam logic [31:0] KINV1_BITS = 32'(KINV1);

  // Find the last issue slot
  function automatic int last_issue_slot();
    int last;
    last = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      for (int slot = 0; slot < PERIOD; slot++) begin
        if (schedule_entry(tile, slot).valid && int'(schedule_entry(tile, slot).lag) == SCHEDULE_LAG_MAX)
          last = slot > last ? slot : last;
      end
    end
    return last;
  endfunction

  localparam int LAST_SLOT = last_issue_slot();

  logic                                waiting;
  logic                                start;
  logic                                running;
  logic [PERIOD-1:0]                   slot;
  logic [8:0]                          period;
  logic                                last_issue;
  logic                                lookup_active;
  logic [8:0]                          lookup_period;
  schedule_entry_t [TILES-1:0]         lookup_entry;
  logic [5:0]                          drain_count;
  logic [16:0]                         beta;
  logic [4:0]                          gain_step;
  logic                                gain_ready;
  logic [17:0]                         gain_sum;
  logic [16:0]                         gain_high;
  logic [1:0]                          gain_low;

  // Wait for the first row
  always_ff @(posedge clk) begin
    if (!rst_n)
      waiting <= 1'b0;
    else if (process_start)
      waiting <= 1'b1;
    else if (start)
      waiting <= 1'b0;
  end

  assign start = waiting && basis_ready && gain_ready;

  // Count slots and periods
  // The slot counter is one-hot, so each schedule table bit is an OR of
  // slot bits and the eight tables need no shared slot decoder.
  assign last_issue = period == 9'(LAST_PERIOD) && slot[LAST_SLOT];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      slot <= '0;
      period <= '0;
    end else if (start) begin
      running <= 1'b1;
      slot <= PERIOD'(1);
      period <= '0;
    end else if (running) begin
      if (last_issue)
        running <= 1'b0;
      slot <= {slot[PERIOD-2:0], slot[PERIOD-1]};
      if (slot[PERIOD-1])
        period <= period + 9'd1;
    end
  end

  // Advance the regressor row
  always_ff @(posedge clk) begin
    if (!rst_n)
      period_advance <= 1'b0;
    else
      period_advance <= start || (running && slot[PERIOD-1] && period < 9'(LAST_ROW));
  end

  // Look up the schedule
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_active <= 1'b0;
    else
      lookup_active <= running;
  end

  always_ff @(posedge clk) begin
    lookup_period <= period;
  end

  for (genvar k = 0; k < TILES; k++) begin : g_issue
    schedule_entry_t                 table_entry;
    schedule_entry_t                 entry;
    logic [9:0]                      row;
    logic                            issue;
    logic [OPERAND_WIDTH-1:0]        external_i;
    logic [OPERAND_WIDTH-1:0]        external_q;

    always_comb begin
      table_entry = '0;
      for (int s = 0; s < PERIOD; s++)
        table_entry = table_entry | (slot[s] ? schedule_entry(k, s) : '0);
    end

    always_ff @(posedge clk) begin
      lookup_entry[k] <= table_entry;
    end

    // Issue the rows of the block
    assign entry = lookup_entry[k];
    assign row = {1'b0, lookup_period} - {4'b0, entry.lag};
    assign issue = lookup_active && entry.valid && !row[9] && row <= 10'(LAST_ROW);

    always_ff @(posedge clk) begin
      if (!rst_n)
        op_valid[k] <= 1'b0;
      else
        op_valid[k] <= issue;
    end

    always_ff @(posedge clk) begin
      op_boundary[k] <= entry.boundary;
      op_band[k] <= entry.band;
      op_row[k] <= entry.row;
      op_column[k] <= entry.column;
      op_address[k] <= entry.address;
      op_first[k] <= row == '0;
      op_external[k] <= entry.external;
      op_read_slot[k] <= entry.read_slot;
      op_forward[k] <= entry.forward;
      op_write_slot[k] <= entry.write_slot;
    end

    // Select the row-1 operand
    always_comb begin
      case (entry.column)
        2'd0: begin
          external_i = regressor_i[entry.band][k];
          external_q = regressor_q[entry.band][k];
        end
        2'd1: begin
          external_i = regressor_i[entry.band][COLUMNS - 1 - k];
          external_q = regressor_q[entry.band][COLUMNS - 1 - k];
        end
        default: begin
          external_i = regressor_i[entry.band][ERROR_INDEX];
          external_q = regressor_q[entry.band][ERROR_INDEX];
        end
      endcase
    end

    always_ff @(posedge clk) begin
      x_ext_i[k] <= external_i;
      x_ext_q[k] <= external_q;
    end
  end

  // Signal the end after the drain
  always_ff @(posedge clk) begin
    if (!rst_n)
      drain_count <= '0;
    else if (running && last_issue)
      drain_count <= 6'(DRAIN_START);
    else if (drain_count != '0)
      drain_count <= drain_count - 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      process_done <= 1'b0;
    else
      process_done <= drain_count == 6'd1;
  end

  // Enable the tiles
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_enable <= 1'b0;
    else if (process_start)
      tile_enable <= 1'b1;
    else if (process_done)
      tile_enable <= 1'b0;
  end

  // Latch the scale
  always_ff @(posedge clk) begin
    if (!rst_n)
      beta <= '0;
    else if (process_start)
      beta <= cfg_beta;
  end

  // Multiply the scale by KINV1 one bit a cycle, least significant first
  // The serial product needs one 18-bit adder. The accumulator starts at the
  // rounding bias, 2^15 in units of the first partial product, and the first
  // row waits until the 18 steps are done.
  assign gain_ready = gain_step == 5'(GAIN_STEPS);
  assign gain_sum = 18'(gain_high) + (KINV1_BITS[gain_step] ? 18'(beta) : 18'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_step <= 5'(GAIN_STEPS);
    else if (process_start)
      gain_step <= '0;
    else if (!gain_ready)
      gain_step <= gain_step + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (process_start) begin
      gain_high <= 17'(ROUND_BIAS);
    end else if (!gain_ready) begin
      gain_high <= gain_sum[17:1];
      gain_low <= {gain_sum[0], gain_low[1]};
    end
  end

  assign cfg_prescale = {gain_high, gain_low};

  assign cfg_bypass_scale = {beta, 2'b00};

  // Check the staging bank
  always @(posedge clk) begin
    if (rst_n && period_advance)
      assert (basis_ready);
  end

  // Check the start
  always @(posedge clk) begin
    if (rst_n && process_start)
      assert (!waiting && !running && !tile_enable);
  end

endmodule
