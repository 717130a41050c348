// Lautaret-ZLS top level: reorder buffer, dispatch, state registers, tile port, invalidation merge and the four
// partitions
//
// Quads retire from the reorder buffer in allocation order and are registered onto the west chain (u_part1, then
// u_part0) or the east chain (u_part2, then u_part3) together with the tile port's operations. The chains' return
// lanes bring back credits, invalidations and resolve data. Each reset is synchronized in its own clock domain, and
// every unit on clk takes a registered copy of the synchronized core reset.
module zls_top
  import zls_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Allocation
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [1:0]   alloc_tile,
  input  logic [7:0]   alloc_quad,
  output logic [6:0]   alloc_index,

  // Export
  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [191:0] exp_data,

  // Invalidation
  output logic         inv_valid,
  output logic [1:0]   inv_tile,
  output logic [7:0]   inv_quad,
  output logic [3:0]   inv_mask,

  // Tile port
  input  logic         tile_in_valid,
  output logic         tile_in_ready,
  input  logic [127:0] tile_in_data,
  output logic         tile_out_valid,
  input  logic         tile_out_ready,
  output logic [127:0] tile_out_data,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                 core_reset_n;
  logic                 apb_reset_n;
  logic                 rob_reset_n;
  logic                 dispatch_reset_n;
  logic                 state_reset_n;
  logic                 tile_reset_n;
  logic                 invalidate_reset_n;
  logic [3:0]           part_reset_early_n;
  logic [3:0]           part_reset_n;
  logic [3:0]           slot_permit;
  logic [3:0]           partition_permit;
  logic                 retire_hold;
  logic                 retire_valid;
  logic [1:0]           retire_tile;
  logic [7:0]           retire_quad;
  logic [167:0]         retire_payload;
  logic                 allocated_valid;
  logic [1:0]           allocated_tile;
  logic [7:0]           entries_next;
  logic                 export_error;
  logic                 tile_error;
  logic [8*111-1:0]     context_state;
  logic                 tile_op_valid;
  logic [1:0]           tile_op_kind;
  logic [1:0]           tile_op_partition;
  logic [1:0]           tile_op_slot;
  logic [7:0]           tile_op_quad;
  logic [127:0]         tile_op_data;
  logic                 tile_op_taken;

  // Chain wires, indexed by partition
  logic                 dispatch_valid [4];
  logic [OP_WIDTH-1:0]  dispatch_data [4];
  logic                 forward_valid [4];
  logic [OP_WIDTH-1:0]  forward_data [4];
  logic [3:0]           credit_in [4];
  logic [3:0]           credit_out [4];
  logic                 inv_in_valid [4];
  logic                 inv_in_ready [4];
  logic [INV_WIDTH-1:0] inv_in_data [4];
  logic                 inv_out_valid [4];
  logic                 inv_out_ready [4];
  logic [INV_WIDTH-1:0] inv_out_data [4];
  logic                 res_in_valid [4];
  logic                 res_in_ready [4];
  logic [RES_WIDTH-1:0] res_in_data [4];
  logic                 res_in_last [4];
  logic                 res_out_valid [4];
  logic                 res_out_ready [4];
  logic [RES_WIDTH-1:0] res_out_data [4];
  logic                 res_out_last [4];
  logic [3:0]           part_scan_out [4];

  // Resets
  zls_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_n_out(core_reset_n)
  );

  zls_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .test_mode  (test_mode),
    .reset_n_out(apb_reset_n)
  );

  // One register stage for the units of the center and two for the partitions, which sit at both ends of the die.
  // The port units also take the synchronized reset itself, so their ready outputs fall as the reset arrives.
  always_ff @(posedge clk) begin
    rob_reset_n <= core_reset_n;
    dispatch_reset_n <= core_reset_n;
    state_reset_n <= core_reset_n;
    tile_reset_n <= core_reset_n;
    invalidate_reset_n <= core_reset_n;
    part_reset_early_n <= {4{core_reset_n}};
    part_reset_n <= part_reset_early_n;
  end

  // Reorder buffer
  zls_rob u_rob (
    .clk             (clk),
    .reset_n         (rob_reset_n),
    .reset_early_n   (core_reset_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_ready     (alloc_ready),
    .alloc_tile      (alloc_tile),
    .alloc_quad      (alloc_quad),
    .alloc_index     (alloc_index),
    .exp_valid       (exp_valid),
    .exp_ready       (exp_ready),
    .exp_data        (exp_data[174:0]),
    .export_error    (export_error),
    .slot_permit     (slot_permit),
    .partition_permit(partition_permit),
    .retire_hold     (retire_hold),
    .retire_valid    (retire_valid),
    .retire_tile     (retire_tile),
    .retire_quad     (retire_quad),
    .retire_payload  (retire_payload),
    .allocated_valid (allocated_valid),
    .allocated_tile  (allocated_tile),
    .entries_next    (entries_next)
  );

  // Dispatch
  zls_dispatch u_dispatch (
    .clk              (clk),
    .reset_n          (dispatch_reset_n),
    .scan_en          (scan_en),
    .retire_valid     (retire_valid),
    .retire_tile      (retire_tile),
    .retire_quad      (retire_quad),
    .retire_payload   (retire_payload),
    .context_state    (context_state),
    .tile_op_valid    (tile_op_valid),
    .tile_op_kind     (tile_op_kind),
    .tile_op_partition(tile_op_partition),
    .tile_op_slot     (tile_op_slot),
    .tile_op_quad     (tile_op_quad),
    .tile_op_data     (tile_op_data),
    .tile_op_taken    (tile_op_taken),
    .partition_permit (partition_permit),
    .west_valid       (dispatch_valid[1]),
    .west_data        (dispatch_data[1]),
    .west_credit      (credit_out[1]),
    .east_valid       (dispatch_valid[2]),
    .east_data        (dispatch_data[2]),
    .east_credit      (credit_out[2])
  );

  // State registers
  zls_state_regs u_state_regs (
    .clk          (clk),
    .reset_n      (state_reset_n),
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .scan_en      (scan_en),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .entries_next (entries_next),
    .retire_valid (retire_valid),
    .retire_hold  (retire_hold),
    .export_error (export_error),
    .tile_error   (tile_error),
    .context_state(context_state)
  );

  // Tile port
  zls_tile_port u_tile_port (
    .clk              (clk),
    .reset_n          (tile_reset_n),
    .reset_early_n    (core_reset_n),
    .scan_en          (scan_en),
    .tile_in_valid    (tile_in_valid),
    .tile_in_ready    (tile_in_ready),
    .tile_in_data     (tile_in_data),
    .tile_out_valid   (tile_out_valid),
    .tile_out_ready   (tile_out_ready),
    .tile_out_data    (tile_out_data),
    .allocated_valid  (allocated_valid),
    .allocated_tile   (allocated_tile),
    .retire_valid     (retire_valid),
    .retire_tile      (retire_tile),
    .slot_permit      (slot_permit),
    .tile_op_valid    (tile_op_valid),
    .tile_op_kind     (tile_op_kind),
    .tile_op_partition(tile_op_partition),
    .tile_op_slot     (tile_op_slot),
    .tile_op_quad     (tile_op_quad),
    .tile_op_data     (tile_op_data),
    .tile_op_taken    (tile_op_taken),
    .west_res_valid   (res_out_valid[1]),
    .west_res_ready   (res_out_ready[1]),
    .west_res_data    (res_out_data[1]),
    .west_res_last    (res_out_last[1]),
    .east_res_valid   (res_out_valid[2]),
    .east_res_ready   (res_out_ready[2]),
    .east_res_data    (res_out_data[2]),
    .east_res_last    (res_out_last[2]),
    .tile_error       (tile_error)
  );

  // Invalidation merge
  zls_invalidate u_invalidate (
    .clk       (clk),
    .reset_n   (invalidate_reset_n),
    .scan_en   (scan_en),
    .west_valid(inv_out_valid[1]),
    .west_ready(inv_out_ready[1]),
    .west_data (inv_out_data[1]),
    .east_valid(inv_out_valid[2]),
    .east_ready(inv_out_ready[2]),
    .east_data (inv_out_data[2]),
    .inv_valid (inv_valid),
    .inv_tile  (inv_tile),
    .inv_quad  (inv_quad),
    .inv_mask  (inv_mask)
  );

  // Chain links
  // The outer partitions take the inner ones' downstream outputs, and their own downstream inputs are tied off.
  assign dispatch_valid[0] = forward_valid[1];
  assign dispatch_data[0] = forward_data[1];
  assign dispatch_valid[3] = forward_valid[2];
  assign dispatch_data[3] = forward_data[2];

  assign credit_in[1] = credit_out[0];
  assign inv_in_valid[1] = inv_out_valid[0];
  assign inv_out_ready[0] = inv_in_ready[1];
  assign inv_in_data[1] = inv_out_data[0];
  assign res_in_valid[1] = res_out_valid[0];
  assign res_out_ready[0] = res_in_ready[1];
  assign res_in_data[1] = res_out_data[0];
  assign res_in_last[1] = res_out_last[0];

  assign credit_in[2] = credit_out[3];
  assign inv_in_valid[2] = inv_out_valid[3];
  assign inv_out_ready[3] = inv_in_ready[2];
  assign inv_in_data[2] = inv_out_data[3];
  assign res_in_valid[2] = res_out_valid[3];
  assign res_out_ready[3] = res_in_ready[2];
  assign res_in_data[2] = res_out_data[3];
  assign res_in_last[2] = res_out_last[3];

  for (genvar outer = 0; outer < 4; outer += 3) begin : g_tie
    assign credit_in[outer] = '0;
    assign inv_in_valid[outer] = 1'b0;
    assign inv_in_data[outer] = '0;
    assign res_in_valid[outer] = 1'b0;
    assign res_in_data[outer] = '0;
    assign res_in_last[outer] = 1'b0;
  end

  // Partitions
  // Partition p takes scan chains 4p to 4p+3. Their outputs are joined to scan_out by the flow.
  zls_part u_part0 (
    .clk                 (clk),
    .rst_n               (part_reset_n[0]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (part_scan_out[0]),
    .part_id             (2'd0),
    .dispatch_in_valid   (dispatch_valid[0]),
    .dispatch_in_data    (dispatch_data[0]),
    .dispatch_out_valid  (forward_valid[0]),
    .dispatch_out_data   (forward_data[0]),
    .return_in_credit    (credit_in[0]),
    .return_in_inv_valid (inv_in_valid[0]),
    .return_in_inv_ready (inv_in_ready[0]),
    .return_in_inv_data  (inv_in_data[0]),
    .return_in_res_valid (res_in_valid[0]),
    .return_in_res_ready (res_in_ready[0]),
    .return_in_res_data  (res_in_data[0]),
    .return_in_res_last  (res_in_last[0]),
    .return_out_credit   (credit_out[0]),
    .return_out_inv_valid(inv_out_valid[0]),
    .return_out_inv_ready(inv_out_ready[0]),
    .return_out_inv_data (inv_out_data[0]),
    .return_out_res_valid(res_out_valid[0]),
    .return_out_res_ready(res_out_ready[0]),
    .return_out_res_data (res_out_data[0]),
    .return_out_res_last (res_out_last[0])
  );

  zls_part u_part1 (
    .clk                 (clk),
    .rst_n               (part_reset_n[1]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (part_scan_out[1]),
    .part_id             (2'd1),
    .dispatch_in_valid   (dispatch_valid[1]),
    .dispatch_in_data    (dispatch_data[1]),
    .dispatch_out_valid  (forward_valid[1]),
    .dispatch_out_data   (forward_data[1]),
    .return_in_credit    (credit_in[1]),
    .return_in_inv_valid (inv_in_valid[1]),
    .return_in_inv_ready (inv_in_ready[1]),
    .return_in_inv_data  (inv_in_data[1]),
    .return_in_res_valid (res_in_valid[1]),
    .return_in_res_ready (res_in_ready[1]),
    .return_in_res_data  (res_in_data[1]),
    .return_in_res_last  (res_in_last[1]),
    .return_out_credit   (credit_out[1]),
    .return_out_inv_valid(inv_out_valid[1]),
    .return_out_inv_ready(inv_out_ready[1]),
    .return_out_inv_data (inv_out_data[1]),
    .return_out_res_valid(res_out_valid[1]),
    .return_out_res_ready(res_out_ready[1]),
    .return_out_res_data (res_out_data[1]),
    .return_out_res_last (res_out_last[1])
  );

  zls_part u_part2 (
    .clk                 (clk),
    .rst_n               (part_reset_n[2]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (part_scan_out[2]),
    .part_id             (2'd2),
    .dispatch_in_valid   (dispatch_valid[2]),
    .dispatch_in_data    (dispatch_data[2]),
    .dispatch_out_valid  (forward_valid[2]),
    .dispatch_out_data   (forward_data[2]),
    .return_in_credit    (credit_in[2]),
    .return_in_inv_valid (inv_in_valid[2]),
    .return_in_inv_ready (inv_in_ready[2]),
    .return_in_inv_data  (inv_in_data[2]),
    .return_in_res_valid (res_in_valid[2]),
    .return_in_res_ready (res_in_ready[2]),
    .return_in_res_data  (res_in_data[2]),
    .return_in_res_last  (res_in_last[2]),
    .return_out_credit   (credit_out[2]),
    .return_out_inv_valid(inv_out_valid[2]),
    .return_out_inv_ready(inv_out_ready[2]),
    .return_out_inv_data (inv_out_data[2]),
    .return_out_res_valid(res_out_valid[2]),
    .return_out_res_ready(res_out_ready[2]),
    .return_out_res_data (res_out_data[2]),
    .return_out_res_last (res_out_last[2])
  );

  zls_part u_part3 (
    .clk                 (clk),
    .rst_n               (part_reset_n[3]),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (part_scan_out[3]),
    .part_id             (2'd3),
    .dispatch_in_valid   (dispatch_valid[3]),
    .dispatch_in_data    (dispatch_data[3]),
    .dispatch_out_valid  (forward_valid[3]),
    .dispatch_out_data   (forward_data[3]),
    .return_in_credit    (credit_in[3]),
    .return_in_inv_valid (inv_in_valid[3]),
    .return_in_inv_ready (inv_in_ready[3]),
    .return_in_inv_data  (inv_in_data[3]),
    .return_in_res_valid (res_in_valid[3]),
    .return_in_res_ready (res_in_ready[3]),
    .return_in_res_data  (res_in_data[3]),
    .return_in_res_last  (res_in_last[3]),
    .return_out_credit   (credit_out[3]),
    .return_out_inv_valid(inv_out_valid[3]),
    .return_out_inv_ready(inv_out_ready[3]),
    .return_out_inv_data (inv_out_data[3]),
    .return_out_res_valid(res_out_valid[3]),
    .return_out_res_ready(res_out_ready[3]),
    .return_out_res_data (res_out_data[3]),
    .return_out_res_last (res_out_last[3])
  );

  assign scan_out = '0;

endmodule
