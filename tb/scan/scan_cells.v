// Sequential ASAP7 cells for the scan shift simulation
//
// The outputs of flops and latches change 20 ps after the clock edge, while clocks keep zero delay. The library's
// own models switch in zero time, so with buffers and clock gates in the clock paths a flop on a deeper branch
// could capture its neighbour's new value on the same edge. Their timing checks are also only partly supported by
// Icarus, so these models stand in for the library's sequential file.
`timescale 1ns/1ps

`define ZLS_CLOCK_TO_OUTPUT 0.020

// scan flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, SE, SI, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~(SE ? SI : D) : 1'bx;
endmodule

// plain flops
module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx;
endmodule

module DFFHQNx2_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx;
endmodule

module DFFHQNx3_ASAP7_75t_R (output reg QN, input D, CLK);
  always @(posedge CLK)
    QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx;
endmodule

// reset synchronizer first stage
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (RESETN !== 1'b1 || SETN !== 1'b1)
      QN <= #(`ZLS_CLOCK_TO_OUTPUT) (RESETN === 1'b0 && SETN === 1'b1) ? 1'b1
                                  : (SETN === 1'b0 && RESETN === 1'b1) ? 1'b0 : 1'bx;
    else
      QN <= #(`ZLS_CLOCK_TO_OUTPUT) (CLK === 1'b1) ? ~D : 1'bx;
endmodule

// lockup latches, open while the clock is low
module DLLx1_ASAP7_75t_R (output Q, input D, CLK);
  reg state;
  always @(CLK or D)
    if (CLK === 1'b0)
      state <= D;
    else if (CLK !== 1'b1)
      state <= 1'bx;
  assign #(`ZLS_CLOCK_TO_OUTPUT) Q = state;
endmodule

module DLLx2_ASAP7_75t_R (output Q, input D, CLK);
  DLLx1_ASAP7_75t_R u_latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

module DLLx3_ASAP7_75t_R (output Q, input D, CLK);
  DLLx1_ASAP7_75t_R u_latch (.Q(Q), .D(D), .CLK(CLK));
endmodule

// Clock gate: the enable is latched while the clock is low and passes the clock while it is high.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1)
      enable <= 1'bx;
  assign GCLK = CLK & enable;
endmodule

// The clock trees size their gates to their loads, up to ICGx8DC.
module ICGx2_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));
endmodule
