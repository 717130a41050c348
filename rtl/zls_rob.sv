// Reorder buffer of 128 quad entries in a ring, allocated at the tail and retired in order from the head
//
// An allocation takes the tail entry, and its tile slot and quad position are written into flops one cycle later.
// An export is checked one cycle after it is taken, and if its entry is allocated and not yet returned, the payload
// is written into the macros and the entry becomes returned at that same edge. The head retires at most one entry
// per cycle, and the payload of the entry behind it is read in the same cycle, but only once that entry has returned,
// so a retire never uses a word read before its export landed.
module zls_rob (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_early_n,
  input  logic         scan_en,

  // Allocation link
  input  logic         alloc_valid,
  output logic         alloc_ready,
  input  logic [1:0]   alloc_tile,
  input  logic [7:0]   alloc_quad,
  output logic [6:0]   alloc_index,

  // Export link
  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [174:0] exp_data,
  output logic         export_error,

  // Retire conditions
  input  logic [3:0]   slot_permit,
  input  logic [3:0]   partition_permit,
  input  logic         retire_hold,

  // Retired quad
  output logic         retire_valid,
  output logic [1:0]   retire_tile,
  output logic [7:0]   retire_quad,
  output logic [167:0] retire_payload,

  // Occupancy for marks
  output logic         allocated_valid,
  output logic [1:0]   allocated_tile,
  output logic [7:0]   entries_next
);

  localparam int ENTRIES = 128;

  logic               alloc_take;
  logic               alloc_ready_q;
  logic [6:0]         tail;
  logic [7:0]         port_count;
  logic [7:0]         port_count_next;
  logic               port_almost_full;
  logic               port_almost_full_next;
  logic               port_full;
  logic               port_full_next;
  logic               allocated_valid_q;
  logic [6:0]         allocated_index;
  logic [9:0]         allocated_position;
  logic [9:0]         position [ENTRIES];
  logic [7:0]         entries;
  logic               exp_ready_q;
  logic               exp_take;
  logic               export_clock;
  logic               export_valid;
  logic [174:0]       export_word;
  logic [6:0]         export_index;
  logic [6:0]         export_offset;
  logic               export_allocated;
  logic               export_accept;
  logic               export_error_q;
  logic [ENTRIES-1:0] returned;
  logic [6:0]         head;
  logic [6:0]         head_plus_one;
  logic [9:0]         head_position;
  logic [1:0]         head_partition;
  logic               read_valid;
  logic               read_enable;
  logic [6:0]         read_address;

  // Port-side occupancy
  // The full flags are kept beside the count so that alloc_valid reaches alloc_ready through a few gates. Both ready
  // registers also fall one cycle ahead of the reset, so no port is ready while the logic behind it is in reset.
  assign alloc_take = alloc_valid && alloc_ready_q;

  always_comb begin
    port_count_next = port_count;
    port_almost_full_next = port_almost_full;
    port_full_next = port_full;
    if (alloc_take && !retire_valid) begin
      port_count_next = port_count + 1'b1;
      port_almost_full_next = port_count == 8'(ENTRIES - 2);
      port_full_next = port_almost_full;
    end else if (!alloc_take && retire_valid) begin
      port_count_next = port_count - 1'b1;
      port_almost_full_next = port_full;
      port_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tail <= '0;
      port_count <= '0;
      port_almost_full <= 1'b0;
      port_full <= 1'b0;
      alloc_ready_q <= 1'b0;
    end else begin
      if (alloc_take) begin
        tail <= tail + 1'b1;
      end
      port_count <= port_count_next;
      port_almost_full <= port_almost_full_next;
      port_full <= port_full_next;
      alloc_ready_q <= !port_full_next && reset_early_n;
    end
  end

  assign alloc_ready = alloc_ready_q;
  assign alloc_index = tail;

  // Allocation stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allocated_valid_q <= 1'b0;
    end else begin
      allocated_valid_q <= alloc_take;
    end
  end

  always_ff @(posedge clk) begin
    allocated_index <= tail;
    allocated_position <= {alloc_tile, alloc_quad};
  end

  assign allocated_valid = allocated_valid_q;
  assign allocated_tile = allocated_position[9:8];

  // Quad positions
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_position
    logic       position_clock;
    logic [9:0] stored;

    zls_clock_gate u_gate (
      .clk      (clk),
      .enable   (allocated_valid_q && allocated_index == 7'(entry)),
      .scan_en  (scan_en),
      .gated_clk(position_clock)
    );

    always_ff @(posedge position_clock) begin
      stored <= allocated_position;
    end

    assign position[entry] = stored;
  end

  // Allocated entries
  always_comb begin
    entries_next = entries;
    if (allocated_valid_q && !retire_valid) begin
      entries_next = entries + 1'b1;
    end else if (!allocated_valid_q && retire_valid) begin
      entries_next = entries - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entries <= '0;
    end else begin
      entries <= entries_next;
    end
  end

  // Export register
  assign exp_take = exp_valid && exp_ready_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exp_ready_q <= 1'b0;
      export_valid <= 1'b0;
    end else begin
      exp_ready_q <= reset_early_n;
      export_valid <= exp_take;
    end
  end

  zls_clock_gate u_export_gate (
    .clk      (clk),
    .enable   (exp_take),
    .scan_en  (scan_en),
    .gated_clk(export_clock)
  );

  always_ff @(posedge export_clock) begin
    export_word <= exp_data;
  end

  assign exp_ready = exp_ready_q;

  // Export check
  // The entries from the head up to the allocation stage count as allocated, so an allocation taken in the same
  // cycle as the export is not yet among them.
  assign export_index = export_word[174:168];
  assign export_offset = export_index - head;
  assign export_allocated = {1'b0, export_offset} < entries;
  assign export_accept = export_valid && export_allocated && !returned[export_index];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      export_error_q <= 1'b0;
    end else begin
      export_error_q <= export_valid && !export_accept;
    end
  end

  assign export_error = export_error_q;

  // Returned entries
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (export_accept && export_index == 7'(entry)) begin
          returned[entry] <= 1'b1;
        end else if (retire_valid && head == 7'(entry)) begin
          returned[entry] <= 1'b0;
        end
      end
    end
  end

  // Retire
  assign head_plus_one = head + 1'b1;
  assign head_partition = {head_position[4], head_position[0]};
  assign retire_valid = read_valid && slot_permit[head_position[9:8]] && partition_permit[head_partition]
                        && !retire_hold;

  // Payload read for the next head
  // A word is read only for an entry already returned, and it is read again in each cycle that the head waits,
  // because the macro's output is not defined after an idle cycle.
  assign read_enable = retire_valid ? returned[head_plus_one] : returned[head];
  assign read_address = retire_valid ? head_plus_one : head;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      read_valid <= 1'b0;
    end else begin
      if (retire_valid) begin
        head <= head_plus_one;
      end
      read_valid <= read_enable;
    end
  end

  // Head position
  // An allocation written in this cycle to the next head is taken from the allocation stage, as its flops still hold
  // the previous occupant.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_position <= '0;
    end else if (retire_valid) begin
      if (allocated_valid_q && allocated_index == head_plus_one) begin
        head_position <= allocated_position;
      end else begin
        head_position <= position[head_plus_one];
      end
    end else if (allocated_valid_q && allocated_index == head) begin
      head_position <= allocated_position;
    end
  end

  assign retire_tile = head_position[9:8];
  assign retire_quad = head_position[7:0];

  // Payload store
  zls_payload_ram u_payload (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_address (read_address),
    .read_data    (retire_payload),
    .write_enable (export_accept),
    .write_address(export_index),
    .write_data   (export_word[167:0])
  );

endmodule
