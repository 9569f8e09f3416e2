// Tile x store

module dpd_x_store
  import dpd_pkg::*;
(
  input  logic                            clk,
  input  logic [5:0]                      read_slot,
  input  logic                            external,
  input  logic signed [OPERAND_WIDTH-1:0] external_i,
  input  logic signed [OPERAND_WIDTH-1:0] external_q,
  input  logic                            forward_write,
  input  logic [5:0]                      forward_slot,
  input  logic signed [OPERAND_WIDTH-1:0] forward_i,
  input  logic signed [OPERAND_WIDTH-1:0] forward_q,
  input  logic                            link_write,
  input  logic [5:0]                      link_slot,
  input  logic signed [OPERAND_WIDTH-1:0] link_i,
  input  logic signed [OPERAND_WIDTH-1:0] link_q,
  output logic signed [OPERAND_WIDTH-1:0] operand_i_q,
  output logic signed [OPERAND_WIDTH-1:0] operand_q_q
);

  logic [X_SLOTS-1:0][OPERAND_WIDTH-1:0] slot_i_q;
  logic [X_SLOTS-1:0][OPERAND_WIDTH-1:0] slot_q_q;
  logic signed [OPERAND_WIDTH-1:0] link_i_q;
  logic signed [OPERAND_WIDTH-1:0] link_q_q;
  logic signed [OPERAND_WIDTH-1:0] read_i;
  logic signed [OPERAND_WIDTH-1:0] read_q;

  // register the link operand from the previous tile
  always_ff @(posedge clk) begin
    link_i_q <= link_i;
    link_q_q <= link_q;
  end

  // write the forwarded and the linked operands
  always_ff @(posedge clk) begin
    for (int s = 0; s < X_SLOTS; s++) begin
      if (link_write && link_slot == 6'(s)) begin
        slot_i_q[s] <= link_i_q;
        slot_q_q[s] <= link_q_q;
      end else if (forward_write && forward_slot == 6'(s)) begin
        slot_i_q[s] <= forward_i;
        slot_q_q[s] <= forward_q;
      end
    end
  end

  // select the operand slot as an AND-OR of the decoded slots
  always_comb begin
    read_i = '0;
    read_q = '0;
    for (int s = 0; s < X_SLOTS; s++) begin
      read_i |= slot_i_q[s] & {OPERAND_WIDTH{read_slot == 6'(s)}};
      read_q |= slot_q_q[s] & {OPERAND_WIDTH{read_slot == 6'(s)}};
    end
  end

  // register the operand of the issued operation
  always_ff @(posedge clk) begin
    operand_i_q <= external ? external_i : read_i;
    operand_q_q <= external ? external_q : read_q;
  end

endmodule
