// Measurement bench for tile-write priority and invalidation latency of zls_top
`timescale 1ns / 1ps

module priority_probe_tb;
  import zls_pkg::*;

  localparam logic [2:0] SLOT_ACTIVE = 3'd2;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         alloc_valid = 1'b0;
  logic         alloc_ready;
  logic [1:0]   alloc_tile = '0;
  logic [7:0]   alloc_quad = '0;
  logic [6:0]   alloc_index;
  logic         exp_valid = 1'b0;
  logic         exp_ready;
  logic [191:0] exp_data = '0;
  logic         inv_valid;
  logic [1:0]   inv_tile;
  logic [7:0]   inv_quad;
  logic [3:0]   inv_mask;
  logic         tile_in_valid = 1'b0;
  logic         tile_in_ready;
  logic [127:0] tile_in_data = '0;
  logic         tile_out_valid;
  logic         tile_out_ready = 1'b1;
  logic [127:0] tile_out_data;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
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
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Clocks
  always #0.5 clk = !clk;
  always #5.17 pclk = !pclk;

  // Edge count: read at a rising edge, it is the number of that edge
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic logic [7:0] position(int part, int n);
    logic [3:0] qy;
    logic [3:0] qx;
    qy = {3'(n >> 3), 1'(part >> 1)};
    qx = {3'(n), 1'(part)};
    return {qy, qx};
  endfunction

  // Depths from 0.5 up, one unorm step apart, so that every quad writes
  int depth_count = 1;

  function automatic logic [191:0] export_word(logic [6:0] index);
    logic [31:0] depth;
    depth = 32'h3F000000 + 32'(depth_count % 4000000);
    depth_count++;
    return {17'd0, index, 3'd0, 1'b0, 4'hF, 32'd0, {4{depth}}};
  endfunction

  // Quad stream to one partition
  bit  stream_on = 1'b0;
  bit  stream_drive = 1'b0;
  int  stream_part = 0;
  int  stream_position = 0;
  bit  offering = 1'b0;
  int  pending_index [$];
  int  pending_edge [$];

  bit  alloc_take;
  bit  export_take;
  int  index;
  int  now;

  always @(posedge clk) begin
    alloc_take = alloc_valid && alloc_ready;
    export_take = exp_valid && exp_ready;
    index = alloc_index;
    now = edge_count;
    if (stream_drive) begin
      if (alloc_take) begin
        pending_index.push_back(index);
        pending_edge.push_back(now);
      end
      if (export_take) begin
        void'(pending_index.pop_front());
        void'(pending_edge.pop_front());
      end
      #0.1;
      alloc_valid = stream_on;
      alloc_tile = 2'd0;
      alloc_quad = position(stream_part, stream_position);
      if (alloc_take) begin
        stream_position = (stream_position + 1) % 64;
        alloc_quad = position(stream_part, stream_position);
      end
      if (export_take) begin
        offering = 1'b0;
      end
      if (!offering && pending_index.size() > 0 && pending_edge[0] + 2 <= now + 1) begin
        offering = 1'b1;
        exp_data = export_word(7'(pending_index[0]));
      end
      exp_valid = offering;
    end
  end

  // Tile port
  task automatic tile_send(logic [127:0] data, output int taken);
    tile_in_valid = 1'b1;
    tile_in_data = data;
    do @(posedge clk); while (!tile_in_ready);
    taken = edge_count;
    #0.1;
    tile_in_valid = 1'b0;
  endtask

  // APB
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(posedge pclk);
    #0.5;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #0.5;
    penable = 1'b1;
    do @(posedge pclk); while (!pready);
    read_data = prdata;
    if (pslverr) begin
      $display("PROBE apb error at address %h", address);
    end
    #0.5;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic wait_commit_done();
    logic [31:0] status;
    do apb_access(1'b0, 12'h104, 32'd0, status); while (status[0] || status[8]);
  endtask

  // Reset, commit of context 0 (depth test always, depth write on), and clears of the given slots
  task automatic setup(bit [3:0] clear_slots);
    int taken;
    stream_on = 1'b0;
    stream_drive = 1'b0;
    pending_index.delete();
    pending_edge.delete();
    offering = 1'b0;
    alloc_valid = 1'b0;
    exp_valid = 1'b0;
    tile_in_valid = 1'b0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (120) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    apb_write(12'h000, 32'h0000001F);
    apb_write(12'h004, 32'h00000000);
    apb_write(12'h008, 32'h00FFFFFF);
    apb_write(12'h00C, 32'h00000000);
    apb_write(12'h010, 32'h00000000);
    apb_write(12'h100, 32'h00000000);
    wait_commit_done();
    @(posedge clk);
    #0.1;
    for (int slot = 0; slot < 4; slot++) begin
      if (clear_slots[slot]) begin
        tile_send({64'd0, 32'h00000000, 26'd0, 2'(slot), 1'b0, CMD_CLEAR}, taken);
      end
    end
    repeat (520) @(posedge clk);
    #0.1;
  endtask

  // Observation
  int slot_active_edge [4];
  logic [2:0] previous_state [4];
  int tile_stall [4];
  int tile_taken_count [4];
  int retire_count [4];
  int last_retire_edge;
  int last_retire_partition;

  always @(posedge clk) begin
    // A state seen first at edge e was loaded at edge e-1.
    for (int slot = 0; slot < 4; slot++) begin
      if (dut.u_tile_port.slot_state[slot] == SLOT_ACTIVE && previous_state[slot] != SLOT_ACTIVE) begin
        slot_active_edge[slot] = edge_count - 1;
      end
      previous_state[slot] = dut.u_tile_port.slot_state[slot];
    end
    if (dut.u_tile_port.tile_op_valid) begin
      if (dut.u_tile_port.tile_op_taken) begin
        tile_taken_count[dut.u_tile_port.tile_op_partition]++;
      end else begin
        tile_stall[dut.u_tile_port.tile_op_partition]++;
        $display("PROBE stall edge=%0d partition=%0d kind=%0d quad=%02h credit=%0d last_retire_edge=%0d last_retire_partition=%0d",
                 edge_count, dut.u_tile_port.tile_op_partition, dut.u_tile_port.tile_op_kind, dut.u_tile_port.tile_op_quad,
                 dut.u_dispatch.credit[dut.u_tile_port.tile_op_partition], last_retire_edge, last_retire_partition);
      end
    end
    if (dut.retire_valid) begin
      retire_count[{dut.retire_quad[4], dut.retire_quad[0]}]++;
      last_retire_edge = edge_count;
      last_retire_partition = {dut.retire_quad[4], dut.retire_quad[0]};
    end
  end

  task automatic clear_counts();
    for (int p = 0; p < 4; p++) begin
      tile_stall[p] = 0;
      tile_taken_count[p] = 0;
      retire_count[p] = 0;
    end
  endtask

  // Item 1: restore or clear of slot 1, with or without a stream of quads to one partition
  task automatic tile_case(bit restore, bit stream, int part, int offset, int gap = 0);
    int command_edge;
    int last_edge;
    int ready_edge;
    int taken;
    int window;
    int idle;
    int idle_total = 0;
    setup(4'b1101);
    if (stream) begin
      stream_part = part;
      stream_position = 0;
      stream_drive = 1'b1;
      stream_on = 1'b1;
      repeat (200) @(posedge clk);
      clear_counts();
      repeat (200) @(posedge clk);
      $display("PROBE stream part=%0d offset=%0d retired in 200 cycles before the command=%0d/%0d/%0d/%0d credit=%0d",
               part, offset, retire_count[0], retire_count[1], retire_count[2], retire_count[3],
               dut.u_dispatch.credit[part]);
    end
    repeat (offset) @(posedge clk);
    #0.1;
    slot_active_edge[1] = -1;
    clear_counts();
    if (restore) begin
      tile_send({120'd0, 2'd1, 1'b0, CMD_RESTORE}, command_edge);
      for (int quad = 0; quad < 256; quad++) begin
        // An idle TME cycle before every 16th beat, when asked for
        if ((gap > 0 && quad % 16 == 0) || (gap < 0 && $urandom_range(3) == 0)) begin
          idle = gap > 0 ? gap : $urandom_range(1, 2);
          idle_total += idle;
          repeat (idle) @(posedge clk);
          #0.1;
        end
        tile_send({4{8'(quad), 24'h345678}}, last_edge);
      end
    end else begin
      tile_send({64'd0, 32'h12345600, 26'd0, 2'd1, 1'b0, CMD_CLEAR}, command_edge);
      last_edge = command_edge;
    end
    tile_in_valid = 1'b1;
    tile_in_data = '0;
    do @(posedge clk); while (!tile_in_ready);
    ready_edge = edge_count;
    #0.1;
    tile_in_valid = 1'b0;
    while (slot_active_edge[1] < 0) @(posedge clk);
    window = slot_active_edge[1] - command_edge;
    $display("PROBE item1 op=%s stream=%0d part=%0d offset=%0d gap=%0d idle=%0d command=%0d last_beat=%0d span_last=%0d active_load=%0d span_active=%0d ready_again=%0d span_ready=%0d stall=%0d/%0d/%0d/%0d taken=%0d/%0d/%0d/%0d retired=%0d/%0d/%0d/%0d window=%0d",
             restore ? "restore" : "clear", stream, part, offset, gap, idle_total, command_edge, last_edge, last_edge - command_edge,
             slot_active_edge[1], slot_active_edge[1] - command_edge, ready_edge, ready_edge - command_edge,
             tile_stall[0], tile_stall[1], tile_stall[2], tile_stall[3],
             tile_taken_count[0], tile_taken_count[1], tile_taken_count[2], tile_taken_count[3],
             retire_count[0], retire_count[1], retire_count[2], retire_count[3], window);
    stream_on = 1'b0;
  endtask

  // Item 2 trace
  int  trace_export;
  int  trace_returned;
  int  trace_retire;
  int  trace_chain_in;
  int  trace_part_in;
  int  trace_issue;
  int  trace_write;
  int  trace_part_inv;
  int  trace_chain_inv;
  int  trace_inv;
  int  trace_part;
  bit  tracing = 1'b0;
  logic [13:0] trace_inv_word;

  function automatic bit part_issue(int p);
    case (p)
      0: return dut.u_part0.issue_valid;
      1: return dut.u_part1.issue_valid;
      2: return dut.u_part2.issue_valid;
      default: return dut.u_part3.issue_valid;
    endcase
  endfunction

  function automatic bit part_write(int p);
    case (p)
      0: return dut.u_part0.u_pipeline.stage4_valid && dut.u_part0.u_pipeline.stage4_rows != 0;
      1: return dut.u_part1.u_pipeline.stage4_valid && dut.u_part1.u_pipeline.stage4_rows != 0;
      2: return dut.u_part2.u_pipeline.stage4_valid && dut.u_part2.u_pipeline.stage4_rows != 0;
      default: return dut.u_part3.u_pipeline.stage4_valid && dut.u_part3.u_pipeline.stage4_rows != 0;
    endcase
  endfunction

  function automatic bit chain_in(int p);
    case (p)
      0: return dut.dispatch_valid[0];
      1: return dut.dispatch_valid[1];
      2: return dut.dispatch_valid[2];
      default: return dut.dispatch_valid[3];
    endcase
  endfunction

  function automatic bit part_inv(int p);
    case (p)
      0: return dut.inv_out_valid[0] && dut.inv_out_ready[0];
      1: return dut.inv_out_valid[1] && dut.inv_out_ready[1];
      2: return dut.inv_out_valid[2] && dut.inv_out_ready[2];
      default: return dut.inv_out_valid[3] && dut.inv_out_ready[3];
    endcase
  endfunction

  always @(posedge clk) begin
    if (tracing) begin
      if (dut.u_rob.export_accept && trace_returned < 0) trace_returned = edge_count;
      if (dut.retire_valid && trace_retire < 0) trace_retire = edge_count;
      if (chain_in(trace_part) && trace_part_in < 0) trace_part_in = edge_count;
      if (chain_in(trace_part[1] ? 2 : 1) && trace_chain_in < 0) trace_chain_in = edge_count;
      if (part_issue(trace_part) && trace_issue < 0) trace_issue = edge_count;
      if (part_write(trace_part) && trace_write < 0) trace_write = edge_count;
      if (part_inv(trace_part) && trace_part_inv < 0) trace_part_inv = edge_count;
      if (part_inv(trace_part[1] ? 2 : 1) && trace_chain_inv < 0) trace_chain_inv = edge_count;
      if (inv_valid && trace_inv < 0) begin
        trace_inv = edge_count;
        trace_inv_word = {inv_mask, inv_quad, inv_tile};
      end
    end
  end

  // Item 2: one quad at an idle block, export at the head long after its allocation
  task automatic latency_case(int part, int n, int gap);
    int alloc_edge;
    logic [6:0] index;
    alloc_valid = 1'b1;
    alloc_tile = 2'd0;
    alloc_quad = position(part, n);
    do @(posedge clk); while (!alloc_ready);
    alloc_edge = edge_count;
    index = alloc_index;
    #0.1;
    alloc_valid = 1'b0;
    repeat (gap) @(posedge clk);
    #0.1;
    trace_part = part;
    trace_returned = -1;
    trace_retire = -1;
    trace_chain_in = -1;
    trace_part_in = -1;
    trace_issue = -1;
    trace_write = -1;
    trace_part_inv = -1;
    trace_chain_inv = -1;
    trace_inv = -1;
    exp_valid = 1'b1;
    exp_data = export_word(index);
    do @(posedge clk); while (!exp_ready);
    trace_export = edge_count;
    tracing = 1'b1;
    #0.1;
    exp_valid = 1'b0;
    repeat (60) @(posedge clk);
    tracing = 1'b0;
    if (trace_inv < 0 || trace_inv_word !== {4'hF, position(part, n), 2'd0}) begin
      $display("PROBE item2 part=%0d n=%0d gap=%0d wrong or missing invalidation %h", part, n, gap, trace_inv_word);
    end
    $display("PROBE item2 part=%0d quad=%02h gap=%0d alloc=%0d export=%0d returned=+%0d retire=+%0d chain_in=+%0d part_in=+%0d issue=+%0d store_write=+%0d part_inv_out=+%0d chain_inv_out=+%0d inv_valid=+%0d",
             part, position(part, n), gap, alloc_edge, trace_export, trace_returned - trace_export,
             trace_retire - trace_export, trace_chain_in - trace_export, trace_part_in - trace_export,
             trace_issue - trace_export, trace_write - trace_export, trace_part_inv - trace_export,
             trace_chain_inv - trace_export, trace_inv - trace_export);
  endtask

  initial begin
    int cases;
    string item;
    if (!$value$plusargs("item=%s", item)) item = "all";

    if (item == "all" || item == "2") begin
      setup(4'b0001);
      cases = 0;
      for (int part = 0; part < 4; part++) begin
        for (int n = 0; n < 8; n++) begin
          latency_case(part, n * 9 % 64, 10 + n);
          cases++;
        end
      end
      $display("PROBE item2 cases=%0d", cases);
    end

    if (item == "all" || item == "1") begin
      cases = 0;
      for (int restore = 0; restore < 2; restore++) begin
        for (int offset = 0; offset < 4; offset++) begin
          tile_case(restore, 1'b0, 0, offset);
          cases++;
        end
        for (int part = 0; part < 4; part++) begin
          for (int offset = 0; offset < 4; offset++) begin
            tile_case(restore, 1'b1, part, offset);
            cases++;
          end
        end
      end
      $display("PROBE item1 cases=%0d", cases);
    end

    if (item == "all" || item == "gaps") begin
      cases = 0;
      for (int stream = 0; stream < 2; stream++) begin
        for (int part = 0; part < 4; part++) begin
          for (int offset = 0; offset < 2; offset++) begin
            tile_case(1'b1, 1'(stream), part, offset, 1);
            cases++;
          end
        end
      end
      for (int part = 0; part < 4; part++) begin
        for (int offset = 0; offset < 4; offset++) begin
          tile_case(1'b1, 1'b1, part, offset, -1);
          cases++;
          tile_case(1'b1, 1'b0, part, offset, -1);
          cases++;
        end
      end
      $display("PROBE gaps cases=%0d", cases);
    end

    $display("PROBE done");
    $finish;
  end

  initial begin
    #5000000;
    $display("PROBE timeout");
    $finish;
  end

endmodule
