// Pin order test, netlist A: the ports of netlist B, declared in the opposite order (make pin-order-test)
module pin_order (
  input         clk,
  input  [1:0]  mode,
  input         scan_en,
  input  [3:0]  scan_in,
  output [3:0]  scan_out,
  input  [15:0] data_in,
  input         valid_in,
  output        ready_out,
  output [15:0] data_out,
  output        valid_out,
  input         ready_in
);
endmodule
