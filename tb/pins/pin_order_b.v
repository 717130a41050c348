// Pin order test, netlist B: the ports of netlist A, declared in the opposite order (make pin-order-test)
module pin_order (
  input         ready_in,
  output        valid_out,
  output [0:15] data_out,
  output        ready_out,
  input         valid_in,
  input  [0:15] data_in,
  output [0:3]  scan_out,
  input  [0:3]  scan_in,
  input         scan_en,
  input  [0:1]  mode,
  input         clk
);
endmodule
