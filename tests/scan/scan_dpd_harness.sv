// Scan harness of the top level

module scan_harness #(
  parameter int CHAINS = 8
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  logic         rst_n;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tuser;
  logic         m_axis_tready;

  // Toggle every functional input, which the shift must ignore
  always @(negedge clk)
    {rst_n, s_axis_tdata, s_axis_tvalid, s_axis_tuser, m_axis_tready}
      <= {$urandom, $urandom, $urandom, $urandom, $urandom};

  dpd_top u_top (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(),
    .s_axis_tuser (s_axis_tuser),
    .m_axis_tdata (),
    .m_axis_tvalid(),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast (),
    .m_axis_tuser (),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
