// Dispatch of retired quads and tile operations onto the west and east chains
//
// A retired quad takes the active state of its draw context, with the stencil state of its face, and is registered
// onto the chain of its partition in the cycle that it retires, straight from the payload macros. A tile operation
// goes onto the same chain registers and takes the chain first, so quads and tile operations reach a partition in
// the order in which they were sent. Each partition has a credit counter that starts at its queue depth.
module zls_dispatch
  import zls_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // Retired quad
  input  logic                retire_valid,
  input  logic [1:0]          retire_tile,
  input  logic [7:0]          retire_quad,
  input  logic [167:0]        retire_payload,
  input  logic [8*111-1:0]    context_state,

  // Tile operation
  input  logic                tile_op_valid,
  input  logic [1:0]          tile_op_kind,
  input  logic [1:0]          tile_op_partition,
  input  logic [1:0]          tile_op_slot,
  input  logic [7:0]          tile_op_quad,
  input  logic [127:0]        tile_op_data,
  output logic                tile_op_taken,

  // Partitions that a quad may retire to in this cycle
  output logic [3:0]          partition_permit,

  // Chains
  output logic                west_valid,
  output logic [OP_WIDTH-1:0] west_data,
  input  logic [3:0]          west_credit,
  output logic                east_valid,
  output logic [OP_WIDTH-1:0] east_data,
  input  logic [3:0]          east_credit
);

  localparam int CREDIT_WIDTH = 5;

  logic [1:0]                retire_partition;
  logic [2:0]                context_index;
  logic                      face;
  logic [110:0]              selected_context;
  logic [27:0]               stencil_state;
  logic [OP_WIDTH-1:0]       quad_op;
  logic [OP_WIDTH-1:0]       tile_op;
  logic [3:0]                credit_return;
  logic [CREDIT_WIDTH-1:0]   credit [4];
  logic [3:0]                credit_available;
  logic                      west_tile;
  logic                      west_load;
  logic                      west_clock;
  logic                      west_valid_q;
  logic                      east_tile;
  logic                      east_load;
  logic                      east_clock;
  logic                      east_valid_q;

  // Quad operation
  // A context holds {back, front, bounds max, bounds min, depth} with 28-bit stencil states, as laid out in the
  // operation from bit OP_DEPTH_FUNC up.
  assign retire_partition = {retire_quad[4], retire_quad[0]};
  assign context_index = retire_payload[167:165];
  assign face = retire_payload[164];
  assign selected_context = context_state[111*context_index +: 111];
  assign stencil_state = face ? selected_context[110:83] : selected_context[82:55];

  assign quad_op[OP_PART-1:OP_KIND] = KIND_QUAD;
  assign quad_op[OP_SLOT-1:OP_PART] = retire_partition;
  assign quad_op[OP_QUAD-1:OP_SLOT] = retire_tile;
  assign quad_op[OP_COVERAGE-1:OP_QUAD] = retire_quad;
  assign quad_op[OP_DATA-1:OP_COVERAGE] = retire_payload[163:160];
  assign quad_op[OP_SREF-1:OP_DATA] = retire_payload[127:0];
  assign quad_op[OP_DEPTH_FUNC-1:OP_SREF] = retire_payload[159:128];
  assign quad_op[OP_STENCIL_FUNC-1:OP_DEPTH_FUNC] = selected_context[54:0];
  assign quad_op[OP_WIDTH-1:OP_STENCIL_FUNC] = stencil_state;

  // Tile operation
  // Fields that a tile operation does not use are taken from the quad side to save a multiplexer.
  assign tile_op[OP_PART-1:OP_KIND] = tile_op_kind;
  assign tile_op[OP_SLOT-1:OP_PART] = tile_op_partition;
  assign tile_op[OP_QUAD-1:OP_SLOT] = tile_op_slot;
  assign tile_op[OP_COVERAGE-1:OP_QUAD] = tile_op_quad;
  assign tile_op[OP_DATA-1:OP_COVERAGE] = quad_op[OP_DATA-1:OP_COVERAGE];
  assign tile_op[OP_SREF-1:OP_DATA] = tile_op_data;
  assign tile_op[OP_WIDTH-1:OP_SREF] = quad_op[OP_WIDTH-1:OP_SREF];

  // Credits
  assign tile_op_taken = tile_op_valid && credit_available[tile_op_partition];

  for (genvar partition = 0; partition < 4; partition++) begin : g_credit
    localparam logic [1:0] PARTITION = 2'(partition);

    logic spend;
    logic [CREDIT_WIDTH-1:0] credit_next;

    assign spend = (retire_valid && retire_partition == PARTITION) || (tile_op_taken && tile_op_partition == PARTITION);

    always_comb begin
      credit_next = credit[partition];
      if (spend && !credit_return[partition]) begin
        credit_next = credit[partition] - 1'b1;
      end else if (!spend && credit_return[partition]) begin
        credit_next = credit[partition] + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit[partition] <= CREDIT_WIDTH'(QUEUE_DEPTH);
        credit_available[partition] <= 1'b1;
      end else begin
        credit[partition] <= credit_next;
        credit_available[partition] <= credit_next != '0;
      end
    end

    // A tile operation takes its chain first.
    assign partition_permit[partition] = credit_available[partition]
                                         && !(tile_op_taken && tile_op_partition[1] == PARTITION[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= {east_credit[3:2], west_credit[1:0]};
    end
  end

  // West chain, partitions 1 and 0
  assign west_tile = tile_op_taken && !tile_op_partition[1];
  assign west_load = west_tile || (retire_valid && !retire_partition[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_valid_q <= 1'b0;
    end else begin
      west_valid_q <= west_load;
    end
  end

  zls_clock_gate u_west_gate (
    .clk      (clk),
    .enable   (west_load),
    .scan_en  (scan_en),
    .gated_clk(west_clock)
  );

  always_ff @(posedge west_clock) begin
    west_data <= west_tile ? tile_op : quad_op;
  end

  assign west_valid = west_valid_q;

  // East chain, partitions 2 and 3
  assign east_tile = tile_op_taken && tile_op_partition[1];
  assign east_load = east_tile || (retire_valid && retire_partition[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      east_valid_q <= 1'b0;
    end else begin
      east_valid_q <= east_load;
    end
  end

  zls_clock_gate u_east_gate (
    .clk      (clk),
    .enable   (east_load),
    .scan_en  (scan_en),
    .gated_clk(east_clock)
  );

  always_ff @(posedge east_clock) begin
    east_data <= east_tile ? tile_op : quad_op;
  end

  assign east_valid = east_valid_q;

endmodule
