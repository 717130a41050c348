// Export payload store of the reorder buffer, three fakeregfile_128x64 macros side by side
module zls_payload_ram (
  input  logic         clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [167:0] read_data,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [167:0] write_data
);

  logic [191:0] read_word;
  logic [191:0] write_word;

  // The top 24 bits of the third macro are written with zeros and never read.
  assign write_word = {24'd0, write_data};

  fakeregfile_128x64 u_payload0 (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_word[63:0]),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_word[63:0]),
    .wmask_in ({64{1'b1}})
  );

  fakeregfile_128x64 u_payload1 (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_word[127:64]),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_word[127:64]),
    .wmask_in ({64{1'b1}})
  );

  fakeregfile_128x64 u_payload2 (
    .rclk     (clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_word[191:128]),
    .wclk     (clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_word[191:128]),
    .wmask_in ({64{1'b1}})
  );

  assign read_data = read_word[167:0];

endmodule
