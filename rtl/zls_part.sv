// One partition of Lautaret-ZLS: dispatch and return chain hops, input queue, and the read-modify-write pipeline
// on its share of the tile store
//
// The port register at the upstream edge takes every operation on the dispatch chain, and one for another
// partition is passed on through the forward register at the downstream edge, so it is at dispatch_out two cycles
// after it was at dispatch_in. A kept operation issues from the queue into a four-stage pipeline that reads the
// store, converts the depths, runs the tests and writes the store back, and the written pixels and resolve data join
// the return chain toward the top. A credit goes back each time an operation leaves the queue.
module zls_part
  import zls_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out,
  input  logic [1:0]           part_id,

  // Dispatch chain
  input  logic                 dispatch_in_valid,
  input  logic [OP_WIDTH-1:0]  dispatch_in_data,
  output logic                 dispatch_out_valid,
  output logic [OP_WIDTH-1:0]  dispatch_out_data,

  // Return chain from downstream
  input  logic [3:0]           return_in_credit,
  input  logic                 return_in_inv_valid,
  output logic                 return_in_inv_ready,
  input  logic [INV_WIDTH-1:0] return_in_inv_data,
  input  logic                 return_in_res_valid,
  output logic                 return_in_res_ready,
  input  logic [RES_WIDTH-1:0] return_in_res_data,
  input  logic                 return_in_res_last,

  // Return chain toward the top
  output logic [3:0]           return_out_credit,
  output logic                 return_out_inv_valid,
  input  logic                 return_out_inv_ready,
  output logic [INV_WIDTH-1:0] return_out_inv_data,
  output logic                 return_out_res_valid,
  input  logic                 return_out_res_ready,
  output logic [RES_WIDTH-1:0] return_out_res_data,
  output logic                 return_out_res_last
);

  localparam int ENTRY_WIDTH = OP_WIDTH - 2;
  localparam int INVALIDATION_DEPTH = 4;
  localparam int RESOLVE_DEPTH = 2;

  logic [OP_WIDTH-1:0]                     port_data;
  logic                                    port_clk;
  logic                                    kept;
  logic                                    passed;
  logic                                    forward_clk;
  logic [3:0]                              credit_downstream;
  logic                                    mine;
  logic                                    issue_valid;
  logic [1:0]                              issue_kind;
  logic [1:0]                              issue_slot;
  logic [7:0]                              issue_quad;
  logic [7:0]                              issue_address;
  logic                                    issue_last;
  logic [3:0]                              issue_coverage;
  logic [127:0]                            issue_data;
  logic [31:0]                             issue_reference;
  logic [OP_WIDTH-OP_DEPTH_FUNC-1:0]       issue_state;
  logic                                    leave;
  logic                                    stage2_busy;
  logic                                    quad_in_flight;
  logic                                    resolve_in_flight;
  logic                                    stage4_busy;
  logic                                    invalidation_valid;
  logic [INV_WIDTH-1:0]                    invalidation_data;
  logic [$clog2(INVALIDATION_DEPTH+1)-1:0] invalidation_count;
  logic                                    resolve_valid;
  logic [RES_WIDTH:0]                      resolve_data;
  logic [$clog2(RESOLVE_DEPTH+1)-1:0]      resolve_count;

  // Scan chains are stitched by the flow, and test mode has no use here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] test_unused;
  assign test_unused = {test_mode, scan_in};
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // Port register at the upstream edge
  zls_clock_gate u_port_gate (
    .clk      (clk),
    .enable   (dispatch_in_valid),
    .scan_en  (scan_en),
    .gated_clk(port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= dispatch_in_data;
  end

  assign mine = dispatch_in_data[OP_PART +: 2] == part_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept <= 1'b0;
      passed <= 1'b0;
      dispatch_out_valid <= 1'b0;
    end else begin
      kept <= dispatch_in_valid && mine;
      passed <= dispatch_in_valid && !mine;
      dispatch_out_valid <= passed;
    end
  end

  // Forward register at the downstream edge, so that each hop is one short channel
  zls_clock_gate u_forward_gate (
    .clk      (clk),
    .enable   (passed),
    .scan_en  (scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    dispatch_out_data <= port_data;
  end

  // Queue and issue, with the partition field dropped from the queue entry
  zls_part_issue #(
    .ENTRY_WIDTH       (ENTRY_WIDTH),
    .INVALIDATION_DEPTH(INVALIDATION_DEPTH),
    .RESOLVE_DEPTH     (RESOLVE_DEPTH)
  ) u_issue (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .arrival_valid     (kept),
    .arrival_entry     ({port_data[OP_WIDTH-1:OP_SLOT], port_data[OP_KIND +: 2]}),
    .stage2_busy       (stage2_busy),
    .quad_in_flight    (quad_in_flight),
    .resolve_in_flight (resolve_in_flight),
    .stage4_busy       (stage4_busy),
    .invalidation_count(invalidation_count),
    .resolve_count     (resolve_count),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_slot        (issue_slot),
    .issue_quad        (issue_quad),
    .issue_address     (issue_address),
    .issue_last        (issue_last),
    .issue_coverage    (issue_coverage),
    .issue_data        (issue_data),
    .issue_reference   (issue_reference),
    .issue_state       (issue_state),
    .leave             (leave)
  );

  // Pipeline and store
  zls_part_pipeline u_pipeline (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_kind        (issue_kind),
    .issue_slot        (issue_slot),
    .issue_quad        (issue_quad),
    .issue_address     (issue_address),
    .issue_last        (issue_last),
    .issue_coverage    (issue_coverage),
    .issue_data        (issue_data),
    .issue_reference   (issue_reference),
    .issue_state       (issue_state),
    .stage2_busy       (stage2_busy),
    .quad_in_flight    (quad_in_flight),
    .resolve_in_flight (resolve_in_flight),
    .stage4_busy       (stage4_busy),
    .invalidation_valid(invalidation_valid),
    .invalidation_data (invalidation_data),
    .resolve_valid     (resolve_valid),
    .resolve_data      (resolve_data)
  );

  // Credit lane
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_downstream <= '0;
      return_out_credit <= '0;
    end else begin
      credit_downstream <= return_in_credit;
      return_out_credit <= credit_downstream | ({3'b000, leave} << part_id);
    end
  end

  // Invalidation lane
  zls_part_return #(
    .WIDTH    (INV_WIDTH),
    .OWN_DEPTH(INVALIDATION_DEPTH)
  ) u_invalidation (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (return_in_inv_valid),
    .in_ready (return_in_inv_ready),
    .in_data  (return_in_inv_data),
    .own_valid(invalidation_valid),
    .own_data (invalidation_data),
    .own_count(invalidation_count),
    .out_valid(return_out_inv_valid),
    .out_ready(return_out_inv_ready),
    .out_data (return_out_inv_data)
  );

  // Resolve lane
  zls_part_return #(
    .WIDTH    (RES_WIDTH + 1),
    .OWN_DEPTH(RESOLVE_DEPTH)
  ) u_resolve (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (return_in_res_valid),
    .in_ready (return_in_res_ready),
    .in_data  ({return_in_res_last, return_in_res_data}),
    .own_valid(resolve_valid),
    .own_data (resolve_data),
    .own_count(resolve_count),
    .out_valid(return_out_res_valid),
    .out_ready(return_out_res_ready),
    .out_data ({return_out_res_last, return_out_res_data})
  );

endmodule
