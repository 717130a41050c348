// Tile store of one partition: one 256 x 64 macro per pixel row of the quad
module zls_store_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  input  logic [1:0]   write_enable,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // A read and a write never meet, so the address follows the write when there is one.
  logic       writing;
  logic [7:0] address;

  assign writing = |write_enable;
  assign address = writing ? write_address : read_address;

  always_ff @(posedge clk) begin
    assert (!(read_enable && writing));
  end

  // Pixels 0 and 1
  fakeram_256x64 u_row0 (
    .clk    (clk),
    .ce_in  (read_enable | write_enable[0]),
    .we_in  (write_enable[0]),
    .addr_in(address),
    .wd_in  (write_data[63:0]),
    .rd_out (read_data[63:0])
  );

  // Pixels 2 and 3
  fakeram_256x64 u_row1 (
    .clk    (clk),
    .ce_in  (read_enable | write_enable[1]),
    .we_in  (write_enable[1]),
    .addr_in(address),
    .wd_in  (write_data[127:64]),
    .rd_out (read_data[127:64])
  );

endmodule
