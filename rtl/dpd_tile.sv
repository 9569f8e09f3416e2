// Rotation tile

module dpd_tile
  import dpd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     op_valid,
  input  logic                     op_boundary,
  input  logic                     op_band,
  input  logic [3:0]               op_row,
  input  logic [1:0]               op_column,
  input  logic [ADDRESS_WIDTH-1:0] op_address,
  input  logic                     op_first,
  input  logic                     op_external,
  input  logic [5:0]               op_read_slot,
  input  logic [1:0]               op_forward,
  input  logic [5:0]               op_write_slot,
  input  logic [OPERAND_WIDTH-1:0] x_ext_i,
  input  logic [OPERAND_WIDTH-1:0] x_ext_q,

  input  logic                     x_link_in_valid,
  input  logic                     x_link_in_band,
  input  logic [OPERAND_WIDTH-1:0] x_link_in_i,
  input  logic [OPERAND_WIDTH-1:0] x_link_in_q,
  output logic                     x_link_out_valid,
  output logic                     x_link_out_band,
  output logic [OPERAND_WIDTH-1:0] x_link_out_i,
  output logic [OPERAND_WIDTH-1:0] x_link_out_q,

  output logic [ADDRESS_WIDTH-1:0] fac_raddr,
  output logic                     fac_ren,
  input  logic [2*OPERAND_WIDTH-1:0] fac_rdata,
  output logic [ADDRESS_WIDTH-1:0] fac_waddr,
  output logic                     fac_wen,
  output logic [2*OPERAND_WIDTH-1:0] fac_wdata,

  input  logic [PHI_WIDTH-1:0]     dir_phi_in,
  output logic                     dir_theta_req_valid,
  output logic                     dir_theta_req_band,
  output logic [3:0]               dir_theta_req_row,
  input  logic [THETA_WIDTH-1:0]   dir_theta_in,
  output logic                     dir_phi_out_valid,
  output logic                     dir_phi_out_band,
  output logic                     dir_phi_out_column,
  output logic [PHI_WIDTH-1:0]     dir_phi_out,
  output logic                     dir_theta_out_valid,
  output logic                     dir_theta_out_band,
  output logic                     dir_theta_out_column,
  output logic [THETA_WIDTH-1:0]   dir_theta_out,

  input  logic [SCALE_WIDTH-1:0]   cfg_prescale,
  input  logic [SCALE_WIDTH-1:0]   cfg_bypass_scale,
  input  logic                     cfg_enable,

  input  logic                     scan_en,
  // Scan insertion connects the chain, so the RTL leaves scan_in open.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                     scan_out
);

  localparam int N = CORDIC_ITERATIONS;

  typedef logic signed [CORDIC_WIDTH-1:0] value_t;

  logic                            enable;
  logic                            gated_clock;
  logic signed [OPERAND_WIDTH-1:0] operand_i;
  logic signed [OPERAND_WIDTH-1:0] operand_q;
  logic [PHI_WIDTH-2:0]            phi_q;
  logic [1:0]                      quadrant;
  logic                            quadrant_from_operand;
  logic [N-1:0]                    a_vectoring;
  logic [N-1:0]                    a_bypass;
  logic [N-1:0]                    a_direction;
  logic [N-1:0][PHI_WIDTH-2:0]     a_word;
  logic [N-1:0][PHI_WIDTH-2:0]     a_word_next;
  value_t                          a_a [N+1];
  value_t                          a_b [N+1];
  logic                            stored_clear;
  logic                            scale_bypass;
  logic [SCALE_WIDTH-1:0]          factor_q;
  value_t                          scaled_i;
  value_t                          scaled_q;
  logic [N-1:0]                    b_vectoring;
  logic [N-1:0]                    b_bypass;
  logic [N-1:0]                    b_direction;
  logic [N-1:0][THETA_WIDTH-1:0]   b_word;
  logic [N-1:0][THETA_WIDTH-1:0]   b_word_next;
  value_t                          b_a [N+1];
  value_t                          b_b [N+1];
  value_t                          c_a [N+1];
  value_t                          c_b [N+1];
  logic                            post_bypass;
  logic                            element_clear;
  logic signed [OPERAND_WIDTH-1:0] element_i;
  logic signed [OPERAND_WIDTH-1:0] element_q;
  logic signed [OPERAND_WIDTH-1:0] forward_i;
  logic signed [OPERAND_WIDTH-1:0] forward_q;
  logic                            forward_write;
  logic [5:0]                      forward_slot;
  logic                            link_write;
  logic [5:0]                      link_slot;

  // gate the pipelines between captures
  dpd_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_en),
    .gated_clk  (gated_clock)
  );

  // sequence the operations
  dpd_tile_control u_control (
    .clk                  (clk),
    .gated_clock          (gated_clock),
    .rst_n                (rst_n),
    .cfg_enable           (cfg_enable),
    .enable               (enable),
    .op_valid             (op_valid),
    .op_boundary          (op_boundary),
    .op_band              (op_band),
    .op_row               (op_row),
    .op_column            (op_column),
    .op_address           (op_address),
    .op_first             (op_first),
    .op_forward           (op_forward),
    .op_write_slot        (op_write_slot),
    .phi_bypass           (dir_phi_in[PHI_WIDTH-1]),
    .operand_zero         (operand_i == '0 && operand_q == '0),
    .stored_zero          (fac_rdata[OPERAND_WIDTH-1:0] == '0),
    .phi_word             (a_word_next[N-1]),
    .theta_word           (b_word_next[N-1]),
    .link_in_valid        (x_link_in_valid),
    .link_in_band         (x_link_in_band),
    .quadrant_from_operand(quadrant_from_operand),
    .a_vectoring          (a_vectoring),
    .a_bypass             (a_bypass),
    .stored_clear         (stored_clear),
    .scale_bypass         (scale_bypass),
    .b_vectoring          (b_vectoring),
    .b_bypass             (b_bypass),
    .post_bypass          (post_bypass),
    .element_clear        (element_clear),
    .forward_write        (forward_write),
    .forward_slot         (forward_slot),
    .link_write           (link_write),
    .link_slot            (link_slot),
    .fac_raddr            (fac_raddr),
    .fac_ren              (fac_ren),
    .fac_waddr            (fac_waddr),
    .fac_wen              (fac_wen),
    .theta_request_valid  (dir_theta_req_valid),
    .theta_request_band   (dir_theta_req_band),
    .theta_request_row    (dir_theta_req_row),
    .phi_out_valid        (dir_phi_out_valid),
    .phi_out_band         (dir_phi_out_band),
    .phi_out_column       (dir_phi_out_column),
    .phi_out              (dir_phi_out),
    .theta_out_valid      (dir_theta_out_valid),
    .theta_out_band       (dir_theta_out_band),
    .theta_out_column     (dir_theta_out_column),
    .theta_out            (dir_theta_out),
    .link_out_valid       (x_link_out_valid),
    .link_out_band        (x_link_out_band)
  );

  // read the operand
  dpd_x_store u_x_store (
    .clk          (gated_clock),
    .read_slot    (op_read_slot),
    .external     (op_external),
    .external_i   (x_ext_i),
    .external_q   (x_ext_q),
    .forward_write(forward_write),
    .forward_slot (forward_slot),
    .forward_i    (forward_i),
    .forward_q    (forward_q),
    .link_write   (link_write),
    .link_slot    (link_slot),
    .link_i       (x_link_in_i),
    .link_q       (x_link_in_q),
    .operand_i_q  (operand_i),
    .operand_q_q  (operand_q)
  );

  // register the phi word
  always_ff @(posedge gated_clock) begin
    phi_q <= dir_phi_in[PHI_WIDTH-2:0];
  end

  // pre-rotate into the right half-plane
  dpd_quadrant u_quadrant (
    .clk          (gated_clock),
    .x_i          (operand_i),
    .x_q          (operand_q),
    .from_operand (quadrant_from_operand),
    .word_quadrant(phi_q[N+1:N]),
    .quadrant     (quadrant),
    .a_q          (a_a[0]),
    .b_q          (a_b[0])
  );

  always_ff @(posedge gated_clock) begin
    a_word[0] <= {quadrant, phi_q[N-1:0]};
  end

  // rotate or vector x in CORDIC A
  for (genvar i = 0; i < N; i++) begin : g_a
    localparam logic [PHI_WIDTH-2:0] STAGE_BIT = (PHI_WIDTH - 1)'(1) << i;

    assign a_direction[i] = a_vectoring[i] ? !a_b[i][CORDIC_WIDTH-1] : a_word[i][i];

    assign a_word_next[i] = a_direction[i] ? a_word[i] | STAGE_BIT : a_word[i] & ~STAGE_BIT;

    dpd_cordic_stage #(
      .SHIFT(i)
    ) u_stage (
      .clk      (gated_clock),
      .direction(a_direction[i]),
      .bypass   (a_bypass[i]),
      .a        (a_a[i]),
      .b        (a_b[i]),
      .a_q      (a_a[i+1]),
      .b_q      (a_b[i+1])
    );
  end

  for (genvar i = 1; i < N; i++) begin : g_a_word
    always_ff @(posedge gated_clock) begin
      a_word[i] <= a_word_next[i-1];
    end
  end

  // pre-scale the stored element
  always_ff @(posedge gated_clock) begin
    factor_q <= scale_bypass ? cfg_bypass_scale : cfg_prescale;
  end

  dpd_prescale u_prescale_i (
    .clk     (gated_clock),
    .clear   (stored_clear),
    .stored  (fac_rdata[OPERAND_WIDTH-1:0]),
    .factor  (factor_q),
    .scaled_q(scaled_i)
  );

  dpd_prescale u_prescale_q (
    .clk     (gated_clock),
    .clear   (stored_clear),
    .stored  (fac_rdata[2*OPERAND_WIDTH-1:OPERAND_WIDTH]),
    .factor  (factor_q),
    .scaled_q(scaled_q)
  );

  // register the theta word
  always_ff @(posedge gated_clock) begin
    b_word[0] <= dir_theta_in;
  end

  assign b_a[0] = scaled_i;
  assign b_b[0] = a_a[N];
  assign c_a[0] = scaled_q;
  assign c_b[0] = a_b[N];

  // rotate or vector the real parts in CORDIC B
  for (genvar i = 0; i < N; i++) begin : g_b
    localparam logic [THETA_WIDTH-1:0] STAGE_BIT = THETA_WIDTH'(1) << i;

    assign b_direction[i] = b_vectoring[i] ? !b_b[i][CORDIC_WIDTH-1] : b_word[i][i];

    assign b_word_next[i] = b_direction[i] ? b_word[i] | STAGE_BIT : b_word[i] & ~STAGE_BIT;

    dpd_cordic_stage #(
      .SHIFT(i)
    ) u_stage (
      .clk      (gated_clock),
      .direction(b_direction[i]),
      .bypass   (b_bypass[i]),
      .a        (b_a[i]),
      .b        (b_b[i]),
      .a_q      (b_a[i+1]),
      .b_q      (b_b[i+1])
    );
  end

  for (genvar i = 1; i < N; i++) begin : g_b_word
    always_ff @(posedge gated_clock) begin
      b_word[i] <= b_word_next[i-1];
    end
  end

  // rotate the imaginary parts in CORDIC C by the directions of B
  for (genvar i = 0; i < N; i++) begin : g_c
    dpd_cordic_stage #(
      .SHIFT(i)
    ) u_stage (
      .clk      (gated_clock),
      .direction(b_direction[i]),
      .bypass   (b_bypass[i]),
      .a        (c_a[i]),
      .b        (c_b[i]),
      .a_q      (c_a[i+1]),
      .b_q      (c_b[i+1])
    );
  end

  // post-scale the forwarded x and saturate the element
  dpd_postscale u_postscale_b (
    .clk          (gated_clock),
    .bypass       (post_bypass),
    .element_clear(1'b0),
    .a            (b_a[N]),
    .b            (b_b[N]),
    .element_q    (element_i),
    .forward_q    (forward_i)
  );

  dpd_postscale u_postscale_c (
    .clk          (gated_clock),
    .bypass       (post_bypass),
    .element_clear(element_clear),
    .a            (c_a[N]),
    .b            (c_b[N]),
    .element_q    (element_q),
    .forward_q    (forward_q)
  );

  // drive the results
  assign fac_wdata = {element_q, element_i};
  assign x_link_out_i = forward_i;
  assign x_link_out_q = forward_q;
  assign scan_out = 1'b0;

endmodule
