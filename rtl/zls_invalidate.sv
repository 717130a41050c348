// Invalidation merge: one FIFO for each chain's lane, one invalidation per cycle out to HSR
//
// Each FIFO's registered ready goes back to its chain. When both FIFOs hold a word they take turns, so neither
// chain waits behind the other for long.
module zls_invalidate
  import zls_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  // Invalidation lanes of the west and east chains
  input  logic                 west_valid,
  output logic                 west_ready,
  input  logic [INV_WIDTH-1:0] west_data,
  input  logic                 east_valid,
  output logic                 east_ready,
  input  logic [INV_WIDTH-1:0] east_data,

  // HSR
  output logic                 inv_valid,
  output logic [1:0]           inv_tile,
  output logic [7:0]           inv_quad,
  output logic [3:0]           inv_mask
);

  logic                 west_head_valid;
  logic [INV_WIDTH-1:0] west_head;
  logic                 west_pop;
  logic                 east_head_valid;
  logic [INV_WIDTH-1:0] east_head;
  logic                 east_pop;
  logic                 east_turn;
  logic                 inv_valid_q;
  logic [INV_WIDTH-1:0] inv_data;

  zls_fifo #(
    .WIDTH      (INV_WIDTH),
    .DEPTH      (2),
    .INDEX_WIDTH(1)
  ) u_west_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (west_valid && west_ready),
    .push_data (west_data),
    .reserve   (1'b0),
    .hold      (1'b0),
    .ready     (west_ready),
    .pop       (west_pop),
    .head_valid(west_head_valid),
    .head_data (west_head)
  );

  zls_fifo #(
    .WIDTH      (INV_WIDTH),
    .DEPTH      (2),
    .INDEX_WIDTH(1)
  ) u_east_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (east_valid && east_ready),
    .push_data (east_data),
    .reserve   (1'b0),
    .hold      (1'b0),
    .ready     (east_ready),
    .pop       (east_pop),
    .head_valid(east_head_valid),
    .head_data (east_head)
  );

  // Arbitration
  assign east_pop = east_head_valid && (east_turn || !west_head_valid);
  assign west_pop = west_head_valid && !east_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_turn <= 1'b0;
      inv_valid_q <= 1'b0;
      inv_data <= '0;
    end else begin
      if (west_head_valid && east_head_valid) begin
        east_turn <= !east_turn;
      end
      inv_valid_q <= west_pop || east_pop;
      if (west_pop || east_pop) begin
        inv_data <= east_pop ? east_head : west_head;
      end
    end
  end

  // Lane word: {mask, quad, slot}
  assign inv_valid = inv_valid_q;
  assign inv_tile = inv_data[1:0];
  assign inv_quad = inv_data[9:2];
  assign inv_mask = inv_data[13:10];

endmodule
