// Four-state reset check of zls_top
`timescale 1ns / 1ps

module zls_top_xcheck_tb;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int SETTLE_PCLK_CYCLES = 12;
  localparam int ERROR_PRINTS = 20;

  // Cycles that a reset edge takes to reach the outputs, from the Resets section of the interface. Outputs are judged
  // at the rising edge that ends the cycle, so a value documented for cycle 5 is seen at the fifth edge.
  localparam int CORE_ARRIVAL_CYCLES = 4;
  localparam int APB_FALL_CYCLES = 2;
  localparam int APB_RISE_CYCLES = 3;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(1.111 / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Inputs, idle from time zero
  logic         rst_n;
  logic         presetn;
  logic         alloc_valid = 1'b0;
  logic [1:0]   alloc_tile = '0;
  logic [7:0]   alloc_quad = '0;
  logic         exp_valid = 1'b0;
  logic [191:0] exp_data = '0;
  logic         tile_in_valid = 1'b0;
  logic [127:0] tile_in_data = '0;
  logic         tile_out_ready = 1'b1;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;

  // Outputs
  logic         alloc_ready;
  logic [6:0]   alloc_index;
  logic         exp_ready;
  logic         inv_valid;
  logic [1:0]   inv_tile;
  logic [7:0]   inv_quad;
  logic [3:0]   inv_mask;
  logic         tile_in_ready;
  logic         tile_out_valid;
  logic [127:0] tile_out_data;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [17:0]  scan_out;

  zls_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_tile    (alloc_tile),
    .alloc_quad    (alloc_quad),
    .alloc_index   (alloc_index),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .inv_valid     (inv_valid),
    .inv_tile      (inv_tile),
    .inv_quad      (inv_quad),
    .inv_mask      (inv_mask),
    .tile_in_valid (tile_in_valid),
    .tile_in_ready (tile_in_ready),
    .tile_in_data  (tile_in_data),
    .tile_out_valid(tile_out_valid),
    .tile_out_ready(tile_out_ready),
    .tile_out_data (tile_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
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

  function automatic void known(string name, logic [255:0] value, string phase);
    checks++;
    if ($isunknown(value)) begin
      fail($sformatf("%s is unknown (%0h) %s", name, value, phase));
    end
  endfunction

  function automatic void expect_level(string name, logic value, logic level, string phase);
    checks++;
    if (value !== level) begin
      fail($sformatf("%s is %b, expected %b %s", name, value, level, phase));
    end
  endfunction

  // Core domain
  // Control outputs: alloc_ready, exp_ready, tile_in_ready, inv_valid, tile_out_valid and scan_out. The data outputs
  // (alloc_index, inv_tile, inv_quad, inv_mask, tile_out_data) may be unknown while their ready or valid is low, so
  // they are judged only while it is high.
  int  core_low_cycles = 0;
  int  core_high_cycles = 0;
  bit  core_reset_seen = 1'b0;
  string core_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_cycles++;
      core_high_cycles = 0;
    end else begin
      core_high_cycles++;
      core_low_cycles = 0;
    end

    if (!rst_n && core_low_cycles > CORE_ARRIVAL_CYCLES) begin
      core_reset_seen = 1'b1;
      core_phase = $sformatf("in clk cycle %0d of rst_n", core_low_cycles);
      expect_level("alloc_ready", alloc_ready, 1'b0, core_phase);
      expect_level("exp_ready", exp_ready, 1'b0, core_phase);
      expect_level("tile_in_ready", tile_in_ready, 1'b0, core_phase);
      expect_level("inv_valid", inv_valid, 1'b0, core_phase);
      expect_level("tile_out_valid", tile_out_valid, 1'b0, core_phase);
    end

    if (rst_n && core_reset_seen) begin
      core_phase = $sformatf("in clk cycle %0d after rst_n", core_high_cycles);
      known("alloc_ready", alloc_ready, core_phase);
      known("exp_ready", exp_ready, core_phase);
      known("tile_in_ready", tile_in_ready, core_phase);
      known("inv_valid", inv_valid, core_phase);
      known("tile_out_valid", tile_out_valid, core_phase);
      known("scan_out", scan_out, core_phase);
      if (alloc_ready === 1'b1) begin
        known("alloc_index", alloc_index, core_phase);
      end
      if (inv_valid === 1'b1) begin
        known("inv_tile, inv_quad, inv_mask", {inv_tile, inv_quad, inv_mask}, core_phase);
      end
      if (tile_out_valid === 1'b1) begin
        known("tile_out_data", tile_out_data, core_phase);
      end
    end

    // Nothing is offered, so every ready is high once the core is out of reset.
    if (rst_n && core_reset_seen && core_high_cycles > CORE_ARRIVAL_CYCLES) begin
      expect_level("alloc_ready", alloc_ready, 1'b1, core_phase);
      expect_level("exp_ready", exp_ready, 1'b1, core_phase);
      expect_level("tile_in_ready", tile_in_ready, 1'b1, core_phase);
    end
  end

  // APB domain
  // Control outputs: pready and pslverr. prdata is judged where a read completes.
  int  apb_low_cycles = 0;
  int  apb_high_cycles = 0;
  bit  apb_reset_seen = 1'b0;
  string apb_phase;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_low_cycles++;
      apb_high_cycles = 0;
    end else begin
      apb_high_cycles++;
      apb_low_cycles = 0;
    end

    if (!presetn && apb_low_cycles > APB_FALL_CYCLES) begin
      apb_reset_seen = 1'b1;
      apb_phase = $sformatf("in pclk cycle %0d of presetn", apb_low_cycles);
      expect_level("pready", pready, 1'b0, apb_phase);
      known("pslverr", pslverr, apb_phase);
    end

    if (presetn && apb_reset_seen) begin
      apb_phase = $sformatf("in pclk cycle %0d after presetn", apb_high_cycles);
      known("pready", pready, apb_phase);
      known("pslverr", pslverr, apb_phase);
      if (apb_high_cycles > APB_RISE_CYCLES) begin
        expect_level("pready", pready, 1'b1, apb_phase);
      end
      if (psel && penable && !pwrite && pready === 1'b1) begin
        known("prdata", prdata, apb_phase);
      end
    end
  end

  // One read of STATUS, which holds the sticky error bits and the commit handshake state
  task automatic read_status();
    @(negedge pclk);
    paddr = 12'h104;
    pwrite = 1'b0;
    psel = 1'b1;
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (pready !== 1'b1);
    $display("STATUS reads %h, pslverr %b", prdata, pslverr);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Watchdog
  initial begin
    #5000;
    fail("the run did not reach its end");
    $display("XCHECK FAIL zls_top");
    $finish;
  end

  // Sequence
  initial begin
    // At power-on both resets fall together and each is released after its own minimum length, so the core leaves
    // reset while the APB logic is still in it. The pins fall from unknown just after time zero, before the first
    // clock edge, so the asynchronous first stage of each synchronizer sees an edge.
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    // APB reset alone
    @(negedge pclk);
    presetn = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    repeat (SETTLE_PCLK_CYCLES) @(posedge pclk);

    read_status();
    repeat (4) @(posedge pclk);

    if (!core_reset_seen || !apb_reset_seen) begin
      fail("a reset never reached the outputs");
    end
    $display("xcheck zls_top: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("XCHECK PASS zls_top");
    end else begin
      $display("XCHECK FAIL zls_top");
    end
    $finish;
  end

endmodule
