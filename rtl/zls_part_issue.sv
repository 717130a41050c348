// Input queue and issue control of a partition
//
// Operations kept by the port register wait in the queue, or issue from the port register at once when the queue
// is empty and the operation takes a single word. A word never issues one or three edges after the previous one,
// so the store never sees a read and a write at the same edge. A clear or resolve stays at the head for its 64
// words, and an operation that will push a word into an own return buffer waits until that buffer has room for it
// and for the word already in flight.
module zls_part_issue
  import zls_pkg::*;
#(
  parameter int ENTRY_WIDTH = OP_WIDTH - 2,
  parameter int INVALIDATION_DEPTH = 4,
  parameter int RESOLVE_DEPTH = 2
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // From the port register
  input  logic                                    arrival_valid,
  input  logic [ENTRY_WIDTH-1:0]                  arrival_entry,

  // Pipeline occupancy
  input  logic                                    stage2_busy,
  input  logic                                    quad_in_flight,
  input  logic                                    resolve_in_flight,
  input  logic                                    stage4_busy,
  input  logic [$clog2(INVALIDATION_DEPTH+1)-1:0] invalidation_count,
  input  logic [$clog2(RESOLVE_DEPTH+1)-1:0]      resolve_count,

  // Issued word
  output logic                                    issue_valid,
  output logic [1:0]                              issue_kind,
  output logic [1:0]                              issue_slot,
  output logic [7:0]                              issue_quad,
  output logic [7:0]                              issue_address,
  output logic                                    issue_last,
  output logic [3:0]                              issue_coverage,
  output logic [127:0]                            issue_data,
  output logic [31:0]                             issue_reference,
  output logic [OP_WIDTH-OP_DEPTH_FUNC-1:0]       issue_state,

  // An operation left the queue
  output logic                                    leave
);

  // The queue entry is the operation without its partition field.
  localparam int SHIFT = OP_SLOT - OP_PART;
  localparam int INVALIDATION_BITS = $clog2(INVALIDATION_DEPTH + 1);
  localparam int RESOLVE_BITS = $clog2(RESOLVE_DEPTH + 1);

  logic                   queue_waiting;
  logic [ENTRY_WIDTH-1:0] queue_head;
  logic [1:0]             queue_head_kind;
  logic                   queue_push;
  logic                   queue_pop;
  logic [ENTRY_WIDTH-1:0] candidate;
  logic                   candidate_valid;
  logic                   multiple;
  logic [5:0]             sequence_address;
  logic                   final_word;
  logic                   slot_free;
  logic                   invalidation_room;
  logic                   resolve_room;
  logic                   room;
  logic                   bypass;

  // Queue
  zls_part_fifo #(
    .WIDTH(ENTRY_WIDTH),
    .DEPTH(QUEUE_DEPTH),
    .FAST_LSB(OP_KIND),
    .FAST_WIDTH(2)
  ) u_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .push     (queue_push),
    .push_data(arrival_entry),
    .pop      (queue_pop),
    .head_data(queue_head),
    .head_fast(queue_head_kind),
    .not_empty(queue_waiting),
    .not_full (),
    .count    ()
  );

  // Candidate: the head, else a single-word arrival
  assign candidate = queue_waiting ? queue_head : arrival_entry;
  // The kind decides the issue, so it comes through the queue's fast head mux.
  assign issue_kind = queue_waiting ? queue_head_kind : arrival_entry[OP_KIND +: 2];
  assign issue_slot = candidate[OP_SLOT - SHIFT +: 2];
  assign issue_quad = candidate[OP_QUAD - SHIFT +: 8];
  assign issue_coverage = candidate[OP_COVERAGE - SHIFT +: 4];
  assign issue_data = candidate[OP_DATA - SHIFT +: 128];
  assign issue_reference = candidate[OP_SREF - SHIFT +: 32];
  assign issue_state = candidate[OP_DEPTH_FUNC - SHIFT +: OP_WIDTH - OP_DEPTH_FUNC];

  assign multiple = (issue_kind == KIND_CLEAR) || (issue_kind == KIND_RESOLVE);
  assign candidate_valid = queue_waiting || (arrival_valid && !multiple);

  // Word address: the quad's, or the next of a clear or resolve
  assign final_word = !multiple || (sequence_address == 6'd63);
  assign issue_last = multiple && final_word;

  always_comb begin
    issue_address = {issue_slot, issue_quad[7:5], issue_quad[3:1]};
    if (multiple) begin
      issue_address = {issue_slot, sequence_address};
    end
  end

  // Issue rule and room in the own return buffers
  assign slot_free = !stage2_busy && !stage4_busy;
  assign invalidation_room = (invalidation_count + INVALIDATION_BITS'(quad_in_flight))
                           < INVALIDATION_BITS'(INVALIDATION_DEPTH);
  assign resolve_room = (resolve_count + RESOLVE_BITS'(resolve_in_flight)) < RESOLVE_BITS'(RESOLVE_DEPTH);

  always_comb begin
    room = 1'b1;
    if (issue_kind == KIND_QUAD) begin
      room = invalidation_room;
    end
    if (issue_kind == KIND_RESOLVE) begin
      room = resolve_room;
    end
  end

  assign issue_valid = candidate_valid && slot_free && room;
  assign bypass = issue_valid && !queue_waiting;
  assign queue_pop = issue_valid && queue_waiting && final_word;
  assign queue_push = arrival_valid && !bypass;
  assign leave = queue_pop || bypass;

  // Word counter of clears and resolves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_address <= '0;
    end else if (issue_valid && multiple) begin
      sequence_address <= sequence_address + 6'd1;
    end
  end

endmodule
