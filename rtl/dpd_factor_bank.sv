// Factor bank

module dpd_factor_bank
  import dpd_pkg::*;
(
  input  logic                       clk,
  input  logic                       read,
  input  logic [ADDRESS_WIDTH-1:0]   read_address,
  output logic [2*OPERAND_WIDTH-1:0] read_data,
  input  logic                       write,
  input  logic [ADDRESS_WIDTH-1:0]   write_address,
  input  logic [2*OPERAND_WIDTH-1:0] write_data
);

  localparam int MACRO_WIDTH = 64;
  localparam int MACRO_WORDS = 64;
  localparam int SPARE_WIDTH = MACRO_WIDTH - 2 * OPERAND_WIDTH;

  logic [SPARE_WIDTH-1:0] read_data_unused;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out ({read_data_unused, read_data}),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  ({{SPARE_WIDTH{1'b0}}, write_data}),
    .wmask_in  ({MACRO_WIDTH{1'b1}})
  );

  // Count down, for every word, the cycles in which a write may still follow
  // its latest read. The counters feed only the assertions below, so
  // synthesis removes them together with the assertions.
  logic [MACRO_WORDS-1:0][5:0] write_window;

  always_ff @(posedge clk) begin
    for (int word = 0; word < MACRO_WORDS; word++) begin
      if (read && read_address == ADDRESS_WIDTH'(word))
        write_window[word] <= 6'(FACTOR_LOOP_LIMIT - 1);
      else if (write_window[word] != 6'd0)
        write_window[word] <= write_window[word] - 6'd1;
    end
  end

  // check the factor loop and port contention
  always_ff @(posedge clk) begin
    if (read && write)
      assert_no_collision: assert (read_address != write_address);
    if (write)
      assert_factor_loop: assert (write_window[write_address] != 6'd0);
  end

endmodule
