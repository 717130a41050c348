// Small FIFO with clock-gated entries and registered flags
//
// Entries are written in ring order, each behind its own clock gate, and the head is read through a mux. The
// flags and the count are registers, so not_full can drive a ready port directly. Both flags are low during reset.
// A few head bits (head_fast, FAST_WIDTH bits from FAST_LSB) are also read through a second mux selected by a
// one-hot copy of the read pointer, so that a decision taken on them does not wait for the wide mux's select tree.
module zls_part_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter int FAST_LSB = 0,
  parameter int FAST_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic [WIDTH-1:0]           head_data,
  output logic [FAST_WIDTH-1:0]      head_fast,
  output logic                       not_empty,
  output logic                       not_full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [DEPTH-1:0]         read_select;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic [WIDTH-1:0]         entries [DEPTH];
  logic [DEPTH-1:0]         entry_clk;

  // Entries
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    zls_clock_gate u_gate (
      .clk      (clk),
      .enable   (push && (write_pointer == POINTER_WIDTH'(i))),
      .scan_en  (scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= push_data;
    end

    assign entries[i] = word;
  end

  assign head_data = entries[read_pointer];

  // The one-hot select moves with the read pointer; the check below holds it equal to the decoded pointer.
  always_comb begin
    head_fast = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_fast = head_fast | (entries[i][FAST_LSB +: FAST_WIDTH] & {FAST_WIDTH{read_select[i]}});
    end
  end

  // A push into a full FIFO or a pop from an empty one is a design error, since every push is covered by a ready,
  // a credit or a reservation. The checks wait until the FIFO has been through reset, because from a random start
  // rst_n can be high before the reset has reached the partition. The flag starts at 0 from its declaration, as a
  // random start must not set it, and only the checks read it, so synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!push || pop || not_full);
      assert (!pop || not_empty);
      assert (read_select == (DEPTH'(1) << read_pointer));
    end
  end

  // Pointers and flags
  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end
    if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
      not_empty <= 1'b0;
      not_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count_next;
      not_empty <= (count_next != '0);
      not_full <= (count_next != COUNT_WIDTH'(DEPTH));
    end
  end

endmodule
