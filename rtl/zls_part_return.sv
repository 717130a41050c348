// One return lane of a partition: words from downstream merged with the partition's own
//
// Words from downstream land in a two-entry buffer, whose registered not_full is the lane's ready, and own words
// wait in a FIFO that the issue logic reserves before an operation issues, so a push is never refused. A two-entry
// output buffer takes a downstream word first, then an own word, and an own word that finds everything empty goes
// straight into it, which keeps the invalidation one cycle behind the store write. The ready from upstream only
// pops the output buffer, so the port sees one short path into registers.
module zls_part_return #(
  parameter int WIDTH = 14,
  parameter int OWN_DEPTH = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // From downstream
  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [WIDTH-1:0]               in_data,

  // Own words
  input  logic                           own_valid,
  input  logic [WIDTH-1:0]               own_data,
  output logic [$clog2(OWN_DEPTH+1)-1:0] own_count,

  // Toward the top
  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [WIDTH-1:0]               out_data
);

  logic             out_load;
  logic             through_valid;
  logic [WIDTH-1:0] through_data;
  logic             through_pop;
  logic             own_waiting;
  logic [WIDTH-1:0] own_head;
  logic             own_pop;
  logic             own_bypass;
  logic [WIDTH-1:0] out_next;

  // Downstream buffer
  zls_part_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_through (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (in_valid && in_ready),
    .push_data(in_data),
    .pop      (through_pop),
    .head_data(through_data),
    .head_fast(),
    .not_empty(through_valid),
    .not_full (in_ready),
    .count    ()
  );

  // Own buffer
  zls_part_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(OWN_DEPTH)
  ) u_own (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (own_valid && !own_bypass),
    .push_data(own_data),
    .pop      (own_pop),
    .head_data(own_head),
    .head_fast(),
    .not_empty(own_waiting),
    .not_full (),
    .count    (own_count)
  );

  // Output buffer, downstream first
  assign through_pop = out_load && through_valid;
  assign own_pop = out_load && !through_valid && own_waiting;
  assign own_bypass = out_load && !through_valid && !own_waiting;

  always_comb begin
    out_next = own_data;
    if (own_waiting) begin
      out_next = own_head;
    end
    if (through_valid) begin
      out_next = through_data;
    end
  end

  zls_part_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(2)
  ) u_out (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (out_load && (through_valid || own_waiting || own_valid)),
    .push_data(out_next),
    .pop      (out_valid && out_ready),
    .head_data(out_data),
    .head_fast(),
    .not_empty(out_valid),
    .not_full (out_load),
    .count    ()
  );

endmodule
