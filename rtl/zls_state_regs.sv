// State registers: the APB side on pclk and the core side on clk, joined by the commit handshake
module zls_state_regs (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             pclk,
  input  logic             apb_reset_n,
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

  // Reorder buffer
  input  logic [7:0]       entries_next,
  input  logic             retire_valid,
  output logic             retire_hold,

  // Errors
  input  logic             export_error,
  input  logic             tile_error,

  // Active state
  output logic [8*111-1:0] context_state
);

  logic             commit_request;
  logic [7:0]       commit_set;
  logic             commit_acknowledge;
  logic [8*111-1:0] apb_context;
  logic [10:0]      core_status;

  zls_state_apb u_apb (
    .pclk              (pclk),
    .reset_n           (apb_reset_n),
    .scan_en           (scan_en),
    .paddr             (paddr),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .pwdata            (pwdata),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .commit_request    (commit_request),
    .commit_set        (commit_set),
    .commit_acknowledge(commit_acknowledge),
    .apb_context       (apb_context),
    .core_status       (core_status)
  );

  zls_state_core u_core (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .commit_request    (commit_request),
    .commit_set        (commit_set),
    .commit_acknowledge(commit_acknowledge),
    .apb_context       (apb_context),
    .entries_next      (entries_next),
    .retire_valid      (retire_valid),
    .retire_hold       (retire_hold),
    .export_error      (export_error),
    .tile_error        (tile_error),
    .context_state     (context_state),
    .core_status       (core_status)
  );

endmodule
