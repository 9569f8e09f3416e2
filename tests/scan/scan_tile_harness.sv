// Scan harness of the tile

module scan_harness #(
  parameter int CHAINS = 1
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic        rst_n;
  logic        op_valid;
  logic        op_boundary;
  logic        op_band;
  logic [3:0]  op_row;
  logic [1:0]  op_column;
  logic [5:0]  op_address;
  logic        op_first;
  logic        op_external;
  logic [5:0]  op_read_slot;
  logic [1:0]  op_forward;
  logic [5:0]  op_write_slot;
  logic [19:0] x_ext_i;
  logic [19:0] x_ext_q;
  logic        x_link_in_valid;
  logic        x_link_in_band;
  logic [19:0] x_link_in_i;
  logic [19:0] x_link_in_q;
  logic [39:0] fac_rdata;
  logic [18:0] dir_phi_in;
  logic [15:0] dir_theta_in;
  logic [18:0] cfg_prescale;
  logic [18:0] cfg_bypass_scale;
  logic        cfg_enable;

  // Toggle every functional input, which the shift must ignore
  always @(negedge clk)
    {rst_n, op_valid, op_boundary, op_band, op_row, op_column, op_address, op_first, op_external,
     op_read_slot, op_forward, op_write_slot, x_ext_i, x_ext_q, x_link_in_valid, x_link_in_band,
     x_link_in_i, x_link_in_q, fac_rdata, dir_phi_in, dir_theta_in, cfg_prescale, cfg_bypass_scale,
     cfg_enable} <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom};

  dpd_tile u_tile (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid),
    .op_boundary     (op_boundary),
    .op_band         (op_band),
    .op_row          (op_row),
    .op_column       (op_column),
    .op_address      (op_address),
    .op_first        (op_first),
    .op_external     (op_external),
    .op_read_slot    (op_read_slot),
    .op_forward      (op_forward),
    .op_write_slot   (op_write_slot),
    .x_ext_i         (x_ext_i),
    .x_ext_q         (x_ext_q),
    .x_link_in_valid (x_link_in_valid),
    .x_link_in_band  (x_link_in_band),
    .x_link_in_i     (x_link_in_i),
    .x_link_in_q     (x_link_in_q),
    .fac_rdata       (fac_rdata),
    .dir_phi_in      (dir_phi_in),
    .dir_theta_in    (dir_theta_in),
    .cfg_prescale    (cfg_prescale),
    .cfg_bypass_scale(cfg_bypass_scale),
    .cfg_enable      (cfg_enable),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0]),
    .scan_out        (scan_out[0])
  );

endmodule
