// Capture buffer

module dpd_capture_buffer (
  input  logic         clk,
  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic         read,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data
);

  logic [7:0] address;

  // Share the single macro port
  assign address = write ? write_address : read_address;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (write || read),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // Check that the port serves one access a cycle
  always_ff @(posedge clk) begin
    if (write) begin
      assert (!read);
    end
  end

endmodule
