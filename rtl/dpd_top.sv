// Feldkirch-DPD top level

module dpd_top
  import dpd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tuser,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int FACTOR_WIDTH = 2 * OPERAND_WIDTH;

  // reset stages
  logic rst_top_n;
  logic rst_tile_n;

  // capture and control
  logic                                          capture_ready;
  logic                                          coefficient_valid;
  logic [16:0]                                   cfg_beta;
  logic [3:0]                                    cfg_step;
  logic [19:0]                                   cfg_floor;
  logic [15:0]                                   cfg_settle;
  logic                                          cfg_continuous;
  logic                                          arm_request;
  logic                                          coefficient_reset_request;
  logic                                          fill_start;
  logic                                          fill_buffer;
  logic                                          fill_abort;
  logic                                          fill_done;
  logic [15:0]                                   drop_count;
  logic                                          drop_clear;
  logic                                          process_start;
  logic                                          process_buffer;
  logic                                          process_done;
  logic                                          solve_start;
  logic                                          solve_active;
  logic                                          solve_done;
  logic                                          send_start;
  logic                                          send_reset_set;
  logic                                          send_done;
  logic                                          load_reset_set;

  // capture buffers
  logic [1:0]                                    buffer_write;
  logic [7:0]                                    buffer_write_address;
  logic [127:0]                                  buffer_write_data;
  logic [1:0]                                    buffer_read;
  logic [7:0]                                    buffer_read_address;
  logic [127:0]                                  read_data_0;
  logic [127:0]                                  read_data_1;

  // basis and scheduler
  logic                                          basis_ready;
  logic                                          period_advance;
  logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_i;
  logic [BANDS-1:0][COLUMNS:0][OPERAND_WIDTH-1:0] regressor_q;
  logic [TILES-1:0]                              op_valid;
  logic [TILES-1:0]                              op_boundary;
  logic [TILES-1:0]                              op_band;
  logic [TILES-1:0][3:0]                         op_row;
  logic [TILES-1:0][1:0]                         op_column;
  logic [TILES-1:0][ADDRESS_WIDTH-1:0]           op_address;
  logic [TILES-1:0]                              op_first;
  logic [TILES-1:0]                              op_external;
  logic [TILES-1:0][5:0]                         op_read_slot;
  logic [TILES-1:0][1:0]                         op_forward;
  logic [TILES-1:0][5:0]                         op_write_slot;
  logic [TILES-1:0][OPERAND_WIDTH-1:0]           x_ext_i;
  logic [TILES-1:0][OPERAND_WIDTH-1:0]           x_ext_q;
  logic [SCALE_WIDTH-1:0]                        cfg_prescale;
  logic [SCALE_WIDTH-1:0]                        cfg_bypass_scale;
  logic                                          tile_enable;

  // direction words
  logic [TILES-1:0]                              dir_phi_out_valid;
  logic [TILES-1:0]                              dir_phi_out_band;
  logic [TILES-1:0]                              dir_phi_out_column;
  logic [TILES-1:0][PHI_WIDTH-1:0]               dir_phi_out;
  logic [TILES-1:0]                              dir_theta_out_valid;
  logic [TILES-1:0]                              dir_theta_out_band;
  logic [TILES-1:0]                              dir_theta_out_column;
  logic [TILES-1:0][THETA_WIDTH-1:0]             dir_theta_out;
  logic [TILES-1:0]                              dir_theta_req_valid;
  logic [TILES-1:0]                              dir_theta_req_band;
  logic [TILES-1:0][3:0]                         dir_theta_req_row;
  logic [TILES-1:0][PHI_WIDTH-1:0]               dir_phi_in;
  logic [TILES-1:0][THETA_WIDTH-1:0]             dir_theta_in;

  // error-column links and tile scan outputs
  // The last tile's link output has no reader. The flow's scan stitching
  // connects the tile scan outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TILES:0]                                x_link_valid;
  logic [TILES:0]                                x_link_band;
  logic [TILES:0][OPERAND_WIDTH-1:0]             x_link_i;
  logic [TILES:0][OPERAND_WIDTH-1:0]             x_link_q;
  logic [TILES-1:0]                              tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // factor banks
  logic [TILES-1:0]                              fac_ren;
  logic [TILES-1:0][ADDRESS_WIDTH-1:0]           fac_raddr;
  logic [TILES-1:0][FACTOR_WIDTH-1:0]            fac_rdata;
  logic [TILES-1:0]                              fac_wen;
  logic [TILES-1:0][ADDRESS_WIDTH-1:0]           fac_waddr;
  logic [TILES-1:0][FACTOR_WIDTH-1:0]            fac_wdata;
  logic [TILES-1:0]                              bank_read;
  logic [TILES-1:0][ADDRESS_WIDTH-1:0]           bank_read_address;

  // back-substitution and coefficients
  logic [BANDS-1:0][15:0][COEFFICIENT_WIDTH-1:0] coefficient_i;
  logic [BANDS-1:0][15:0][COEFFICIENT_WIDTH-1:0] coefficient_q;
  logic                                          coefficient_write;
  logic                                          coefficient_band;
  logic [3:0]                                    coefficient_index;
  logic [COEFFICIENT_WIDTH-1:0]                  coefficient_new_i;
  logic [COEFFICIENT_WIDTH-1:0]                  coefficient_new_q;
  logic [31:0]                                   pivot_flags;
  logic                                          saturated;

  // Register the reset, twice for the tiles
  always_ff @(posedge clk) begin
    rst_top_n <= rst_n;
    rst_tile_n <= rst_top_n;
  end

  // Gate the stream handshakes with the registered reset
  // The capture and output registers clear one cycle after rst_n is sampled
  // low, so without the gate a beat could still transfer in that cycle.
  assign s_axis_tready = capture_ready && rst_top_n;
  assign m_axis_tvalid = coefficient_valid && rst_top_n;

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Capture and engine control
  dpd_capture u_capture (
    .clk                       (clk),
    .rst_n                     (rst_top_n),
    .s_axis_tdata              (s_axis_tdata),
    .s_axis_tvalid             (s_axis_tvalid),
    .s_axis_tuser              (s_axis_tuser),
    .s_axis_tready             (capture_ready),
    .fill_start                (fill_start),
    .fill_buffer               (fill_buffer),
    .fill_abort                (fill_abort),
    .drop_clear                (drop_clear),
    .cfg_beta                  (cfg_beta),
    .cfg_step                  (cfg_step),
    .cfg_floor                 (cfg_floor),
    .cfg_settle                (cfg_settle),
    .cfg_continuous            (cfg_continuous),
    .arm_request               (arm_request),
    .coefficient_reset_request (coefficient_reset_request),
    .fill_done                 (fill_done),
    .drop_count                (drop_count),
    .buffer_write              (buffer_write),
    .buffer_write_address      (buffer_write_address),
    .buffer_write_data         (buffer_write_data)
  );

  dpd_control u_control (
    .clk                       (clk),
    .rst_n                     (rst_top_n),
    .arm_request               (arm_request),
    .coefficient_reset_request (coefficient_reset_request),
    .cfg_continuous            (cfg_continuous),
    .cfg_settle                (cfg_settle),
    .fill_done                 (fill_done),
    .process_done              (process_done),
    .solve_done                (solve_done),
    .send_done                 (send_done),
    .fill_start                (fill_start),
    .fill_buffer               (fill_buffer),
    .fill_abort                (fill_abort),
    .process_start             (process_start),
    .process_buffer            (process_buffer),
    .solve_start               (solve_start),
    .send_start                (send_start),
    .send_reset_set            (send_reset_set),
    .load_reset_set            (load_reset_set),
    .solve_active              (solve_active)
  );

  // Capture buffers
  dpd_capture_buffer u_buffer_0 (
    .clk           (clk),
    .write         (buffer_write[0]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read[0]),
    .read_address  (buffer_read_address),
    .read_data     (read_data_0)
  );

  dpd_capture_buffer u_buffer_1 (
    .clk           (clk),
    .write         (buffer_write[1]),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .read          (buffer_read[1]),
    .read_address  (buffer_read_address),
    .read_data     (read_data_1)
  );

  // Regressors and operation issue
  dpd_basis u_basis (
    .clk                 (clk),
    .rst_n               (rst_top_n),
    .process_start       (process_start),
    .process_buffer      (process_buffer),
    .read_data_0         (read_data_0),
    .read_data_1         (read_data_1),
    .period_advance      (period_advance),
    .buffer_read         (buffer_read),
    .buffer_read_address (buffer_read_address),
    .basis_ready         (basis_ready),
    .regressor_i         (regressor_i),
    .regressor_q         (regressor_q)
  );

  dpd_scheduler u_scheduler (
    .clk              (clk),
    .rst_n            (rst_top_n),
    .process_start    (process_start),
    .basis_ready      (basis_ready),
    .regressor_i      (regressor_i),
    .regressor_q      (regressor_q),
    .cfg_beta         (cfg_beta),
    .period_advance   (period_advance),
    .op_valid         (op_valid),
    .op_boundary      (op_boundary),
    .op_band          (op_band),
    .op_row           (op_row),
    .op_column        (op_column),
    .op_address       (op_address),
    .op_first         (op_first),
    .op_external      (op_external),
    .op_read_slot     (op_read_slot),
    .op_forward       (op_forward),
    .op_write_slot    (op_write_slot),
    .x_ext_i          (x_ext_i),
    .x_ext_q          (x_ext_q),
    .cfg_prescale     (cfg_prescale),
    .cfg_bypass_scale (cfg_bypass_scale),
    .tile_enable      (tile_enable),
    .process_done     (process_done)
  );

  dpd_direction_hub u_hub (
    .clk                  (clk),
    .rst_n                (rst_top_n),
    .dir_phi_out_valid    (dir_phi_out_valid),
    .dir_phi_out_band     (dir_phi_out_band),
    .dir_phi_out_column   (dir_phi_out_column),
    .dir_phi_out          (dir_phi_out),
    .dir_theta_out_valid  (dir_theta_out_valid),
    .dir_theta_out_band   (dir_theta_out_band),
    .dir_theta_out_column (dir_theta_out_column),
    .dir_theta_out        (dir_theta_out),
    .dir_theta_req_valid  (dir_theta_req_valid),
    .dir_theta_req_band   (dir_theta_req_band),
    .dir_theta_req_row    (dir_theta_req_row),
    .op_valid             (op_valid),
    .op_band              (op_band),
    .op_row               (op_row),
    .dir_phi_in           (dir_phi_in),
    .dir_theta_in         (dir_theta_in)
  );

  // Tie off the link into the first tile
  assign x_link_valid[0] = 1'b0;
  assign x_link_band[0] = 1'b0;
  assign x_link_i[0] = '0;
  assign x_link_q[0] = '0;

  // Rotation tiles
  for (genvar k = 0; k < TILES; k++) begin : g_tile
    dpd_tile u_tile (
      .clk                  (clk),
      .rst_n                (rst_tile_n),
      .op_valid             (op_valid[k]),
      .op_boundary          (op_boundary[k]),
      .op_band              (op_band[k]),
      .op_row               (op_row[k]),
      .op_column            (op_column[k]),
      .op_address           (op_address[k]),
      .op_first             (op_first[k]),
      .op_external          (op_external[k]),
      .op_read_slot         (op_read_slot[k]),
      .op_forward           (op_forward[k]),
      .op_write_slot        (op_write_slot[k]),
      .x_ext_i              (x_ext_i[k]),
      .x_ext_q              (x_ext_q[k]),
      .x_link_in_valid      (x_link_valid[k]),
      .x_link_in_band       (x_link_band[k]),
      .x_link_in_i          (x_link_i[k]),
      .x_link_in_q          (x_link_q[k]),
      .x_link_out_valid     (x_link_valid[k + 1]),
      .x_link_out_band      (x_link_band[k + 1]),
      .x_link_out_i         (x_link_i[k + 1]),
      .x_link_out_q         (x_link_q[k + 1]),
      .fac_raddr            (fac_raddr[k]),
      .fac_ren              (fac_ren[k]),
      .fac_rdata            (fac_rdata[k]),
      .fac_waddr            (fac_waddr[k]),
      .fac_wen              (fac_wen[k]),
      .fac_wdata            (fac_wdata[k]),
      .dir_phi_in           (dir_phi_in[k]),
      .dir_theta_req_valid  (dir_theta_req_valid[k]),
      .dir_theta_req_band   (dir_theta_req_band[k]),
      .dir_theta_req_row    (dir_theta_req_row[k]),
      .dir_theta_in         (dir_theta_in[k]),
      .dir_phi_out_valid    (dir_phi_out_valid[k]),
      .dir_phi_out_band     (dir_phi_out_band[k]),
      .dir_phi_out_column   (dir_phi_out_column[k]),
      .dir_phi_out          (dir_phi_out[k]),
      .dir_theta_out_valid  (dir_theta_out_valid[k]),
      .dir_theta_out_band   (dir_theta_out_band[k]),
      .dir_theta_out_column (dir_theta_out_column[k]),
      .dir_theta_out        (dir_theta_out[k]),
      .cfg_prescale         (cfg_prescale),
      .cfg_bypass_scale     (cfg_bypass_scale),
      .cfg_enable           (tile_enable),
      .scan_en              (scan_en),
      .scan_in              (scan_in[k]),
      .scan_out             (tile_scan_out[k])
    );
  end

  // Switch the bank reads to back-substitution
  for (genvar k = 0; k < TILES; k++) begin : g_bank
    logic                     read;
    logic [ADDRESS_WIDTH-1:0] read_address;

    assign read = solve_active ? bank_read[k] : fac_ren[k];
    assign read_address = solve_active ? bank_read_address[k] : fac_raddr[k];

    dpd_factor_bank u_bank (
      .clk           (clk),
      .read          (read),
      .read_address  (read_address),
      .read_data     (fac_rdata[k]),
      .write         (fac_wen[k]),
      .write_address (fac_waddr[k]),
      .write_data    (fac_wdata[k])
    );
  end

  // Back-substitution and coefficient output
  dpd_backsub u_backsub (
    .clk               (clk),
    .rst_n             (rst_top_n),
    .process_start     (process_start),
    .cfg_floor         (cfg_floor),
    .cfg_step          (cfg_step),
    .solve_start       (solve_start),
    .bank_read_data    (fac_rdata),
    .coefficient_i     (coefficient_i),
    .coefficient_q     (coefficient_q),
    .bank_read         (bank_read),
    .bank_read_address (bank_read_address),
    .coefficient_write (coefficient_write),
    .coefficient_band  (coefficient_band),
    .coefficient_index (coefficient_index),
    .coefficient_new_i (coefficient_new_i),
    .coefficient_new_q (coefficient_new_q),
    .pivot_flags       (pivot_flags),
    .saturated         (saturated),
    .solve_done        (solve_done)
  );

  dpd_coefficients u_coefficients (
    .clk               (clk),
    .rst_n             (rst_top_n),
    .load_reset_set    (load_reset_set),
    .coefficient_write (coefficient_write),
    .coefficient_band  (coefficient_band),
    .coefficient_index (coefficient_index),
    .coefficient_new_i (coefficient_new_i),
    .coefficient_new_q (coefficient_new_q),
    .send_start        (send_start),
    .send_reset_set    (send_reset_set),
    .pivot_flags       (pivot_flags),
    .saturated         (saturated),
    .drop_count        (drop_count),
    .m_axis_tready     (m_axis_tready),
    .coefficient_i     (coefficient_i),
    .coefficient_q     (coefficient_q),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tvalid     (coefficient_valid),
    .m_axis_tlast      (m_axis_tlast),
    .m_axis_tuser      (m_axis_tuser),
    .drop_clear        (drop_clear),
    .send_done         (send_done)
  );

endmodule
