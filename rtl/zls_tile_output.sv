// Output stage of the tile port: completion beats and resolve data onto tile_out
//
// The output register is backed by one skid register, so the resolve lane's ready can be a register and data
// still flows at one beat per cycle. Only the chain of the partition being resolved gets a ready. Beats taken with
// the last or completion flag are reported one cycle later to the sequencer.
module zls_tile_output (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // Tile memory engine
  output logic         tile_out_valid,
  input  logic         tile_out_ready,
  output logic [127:0] tile_out_data,

  // Sequencer
  input  logic         completion_insert,
  input  logic [2:0]   completion_command,
  input  logic [1:0]   completion_slot,
  input  logic         resolve_chain,
  output logic         output_empty,
  output logic         last_taken,
  output logic         completion_taken,

  // Resolve lanes of the west and east chains
  input  logic         west_valid,
  output logic         west_ready,
  input  logic [127:0] west_data,
  input  logic         west_last,
  input  logic         east_valid,
  output logic         east_ready,
  input  logic [127:0] east_data,
  input  logic         east_last
);

  logic         west_ready_q;
  logic         east_ready_q;
  logic         lane_take;
  logic [127:0] lane_data;
  logic         lane_last;
  logic         out_valid;
  logic         out_last;
  logic         out_completion;
  logic [127:0] out_data;
  logic         out_free;
  logic         out_load;
  logic         out_clock;
  logic [127:0] out_data_next;
  logic         skid_valid;
  logic         skid_valid_next;
  logic         skid_last;
  logic [127:0] skid_data;
  logic         skid_load;
  logic         skid_clock;
  logic         last_taken_q;
  logic         completion_taken_q;

  // Lane select
  assign lane_take = resolve_chain ? east_valid && east_ready_q : west_valid && west_ready_q;
  assign lane_data = resolve_chain ? east_data : west_data;
  assign lane_last = resolve_chain ? east_last : west_last;

  // Output and skid registers
  assign out_free = !out_valid || tile_out_ready;
  assign out_load = out_free && (skid_valid || lane_take || completion_insert);
  assign skid_load = !out_free && lane_take;
  assign skid_valid_next = !out_free && (skid_valid || lane_take);

  always_comb begin
    out_data_next = {122'd0, completion_slot, 1'b0, completion_command};
    if (skid_valid) begin
      out_data_next = skid_data;
    end else if (lane_take) begin
      out_data_next = lane_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      out_completion <= 1'b0;
      skid_valid <= 1'b0;
      skid_last <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || lane_take || completion_insert;
        out_last <= skid_valid ? skid_last : lane_take && lane_last;
        out_completion <= !skid_valid && !lane_take && completion_insert;
      end
      if (skid_load) begin
        skid_last <= lane_last;
      end
      skid_valid <= skid_valid_next;
    end
  end

  zls_clock_gate u_out_gate (
    .clk      (clk),
    .enable   (out_load),
    .scan_en  (scan_en),
    .gated_clk(out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= out_data_next;
  end

  zls_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (skid_load),
    .scan_en  (scan_en),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data <= lane_data;
  end

  assign tile_out_valid = out_valid;
  assign tile_out_data = out_data;
  assign output_empty = !out_valid && !skid_valid;

  // Lane ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      west_ready_q <= 1'b0;
      east_ready_q <= 1'b0;
    end else begin
      west_ready_q <= !skid_valid_next && !resolve_chain;
      east_ready_q <= !skid_valid_next && resolve_chain;
    end
  end

  assign west_ready = west_ready_q;
  assign east_ready = east_ready_q;

  // Beats taken
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_taken_q <= 1'b0;
      completion_taken_q <= 1'b0;
    end else begin
      last_taken_q <= out_valid && tile_out_ready && out_last;
      completion_taken_q <= out_valid && tile_out_ready && out_completion;
    end
  end

  assign last_taken = last_taken_q;
  assign completion_taken = completion_taken_q;

endmodule
