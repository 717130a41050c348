// Scan shift bench: drives every chain from a stimulus file and records scan_out and each flop's state
`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int  CHAINS = 4,
  parameter int  CYCLES = 16,
  parameter int  SNAPSHOTS = 4,
  parameter real PERIOD = 10.0
);

  logic              clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  // design under test, every other input held low
  `include "scan_dut.svh"

  string  stimulus_file;
  string  response_file;
  string  state_file;
  integer response;
  integer state;

  // every flop's state, in chain order
  task automatic record_state(input int cycle);
    `include "scan_state.svh"
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) ||
        !$value$plusargs("response=%s", response_file) ||
        !$value$plusargs("state=%s", state_file)) begin
      $fatal(1, "scan_shift_tb: +stimulus, +response and +state are required");
    end
    $readmemb(stimulus_file, stimulus);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(stimulus[cycle])) begin
        $fatal(1, "scan_shift_tb: stimulus line %0d is missing or unknown", cycle);
      end
    end

    // The clock gates' latches must see the clock low with scan_en asserted before the first edge.
    clk = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    response = $fopen(response_file, "w");
    state = $fopen(state_file, "w");
    if (response == 0 || state == 0) begin
      $fatal(1, "scan_shift_tb: cannot write the result files");
    end

    // Inputs change a quarter period before scan_out is read and half a period before the rising edge. The flops
    // are read a quarter period after the edge in the last cycles.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD / 4);
      $fdisplay(response, "%b", scan_out);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 4);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        record_state(cycle);
      end
      #(PERIOD / 4);
      clk = 1'b0;
    end

    $fclose(response);
    $fclose(state);
    $display("scan_shift_tb: %0d cycles on %0d chains done", CYCLES, CHAINS);
    $finish;
  end

endmodule
