// Core side of the state registers: commit marks, the active context copies and the sticky error bits
//
// When a commit request arrives through the synchronizer, each context in the commit set is marked with the number
// of entries then in the reorder buffer, and COPY_PENDING is set one cycle before the acknowledge rises. The count
// falls with every retire, and when it reaches zero the active copy is loaded from the APB copy while the head is
// held for that cycle, so the next quad already sees the new state.
module zls_state_core (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // Commit handshake
  input  logic             commit_request,
  input  logic [7:0]       commit_set,
  output logic             commit_acknowledge,
  input  logic [8*111-1:0] apb_context,

  // Reorder buffer
  input  logic [7:0]       entries_next,
  input  logic             retire_valid,
  output logic             retire_hold,

  // Errors
  input  logic             export_error,
  input  logic             tile_error,

  // Active state and status
  output logic [8*111-1:0] context_state,
  output logic [10:0]      core_status
);

  logic       request_synced;
  logic       marked;
  logic       acknowledge_q;
  logic       mark;
  logic [7:0] copy_pending;
  logic [7:0] copy_due;
  logic       export_error_q;
  logic       tile_error_q;
  logic       core_reset_q;

  // Commit handshake
  zls_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk     (clk),
    .data_in (commit_request),
    .data_out(request_synced)
  );

  assign mark = request_synced && !marked && !acknowledge_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      marked <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      marked <= mark;
      acknowledge_q <= request_synced && (marked || acknowledge_q);
    end
  end

  assign commit_acknowledge = acknowledge_q;

  // Marks and copies
  for (genvar number = 0; number < 8; number++) begin : g_context
    logic [7:0] count;
    logic       count_zero;
    logic       state_clock;
    logic [110:0] state;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy_pending[number] <= 1'b0;
        count <= '0;
        count_zero <= 1'b1;
      end else if (mark && commit_set[number]) begin
        copy_pending[number] <= 1'b1;
        count <= entries_next;
        count_zero <= entries_next == '0;
      end else if (copy_due[number]) begin
        copy_pending[number] <= 1'b0;
      end else if (copy_pending[number] && retire_valid) begin
        count <= count - 1'b1;
        count_zero <= count == 8'd1;
      end
    end

    assign copy_due[number] = copy_pending[number] && count_zero;

    // The clock also runs in reset, which clears the active copy.
    zls_clock_gate u_state_gate (
      .clk      (clk),
      .enable   (copy_due[number] || !reset_n),
      .scan_en  (scan_en),
      .gated_clk(state_clock)
    );

    always_ff @(posedge state_clock) begin
      if (!reset_n) begin
        state <= '0;
      end else begin
        state <= apb_context[111*number +: 111];
      end
    end

    assign context_state[111*number +: 111] = state;
  end

  assign retire_hold = copy_due != '0;

  // Sticky errors and reset status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      export_error_q <= 1'b0;
      tile_error_q <= 1'b0;
    end else begin
      export_error_q <= export_error_q || export_error;
      tile_error_q <= tile_error_q || tile_error;
    end
  end

  always_ff @(posedge clk) begin
    core_reset_q <= !reset_n;
  end

  assign core_status = {core_reset_q, tile_error_q, export_error_q, copy_pending};

endmodule
