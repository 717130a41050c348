// Four-state reset check of zls_part
`timescale 1ns / 1ps

module zls_part_xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 40;
  localparam int ERROR_PRINTS = 20;

  // The partition's reset is synchronous and comes already synchronized from the top, so its outputs follow rst_n
  // one edge later. Outputs are judged at the rising edge that ends the cycle.
  localparam int ARRIVAL_CYCLES = 1;

  // Clock
  logic clk = 1'b0;

  always #(1.111 / 2.0) clk = ~clk;

  // Inputs, idle from time zero
  logic         rst_n;
  logic         dispatch_in_valid = 1'b0;
  logic [260:0] dispatch_in_data = '0;
  logic [3:0]   return_in_credit = '0;
  logic         return_in_inv_valid = 1'b0;
  logic [13:0]  return_in_inv_data = '0;
  logic         return_in_res_valid = 1'b0;
  logic [127:0] return_in_res_data = '0;
  logic         return_in_res_last = 1'b0;
  logic         return_out_inv_ready = 1'b1;
  logic         return_out_res_ready = 1'b1;

  // Outputs
  logic [3:0]   scan_out;
  logic         dispatch_out_valid;
  logic [260:0] dispatch_out_data;
  logic         return_in_inv_ready;
  logic         return_in_res_ready;
  logic [3:0]   return_out_credit;
  logic         return_out_inv_valid;
  logic [13:0]  return_out_inv_data;
  logic         return_out_res_valid;
  logic [127:0] return_out_res_data;
  logic         return_out_res_last;

  zls_part dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            (scan_out),
    .part_id             (2'd0),
    .dispatch_in_valid   (dispatch_in_valid),
    .dispatch_in_data    (dispatch_in_data),
    .dispatch_out_valid  (dispatch_out_valid),
    .dispatch_out_data   (dispatch_out_data),
    .return_in_credit    (return_in_credit),
    .return_in_inv_valid (return_in_inv_valid),
    .return_in_inv_ready (return_in_inv_ready),
    .return_in_inv_data  (return_in_inv_data),
    .return_in_res_valid (return_in_res_valid),
    .return_in_res_ready (return_in_res_ready),
    .return_in_res_data  (return_in_res_data),
    .return_in_res_last  (return_in_res_last),
    .return_out_credit   (return_out_credit),
    .return_out_inv_valid(return_out_inv_valid),
    .return_out_inv_ready(return_out_inv_ready),
    .return_out_inv_data (return_out_inv_data),
    .return_out_res_valid(return_out_res_valid),
    .return_out_res_ready(return_out_res_ready),
    .return_out_res_data (return_out_res_data),
    .return_out_res_last (return_out_res_last)
  );

  // Errors
  int errors = 0;
  int checks = 0;

  function automatic void fail(string text);
    if (errors < ERROR_PRINTS) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
    errors++;
  endfunction

  function automatic void known(string name, logic [511:0] value, string phase);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown (%0h) %s", name, value, phase));
    end
  endfunction

  function automatic void expect_zero(string name, logic [3:0] value, string phase);
    checks++;
    if (value !== '0) begin
      fail($sformatf("%s is %b, expected 0 %s", name, value, phase));
    end
  endfunction

  // Control outputs: dispatch_out_valid, return_out_credit, return_out_inv_valid, return_out_res_valid,
  // return_in_inv_ready, return_in_res_ready and scan_out. The data outputs (dispatch_out_data, return_out_inv_data,
  // return_out_res_data with return_out_res_last) may be unknown while their valid is low, so they are judged only
  // while it is high.
  int  low_cycles = 0;
  int  high_cycles = 0;
  bit  reset_seen = 1'b0;
  string phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      low_cycles++;
      high_cycles = 0;
    end else begin
      high_cycles++;
      low_cycles = 0;
    end

    if (!rst_n && low_cycles > ARRIVAL_CYCLES) begin
      reset_seen = 1'b1;
      phase = $sformatf("in clk cycle %0d of rst_n", low_cycles);
      expect_zero("dispatch_out_valid", dispatch_out_valid, phase);
      expect_zero("return_out_credit", return_out_credit, phase);
      expect_zero("return_out_inv_valid", return_out_inv_valid, phase);
      expect_zero("return_out_res_valid", return_out_res_valid, phase);
      expect_zero("return_in_inv_ready", return_in_inv_ready, phase);
      expect_zero("return_in_res_ready", return_in_res_ready, phase);
      known("scan_out", scan_out, phase);
    end

    if (rst_n && reset_seen) begin
      phase = $sformatf("in clk cycle %0d after rst_n", high_cycles);
      known("dispatch_out_valid", dispatch_out_valid, phase);
      known("return_out_credit", return_out_credit, phase);
      known("return_out_inv_valid", return_out_inv_valid, phase);
      known("return_out_res_valid", return_out_res_valid, phase);
      known("return_in_inv_ready", return_in_inv_ready, phase);
      known("return_in_res_ready", return_in_res_ready, phase);
      known("scan_out", scan_out, phase);
      if (dispatch_out_valid === 1'b1) begin
        known("dispatch_out_data", dispatch_out_data, phase);
      end
      if (return_out_inv_valid === 1'b1) begin
        known("return_out_inv_data", return_out_inv_data, phase);
      end
      if (return_out_res_valid === 1'b1) begin
        known("return_out_res_data, return_out_res_last", {return_out_res_last, return_out_res_data}, phase);
      end
    end
  end

  // Watchdog
  initial begin
    #1000;
    fail("the run did not reach its end");
    $display("XCHECK FAIL zls_part");
    $finish;
  end

  // Sequence
  // The pin falls from unknown just after time zero, before the first clock edge. The second reset starts from a
  // known state and judges the outputs across a whole reset at its minimum length.
  initial begin
    #0.1;
    for (int pulse = 0; pulse < 2; pulse++) begin
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(posedge clk);
      @(negedge clk);
    end

    if (!reset_seen) begin
      fail("the reset never reached the outputs");
    end
    $display("xcheck zls_part: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS zls_part");
    end else begin
      $display("XCHECK FAIL zls_part");
    end
    $finish;
  end

endmodule
