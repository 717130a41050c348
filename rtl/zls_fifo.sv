// Small flop FIFO with a registered ready
//
// Entries are written through one clock gate each and read from a ring. The ready output is a register that is
// high when the FIFO will have room for one more word at the next edge, counting the words pushed and popped at
// this edge. The reserve input holds back one more entry for a word that the caller has already taken but pushes
// one cycle later, and the hold input keeps ready low in the next cycle whatever the room.
module zls_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int INDEX_WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             reserve,
  input  logic             hold,
  output logic             ready,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic [INDEX_WIDTH:0]   count_next;
  logic [INDEX_WIDTH:0]   count_reserved;
  logic [WIDTH-1:0]       storage [DEPTH];
  logic                   ready_q;

  // Pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (!push && pop) begin
      count_next = count - 1'b1;
    end
  end

  assign count_reserved = count_next + {{INDEX_WIDTH{1'b0}}, reserve};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_index <= (write_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : write_index + 1'b1;
      end
      if (pop) begin
        read_index <= (read_index == INDEX_WIDTH'(DEPTH - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count_next;
      ready_q <= count_reserved < (INDEX_WIDTH + 1)'(DEPTH) && !hold;
    end
  end

  assign ready = ready_q;

  // Storage
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_clock;
    logic [WIDTH-1:0] stored;

    zls_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && write_index == INDEX_WIDTH'(entry)),
      .scan_en  (scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_data;
    end

    assign storage[entry] = stored;
  end

  assign head_valid = count != '0;
  assign head_data = storage[read_index];

endmodule
