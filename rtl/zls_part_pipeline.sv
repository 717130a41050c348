// Read-modify-write pipeline of a partition around its tile store
//
// A word issued at edge t reads the store at t, has its read data and converted depths registered at t+1, its
// result registered at t+2, and writes the store at t+3, when it also hands its invalidation or resolve word to
// the return lanes. The issue rule leaves one hazard, a word that issues two edges after an older one to the same
// address and so reads before the older write lands. Its read data is then taken from the older word's result
// register as it is registered at t+1.
module zls_part_pipeline
  import zls_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // Issued word
  input  logic                              issue_valid,
  input  logic [1:0]                        issue_kind,
  input  logic [1:0]                        issue_slot,
  input  logic [7:0]                        issue_quad,
  input  logic [7:0]                        issue_address,
  input  logic                              issue_last,
  input  logic [3:0]                        issue_coverage,
  input  logic [127:0]                      issue_data,
  input  logic [31:0]                       issue_reference,
  input  logic [OP_WIDTH-OP_DEPTH_FUNC-1:0] issue_state,

  // Occupancy for the issue rule
  output logic                              stage2_busy,
  output logic                              quad_in_flight,
  output logic                              resolve_in_flight,
  output logic                              stage4_busy,

  // Own return words
  output logic                              invalidation_valid,
  output logic [INV_WIDTH-1:0]              invalidation_data,
  output logic                              resolve_valid,
  output logic [RES_WIDTH:0]                resolve_data
);

  localparam int STATE_WIDTH = OP_WIDTH - OP_DEPTH_FUNC;

  // Stage 2: issued
  logic                   stage2_valid;
  logic [1:0]             stage2_kind;
  logic [1:0]             stage2_slot;
  logic [7:0]             stage2_quad;
  logic [7:0]             stage2_address;
  logic                   stage2_last;
  logic [3:0]             stage2_coverage;
  logic [127:0]           stage2_data;
  logic [31:0]            stage2_reference;
  logic [STATE_WIDTH-1:0] stage2_state;
  logic                   stage2_clk;

  // Stage 3: read
  logic                   stage3_valid;
  logic [1:0]             stage3_kind;
  logic [1:0]             stage3_slot;
  logic [7:0]             stage3_quad;
  logic [7:0]             stage3_address;
  logic                   stage3_last;
  logic [3:0]             stage3_coverage;
  logic [127:0]           stage3_operand;
  logic [127:0]           stage3_stored;
  logic [STATE_WIDTH-1:0] stage3_state;
  logic                   stage3_clk;

  // Stage 4: tested
  logic                   stage4_valid;
  logic [1:0]             stage4_kind;
  logic [1:0]             stage4_slot;
  logic [7:0]             stage4_quad;
  logic [7:0]             stage4_address;
  logic                   stage4_last;
  logic [127:0]           stage4_data;
  logic [3:0]             stage4_mask;
  logic [1:0]             stage4_rows;
  logic                   stage4_clk;

  logic                   read_enable;
  logic [127:0]           read_data;
  logic [127:0]           operand;
  logic                   forward;
  logic [127:0]           stored;
  logic [127:0]           tested;
  logic [3:0]             written;
  logic [127:0]           result;
  logic [3:0]             mask;
  logic [1:0]             rows;

  // Store
  assign read_enable = issue_valid && ((issue_kind == KIND_QUAD) || (issue_kind == KIND_RESOLVE));

  zls_store_ram u_store (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (issue_address),
    .write_enable ({2{stage4_valid}} & stage4_rows),
    .write_address(stage4_address),
    .write_data   (stage4_data),
    .read_data    (read_data)
  );

  // Stage 2 registers
  zls_clock_gate u_stage2_gate (
    .clk      (clk),
    .enable   (issue_valid),
    .scan_en  (scan_en),
    .gated_clk(stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_kind <= issue_kind;
    stage2_slot <= issue_slot;
    stage2_quad <= issue_quad;
    stage2_address <= issue_address;
    stage2_last <= issue_last;
    stage2_coverage <= issue_coverage;
    stage2_data <= issue_data;
    stage2_reference <= issue_reference;
    stage2_state <= issue_state;
  end

  // Stage 3 operand: converted depths with references, restore words or the clear word
  for (genvar p = 0; p < 4; p++) begin : g_convert
    logic [23:0] unorm;
    logic [31:0] word;

    zls_part_convert u_convert (
      .value(stage2_data[32*p +: 32]),
      .unorm(unorm)
    );

    always_comb begin
      case (stage2_kind)
        KIND_QUAD: word = {unorm, stage2_reference[8*p +: 8]};
        KIND_CLEAR: word = stage2_data[31:0];
        default: word = stage2_data[32*p +: 32];
      endcase
    end

    assign operand[32*p +: 32] = word;
  end

  // Forwarding at distance two
  assign forward = stage4_valid && (stage4_address == stage2_address);
  assign stored = forward ? stage4_data : read_data;

  // Stage 3 registers
  zls_clock_gate u_stage3_gate (
    .clk      (clk),
    .enable   (stage2_valid),
    .scan_en  (scan_en),
    .gated_clk(stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_kind <= stage2_kind;
    stage3_slot <= stage2_slot;
    stage3_quad <= stage2_quad;
    stage3_address <= stage2_address;
    stage3_last <= stage2_last;
    stage3_coverage <= stage2_coverage;
    stage3_operand <= operand;
    stage3_stored <= stored;
    stage3_state <= stage2_state;
  end

  // Stage 4 tests
  for (genvar p = 0; p < 4; p++) begin : g_test
    zls_part_test u_test (
      .covered         (stage3_coverage[p]),
      .stored          (stage3_stored[32*p +: 32]),
      .depth           (stage3_operand[32*p+8 +: 24]),
      .reference       (stage3_operand[32*p +: 8]),
      .depth_function  (stage3_state[OP_DEPTH_FUNC - OP_DEPTH_FUNC +: 3]),
      .depth_test      (stage3_state[OP_DEPTH_TEST - OP_DEPTH_FUNC]),
      .depth_write     (stage3_state[OP_DEPTH_WRITE - OP_DEPTH_FUNC]),
      .bounds_test     (stage3_state[OP_BOUNDS_TEST - OP_DEPTH_FUNC]),
      .stencil_test    (stage3_state[OP_STENCIL_TEST - OP_DEPTH_FUNC]),
      .bounds_min      (stage3_state[OP_BOUNDS_MIN - OP_DEPTH_FUNC +: 24]),
      .bounds_max      (stage3_state[OP_BOUNDS_MAX - OP_DEPTH_FUNC +: 24]),
      .stencil_function(stage3_state[OP_STENCIL_FUNC - OP_DEPTH_FUNC +: 3]),
      .fail_op         (stage3_state[OP_FAIL_OP - OP_DEPTH_FUNC +: 3]),
      .zfail_op        (stage3_state[OP_ZFAIL_OP - OP_DEPTH_FUNC +: 3]),
      .zpass_op        (stage3_state[OP_ZPASS_OP - OP_DEPTH_FUNC +: 3]),
      .compare_mask    (stage3_state[OP_COMPARE_MASK - OP_DEPTH_FUNC +: 8]),
      .write_mask      (stage3_state[OP_WRITE_MASK - OP_DEPTH_FUNC +: 8]),
      .result          (tested[32*p +: 32]),
      .written         (written[p])
    );
  end

  // Stage 4 result: tested quad, tile words, or the resolve's read data
  always_comb begin
    result = stage3_operand;
    mask = '0;
    rows = 2'b11;
    if (stage3_kind == KIND_QUAD) begin
      result = tested;
      mask = written;
      rows = {written[3] || written[2], written[1] || written[0]};
    end
    if (stage3_kind == KIND_RESOLVE) begin
      result = stage3_stored;
      rows = 2'b00;
    end
  end

  // Stage 4 registers
  zls_clock_gate u_stage4_gate (
    .clk      (clk),
    .enable   (stage3_valid),
    .scan_en  (scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_kind <= stage3_kind;
    stage4_slot <= stage3_slot;
    stage4_quad <= stage3_quad;
    stage4_address <= stage3_address;
    stage4_last <= stage3_last;
    stage4_data <= result;
    stage4_mask <= mask;
    stage4_rows <= rows;
  end

  // Stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage2_valid <= issue_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  assign stage2_busy = stage2_valid;
  assign quad_in_flight = stage3_valid && (stage3_kind == KIND_QUAD);
  assign resolve_in_flight = stage3_valid && (stage3_kind == KIND_RESOLVE);
  assign stage4_busy = stage4_valid;

  // Return words, handed over with the store write
  assign invalidation_valid = stage4_valid && (stage4_mask != '0);
  assign invalidation_data = {stage4_mask, stage4_quad, stage4_slot};
  assign resolve_valid = stage4_valid && (stage4_kind == KIND_RESOLVE);
  assign resolve_data = {stage4_last, stage4_data};

endmodule
