// Basis generator

module dpd_basis
  import dpd_pkg::*;
(
  input  logic                                            clk,
  input  logic                                            rst_n,

  // engine and scheduler
  input  logic                                            process_start,
  input  logic                                            process_buffer,
  input  logic                                            period_advance,
  output logic                                            basis_ready,

  // capture buffer read side
  output logic [1:0]                                      buffer_read,
  output logic [7:0]                                      buffer_read_address,
  input  logic [127:0]                                    read_data_0,
  input  logic [127:0]                                    read_data_1,

  // regressors of the current row
  output logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_i,
  output logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_q
);

  localparam int TAPS = 4;
  localparam int TERMS = 3;
  localparam int LINEAR_WIDTH = 14;
  localparam int TERM_WIDTH = 16;
  localparam int POWER2_WIDTH = 17;
  localparam int POWER4_WIDTH = 18;
  localparam int ERROR_INDEX = COLUMNS;

  // issue steps of one sample
  localparam logic [4:0] STEP_TAP_SHIFT = 5'd3;
  localparam logic [4:0] STEP_LINEAR = 5'd4;
  localparam logic [4:0] STEP_LAUNCH = 5'd17;
  localparam logic [4:0] STEP_LAST = 5'd19;

  logic                           launch;
  logic                           launch_buffer;
  logic                           buffer_select;
  logic [8:0]                     next_sample;
  logic                           data_valid;
  logic [127:0]                   sample;
  logic                           sample_priming;
  logic                           sample_tap_shift;
  logic                           issue_active;
  logic [4:0]                     step;
  logic [3:0]                     tag_valid;
  logic [2:0]                     tag_row_done;
  logic [3:0][4:0]                tag_step;
  logic                           load_active;

  logic signed [15:0]             x_i [BANDS];
  logic signed [15:0]             x_q [BANDS];
  logic signed [15:0]             e_i [BANDS];
  logic signed [15:0]             e_q [BANDS];

  logic signed [17:0]             multiplicand;
  logic signed [18:0]             multiplier;
  logic                           round_unsigned;
  logic                           round_signed;
  logic signed [33:0]             product;
  logic signed [33:0]             product_sum;

  logic [POWER2_WIDTH-1:0]        power2 [BANDS];
  logic [POWER4_WIDTH-1:0]        power4 [BANDS];

  logic signed [LINEAR_WIDTH-1:0] staging_linear_i [BANDS];
  logic signed [LINEAR_WIDTH-1:0] staging_linear_q [BANDS];
  logic signed [LINEAR_WIDTH-1:0] staging_error_i [BANDS];
  logic signed [LINEAR_WIDTH-1:0] staging_error_q [BANDS];
  logic signed [TERM_WIDTH-1:0]   staging_term_i [BANDS][TERMS];
  logic signed [TERM_WIDTH-1:0]   staging_term_q [BANDS][TERMS];

  logic signed [LINEAR_WIDTH-1:0] active_linear_i [BANDS][TAPS];
  logic signed [LINEAR_WIDTH-1:0] active_linear_q [BANDS][TAPS];
  logic signed [LINEAR_WIDTH-1:0] active_error_i [BANDS];
  logic signed [LINEAR_WIDTH-1:0] active_error_q [BANDS];
  logic signed [TERM_WIDTH-1:0]   active_term_i [BANDS][TERMS][TAPS];
  logic signed [TERM_WIDTH-1:0]   active_term_q [BANDS][TERMS][TAPS];

  // Round a stream sample to the regressor format
  function automatic logic signed [LINEAR_WIDTH-1:0] round_sample(input logic signed [15:0] value);
    logic signed [16:0] biased;
    biased = 17'(value) + (value < 0 ? 17'sd3 : 17'sd4);
    return LINEAR_WIDTH'(biased >>> 3);
  endfunction

  // Launch a sample read
  // Priming reads samples 0 to 3 back to back, each launched while the
  // previous one is still issuing; later samples follow each period_advance.
  assign launch = process_start
               || (period_advance && !next_sample[8])
               || (issue_active && step == STEP_LAUNCH && sample_priming);
  assign launch_buffer = process_start ? process_buffer : buffer_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_select <= 1'b0;
      next_sample <= 9'd0;
      buffer_read <= 2'b00;
      data_valid <= 1'b0;
    end else begin
      if (process_start) begin
        buffer_select <= process_buffer;
        next_sample <= 9'd1;
      end else if (launch) begin
        next_sample <= next_sample + 9'd1;
      end
      buffer_read[0] <= launch && !launch_buffer;
      buffer_read[1] <= launch && launch_buffer;
      data_valid <= buffer_read != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      buffer_read_address <= process_start ? 8'd0 : next_sample[7:0];
    end
  end

  // Register the sample read
  always_ff @(posedge clk) begin
    if (data_valid) begin
      sample <= buffer_select ? read_data_1 : read_data_0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_priming <= 1'b0;
      sample_tap_shift <= 1'b0;
    end else if (data_valid) begin
      sample_priming <= buffer_read_address < 8'd3;
      sample_tap_shift <= buffer_read_address != 8'd0 && buffer_read_address < 8'd4;
    end
  end

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      x_i[b] = sample[64 * b +: 16];
      x_q[b] = sample[64 * b + 16 +: 16];
      e_i[b] = sample[64 * b + 32 +: 16];
      e_q[b] = sample[64 * b + 48 +: 16];
    end
  end

  // Step through the products of the sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_active <= 1'b0;
      step <= 5'd0;
    end else if (data_valid) begin
      issue_active <= 1'b1;
      step <= 5'd0;
    end else if (issue_active) begin
      if (step == STEP_LAST) begin
        issue_active <= 1'b0;
      end else begin
        step <= step + 5'd1;
      end
    end
  end

  // Select the operands of each step
  // A term or fourth power is ready four steps after the step that forms it
  // and a square sum five steps after, so steps 4 and 5 wait for p2.
  always_comb begin
    multiplicand = 18'(x_i[0]);
    multiplier = 19'(x_i[0]);
    round_unsigned = 1'b0;
    round_signed = 1'b1;
    case (step)
      5'd0: begin
        round_signed = 1'b0;
      end
      5'd1: begin
        multiplicand = 18'(x_q[0]);
        multiplier = 19'(x_q[0]);
        round_unsigned = 1'b1;
        round_signed = 1'b0;
      end
      5'd2: begin
        multiplicand = 18'(x_i[1]);
        multiplier = 19'(x_i[1]);
        round_signed = 1'b0;
      end
      5'd3: begin
        multiplicand = 18'(x_q[1]);
        multiplier = 19'(x_q[1]);
        round_unsigned = 1'b1;
        round_signed = 1'b0;
      end
      5'd6: begin
        multiplicand = 18'(power2[0]);
        multiplier = 19'(power2[0]);
        round_unsigned = 1'b1;
        round_signed = 1'b0;
      end
      5'd7: multiplier = 19'(power2[0]);
      5'd8: begin
        multiplicand = 18'(power2[1]);
        multiplier = 19'(power2[1]);
        round_unsigned = 1'b1;
        round_signed = 1'b0;
      end
      5'd9: begin
        multiplicand = 18'(x_q[0]);
        multiplier = 19'(power2[0]);
      end
      5'd10: begin
        multiplicand = 18'(x_i[1]);
        multiplier = 19'(power2[1]);
      end
      5'd11: begin
        multiplicand = 18'(x_q[1]);
        multiplier = 19'(power2[1]);
      end
      5'd12: multiplier = 19'(power2[1]);
      5'd13: begin
        multiplicand = 18'(x_q[0]);
        multiplier = 19'(power2[1]);
      end
      5'd14: begin
        multiplicand = 18'(x_i[1]);
        multiplier = 19'(power2[0]);
      end
      5'd15: begin
        multiplicand = 18'(x_q[1]);
        multiplier = 19'(power2[0]);
      end
      5'd16: multiplier = 19'(power4[0]);
      5'd17: begin
        multiplicand = 18'(x_q[0]);
        multiplier = 19'(power4[0]);
      end
      5'd18: begin
        multiplicand = 18'(x_i[1]);
        multiplier = 19'(power4[1]);
      end
      5'd19: begin
        multiplicand = 18'(x_q[1]);
        multiplier = 19'(power4[1]);
      end
      default: ;
    endcase
  end

  dpd_basis_multiplier u_multiplier (
    .clk            (clk),
    .multiplicand   (multiplicand),
    .multiplier     (multiplier),
    .round_unsigned (round_unsigned),
    .round_signed   (round_signed),
    .product        (product),
    .product_sum    (product_sum)
  );

  // Carry the step beside the multiplier
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 4'b0000;
      tag_row_done <= 3'b000;
    end else begin
      tag_valid <= {tag_valid[2:0], issue_active};
      tag_row_done <= {tag_row_done[1:0], issue_active && step == STEP_LAST && !sample_priming};
    end
  end

  always_ff @(posedge clk) begin
    tag_step <= {tag_step[2:0], step};
  end

  // Store the square sums
  always_ff @(posedge clk) begin
    if (tag_valid[3] && tag_step[3] == 5'd1) begin
      power2[0] <= POWER2_WIDTH'(product_sum >>> 15);
    end
    if (tag_valid[3] && tag_step[3] == 5'd3) begin
      power2[1] <= POWER2_WIDTH'(product_sum >>> 15);
    end
  end

  // Store the fourth powers and the higher-order terms
  // A term is at most 2^14 in magnitude, so the 20-bit saturation of the
  // term formulas never acts and is left out.
  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      case (tag_step[2])
        5'd6: power4[0] <= POWER4_WIDTH'(product >>> 15);
        5'd8: power4[1] <= POWER4_WIDTH'(product >>> 15);
        5'd7: staging_term_i[0][0] <= TERM_WIDTH'(product >>> 18);
        5'd9: staging_term_q[0][0] <= TERM_WIDTH'(product >>> 18);
        5'd10: staging_term_i[1][0] <= TERM_WIDTH'(product >>> 18);
        5'd11: staging_term_q[1][0] <= TERM_WIDTH'(product >>> 18);
        5'd12: staging_term_i[0][1] <= TERM_WIDTH'(product >>> 18);
        5'd13: staging_term_q[0][1] <= TERM_WIDTH'(product >>> 18);
        5'd14: staging_term_i[1][1] <= TERM_WIDTH'(product >>> 18);
        5'd15: staging_term_q[1][1] <= TERM_WIDTH'(product >>> 18);
        5'd16: staging_term_i[0][2] <= TERM_WIDTH'(product >>> 18);
        5'd17: staging_term_q[0][2] <= TERM_WIDTH'(product >>> 18);
        5'd18: staging_term_i[1][2] <= TERM_WIDTH'(product >>> 18);
        5'd19: staging_term_q[1][2] <= TERM_WIDTH'(product >>> 18);
        default: ;
      endcase
    end
  end

  // Store the linear and error terms
  always_ff @(posedge clk) begin
    if (issue_active && step == STEP_LINEAR) begin
      for (int b = 0; b < BANDS; b++) begin
        staging_linear_i[b] <= round_sample(x_i[b]);
        staging_linear_q[b] <= round_sample(x_q[b]);
        staging_error_i[b] <= round_sample(e_i[b]);
        staging_error_q[b] <= round_sample(e_q[b]);
      end
    end
  end

  // Flag the staged row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      basis_ready <= 1'b0;
    end else if (process_start || period_advance) begin
      basis_ready <= 1'b0;
    end else if (tag_row_done[2]) begin
      basis_ready <= 1'b1;
    end
  end

  // Shift the tap line into the active row
  // During priming the taps shift between samples; afterwards only
  // period_advance moves them, so the row holds for the whole period.
  assign load_active = period_advance || (issue_active && step == STEP_TAP_SHIFT && sample_tap_shift);

  always_ff @(posedge clk) begin
    if (load_active) begin
      for (int b = 0; b < BANDS; b++) begin
        active_linear_i[b][0] <= staging_linear_i[b];
        active_linear_q[b][0] <= staging_linear_q[b];
        for (int m = 1; m < TAPS; m++) begin
          active_linear_i[b][m] <= active_linear_i[b][m - 1];
          active_linear_q[b][m] <= active_linear_q[b][m - 1];
        end
        for (int t = 0; t < TERMS; t++) begin
          active_term_i[b][t][0] <= staging_term_i[b][t];
          active_term_q[b][t][0] <= staging_term_q[b][t];
          for (int m = 1; m < TAPS; m++) begin
            active_term_i[b][t][m] <= active_term_i[b][t][m - 1];
            active_term_q[b][t][m] <= active_term_q[b][t][m - 1];
          end
        end
        active_error_i[b] <= staging_error_i[b];
        active_error_q[b] <= staging_error_q[b];
      end
    end
  end

  // Drive the regressors, column 4t + m + 1 for term t of tap m
  for (genvar b = 0; b < BANDS; b++) begin : g_band
    for (genvar m = 0; m < TAPS; m++) begin : g_tap
      assign regressor_i[b][m] = OPERAND_WIDTH'(active_linear_i[b][m]);
      assign regressor_q[b][m] = OPERAND_WIDTH'(active_linear_q[b][m]);
      for (genvar t = 0; t < TERMS; t++) begin : g_term
        assign regressor_i[b][TAPS * (t + 1) + m] = OPERAND_WIDTH'(active_term_i[b][t][m]);
        assign regressor_q[b][TAPS * (t + 1) + m] = OPERAND_WIDTH'(active_term_q[b][t][m]);
      end
    end
    assign regressor_i[b][ERROR_INDEX] = OPERAND_WIDTH'(active_error_i[b]);
    assign regressor_q[b][ERROR_INDEX] = OPERAND_WIDTH'(active_error_q[b]);
  end

  // Check the handshakes with the scheduler
  always_ff @(posedge clk) begin
    if (rst_n && period_advance) begin
      assert (basis_ready);
    end
    if (rst_n && process_start) begin
      assert (!issue_active && !data_valid);
    end
  end

endmodule
