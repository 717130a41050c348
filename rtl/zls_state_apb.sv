// APB side of the state registers: context registers, COMMIT, STATUS and the request half of the commit handshake
//
// Out of reset every transfer has no wait state, so its response is registered at the end of the setup phase and a
// write takes effect at the end of the access phase. pready is a register that is low in reset, so a transfer whose
// setup phase fell in reset waits, has its response registered in its first access cycle out of reset and completes
// one cycle later. A commit sets MARK_PENDING, and the set of pending contexts is sent to the core with a four-phase
// request and acknowledge. The set stays unchanged from the rise of the request until the acknowledge has fallen,
// which is what lets the core side sample it.
module zls_state_apb (
  input  logic             pclk,
  input  logic             reset_n,
  input  logic             scan_en,

  // APB
  input  logic [11:0]      paddr,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  input  logic [31:0]      pwdata,
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  // Commit handshake
  output logic             commit_request,
  output logic [7:0]       commit_set,
  input  logic             commit_acknowledge,

  // Context registers and status from the core
  output logic [8*111-1:0] apb_context,
  input  logic [10:0]      core_status
);

  logic [6:0]  depth [8];
  logic [23:0] bounds_min [8];
  logic [23:0] bounds_max [8];
  logic [27:0] stencil_front [8];
  logic [27:0] stencil_back [8];
  logic        setup;
  logic        waited;
  logic        capture;
  logic        checked;
  logic        access_write;
  logic        context_address;
  logic        commit_address;
  logic        status_address;
  logic [2:0]  context_number;
  logic [2:0]  register_number;
  logic [2:0]  commit_number;
  logic [7:0]  locked;
  logic        error;
  logic [31:0] read_value;
  logic [31:0] context_value;
  logic [31:0] prdata_q;
  logic        pslverr_q;
  logic        pready_q;
  logic [7:0]  mark_pending;
  logic [7:0]  mark_set;
  logic [7:0]  mark_clear;
  logic        request_q;
  logic        request_start;
  logic [7:0]  commit_set_q;
  logic        acknowledge_synced;
  logic [10:0] core_status_synced;
  logic [7:0]  copy_pending;
  logic        export_error;
  logic        tile_error;
  logic        core_reset;

  // Status from the core
  // These synchronizers have no reset, so COPY_PENDING still locks its context through an APB reset.
  zls_sync #(
    .WIDTH(11)
  ) u_status_sync (
    .clk     (pclk),
    .data_in (core_status),
    .data_out(core_status_synced)
  );

  zls_sync #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (pclk),
    .data_in (commit_acknowledge),
    .data_out(acknowledge_synced)
  );

  assign copy_pending = core_status_synced[7:0];
  assign export_error = core_status_synced[8];
  assign tile_error = core_status_synced[9];
  assign core_reset = core_status_synced[10];

  // Address decode
  assign setup = psel && !penable;
  assign waited = psel && penable && !pready_q;
  assign capture = setup || waited;
  assign access_write = psel && penable && pwrite && checked && !pslverr_q;
  assign context_number = paddr[7:5];
  assign register_number = paddr[4:2];
  assign context_address = paddr[11:8] == 4'h0 && paddr[1:0] == 2'd0 && register_number <= 3'd4;
  assign commit_address = paddr == 12'h100;
  assign status_address = paddr == 12'h104;
  assign commit_number = pwdata[2:0];
  assign locked = mark_pending | copy_pending;

  assign error = !(context_address || commit_address || status_address)
                 || (pwrite && context_address && locked[context_number])
                 || (pwrite && commit_address && locked[commit_number]);

  // Read data
  always_comb begin
    context_value = '0;
    case (register_number)
      3'd0: context_value[6:0] = depth[context_number];
      3'd1: context_value[23:0] = bounds_min[context_number];
      3'd2: context_value[23:0] = bounds_max[context_number];
      3'd3: context_value = {stencil_front[context_number][27:12], 4'd0, stencil_front[context_number][11:0]};
      3'd4: context_value = {stencil_back[context_number][27:12], 4'd0, stencil_back[context_number][11:0]};
      default: context_value = '0;
    endcase
  end

  always_comb begin
    read_value = '0;
    if (context_address) begin
      read_value = context_value;
    end else if (status_address) begin
      read_value = {13'd0, core_reset, tile_error, export_error, copy_pending, mark_pending};
    end
  end

  // Response
  // A write takes effect only after its transfer was checked out of reset.
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      checked <= 1'b0;
      pready_q <= 1'b0;
    end else begin
      checked <= capture;
      pready_q <= 1'b1;
    end
  end

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      prdata_q <= '0;
      pslverr_q <= 1'b0;
    end else if (capture) begin
      prdata_q <= pwrite ? '0 : read_value;
      pslverr_q <= error;
    end
  end

  assign prdata = prdata_q;
  assign pslverr = pslverr_q;
  assign pready = pready_q;

  // Context registers
  // They have no reset, so an APB reset cannot change a context while the core copies it.
  for (genvar number = 0; number < 8; number++) begin : g_context
    logic [4:0]  write_register;
    logic [6:0]  depth_q;
    logic [23:0] bounds_min_q;
    logic [23:0] bounds_max_q;
    logic [27:0] stencil_front_q;
    logic [27:0] stencil_back_q;
    logic        depth_clock;
    logic        bounds_min_clock;
    logic        bounds_max_clock;
    logic        stencil_front_clock;
    logic        stencil_back_clock;

    for (genvar field = 0; field < 5; field++) begin : g_write
      assign write_register[field] = access_write && context_address && context_number == 3'(number)
                                        && register_number == 3'(field);
    end

    zls_clock_gate u_depth_gate (
      .clk      (pclk),
      .enable   (write_register[0]),
      .scan_en  (scan_en),
      .gated_clk(depth_clock)
    );

    zls_clock_gate u_bounds_min_gate (
      .clk      (pclk),
      .enable   (write_register[1]),
      .scan_en  (scan_en),
      .gated_clk(bounds_min_clock)
    );

    zls_clock_gate u_bounds_max_gate (
      .clk      (pclk),
      .enable   (write_register[2]),
      .scan_en  (scan_en),
      .gated_clk(bounds_max_clock)
    );

    zls_clock_gate u_stencil_front_gate (
      .clk      (pclk),
      .enable   (write_register[3]),
      .scan_en  (scan_en),
      .gated_clk(stencil_front_clock)
    );

    zls_clock_gate u_stencil_back_gate (
      .clk      (pclk),
      .enable   (write_register[4]),
      .scan_en  (scan_en),
      .gated_clk(stencil_back_clock)
    );

    always_ff @(posedge depth_clock) begin
      depth_q <= pwdata[6:0];
    end

    always_ff @(posedge bounds_min_clock) begin
      bounds_min_q <= pwdata[23:0];
    end

    always_ff @(posedge bounds_max_clock) begin
      bounds_max_q <= pwdata[23:0];
    end

    always_ff @(posedge stencil_front_clock) begin
      stencil_front_q <= {pwdata[31:16], pwdata[11:0]};
    end

    always_ff @(posedge stencil_back_clock) begin
      stencil_back_q <= {pwdata[31:16], pwdata[11:0]};
    end

    assign depth[number] = depth_q;
    assign bounds_min[number] = bounds_min_q;
    assign bounds_max[number] = bounds_max_q;
    assign stencil_front[number] = stencil_front_q;
    assign stencil_back[number] = stencil_back_q;
    assign apb_context[111*number +: 111] = {stencil_back_q, stencil_front_q, bounds_max_q, bounds_min_q, depth_q};
  end

  // Pending marks
  always_comb begin
    mark_set = '0;
    if (access_write && commit_address) begin
      mark_set[commit_number] = 1'b1;
    end
  end

  assign mark_clear = (request_q && acknowledge_synced) ? commit_set_q : '0;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      mark_pending <= '0;
    end else begin
      mark_pending <= (mark_pending & ~mark_clear) | mark_set;
    end
  end

  // Commit request
  // A new request waits for the acknowledge of the previous one to fall, also after an APB reset.
  assign request_start = !request_q && !acknowledge_synced && mark_pending != '0;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
    end else if (request_start) begin
      request_q <= 1'b1;
    end else if (acknowledge_synced) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (request_start) begin
      commit_set_q <= mark_pending;
    end
  end

  assign commit_request = request_q;
  assign commit_set = commit_set_q;

endmodule
