// Tile port: tile commands and restore data in, completions and resolve data out, and the state of each tile slot
//
// Every beat from tile_in is registered and decoded in the next cycle, in step with the reorder buffer's allocation
// stage, so a resolve or discard records its mark against exactly the allocations taken up to its own cycle.
// Restore beats and clears queue in a write FIFO and go to the partitions as tile operations, and the slot turns
// active when its last write has been sent. The port counts restore data as it takes it and holds tile_in_ready low
// from the last write of a clear or restore until that slot is active, so commands take effect in arrival order.
// Resolves and discards complete one at a time in acceptance order, each once its slot has drained, and a resolve
// is sent to one partition after another as the previous one's data leaves.
module zls_tile_port
  import zls_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         reset_early_n,
  input  logic         scan_en,

  // Tile memory engine
  input  logic         tile_in_valid,
  output logic         tile_in_ready,
  input  logic [127:0] tile_in_data,
  output logic         tile_out_valid,
  input  logic         tile_out_ready,
  output logic [127:0] tile_out_data,

  // Reorder buffer
  input  logic         allocated_valid,
  input  logic [1:0]   allocated_tile,
  input  logic         retire_valid,
  input  logic [1:0]   retire_tile,
  output logic [3:0]   slot_permit,

  // Tile operations
  output logic         tile_op_valid,
  output logic [1:0]   tile_op_kind,
  output logic [1:0]   tile_op_partition,
  output logic [1:0]   tile_op_slot,
  output logic [7:0]   tile_op_quad,
  output logic [127:0] tile_op_data,
  input  logic         tile_op_taken,

  // Resolve lanes
  input  logic         west_res_valid,
  output logic         west_res_ready,
  input  logic [127:0] west_res_data,
  input  logic         west_res_last,
  input  logic         east_res_valid,
  output logic         east_res_ready,
  input  logic [127:0] east_res_data,
  input  logic         east_res_last,

  output logic         tile_error
);

  // Slot states
  localparam logic [2:0] SLOT_EMPTY = 3'd0;
  localparam logic [2:0] SLOT_LOADING = 3'd1;
  localparam logic [2:0] SLOT_ACTIVE = 3'd2;
  localparam logic [2:0] SLOT_DRAINING = 3'd3;
  localparam logic [2:0] SLOT_RESOLVING = 3'd4;
  localparam logic [2:0] SLOT_DISCARDING = 3'd5;

  // Sequencer states
  localparam logic [2:0] SEQUENCE_IDLE = 3'd0;
  localparam logic [2:0] SEQUENCE_COMPLETE = 3'd1;
  localparam logic [2:0] SEQUENCE_ISSUE = 3'd2;
  localparam logic [2:0] SEQUENCE_COLLECT = 3'd3;
  localparam logic [2:0] SEQUENCE_DISCARD = 3'd4;

  // Write FIFO entry: {clear, last, slot, quad, data}
  localparam int WRITE_WIDTH = 140;

  logic                   tile_in_take;
  logic                   restore_active;
  logic [7:0]             restore_quad;
  logic                   take_last;
  logic                   load_hold;
  logic                   load_hold_next;
  logic                   load_release;
  logic                   beat_valid;
  logic                   beat_clock;
  logic [127:0]           beat_data;
  logic                   beat_restore;
  logic [7:0]             beat_quad;
  logic                   beat_command;
  logic                   beat_restore_data;
  logic [2:0]             command;
  logic [1:0]             command_slot;
  logic [2:0]             command_state;
  logic                   clear_accept;
  logic                   clear_refuse;
  logic                   restore_start;
  logic                   restore_accept;
  logic                   finish_accept;
  logic                   tile_error_q;
  logic                   restore_keep;
  logic [1:0]             restore_slot;
  logic                   write_push;
  logic [WRITE_WIDTH-1:0] write_entry;
  logic                   write_ready;
  logic                   write_pop;
  logic                   write_valid;
  logic [WRITE_WIDTH-1:0] write_head;
  logic                   write_clear;
  logic                   write_last;
  logic [1:0]             write_slot;
  logic [7:0]             write_quad;
  logic [1:0]             write_partition;
  logic                   write_issue;
  logic [1:0]             clear_partition;
  logic                   loaded;
  logic                   completion_valid;
  logic [2:0]             completion_head;
  logic                   sequence_discard;
  logic [2:0]             completion_command;
  logic [1:0]             sequence_slot;
  logic [2:0]             sequence_state;
  logic [1:0]             resolve_partition;
  logic                   sequence_start;
  logic                   sequence_end;
  logic                   resolve_issue;
  logic                   completion_insert;
  logic                   output_empty;
  logic                   last_taken;
  logic                   completion_taken;
  logic [2:0]             slot_state [4];
  logic [3:0]             ahead_zero;
  logic [3:0]             slot_permit_q;

  // Input register
  assign tile_in_take = tile_in_valid && write_ready;
  assign tile_in_ready = write_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= tile_in_take;
    end
  end

  zls_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (tile_in_take),
    .scan_en  (scan_en),
    .gated_clk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_data <= tile_in_data;
    beat_restore <= restore_active;
    beat_quad <= restore_quad;
  end

  // Restore data count
  // The data beats of a refused restore are counted as well and then dropped.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_active <= 1'b0;
      restore_quad <= '0;
    end else if (tile_in_take && restore_active) begin
      restore_active <= restore_quad != 8'd255;
      restore_quad <= restore_quad + 1'b1;
    end else if (tile_in_take && tile_in_data[2:0] == CMD_RESTORE) begin
      restore_active <= 1'b1;
      restore_quad <= '0;
    end
  end

  // Load hold
  // The last write of a clear or restore keeps tile_in_ready low until its slot is active, or until the decode
  // refuses it, so a resolve or discard right behind it finds the slot active. Only one such write is ever open, so
  // any slot turning active releases the hold.
  assign take_last = tile_in_take && (restore_active ? restore_quad == 8'd255 : tile_in_data[2:0] == CMD_CLEAR);
  assign load_release = loaded || clear_refuse || (beat_restore_data && !restore_keep && beat_quad == 8'd255);
  assign load_hold_next = take_last || (load_hold && !load_release);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_hold <= 1'b0;
    end else begin
      load_hold <= load_hold_next;
    end
  end

  // Command decode
  assign beat_command = beat_valid && !beat_restore;
  assign beat_restore_data = beat_valid && beat_restore;
  assign command = beat_data[2:0];
  assign command_slot = beat_data[5:4];
  assign command_state = slot_state[command_slot];
  assign clear_accept = beat_command && command == CMD_CLEAR && command_state == SLOT_EMPTY;
  assign clear_refuse = beat_command && command == CMD_CLEAR && command_state != SLOT_EMPTY;
  assign restore_start = beat_command && command == CMD_RESTORE;
  assign restore_accept = restore_start && command_state == SLOT_EMPTY;
  assign finish_accept = beat_command && (command == CMD_RESOLVE || command == CMD_DISCARD)
                         && command_state == SLOT_ACTIVE;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tile_error_q <= 1'b0;
    end else begin
      tile_error_q <= beat_command && !clear_accept && !restore_accept && !finish_accept;
    end
  end

  assign tile_error = tile_error_q;

  // Restore target
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_keep <= 1'b0;
      restore_slot <= '0;
    end else if (restore_start) begin
      restore_keep <= restore_accept;
      restore_slot <= command_slot;
    end
  end

  // Write FIFO
  // It also holds back room for the beat taken in this cycle, which is pushed one cycle later. Its ready is
  // tile_in_ready, held low by the load hold and from the cycle before the reset arrives.
  assign write_push = clear_accept || (beat_restore_data && restore_keep);
  assign write_entry = {clear_accept, clear_accept || beat_quad == 8'd255,
                        clear_accept ? command_slot : restore_slot, beat_quad,
                        beat_data[127:32], clear_accept ? beat_data[63:32] : beat_data[31:0]};

  zls_fifo #(
    .WIDTH      (WRITE_WIDTH),
    .DEPTH      (3),
    .INDEX_WIDTH(2)
  ) u_write_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (write_push),
    .push_data (write_entry),
    .reserve   (tile_in_take),
    .hold      (load_hold_next || !reset_early_n),
    .ready     (write_ready),
    .pop       (write_pop),
    .head_valid(write_valid),
    .head_data (write_head)
  );

  assign write_clear = write_head[139];
  assign write_last = write_head[138];
  assign write_slot = write_head[137:136];
  assign write_quad = write_head[135:128];
  assign write_partition = write_clear ? clear_partition : {write_quad[4], write_quad[0]};

  // A clear is one operation to each partition in turn.
  assign write_issue = tile_op_taken && !resolve_issue;
  assign write_pop = write_issue && (!write_clear || clear_partition == 2'd3);
  assign loaded = write_pop && write_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_partition <= '0;
    end else if (write_issue && write_clear) begin
      clear_partition <= clear_partition + 1'b1;
    end
  end

  // Tile operations
  // A resolve goes first, as the write FIFO only holds operations of other slots.
  assign tile_op_valid = resolve_issue || write_valid;
  assign tile_op_kind = resolve_issue ? KIND_RESOLVE : (write_clear ? KIND_CLEAR : KIND_WRITE);
  assign tile_op_partition = resolve_issue ? resolve_partition : write_partition;
  assign tile_op_slot = resolve_issue ? sequence_slot : write_slot;
  assign tile_op_quad = write_quad;
  assign tile_op_data = write_head[127:0];

  // Completion order
  // At most one resolve or discard per slot is open, so four entries never overflow.
  zls_fifo #(
    .WIDTH      (3),
    .DEPTH      (4),
    .INDEX_WIDTH(2)
  ) u_completion_fifo (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (finish_accept),
    .push_data ({command == CMD_DISCARD, command_slot}),
    .reserve   (1'b0),
    .hold      (1'b0),
    .ready     (),
    .pop       (sequence_end),
    .head_valid(completion_valid),
    .head_data (completion_head)
  );

  assign sequence_discard = completion_head[2];
  assign sequence_slot = completion_head[1:0];
  assign completion_command = sequence_discard ? CMD_DISCARD : CMD_RESOLVE;

  // Completion sequencer
  assign sequence_start = sequence_state == SEQUENCE_IDLE && completion_valid && ahead_zero[sequence_slot];
  assign completion_insert = sequence_state == SEQUENCE_COMPLETE && output_empty;
  assign resolve_issue = sequence_state == SEQUENCE_ISSUE;
  assign sequence_end = (sequence_state == SEQUENCE_COLLECT && last_taken && resolve_partition == 2'd3)
                        || (sequence_state == SEQUENCE_DISCARD && completion_taken);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_state <= SEQUENCE_IDLE;
      resolve_partition <= '0;
    end else begin
      case (sequence_state)
        SEQUENCE_IDLE: begin
          if (sequence_start) begin
            sequence_state <= SEQUENCE_COMPLETE;
          end
        end
        SEQUENCE_COMPLETE: begin
          if (completion_insert) begin
            sequence_state <= sequence_discard ? SEQUENCE_DISCARD : SEQUENCE_ISSUE;
            resolve_partition <= '0;
          end
        end
        SEQUENCE_ISSUE: begin
          if (tile_op_taken) begin
            sequence_state <= SEQUENCE_COLLECT;
          end
        end
        SEQUENCE_COLLECT: begin
          if (last_taken) begin
            sequence_state <= (resolve_partition == 2'd3) ? SEQUENCE_IDLE : SEQUENCE_ISSUE;
            resolve_partition <= resolve_partition + 1'b1;
          end
        end
        SEQUENCE_DISCARD: begin
          if (completion_taken) begin
            sequence_state <= SEQUENCE_IDLE;
          end
        end
        default: begin
          sequence_state <= SEQUENCE_IDLE;
        end
      endcase
    end
  end

  zls_tile_output u_output (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .tile_out_valid    (tile_out_valid),
    .tile_out_ready    (tile_out_ready),
    .tile_out_data     (tile_out_data),
    .completion_insert (completion_insert),
    .completion_command(completion_command),
    .completion_slot   (sequence_slot),
    .resolve_chain     (resolve_partition[1]),
    .output_empty      (output_empty),
    .last_taken        (last_taken),
    .completion_taken  (completion_taken),
    .west_valid        (west_res_valid),
    .west_ready        (west_res_ready),
    .west_data         (west_res_data),
    .west_last         (west_res_last),
    .east_valid        (east_res_valid),
    .east_ready        (east_res_ready),
    .east_data         (east_res_data),
    .east_last         (east_res_last)
  );

  // Slots
  // A resolve or discard sets the slot's count of entries ahead of its mark to the slot's entries after this edge,
  // which takes in an allocation of the same cycle. The count falls with each retire from the draining slot.
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    localparam logic [1:0] SLOT = 2'(slot);

    logic [7:0] live;
    logic [7:0] live_next;
    logic [7:0] ahead;
    logic [7:0] ahead_next;
    logic       ahead_zero_next;
    logic [2:0] state_next;
    logic       allocated;
    logic       retired;

    assign allocated = allocated_valid && allocated_tile == SLOT;
    assign retired = retire_valid && retire_tile == SLOT;

    always_comb begin
      live_next = live;
      if (allocated && !retired) begin
        live_next = live + 1'b1;
      end else if (!allocated && retired) begin
        live_next = live - 1'b1;
      end
    end

    always_comb begin
      ahead_next = ahead;
      ahead_zero_next = ahead_zero[slot];
      if (finish_accept && command_slot == SLOT) begin
        ahead_next = live_next;
        ahead_zero_next = live_next == '0;
      end else if (retired && slot_state[slot] == SLOT_DRAINING) begin
        ahead_next = ahead - 1'b1;
        ahead_zero_next = ahead == 8'd1;
      end
    end

    always_comb begin
      state_next = slot_state[slot];
      if ((clear_accept || restore_accept) && command_slot == SLOT) begin
        state_next = SLOT_LOADING;
      end else if (finish_accept && command_slot == SLOT) begin
        state_next = SLOT_DRAINING;
      end else if (loaded && write_slot == SLOT) begin
        state_next = SLOT_ACTIVE;
      end else if (sequence_start && sequence_slot == SLOT) begin
        state_next = sequence_discard ? SLOT_DISCARDING : SLOT_RESOLVING;
      end else if (sequence_end && sequence_slot == SLOT) begin
        state_next = SLOT_EMPTY;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        live <= '0;
        ahead <= '0;
        ahead_zero[slot] <= 1'b1;
        slot_state[slot] <= SLOT_EMPTY;
        slot_permit_q[slot] <= 1'b0;
      end else begin
        live <= live_next;
        ahead <= ahead_next;
        ahead_zero[slot] <= ahead_zero_next;
        slot_state[slot] <= state_next;
        slot_permit_q[slot] <= state_next == SLOT_ACTIVE || (state_next == SLOT_DRAINING && !ahead_zero_next);
      end
    end
  end

  assign slot_permit = slot_permit_q;

endmodule
