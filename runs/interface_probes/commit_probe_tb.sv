// Measurement bench of the commit handshake, STATUS and the resets of zls_top

// Clock gate cell model
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, SE, CLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable <= ENA | SE;
    else if (CLK !== 1'b1)
      enable <= 1'bx;
  assign GCLK = CLK & enable;
endmodule

module commit_probe_tb;
  timeunit 1ps;
  timeprecision 1fs;

  localparam real CLK_HALF = 555.556;
  localparam real TCLK = 2.0 * CLK_HALF;
  localparam real PCLK_HALF = 5000.0;
  localparam real TPCLK = 2.0 * PCLK_HALF;
  localparam int MAX_EDGES = 2000000;
  localparam int MAX_READS = 1000000;

  localparam logic [11:0] COMMIT = 12'h100;
  localparam logic [11:0] STATUS = 12'h104;

  // Record bits, sampled at every rising pclk edge
  localparam int R_MP = 0;
  localparam int R_CP = 1;
  localparam int R_ACK = 2;
  localparam int R_LOCK = 3;
  localparam int R_CRST = 4;
  localparam int R_EXPERR = 5;
  localparam int R_TILEERR = 6;
  localparam int R_REQ = 7;
  localparam int R_PREADY = 8;
  localparam int R_MP_OTHER = 9;

  // Clocks
  logic clk = 1'b0;
  logic pclk = 1'b0;
  int clk_edges = 0;
  int pclk_edges = 0;
  realtime last_clk_rise = 0.0;
  real pclk_shift = 0.0;
  bit shift_pending = 1'b0;
  real phase_now = 0.0;
  int coincident = 0;
  real pclk_time [0:MAX_EDGES-1];
  real pclk_phase [0:MAX_EDGES-1];

  always begin
    #(CLK_HALF);
    clk_edges = clk_edges + 1;
    last_clk_rise = $realtime;
    clk = 1'b1;
    #(CLK_HALF);
    clk = 1'b0;
  end

  // The pclk period is exactly 9 clk periods, so the phase is set between cases by stretching one low phase.
  initial begin
    #(3333.3);
    forever begin
      pclk_edges = pclk_edges + 1;
      phase_now = $realtime - last_clk_rise;
      if (phase_now < 1.0 || phase_now > TCLK - 1.0) begin
        coincident++;
      end
      pclk_time[pclk_edges] = $realtime;
      pclk_phase[pclk_edges] = phase_now;
      pclk = 1'b1;
      #(PCLK_HALF);
      pclk = 1'b0;
      #(PCLK_HALF);
      if (shift_pending) begin
        #(pclk_shift);
        shift_pending = 1'b0;
      end
    end
  end

  // Device under test
  logic         rst_n;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [1:0]   alloc_tile;
  logic [7:0]   alloc_quad;
  logic [6:0]   alloc_index;
  logic         exp_valid;
  logic         exp_ready;
  logic [191:0] exp_data;
  logic         inv_valid;
  logic [1:0]   inv_tile;
  logic [7:0]   inv_quad;
  logic [3:0]   inv_mask;
  logic         tile_in_valid;
  logic         tile_in_ready;
  logic [127:0] tile_in_data;
  logic         tile_out_valid;
  logic         tile_out_ready;
  logic [127:0] tile_out_data;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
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

  // Random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic real random_unit();
    return real'(random32() % 1000000) / 1000000.0;
  endfunction

  // Per-edge record
  int ctx = 0;
  int other = 1;
  logic [15:0] rec [0:MAX_EDGES-1];

  always @(posedge pclk) begin
    rec[pclk_edges] = '0;
    rec[pclk_edges][R_MP] = dut.u_state_regs.u_apb.mark_pending[ctx];
    rec[pclk_edges][R_CP] = dut.u_state_regs.u_apb.copy_pending[ctx];
    rec[pclk_edges][R_ACK] = dut.u_state_regs.u_apb.acknowledge_synced;
    rec[pclk_edges][R_LOCK] = dut.u_state_regs.u_apb.locked[ctx];
    rec[pclk_edges][R_CRST] = dut.u_state_regs.u_apb.core_reset;
    rec[pclk_edges][R_EXPERR] = dut.u_state_regs.u_apb.export_error;
    rec[pclk_edges][R_TILEERR] = dut.u_state_regs.u_apb.tile_error;
    rec[pclk_edges][R_REQ] = dut.u_state_regs.u_apb.request_q;
    rec[pclk_edges][R_PREADY] = pready;
    rec[pclk_edges][R_MP_OTHER] = dut.u_state_regs.u_apb.mark_pending[other];
  end

  // Core-side events
  int mark_count [8];
  int copy_count [8];
  real mark_time [8];
  real copy_time [8];
  real copy_pending_rise [8];
  real acknowledge_rise = 0.0;
  real core_reset_rise = 0.0;
  real core_reset_fall = 0.0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      mark_count[k] = 0;
      copy_count[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (dut.u_state_regs.u_core.reset_n) begin
      for (int k = 0; k < 8; k++) begin
        if (dut.u_state_regs.u_core.mark && dut.u_state_regs.u_core.commit_set[k]) begin
          mark_count[k]++;
          mark_time[k] = $realtime;
        end
        if (dut.u_state_regs.u_core.copy_due[k]) begin
          copy_count[k]++;
          copy_time[k] = $realtime;
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_copy_watch
    always @(posedge dut.u_state_regs.u_core.copy_pending[k]) begin
      copy_pending_rise[k] = $realtime;
    end
  end

  always @(posedge dut.u_state_regs.u_core.acknowledge_q) begin
    acknowledge_rise = $realtime;
  end

  always @(posedge dut.u_state_regs.u_core.core_reset_q) begin
    core_reset_rise = $realtime;
  end

  always @(negedge dut.u_state_regs.u_core.core_reset_q) begin
    core_reset_fall = $realtime;
  end

  // APB transfers
  // Each task is entered in the time step of a rising pclk edge and returns in that of its completion edge, so
  // two calls in a row are back to back.
  int read_count = 0;
  int read_capture [0:MAX_READS-1];
  int read_complete [0:MAX_READS-1];
  logic [31:0] read_data [0:MAX_READS-1];

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] result, output bit error, output int capture_edge, output int complete_edge);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    capture_edge = pclk_edges;
    penable <= 1'b1;
    @(posedge pclk);
    while (!pready) begin
      @(posedge pclk);
    end
    complete_edge = pclk_edges;
    result = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           output int complete_edge);
    logic [31:0] unused;
    int capture_edge;
    apb(1'b1, address, data, unused, error, capture_edge, complete_edge);
  endtask

  task automatic status_read(output logic [31:0] value);
    bit error;
    int capture_edge;
    int complete_edge;
    apb(1'b0, STATUS, 32'd0, value, error, capture_edge, complete_edge);
    read_capture[read_count] = capture_edge;
    read_complete[read_count] = complete_edge;
    read_data[read_count] = value;
    read_count++;
  endtask

  bit train_stop = 1'b0;

  task automatic read_train();
    logic [31:0] value;
    @(posedge pclk);
    while (!train_stop) begin
      status_read(value);
    end
  endtask

  // Context values
  logic [31:0] values [5];
  logic [110:0] expected_state [8];

  task automatic write_context(input int number, output int refused);
    bit error;
    int complete_edge;
    logic [6:0] depth;
    logic [23:0] bounds_min;
    logic [23:0] bounds_max;
    logic [31:0] front;
    logic [31:0] back;
    depth = 7'(random32());
    bounds_min = 24'(random32());
    bounds_max = 24'(random32());
    front = random32();
    back = random32();
    refused = 0;
    apb_write(12'(32 * number + 0), {25'd0, depth}, error, complete_edge);
    refused += error;
    apb_write(12'(32 * number + 4), {8'd0, bounds_min}, error, complete_edge);
    refused += error;
    apb_write(12'(32 * number + 8), {8'd0, bounds_max}, error, complete_edge);
    refused += error;
    apb_write(12'(32 * number + 12), front, error, complete_edge);
    refused += error;
    apb_write(12'(32 * number + 16), back, error, complete_edge);
    refused += error;
    if (refused == 0) begin
      expected_state[number] = {back[31:16], back[11:0], front[31:16], front[11:0], bounds_max, bounds_min, depth};
    end
  endtask

  function automatic bit state_matches(int number);
    return dut.context_state[111 * number +: 111] === expected_state[number];
  endfunction

  // Phase between the clocks
  // The phase is the time from the last rising clk edge to a rising pclk edge. The task returns at a rising pclk
  // edge of the new phase.
  task automatic set_phase(real phase);
    real shift;
    @(posedge pclk);
    shift = phase - phase_now;
    while (shift < 0.0) begin
      shift += TCLK;
    end
    while (shift >= TCLK) begin
      shift -= TCLK;
    end
    pclk_shift = shift;
    shift_pending = 1'b1;
    @(posedge pclk);
  endtask

  function automatic real grid_phase(int index, int count);
    return (real'(index) + 0.1 + 0.8 * random_unit()) * TCLK / real'(count);
  endfunction

  // Core-side stimulus
  task automatic wait_core_ready();
    @(posedge clk);
    while (!(alloc_ready && exp_ready && tile_in_ready)) begin
      @(posedge clk);
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(100.0);
    rst_n = 1'b0;
    #(20.0 * TCLK);
    rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic allocate_one();
    @(posedge clk);
    alloc_valid <= 1'b1;
    alloc_tile <= 2'd0;
    alloc_quad <= 8'd0;
    @(posedge clk);
    while (!alloc_ready) begin
      @(posedge clk);
    end
    alloc_valid <= 1'b0;
  endtask

  // Drops an export to entry 100 of an empty buffer and returns the edge that takes it.
  task automatic dropped_export(output real taken);
    exp_valid <= 1'b1;
    exp_data <= '0;
    exp_data[174:168] <= 7'd100;
    @(posedge clk);
    while (!exp_ready) begin
      @(posedge clk);
    end
    taken = $realtime;
    exp_valid <= 1'b0;
  endtask

  // Drops a resolve of slot 0, which is empty after a core reset.
  task automatic dropped_tile_command(output real taken);
    tile_in_valid <= 1'b1;
    tile_in_data <= 128'd3;
    @(posedge clk);
    while (!tile_in_ready) begin
      @(posedge clk);
    end
    taken = $realtime;
    tile_in_valid <= 1'b0;
  endtask

  task automatic wait_handshake_idle();
    @(posedge pclk);
    while (rec[pclk_edges][R_REQ] || rec[pclk_edges][R_ACK] || dut.u_state_regs.u_apb.mark_pending != 8'd0) begin
      @(posedge pclk);
    end
  endtask

  function automatic int first_edge(int from, int to, int bit_index, bit value);
    for (int e = from; e <= to; e++) begin
      if (rec[e][bit_index] == value) begin
        return e;
      end
    end
    return -1;
  endfunction

  // Item 1: MARK_PENDING and COPY_PENDING together, with a quad holding the copy back
  task automatic item1(int cases, bit write_probe);
    int max_overlap = 0;
    int min_overlap = 1000;
    int histogram [0:4];
    int gap_cases = 0;
    int read_gap_cases = 0;
    int cp_late = 0;
    int lead_histogram [-2:2];
    int max_reads_both = 0;
    int refused_all = 0;
    for (int k = 0; k < 5; k++) begin
      histogram[k] = 0;
      lead_histogram[k - 2] = 0;
    end
    for (int c = 0; c < cases; c++) begin
      int n;
      int refused;
      bit error;
      int w;
      int capture_edge;
      int complete_edge;
      int first_cp;
      int first_ack;
      int mp_fall;
      int overlap;
      int gaps;
      int reads_both;
      int read_gaps;
      int probes_refused;
      int first_read;
      logic [31:0] value;
      real phase;
      n = c % 8;
      ctx = n;
      core_reset();
      wait_handshake_idle();
      write_context(n, refused);
      allocate_one();
      phase = grid_phase(c % 45, 45);
      set_phase(phase);
      apb_write(COMMIT, 32'(n), error, w);
      if ((c / 45) % 2 == 1) begin
        @(posedge pclk);
      end
      first_read = read_count;
      probes_refused = 0;
      for (int r = 0; r < 12; r++) begin
        if (write_probe) begin
          apb_write(12'(32 * n), 32'd0, error, complete_edge);
          probes_refused += error;
        end else begin
          status_read(value);
        end
      end
      repeat (4) @(posedge pclk);
      first_cp = first_edge(w + 1, w + 30, R_CP, 1'b1);
      first_ack = first_edge(w + 1, w + 30, R_ACK, 1'b1);
      mp_fall = first_edge(w + 1, w + 30, R_MP, 1'b0);
      overlap = 0;
      gaps = 0;
      for (int e = w + 1; e <= w + 28; e++) begin
        overlap += rec[e][R_MP] && rec[e][R_CP];
        gaps += !rec[e][R_LOCK];
      end
      reads_both = 0;
      read_gaps = 0;
      for (int r = first_read; r < read_count; r++) begin
        reads_both += read_data[r][n] && read_data[r][8 + n];
        read_gaps += !read_data[r][n] && !read_data[r][8 + n];
      end
      if (overlap > max_overlap) max_overlap = overlap;
      if (overlap < min_overlap) min_overlap = overlap;
      if (overlap <= 4) histogram[overlap]++;
      if (gaps != 0) gap_cases++;
      if (read_gaps != 0) read_gap_cases++;
      if (first_cp > first_ack) cp_late++;
      if (first_ack - first_cp >= -2 && first_ack - first_cp <= 2) lead_histogram[first_ack - first_cp]++;
      if (reads_both > max_reads_both) max_reads_both = reads_both;
      if (write_probe && probes_refused == 12) refused_all++;
      $display("ITEM1 case=%0d ctx=%0d phase=%.1f commit_edge=%0d cp_at=+%0d ack_at=+%0d mp_fall=+%0d overlap=%0d gap_edges=%0d reads_both=%0d read_gaps=%0d probes_refused=%0d copy_to_ack_clk=%.2f example_read=%08h",
               c, n, pclk_phase[w], w, first_cp - w, first_ack - w, mp_fall - w, overlap, gaps, reads_both,
               read_gaps, probes_refused, (acknowledge_rise - copy_pending_rise[n]) / TCLK,
               write_probe ? 32'd0 : read_data[first_read + 1]);
    end
    $display("ITEM1 SUMMARY write_probe=%0d cases=%0d overlap_edges min=%0d max=%0d hist0..4=%0d,%0d,%0d,%0d,%0d gap_cases=%0d read_gap_cases=%0d cp_later_than_ack=%0d ack_minus_cp_edges(-2..2)=%0d,%0d,%0d,%0d,%0d max_reads_both=%0d all_probes_refused=%0d",
             write_probe, cases, min_overlap, max_overlap, histogram[0], histogram[1], histogram[2], histogram[3],
             histogram[4], gap_cases, read_gap_cases, cp_late, lead_histogram[-2], lead_histogram[-1],
             lead_histogram[0], lead_histogram[1], lead_histogram[2], max_reads_both, refused_all);
  endtask

  // Item 2: COMMIT, then presetn of minimum length at an offset from the COMMIT's completion edge
  task automatic item2(int phases, bit with_quad);
    real offsets [23] = '{-19.0, -15.0, -12.5, -10.5, -9.5, -7.0, -5.0, -2.5, -0.5, 0.5, 2.5, 5.0, 7.5, 9.5,
                         10.5, 12.5, 15.0, 19.5, 20.5, 25.0, 30.0, 40.0, 60.0};
    for (int p = 0; p < phases; p++) begin
      for (int o = 0; o < 23; o++) begin
        int n;
        int refused;
        int refused_after;
        bit error;
        bit commit_error;
        bit recommit_error;
        int w;
        int start_edge;
        int first_complete;
        int waits;
        int marks_before;
        int copies_before;
        int marks_first;
        int copies_first;
        int polls;
        bit copied_again;
        logic [31:0] first_status;
        logic [31:0] value;
        real commit_done;
        real fall;
        real rise;
        real offset;
        n = (p * 23 + o) % 8;
        ctx = n;
        offset = offsets[o] * 1000.0 + 123.0 * random_unit();
        core_reset();
        wait_handshake_idle();
        write_context(n, refused);
        if (with_quad) begin
          allocate_one();
        end
        set_phase(grid_phase(p, phases));
        marks_before = mark_count[n];
        copies_before = copy_count[n];
        start_edge = pclk_edges;
        commit_done = pclk_time[start_edge] + 2.0 * TPCLK;
        fork
          begin
            apb_write(COMMIT, 32'(n), commit_error, w);
          end
          begin
            #(commit_done + offset - $realtime);
            fall = $realtime;
            presetn = 1'b0;
          end
        join
        if ($realtime < fall) begin
          #(fall - $realtime);
        end
        #(80000.0 - ($realtime - fall));
        rise = $realtime;
        presetn = 1'b1;

        // First transfer, offered in the first pclk cycle after the reset
        psel <= 1'b1;
        penable <= 1'b0;
        pwrite <= 1'b0;
        paddr <= STATUS;
        pwdata <= 32'd0;
        @(posedge pclk);
        penable <= 1'b1;
        waits = 0;
        @(posedge pclk);
        while (!pready) begin
          waits++;
          @(posedge pclk);
        end
        first_status = prdata;
        psel <= 1'b0;
        penable <= 1'b0;
        marks_first = mark_count[n] - marks_before;
        copies_first = copy_count[n] - copies_before;

        // Commit again
        write_context(n, refused_after);
        apb_write(COMMIT, 32'(n), recommit_error, w);
        polls = 0;
        value = 32'hFFFF_FFFF;
        while (value[n] && polls < 40) begin
          status_read(value);
          polls++;
        end
        repeat (4) @(posedge pclk);
        copied_again = copy_count[n] - copies_before > copies_first && state_matches(n);
        $display("ITEM2 quad=%0d phase=%.1f ctx=%0d nominal_offset=%.1f offset=%.3fns commit_pslverr=%0d marks=%0d copies=%0d copy_after_mark_clk=%.2f first_read=%08h waits=%0d ctx_writes_refused=%0d recommit_pslverr=%0d mp_polls=%0d recommit_marked_copied=%0d state_ok=%0d",
                 with_quad, pclk_phase[start_edge + 1], n, offsets[o], offset / 1000.0, commit_error, marks_first, copies_first,
                 marks_first != 0 && copies_first != 0 ? (copy_time[n] - mark_time[n]) / TCLK : -1.0,
                 first_status, waits, refused_after, recommit_error, polls, copied_again, state_matches(n));
      end
    end
  endtask

  // Item 3: lag from a core event to the first read that shows it
  task automatic item3(int cases);
    real max_lag [4];
    real min_lag [4];
    real max_read_lag [4];
    string names [4] = '{"EXPORT_ERROR", "TILE_ERROR", "CORE_RESET_rise", "CORE_RESET_fall"};
    for (int k = 0; k < 4; k++) begin
      max_lag[k] = -1.0e9;
      min_lag[k] = 1.0e9;
      max_read_lag[k] = -1.0e9;
    end
    for (int c = 0; c < cases; c++) begin
      real event_time [4];
      int bit_index [4];
      bit value_after [4];
      int first_read;
      int base_edge;
      real fall;
      real rise;
      core_reset();
      repeat (3) @(posedge pclk);
      set_phase(grid_phase(c % 37, 37));
      base_edge = pclk_edges;
      first_read = read_count;
      train_stop = 1'b0;
      fork
        read_train();
        begin
          repeat (2 + random32() % 3) @(posedge pclk);
          repeat (random32() % 9) @(posedge clk);
          @(posedge clk);
          dropped_export(event_time[0]);
          repeat (40) @(posedge clk);
          repeat (random32() % 9) @(posedge clk);
          @(posedge clk);
          dropped_tile_command(event_time[1]);
          repeat (40) @(posedge clk);
          @(posedge pclk);
          #(TPCLK * random_unit());
          fall = $realtime;
          rst_n = 1'b0;
          #(16.0 * TCLK + TCLK * 4.0 * random_unit());
          rise = $realtime;
          rst_n = 1'b1;
          repeat (5) @(posedge clk);
          event_time[3] = $realtime;
          repeat (60) @(posedge clk);
          train_stop = 1'b1;
        end
      join
      event_time[2] = fall;
      bit_index[0] = R_EXPERR;
      bit_index[1] = R_TILEERR;
      bit_index[2] = R_CRST;
      bit_index[3] = R_CRST;
      value_after[0] = 1'b1;
      value_after[1] = 1'b1;
      value_after[2] = 1'b1;
      value_after[3] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        int e;
        real lag;
        real read_lag;
        e = base_edge;
        while (e < pclk_edges && (pclk_time[e] < event_time[k] || rec[e][bit_index[k]] != value_after[k])) begin
          e++;
        end
        lag = pclk_time[e] - event_time[k];
        read_lag = -1.0;
        for (int r = first_read; r < read_count; r++) begin
          if (pclk_time[read_capture[r]] > event_time[k]
              && read_data[r][16 + (bit_index[k] == R_EXPERR ? 0 : bit_index[k] == R_TILEERR ? 1 : 2)] == value_after[k]) begin
            read_lag = pclk_time[read_complete[r]] - event_time[k];
            break;
          end
        end
        if (lag > max_lag[k]) max_lag[k] = lag;
        if (lag < min_lag[k]) min_lag[k] = lag;
        if (read_lag > max_read_lag[k]) max_read_lag[k] = read_lag;
        $display("ITEM3 case=%0d event=%s phase=%.1f capture_lag_ns=%.3f train_read_complete_lag_ns=%.3f",
                 c, names[k], pclk_phase[base_edge], lag / 1000.0, read_lag / 1000.0);
      end
      $display("ITEM3 case=%0d core_reset_q rise_after_pin_clk=%.2f fall_after_pin_rise_clk=%.2f", c,
               (core_reset_rise - fall) / TCLK, (core_reset_fall - rise) / TCLK);
    end
    for (int k = 0; k < 4; k++) begin
      $display("ITEM3 SUMMARY cases=%0d event=%s capture_lag_ns min=%.3f max=%.3f completion_lag_max_ns=%.3f train_read_lag_max_ns=%.3f",
               cases, names[k], min_lag[k] / 1000.0, max_lag[k] / 1000.0, (max_lag[k] + TPCLK) / 1000.0,
               max_read_lag[k] / 1000.0);
    end
  endtask

  // Item 4: pclk cycles from the COMMIT's completion edge to the first read that shows MARK_PENDING[n] 0
  task automatic item4(int cases, int mode);
    int max_count = 0;
    int min_count = 1000;
    int max_internal = 0;
    int min_internal = 1000;
    int worst_gap = -1;
    int worst_internal_gap = -1;
    for (int c = 0; c < cases; c++) begin
      int n;
      int m;
      int refused;
      int gap;
      int w;
      int w0;
      int count;
      int internal;
      int mp_fall;
      int polls;
      bit error;
      logic [31:0] value;
      n = c % 8;
      m = (n + 1 + (c / 8) % 7) % 8;
      ctx = n;
      other = m;
      gap = (c / 2) % 12;
      core_reset();
      wait_handshake_idle();
      if (mode == 2) begin
        allocate_one();
      end
      set_phase(grid_phase(c % 41, 41));
      if (mode != 0) begin
        apb_write(COMMIT, 32'(m), error, w0);
        repeat (gap) @(posedge pclk);
      end
      apb_write(COMMIT, 32'(n), error, w);
      if (c % 2 == 1) begin
        @(posedge pclk);
      end
      polls = 0;
      value = 32'hFFFF_FFFF;
      while (value[n] && polls < 40) begin
        status_read(value);
        polls++;
      end
      count = read_complete[read_count - 1] - w;
      mp_fall = first_edge(w + 1, w + 60, R_MP, 1'b0);
      internal = mp_fall + 1 - w;
      if (count > max_count) begin
        max_count = count;
        worst_gap = gap;
      end
      if (count < min_count) min_count = count;
      if (internal > max_internal) begin
        max_internal = internal;
        worst_internal_gap = gap;
      end
      if (internal < min_internal) min_internal = internal;
      $display("ITEM4 mode=%0d case=%0d ctx=%0d other=%0d gap=%0d phase=%.1f parity=%0d commit_error=%0d read_count=%0d earliest_read_count=%0d",
               mode, c, n, m, mode == 0 ? -1 : gap, pclk_phase[w], c % 2, error, count, internal);
      wait_handshake_idle();
    end
    $display("ITEM4 SUMMARY mode=%0d cases=%0d read_count min=%0d max=%0d (worst gap %0d) earliest_read_count min=%0d max=%0d (worst gap %0d)",
             mode, cases, min_count, max_count, worst_gap, min_internal, max_internal, worst_internal_gap);
  endtask

  // Item 5: rst_n of minimum length under back-to-back STATUS reads
  task automatic item5(int resets);
    real fall [$];
    int fall_edge [$];
    real high_clk_min = 1.0e9;
    real high_clk_max = 0.0;
    int shown_histogram [0:4];
    int missed = 0;
    int missed_first120 = 0;
    int first_read;
    for (int k = 0; k < 5; k++) shown_histogram[k] = 0;
    core_reset();
    first_read = read_count;
    train_stop = 1'b0;
    fork
      read_train();
      begin
        for (int r = 0; r < resets; r++) begin
          real high;
          repeat (12 + random32() % 8) @(posedge pclk);
          #(TPCLK * random_unit());
          fall.push_back($realtime);
          fall_edge.push_back(pclk_edges);
          rst_n = 1'b0;
          #(16.0 * TCLK);
          rst_n = 1'b1;
          repeat (8) @(posedge clk);
          high = (core_reset_fall - core_reset_rise) / TCLK;
          if (high < high_clk_min) high_clk_min = high;
          if (high > high_clk_max) high_clk_max = high;
          if (r % 10 == 9) begin
            set_phase(TCLK * random_unit());
          end
        end
        repeat (12) @(posedge pclk);
        train_stop = 1'b1;
      end
    join
    for (int r = 0; r < resets; r++) begin
      int shown_edges;
      int shown_reads;
      shown_edges = 0;
      for (int e = fall_edge[r]; e <= fall_edge[r] + 8; e++) begin
        shown_edges += rec[e][R_CRST];
      end
      shown_reads = 0;
      for (int q = first_read; q < read_count; q++) begin
        if (read_capture[q] >= fall_edge[r] && read_capture[q] <= fall_edge[r] + 8) begin
          shown_reads += read_data[q][18];
        end
      end
      if (shown_edges <= 4) shown_histogram[shown_edges]++;
      if (shown_reads == 0) begin
        missed++;
        if (r < 120) missed_first120++;
      end
      $display("ITEM5 reset=%0d fall=%.1f shown_pclk_edges=%0d reads_showing=%0d", r, fall[r], shown_edges,
               shown_reads);
    end
    $display("ITEM5 SUMMARY resets=%0d core_reset_q_high_clk min=%.2f max=%.2f shown_pclk_edges hist0..4=%0d,%0d,%0d,%0d,%0d missed_by_reads=%0d missed_in_first_120=%0d",
             resets, high_clk_min, high_clk_max, shown_histogram[0], shown_histogram[1], shown_histogram[2],
             shown_histogram[3], shown_histogram[4], missed, missed_first120);
  endtask

  // Run
  int item;
  int cases;
  int seed;

  initial begin
    int refused;
    if (!$value$plusargs("item=%d", item)) item = 1;
    if (!$value$plusargs("cases=%d", cases)) cases = 90;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random_state = random_state ^ (64'(seed) * 64'h2545F4914F6CDD1D);
    void'(random32());
    rst_n = 1'b0;
    presetn = 1'b0;
    alloc_valid = 1'b0;
    alloc_tile = '0;
    alloc_quad = '0;
    exp_valid = 1'b0;
    exp_data = '0;
    tile_in_valid = 1'b0;
    tile_in_data = '0;
    tile_out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    repeat (20) @(posedge pclk);
    #(1234.5);
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (6) @(posedge pclk);
    for (int n = 0; n < 8; n++) begin
      write_context(n, refused);
    end
    wait_core_ready();
    case (item)
      1: item1(cases, 1'b0);
      11: item1(cases, 1'b1);
      2: item2(cases, 1'b0);
      12: item2(cases, 1'b1);
      3: item3(cases);
      4: item4(cases, 0);
      14: item4(cases, 1);
      24: item4(cases, 2);
      5: item5(cases);
      default: $display("unknown item %0d", item);
    endcase
    $display("DONE item=%0d seed=%0d coincident_edges=%0d sim_time_ns=%.1f", item, seed, coincident, $realtime / 1000.0);
    $finish;
  end

endmodule
