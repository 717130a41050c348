// Measurement bench of tile-port and slot-state timing at zls_top
`timescale 1ns / 1ps

module tile_probe_tb;

  // Tile commands and slot states
  localparam int CLEAR = 1;
  localparam int RESTORE = 2;
  localparam int RESOLVE = 3;
  localparam int DISCARD = 4;
  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_ACTIVE = 2;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #(1.111 / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // Every process that wakes at a rising edge sees edge_now equal to the number of that edge. Inputs change only at
  // falling edges, so no gated clock sees a change in its own time step.
  int edge_now = 1;

  always @(posedge clk) begin
    edge_now <= edge_now + 1;
    if (edge_now % 20000 == 0) begin
      $display("progress edge %0d", edge_now);
    end
  end

  // Device under test
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         alloc_valid = 1'b0;
  logic [1:0]   alloc_tile = '0;
  logic [7:0]   alloc_quad = '0;
  logic [6:0]   alloc_index;
  logic         alloc_ready;
  logic         exp_valid = 1'b0;
  logic [191:0] exp_data = '0;
  logic         exp_ready;
  logic         inv_valid;
  logic [1:0]   inv_tile;
  logic [7:0]   inv_quad;
  logic [3:0]   inv_mask;
  logic         tile_in_valid = 1'b0;
  logic [127:0] tile_in_data = '0;
  logic         tile_in_ready;
  logic         tile_out_valid;
  logic         tile_out_ready = 1'b1;
  logic [127:0] tile_out_data;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [17:0]  scan_out;

  zls_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_tile    (alloc_tile),
    .alloc_quad    (alloc_quad),
    .alloc_index   (alloc_index),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_data      (exp_data),
    .inv_valid     (inv_valid),
    .inv_tile      (inv_tile),
    .inv_quad      (inv_quad),
    .inv_mask      (inv_mask),
    .tile_in_valid (tile_in_valid),
    .tile_in_ready (tile_in_ready),
    .tile_in_data  (tile_in_data),
    .tile_out_valid(tile_out_valid),
    .tile_out_ready(tile_out_ready),
    .tile_out_data (tile_out_data),
    .pclk          (pclk),
    .presetn       (presetn),
    .paddr         (paddr),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (18'd0),
    .scan_out      (scan_out)
  );

  // Event logs, one entry per rising edge that shows the event
  int           out_edges [$];
  logic [127:0] out_words [$];
  int           ready_low_edges [$];
  int           error_edges [$];
  int           retire_edges [$];
  int           retire_indices [$];
  int           retire_slots [$];
  int           mark_edges [$];
  int           mark_counts [$];
  int           copy_edges [$];
  int           alloc_ready_low [$];

  bit trace;
  int stop_edge;

  initial begin
    trace = $test$plusargs("trace");
    if (!$value$plusargs("stop_edge=%d", stop_edge)) begin
      stop_edge = 0;
    end
  end

  always @(posedge clk) begin
    if (trace && tile_in_valid && tile_in_ready) begin
      $display("TRACE edge %0d tile_in take %h", edge_now, tile_in_data);
    end
    if (trace && dut.u_tile_port.finish_accept) begin
      $display("TRACE edge %0d finish_accept command %0d slot %0d beat_data %h", edge_now, dut.u_tile_port.command,
               dut.u_tile_port.command_slot, dut.u_tile_port.beat_data);
    end
    if (trace && edge_now > stop_edge - 10) begin
      $display("TRACE edge %0d completion_valid %b head %b read_index %0d write_index %0d count %0d seq %0d out_valid %b out_data %h ws %b %b %b %b",
               edge_now, dut.u_tile_port.completion_valid, dut.u_tile_port.completion_head,
               dut.u_tile_port.u_completion_fifo.read_index, dut.u_tile_port.u_completion_fifo.write_index,
               dut.u_tile_port.u_completion_fifo.count, dut.u_tile_port.sequence_state, tile_out_valid, tile_out_data[7:0],
               dut.u_tile_port.u_completion_fifo.g_entry[0].stored, dut.u_tile_port.u_completion_fifo.g_entry[1].stored,
               dut.u_tile_port.u_completion_fifo.g_entry[2].stored, dut.u_tile_port.u_completion_fifo.g_entry[3].stored);
    end
    if (stop_edge != 0 && edge_now == stop_edge) begin
      $finish;
    end
    if (tile_out_valid && tile_out_ready) begin
      out_edges.push_back(edge_now);
      out_words.push_back(tile_out_data);
    end
    if (rst_n && !tile_in_ready) begin
      ready_low_edges.push_back(edge_now);
    end
    if (dut.u_tile_port.tile_error) begin
      error_edges.push_back(edge_now);
    end
    if (dut.retire_valid) begin
      retire_edges.push_back(edge_now);
      retire_indices.push_back(dut.u_rob.head);
      retire_slots.push_back(dut.retire_tile);
    end
    if (dut.u_state_regs.u_core.mark) begin
      mark_edges.push_back(edge_now);
      mark_counts.push_back(dut.entries_next);
    end
    if (dut.u_state_regs.u_core.copy_due != 0) begin
      copy_edges.push_back(edge_now);
    end
  end

  // Log queries
  localparam int LOG_READY_LOW = 0;
  localparam int LOG_ERROR = 1;
  localparam int LOG_COPY = 2;
  localparam int LOG_RETIRE = 3;

  function automatic int log_size(int which);
    case (which)
      LOG_READY_LOW: return ready_low_edges.size();
      LOG_ERROR: return error_edges.size();
      LOG_COPY: return copy_edges.size();
      default: return retire_edges.size();
    endcase
  endfunction

  function automatic int log_at(int which, int i);
    case (which)
      LOG_READY_LOW: return ready_low_edges[i];
      LOG_ERROR: return error_edges[i];
      LOG_COPY: return copy_edges[i];
      default: return retire_edges[i];
    endcase
  endfunction

  function automatic int count_in(int which, int first, int last);
    int total = 0;
    for (int i = 0; i < log_size(which); i++) begin
      if (log_at(which, i) >= first && log_at(which, i) <= last) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic string edges_in(int which, int first, int last);
    string text = "";
    for (int i = 0; i < log_size(which); i++) begin
      if (log_at(which, i) >= first && log_at(which, i) <= last) begin
        text = {text, $sformatf(" %0d", log_at(which, i))};
      end
    end
    if (text == "") begin
      text = " none";
    end
    return text;
  endfunction

  function automatic int first_after(int which, int from);
    for (int i = 0; i < log_size(which); i++) begin
      if (log_at(which, i) > from) begin
        return log_at(which, i);
      end
    end
    return -1;
  endfunction

  function automatic int slot_live(int slot);
    case (slot)
      0: return dut.u_tile_port.g_slot[0].live;
      1: return dut.u_tile_port.g_slot[1].live;
      2: return dut.u_tile_port.g_slot[2].live;
      default: return dut.u_tile_port.g_slot[3].live;
    endcase
  endfunction

  // Index of the first completion beat of a slot and command taken after an edge
  function automatic int find_completion(int command, int slot, int from);
    foreach (out_edges[i]) begin
      if (out_edges[i] > from && out_words[i] == 128'(command + 16 * slot)) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic bit retired(int index, int from);
    foreach (retire_edges[i]) begin
      if (retire_edges[i] > from && retire_indices[i] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int retire_edge_of(int index, int from);
    foreach (retire_edges[i]) begin
      if (retire_edges[i] > from && retire_indices[i] == index) begin
        return retire_edges[i];
      end
    end
    return -1;
  endfunction

  function automatic int slot_state(int slot);
    return dut.u_tile_port.slot_state[slot];
  endfunction

  // Expected store contents
  logic [31:0] shadow [4][256][4];
  logic [31:0] snapshot [256][4];
  logic [191:0] export_words [128];

  function automatic logic [127:0] command_word(int command, int slot, logic [31:0] word = '0);
    return {64'd0, word, 26'd0, 2'(slot), 1'b0, 3'(command)};
  endfunction

  function automatic void take_snapshot(int slot);
    for (int q = 0; q < 256; q++) begin
      for (int p = 0; p < 4; p++) begin
        snapshot[q][p] = shadow[slot][q][p];
      end
    end
  endfunction

  // Resolve data beats after a completion, against the snapshot
  function automatic int resolve_mismatches(int completion);
    int bad = 0;
    for (int k = 0; k < 256; k++) begin
      int partition = k / 64;
      int address = k % 64;
      int qy = (address / 8) * 2 + partition / 2;
      int qx = (address % 8) * 2 + partition % 2;
      int quad = qy * 16 + qx;
      logic [127:0] expected;
      expected = {snapshot[quad][3], snapshot[quad][2], snapshot[quad][1], snapshot[quad][0]};
      if (completion + 1 + k >= out_words.size() || out_words[completion + 1 + k] !== expected) begin
        bad++;
      end
    end
    return bad;
  endfunction

  function automatic void stuck(string what);
    $display("  tile errors at%s", edges_in(LOG_ERROR, edge_now - 6000, edge_now));
    $display("STUCK at edge %0d waiting for %s: slots %0d %0d %0d %0d head %0d entries %0d sequence %0d tile_in_ready %0d tile_out_valid %0d",
             edge_now, what, slot_state(0), slot_state(1), slot_state(2), slot_state(3), dut.u_rob.head,
             dut.u_rob.entries, dut.u_tile_port.sequence_state, tile_in_ready, tile_out_valid);
  endfunction

  // Polling waits, made in the low phase of clk
  task automatic wait_completion(input int command, input int slot, input int from, output int completion);
    int waited = 0;
    completion = find_completion(command, slot, from);
    while (completion < 0) begin
      @(negedge clk);
      completion = find_completion(command, slot, from);
      waited++;
      if (waited == 5000) begin
        stuck($sformatf("completion of command %0d slot %0d after edge %0d", command, slot, from));
      end
    end
  endtask

  task automatic wait_beats(input int count);
    int waited = 0;
    while (out_words.size() < count) begin
      @(negedge clk);
      waited++;
      if (waited == 5000) begin
        stuck($sformatf("%0d beats, %0d seen", count, out_words.size()));
      end
    end
  endtask

  // Returns in the low phase before the edge at offset from the edge that takes the last beat of a resolve, or the
  // completion of a discard. With tile_out_ready high, a beat shown in a low phase is taken at the next edge. A
  // discard completion is not visible early enough for negative offsets, so those use the expected edge, take + 4,
  // and the caller reports the offset that it measured.
  task automatic place_after_finish(input int command, input int slot, input int take, input int offset,
                                    output int completion, output int last_beat);
    if (command == DISCARD && offset <= 0) begin
      while (edge_now != take + 4 + offset) begin
        @(negedge clk);
      end
      completion = -1;
      last_beat = -1;
      return;
    end
    wait_completion(command, slot, take, completion);
    last_beat = (command == RESOLVE) ? completion + 256 : completion;
    if (offset <= 0 && command == DISCARD) begin
      while (!(tile_out_valid && out_words.size() == last_beat)) begin
        @(negedge clk);
      end
    end else if (offset <= 0) begin
      // Resolve data leave one beat every second edge, so the offset is counted back in beats and half beats.
      while (!(tile_out_valid && out_words.size() == last_beat - (1 - offset) / 2)) begin
        @(negedge clk);
      end
      repeat ((-offset) % 2) @(negedge clk);
    end else begin
      while (out_words.size() <= last_beat) begin
        @(negedge clk);
      end
      repeat (offset - 1) @(negedge clk);
    end
  endtask

  // Link drivers, each called in the low phase of clk and returning in the next low phase after its transfer
  task automatic tile_send(input logic [127:0] data, output int take_edge);
    tile_in_valid = 1'b1;
    tile_in_data = data;
    do begin
      @(posedge clk);
    end while (!tile_in_ready);
    take_edge = edge_now;
    @(negedge clk);
    tile_in_valid = 1'b0;
  endtask

  task automatic alloc_send(input int slot, input int quad, output int index, output int take_edge);
    alloc_valid = 1'b1;
    alloc_tile = 2'(slot);
    alloc_quad = 8'(quad);
    do begin
      @(posedge clk);
    end while (!alloc_ready);
    index = alloc_index;
    take_edge = edge_now;
    @(negedge clk);
    alloc_valid = 1'b0;
  endtask

  task automatic export_send(input int index, output int take_edge);
    exp_valid = 1'b1;
    exp_data = export_words[index];
    do begin
      @(posedge clk);
    end while (!exp_ready);
    take_edge = edge_now;
    @(negedge clk);
    exp_valid = 1'b0;
  endtask

  // A quad of context 0, whose state passes every pixel and writes its depth, so each covered pixel stores
  // {u, old stencil}. Depths in [0.5, 1) convert exactly, with the mantissa as the low 23 bits of u.
  int depth_serial = 1;

  task automatic quad_send(input int slot, input int quad, input logic [3:0] coverage, output int index,
                           output int take_edge);
    logic [127:0] depths;
    logic [23:0]  unorm;
    alloc_send(slot, quad, index, take_edge);
    for (int p = 0; p < 4; p++) begin
      unorm = 24'h800000 | 24'(depth_serial * 4 + p);
      depths[32 * p +: 32] = {1'b0, 8'd126, unorm[22:0]};
      if (coverage[p]) begin
        shadow[slot][quad][p] = {unorm, shadow[slot][quad][p][7:0]};
      end
    end
    depth_serial++;
    export_words[index] = {17'd0, 7'(index), 3'd0, 1'b0, coverage, 32'h01020304, depths};
  endtask

  task automatic send_export(input int index);
    int take_edge;
    export_send(index, take_edge);
  endtask

  // Tile helpers
  task automatic clear_slot(input int slot, input logic [31:0] word);
    int take_edge;
    tile_send(command_word(CLEAR, slot, word), take_edge);
    for (int q = 0; q < 256; q++) begin
      for (int p = 0; p < 4; p++) begin
        shadow[slot][q][p] = word;
      end
    end
    while (slot_state(slot) != SLOT_ACTIVE) begin
      @(negedge clk);
      if (edge_now == take_edge + 5000) begin
        stuck($sformatf("slot %0d active", slot));
      end
    end
  endtask

  task automatic wait_empty(input int slot);
    int waited = 0;
    while (slot_state(slot) != SLOT_EMPTY) begin
      @(negedge clk);
      waited++;
      if (waited == 5000) begin
        stuck($sformatf("slot %0d empty", slot));
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_rob_empty();
    int waited = 0;
    while (dut.u_rob.entries != 0) begin
      @(negedge clk);
      waited++;
      if (waited == 5000) begin
        stuck("empty reorder buffer");
      end
    end
    repeat (20) @(negedge clk);
  endtask

  task automatic make_all_active();
    for (int s = 0; s < 4; s++) begin
      if (slot_state(s) == SLOT_EMPTY) begin
        clear_slot(s, {24'hFFFFF0 + 24'(s), 8'h10 + 8'(s)});
      end
    end
    repeat (150) @(negedge clk);
  endtask

  // APB
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    @(negedge pclk);
    penable = 1'b1;
    do begin
      @(posedge pclk);
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error) begin
      $display("NOTE apb write %h = %h completed with pslverr", address, data);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(1'b0, address, '0, data, error);
  endtask

  task automatic write_context(input int number, input logic [31:0] depth);
    apb_write(12'(32 * number + 0), depth);
    apb_write(12'(32 * number + 4), 32'h0);
    apb_write(12'(32 * number + 8), 32'hFFFFFF);
    apb_write(12'(32 * number + 12), 32'h0);
    apb_write(12'(32 * number + 16), 32'h0);
  endtask

  task automatic wait_commit_done(input int number);
    logic [31:0] status;
    do begin
      apb_read(12'h104, status);
    end while (status[number] || status[8 + number]);
  endtask

  task automatic commit_writing_context();
    write_context(0, 32'h1F);
    apb_write(12'h100, 32'd0);
    wait_commit_done(0);
  endtask

  // Core reset of a given length in clk cycles, released at a falling edge
  task automatic core_reset(input int cycles, output int release_edge);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    release_edge = edge_now;
  endtask

  // Item 1: a draining slot against a quad of another slot that holds the head
  task automatic item1();
    int a_index;
    int b_index;
    int index;
    int take;
    int edge_mark;
    int completion;
    int last_slot0_retire;
    int head_at_completion;
    int quads [8];
    int positions [4] = '{0, 1, 16, 17};

    $display("ITEM1 begin");

    // 1a and 1b: only A of slot 1 in the buffer
    for (int variant = 0; variant < 2; variant++) begin
      int command = (variant == 0) ? RESOLVE : DISCARD;
      int pass_slot = 0;
      quad_send(1, 5, 4'hF, a_index, take);
      repeat (5) @(negedge clk);
      take_snapshot(pass_slot);
      tile_send(command_word(command, pass_slot), take);
      wait_completion(command, pass_slot, take, completion);
      head_at_completion = dut.u_rob.head;
      if (command == RESOLVE) begin
        wait_beats(completion + 257);
      end
      @(negedge clk);
      $display("ITEM1 case=%s_slot%0d_with_only_A take=%0d completion_edge=%0d offset=%0d A_index=%0d head=%0d A_retired_by_last_beat=%0d head_after=%0d resolve_mismatches=%0d",
               (command == RESOLVE) ? "resolve" : "discard", pass_slot, take, out_edges[completion],
               out_edges[completion] - take, a_index, head_at_completion,
               retired(a_index, take), dut.u_rob.head,
               (command == RESOLVE) ? resolve_mismatches(completion) : -1);
      wait_empty(pass_slot);
      clear_slot(pass_slot, 32'hABCDEF00 + 32'(pass_slot));
      send_export(a_index);
      wait_rob_empty();
    end

    // 1c: quads of slot 0 and then of slot 1 at the same positions, A behind them, resolve at once
    for (int variant = 0; variant < 2; variant++) begin
      int command = (variant == 0) ? RESOLVE : DISCARD;
      int first_edge = edge_now;
      for (int i = 0; i < 4; i++) begin
        quad_send(0, positions[i], 4'hF, quads[i], take);
      end
      for (int i = 0; i < 4; i++) begin
        quad_send(1, positions[i], 4'hF, quads[4 + i], take);
      end
      quad_send(1, 5, 4'hF, a_index, take);
      take_snapshot(0);
      fork
        begin
          for (int i = 0; i < 8; i++) begin
            send_export(quads[i]);
          end
        end
        begin
          tile_send(command_word(command, 0), edge_mark);
        end
      join
      wait_completion(command, 0, edge_mark, completion);
      head_at_completion = dut.u_rob.head;
      if (command == RESOLVE) begin
        wait_beats(completion + 257);
      end
      @(negedge clk);
      last_slot0_retire = 0;
      foreach (retire_edges[i]) begin
        if (retire_edges[i] > first_edge && retire_slots[i] == 0) begin
          last_slot0_retire = retire_edges[i];
        end
      end
      $display("ITEM1 case=%s_slot0_own_quads_ahead_then_slot1_same_positions take=%0d last_slot0_retire=%0d completion_edge=%0d offset_from_take=%0d offset_from_last_retire=%0d A_index=%0d head=%0d A_retired=%0d slot1_quads_retired_before_completion=%0d resolve_mismatches=%0d",
               (command == RESOLVE) ? "resolve" : "discard", edge_mark, last_slot0_retire, out_edges[completion],
               out_edges[completion] - edge_mark, out_edges[completion] - last_slot0_retire, a_index,
               head_at_completion, retired(a_index, edge_mark), count_in(LOG_RETIRE, first_edge, out_edges[completion]) - 4,
               (command == RESOLVE) ? resolve_mismatches(completion) : -1);
      wait_empty(0);
      clear_slot(0, 32'h55667700);
      send_export(a_index);
      wait_rob_empty();
    end

    // 1d and 1e: B of slot 0 behind A, a resolve of slot 0, and a commit of context 1, all waiting for A
    begin
      int copy_edge;
      int a_retire;
      int b_retire;
      int a_export;
      logic [31:0] status;
      quad_send(1, 5, 4'hF, a_index, take);
      quad_send(0, 34, 4'hF, b_index, take);
      send_export(b_index);
      take_snapshot(0);
      tile_send(command_word(RESOLVE, 0), edge_mark);
      write_context(1, 32'h1F);
      apb_write(12'h100, 32'd1);
      repeat (100) @(negedge clk);
      apb_read(12'h104, status);
      $display("ITEM1 case=resolve_slot0_with_B_of_slot0_behind_A take=%0d edge_now=%0d completion_seen=%0d slot0_state=%0d ahead_count=%0d",
               edge_mark, edge_now, find_completion(RESOLVE, 0, edge_mark) >= 0, slot_state(0),
               dut.u_tile_port.g_slot[0].ahead);
      $display("ITEM1 case=commit_ctx1_with_A_at_head mark_edge=%0d mark_count=%0d copy_before_export=%0d STATUS=%h MARK_PENDING1=%0d COPY_PENDING1=%0d",
               mark_edges[mark_edges.size() - 1], mark_counts[mark_counts.size() - 1],
               count_in(LOG_COPY, mark_edges[mark_edges.size() - 1], edge_now), status, status[1], status[9]);
      export_send(a_index, a_export);
      wait_completion(RESOLVE, 0, edge_mark, completion);
      wait_beats(completion + 257);
      @(negedge clk);
      a_retire = retire_edge_of(a_index, edge_mark);
      b_retire = retire_edge_of(b_index, edge_mark);
      copy_edge = first_after(LOG_COPY, mark_edges[mark_edges.size() - 1]);
      $display("ITEM1 case=resolve_slot0_with_B_of_slot0_behind_A A_export=%0d A_retire=%0d B_retire=%0d completion_edge=%0d completion_minus_B_retire=%0d resolve_mismatches=%0d",
               a_export, a_retire, b_retire, out_edges[completion], out_edges[completion] - b_retire,
               resolve_mismatches(completion));
      $display("ITEM1 case=commit_ctx1_with_A_at_head copy_edge=%0d copy_minus_B_retire=%0d copy_minus_A_retire=%0d",
               copy_edge, copy_edge - b_retire, copy_edge - a_retire);
      wait_empty(0);
      clear_slot(0, 32'h12345600);
      wait_rob_empty();
    end

    // 1f: a commit with the buffer empty, for contrast
    begin
      int copy_edge;
      write_context(2, 32'h1F);
      apb_write(12'h100, 32'd2);
      wait_commit_done(2);
      copy_edge = first_after(LOG_COPY, mark_edges[mark_edges.size() - 1] - 1);
      $display("ITEM1 case=commit_ctx2_with_empty_buffer mark_edge=%0d mark_count=%0d copy_edge=%0d",
               mark_edges[mark_edges.size() - 1], mark_counts[mark_counts.size() - 1], copy_edge);
    end
  endtask

  // Item 2: a refused clear or restore, then at once a resolve of another slot
  task automatic item2();
    int load_take;
    int last_take;
    int resolve_take;
    int take;
    int completion;
    logic [31:0] status;

    $display("ITEM2 begin");
    for (int variant = 0; variant < 8; variant++) begin
      int slot = variant % 4;
      int other = (slot + 1) % 4;
      bit restore = variant >= 4;
      make_all_active();
      tile_send(command_word(restore ? RESTORE : CLEAR, slot, 32'hDEAD0000), load_take);
      last_take = load_take;
      if (restore) begin
        for (int q = 0; q < 256; q++) begin
          tile_send({4{32'hBAD00000 + 32'(q)}}, last_take);
        end
      end
      take_snapshot(other);
      tile_send(command_word(RESOLVE, other), resolve_take);
      wait_completion(RESOLVE, other, resolve_take, completion);
      wait_beats(completion + 257);
      @(negedge clk);
      $display("ITEM2 case=%s_active_slot%0d_then_resolve_slot%0d command_take=%0d last_beat_take=%0d resolve_take=%0d gap=%0d ready_low_edges_between=%s ready_low_during_data=%0d tile_error_edges=%s slot%0d_state=%0d data_beats_taken=%0d resolve_completion_offset=%0d resolve_mismatches=%0d",
               restore ? "restore" : "clear", slot, other, load_take, last_take, resolve_take,
               resolve_take - last_take, edges_in(LOG_READY_LOW, last_take + 1, resolve_take - 1),
               count_in(LOG_READY_LOW, load_take + 1, last_take - 1), edges_in(LOG_ERROR, load_take, resolve_take + 2),
               slot, slot_state(slot), restore ? last_take - load_take : 0, out_edges[completion] - resolve_take,
               resolve_mismatches(completion));
      wait_empty(other);
    end
    apb_read(12'h104, status);
    $display("ITEM2 STATUS=%h TILE_ERROR=%0d", status, status[17]);

    // An accepted clear, for contrast
    begin
      int clear_take;
      if (slot_state(0) != SLOT_EMPTY) begin
        tile_send(command_word(RESOLVE, 0), take);
      end
      wait_empty(0);
      tile_send(command_word(CLEAR, 0, 32'h77777700), clear_take);
      for (int q = 0; q < 256; q++) begin
        for (int p = 0; p < 4; p++) begin
          shadow[0][q][p] = 32'h77777700;
        end
      end
      tile_send(command_word(RESOLVE, 1), resolve_take);
      $display("ITEM2 case=accepted_clear_slot0_then_resolve_slot1 clear_take=%0d resolve_take=%0d ready_low_edges=%0d (%0d to %0d) tile_error_edges=%s",
               clear_take, resolve_take, count_in(LOG_READY_LOW, clear_take + 1, resolve_take - 1),
               clear_take + 1, resolve_take - 1, edges_in(LOG_ERROR, clear_take, resolve_take + 2));
      wait_empty(1);
    end
  endtask

  // Item 3: a clear or restore placed at an offset from the edge that takes the last beat of its slot
  task automatic item3();
    $display("ITEM3 begin");
    for (int finish = 0; finish < 2; finish++) begin
      for (int load = 0; load < 2; load++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          int command = (finish == 0) ? RESOLVE : DISCARD;
          int load_command = (load == 0) ? CLEAR : RESTORE;
          int slot = (offset + 2) % 4;
          int finish_take;
          int completion;
          int last_edge;
          int load_take;
          int state_after;
          int last_beat;
          make_all_active();
          wait_rob_empty();
          take_snapshot(slot);
          tile_send(command_word(command, slot), finish_take);
          place_after_finish(command, slot, finish_take, offset, completion, last_beat);
          tile_send(command_word(load_command, slot, 32'hC0FFEE00), load_take);
          if (load_command == RESTORE) begin
            int data_take;
            for (int q = 0; q < 256; q++) begin
              tile_send({4{32'h00C0DE00 + 32'(q)}}, data_take);
            end
          end
          repeat (6) @(negedge clk);
          wait_completion(command, slot, finish_take, completion);
          last_beat = (command == RESOLVE) ? completion + 256 : completion;
          wait_beats(last_beat + 1);
          last_edge = out_edges[last_beat];
          state_after = slot_state(slot);
          $display("ITEM3 case=%s_after_%s_slot%0d planned_offset=%0d finish_take=%0d last_beat_edge=%0d load_take=%0d measured_offset=%0d tile_error_edges=%s slot_state_after=%0d outcome=%s",
                   (load_command == CLEAR) ? "clear" : "restore", (command == RESOLVE) ? "resolve" : "discard",
                   slot, offset, finish_take, last_edge, load_take, load_take - last_edge,
                   edges_in(LOG_ERROR, load_take, load_take + 3), state_after,
                   (count_in(LOG_ERROR, load_take + 2, load_take + 2) > 0) ? "dropped" : "accepted");
          if (state_after != SLOT_EMPTY) begin
            while (slot_state(slot) != SLOT_ACTIVE) begin
              @(negedge clk);
            end
            if (load_command == CLEAR) begin
              for (int q = 0; q < 256; q++) begin
                for (int p = 0; p < 4; p++) begin
                  shadow[slot][q][p] = 32'hC0FFEE00;
                end
              end
            end else begin
              for (int q = 0; q < 256; q++) begin
                for (int p = 0; p < 4; p++) begin
                  shadow[slot][q][p] = 32'h00C0DE00 + 32'(q);
                end
              end
            end
          end
        end
      end
    end
  endtask

  // Item 4: completion latency of a resolve or discard of a drained slot
  task automatic item4();
    int take;
    int completion;
    int index;
    int quad_take;
    int minimum = 1000;
    int maximum = 0;
    int cases = 0;
    int bad_data = 0;

    $display("ITEM4 begin");

    // Idle buffer, every slot and both commands
    for (int variant = 0; variant < 8; variant++) begin
      int slot = variant % 4;
      int command = (variant < 4) ? RESOLVE : DISCARD;
      make_all_active();
      wait_rob_empty();
      take_snapshot(slot);
      tile_send(command_word(command, slot), take);
      wait_completion(command, slot, take, completion);
      if (command == RESOLVE) begin
        wait_beats(completion + 257);
        bad_data += resolve_mismatches(completion);
      end
      @(negedge clk);
      $display("ITEM4 case=%s_slot%0d_idle take=%0d completion_edge=%0d offset=%0d",
               (command == RESOLVE) ? "resolve" : "discard", slot, take, out_edges[completion], out_edges[completion] - take);
      minimum = (out_edges[completion] - take < minimum) ? out_edges[completion] - take : minimum;
      maximum = (out_edges[completion] - take > maximum) ? out_edges[completion] - take : maximum;
      cases++;
      wait_empty(slot);
    end

    // Own quads retired and still in the partitions, and traffic of other slots at the same time
    for (int variant = 0; variant < 4; variant++) begin
      int slot = variant;
      int command = (variant % 2 == 0) ? RESOLVE : DISCARD;
      int own [4];
      int others [16];
      int last_own;
      make_all_active();
      wait_rob_empty();
      for (int i = 0; i < 4; i++) begin
        quad_send(slot, 16 * i + i, 4'hF, own[i], quad_take);
      end
      for (int i = 0; i < 4; i++) begin
        send_export(own[i]);
      end
      while (slot_live(slot) != 0) begin
        @(negedge clk);
      end
      last_own = retire_edges[retire_edges.size() - 1];
      for (int i = 0; i < 16; i++) begin
        quad_send((slot + 1) % 4, i * 17, 4'hF, others[i], quad_take);
      end
      take_snapshot(slot);
      fork
        begin
          for (int i = 0; i < 16; i++) begin
            send_export(others[i]);
          end
        end
        begin
          repeat (4) @(negedge clk);
          tile_send(command_word(command, slot), take);
        end
      join
      wait_completion(command, slot, take, completion);
      if (command == RESOLVE) begin
        wait_beats(completion + 257);
        bad_data += resolve_mismatches(completion);
      end
      @(negedge clk);
      $display("ITEM4 case=%s_slot%0d_own_quads_retired_at_%0d_other_slot_retiring take=%0d other_retires_edge_take_pm3=%0d completion_edge=%0d offset=%0d",
               (command == RESOLVE) ? "resolve" : "discard", slot, last_own, take,
               count_in(LOG_RETIRE, take - 3, take + 3), out_edges[completion], out_edges[completion] - take);
      minimum = (out_edges[completion] - take < minimum) ? out_edges[completion] - take : minimum;
      maximum = (out_edges[completion] - take > maximum) ? out_edges[completion] - take : maximum;
      cases++;
      wait_empty(slot);
      wait_rob_empty();
    end

    // Right after the previous completion: taken at an offset from the edge that took its last beat
    for (int previous_kind = 0; previous_kind < 2; previous_kind++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        int previous = (previous_kind == 0) ? RESOLVE : DISCARD;
        int command = (offset % 2 == 0) ? DISCARD : RESOLVE;
        int first_slot = 0;
        int second_slot = 1;
        int previous_take;
        int previous_completion;
        int last_beat;
        int last_edge;
        make_all_active();
        wait_rob_empty();
        take_snapshot(second_slot);
        tile_send(command_word(previous, first_slot), previous_take);
        place_after_finish(previous, first_slot, previous_take, offset, previous_completion, last_beat);
        tile_send(command_word(command, second_slot), take);
        wait_completion(command, second_slot, take, completion);
        if (command == RESOLVE) begin
          wait_beats(completion + 257);
          bad_data += resolve_mismatches(completion);
        end
        @(negedge clk);
        wait_completion(previous, first_slot, previous_take, previous_completion);
        last_beat = (previous == RESOLVE) ? previous_completion + 256 : previous_completion;
        last_edge = out_edges[last_beat];
        $display("ITEM4 case=%s_slot1_after_%s_slot0 take_minus_previous_last_beat=%0d take=%0d completion_edge=%0d offset=%0d",
                 (command == RESOLVE) ? "resolve" : "discard", (previous == RESOLVE) ? "resolve" : "discard",
                 take - last_edge, take, out_edges[completion], out_edges[completion] - take);
        wait_empty(second_slot);
      end
    end
    $display("ITEM4 summary drained_no_open_completion cases=%0d min=%0d max=%0d resolve_data_mismatches=%0d",
             cases, minimum, maximum, bad_data);
  endtask

  // Item 5: the tail after a core reset
  task automatic item5();
    int release_edge;
    int index;
    int take;
    int counts [6] = '{1, 5, 77, 126, 100, 40};

    $display("ITEM5 begin");
    for (int variant = 0; variant < 6; variant++) begin
      int index_before;
      int indices_after [8];
      string ready_after;
      int first_index;
      int first_take;
      bit traffic = variant == 5;

      // Quads to an empty slot wait at the head, except in the traffic case, where they retire
      // The allocation offered after the previous reset holds the head, so a commit could not complete behind it.
      if (traffic) begin
        core_reset(16, release_edge);
        repeat (10) @(negedge clk);
        commit_writing_context();
        clear_slot(3, 32'h00000033);
        repeat (150) @(negedge clk);
      end
      for (int i = 0; i < counts[variant]; i++) begin
        quad_send(traffic ? 3 : 2, i, 4'hF, index, take);
      end
      if (traffic) begin
        fork
          for (int i = 0; i < counts[variant]; i++) begin
            send_export(((index - counts[variant] + 1 + i) % 128 + 128) % 128);
          end
        join_none
        repeat (20) @(negedge clk);
      end
      index_before = alloc_index;
      if (traffic) begin
        fork
          begin
            repeat (2) @(negedge clk);
            alloc_valid = 1'b1;
            alloc_tile = 2'd3;
            alloc_quad = 8'd200;
          end
        join_none
      end
      core_reset(16, release_edge);
      disable fork;
      exp_valid = 1'b0;
      alloc_valid = 1'b0;

      // Offer an allocation from cycle 1 after the release
      alloc_valid = 1'b1;
      alloc_tile = 2'd0;
      alloc_quad = 8'd0;
      ready_after = "";
      for (int k = 0; k < 8; k++) begin
        @(posedge clk);
        indices_after[k] = alloc_index;
        ready_after = {ready_after, alloc_ready ? "1" : "0"};
        if (alloc_ready && alloc_valid) begin
          first_index = alloc_index;
          first_take = edge_now;
          @(negedge clk);
          alloc_valid = 1'b0;
        end else begin
          @(negedge clk);
        end
      end
      alloc_valid = 1'b0;
      $display("ITEM5 case=%0d_allocated%s alloc_index_before=%0d release_edge=%0d alloc_index_at_edges_1_to_8=%0d %0d %0d %0d %0d %0d %0d %0d alloc_ready_at_edges_1_to_8=%s first_alloc_taken_at_edge=%0d first_index=%0d",
               counts[variant], traffic ? "_mid_traffic" : "", index_before, release_edge, indices_after[0], indices_after[1],
               indices_after[2], indices_after[3], indices_after[4], indices_after[5], indices_after[6],
               indices_after[7], ready_after, first_take - release_edge + 1, first_index);
      repeat (40) @(negedge clk);
    end
  endtask

  // Sequence
  initial begin
    int release_edge;
    if (!$test$plusargs("quiet")) begin
      $display("probe start");
    end
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (40) @(negedge clk);
    for (int s = 0; s < 4; s++) begin
      for (int q = 0; q < 256; q++) begin
        for (int p = 0; p < 4; p++) begin
          shadow[s][q][p] = 'x;
        end
      end
    end
    commit_writing_context();
    make_all_active();
    item1();
    item2();
    item3();
    item4();
    item5();
    $display("probe end at edge %0d", edge_now);
    $finish;
  end

  initial begin
    #(5ms);
    $display("probe TIMEOUT at edge %0d", edge_now);
    $finish;
  end

endmodule

// Behavioural clock gate for the probe, latch open while the clock is low
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
