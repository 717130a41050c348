// Depth-bounds, stencil and depth test of one pixel, with its stencil and depth update
//
// The three stencil operations are evaluated beside the compares and picked at the end by the two test results,
// so the longest path is one 24-bit compare and two mux levels. A pixel is written when its word changes, which
// is decided per field from the same terms instead of comparing the new word with the old one.
module zls_part_test (
  input  logic        covered,
  input  logic [31:0] stored,
  input  logic [23:0] depth,
  input  logic [7:0]  reference,
  input  logic [2:0]  depth_function,
  input  logic        depth_test,
  input  logic        depth_write,
  input  logic        bounds_test,
  input  logic        stencil_test,
  input  logic [23:0] bounds_min,
  input  logic [23:0] bounds_max,
  input  logic [2:0]  stencil_function,
  input  logic [2:0]  fail_op,
  input  logic [2:0]  zfail_op,
  input  logic [2:0]  zpass_op,
  input  logic [7:0]  compare_mask,
  input  logic [7:0]  write_mask,
  output logic [31:0] result,
  output logic        written
);

  // Compare function codes
  function automatic logic compare(input logic [2:0] code, input logic less, input logic equal);
    logic outcome;
    case (code)
      3'd0: outcome = 1'b0;
      3'd1: outcome = less;
      3'd2: outcome = equal;
      3'd3: outcome = less || equal;
      3'd4: outcome = !less && !equal;
      3'd5: outcome = !equal;
      3'd6: outcome = !less;
      default: outcome = 1'b1;
    endcase
    return outcome;
  endfunction

  // Stencil operation codes
  function automatic logic [7:0] operate(
    input logic [2:0] code,
    input logic [7:0] value,
    input logic [7:0] replacement,
    input logic [7:0] increment,
    input logic [7:0] decrement
  );
    logic [7:0] outcome;
    case (code)
      3'd0: outcome = value;
      3'd1: outcome = 8'd0;
      3'd2: outcome = replacement;
      3'd3: outcome = (value == 8'hFF) ? value : increment;
      3'd4: outcome = (value == 8'h00) ? value : decrement;
      3'd5: outcome = ~value;
      3'd6: outcome = increment;
      default: outcome = decrement;
    endcase
    return outcome;
  endfunction

  logic [23:0] stored_depth;
  logic [7:0]  stored_stencil;
  logic        in_bounds;
  logic        stencil_less;
  logic        stencil_equal;
  logic        stencil_pass;
  logic        depth_less;
  logic        depth_equal;
  logic        depth_pass;
  logic [7:0]  increment;
  logic [7:0]  decrement;
  logic [7:0]  fail_value;
  logic [7:0]  zfail_value;
  logic [7:0]  zpass_value;
  logic [7:0]  fail_stencil;
  logic [7:0]  zfail_stencil;
  logic [7:0]  zpass_stencil;
  logic        fail_changed;
  logic        zfail_changed;
  logic        zpass_changed;
  logic [7:0]  new_stencil;
  logic        stencil_changed;
  logic        depth_update;
  logic [23:0] new_depth;
  logic        active;

  assign stored_depth = stored[31:8];
  assign stored_stencil = stored[7:0];

  // Depth bounds
  assign in_bounds = !bounds_test || ((stored_depth >= bounds_min) && (stored_depth <= bounds_max));

  // Stencil test
  assign stencil_less = (reference & compare_mask) < (stored_stencil & compare_mask);
  assign stencil_equal = (reference & compare_mask) == (stored_stencil & compare_mask);
  assign stencil_pass = !stencil_test || compare(stencil_function, stencil_less, stencil_equal);

  // Depth test
  assign depth_less = depth < stored_depth;
  assign depth_equal = depth == stored_depth;
  assign depth_pass = !depth_test || compare(depth_function, depth_less, depth_equal);

  // Stencil candidates under the write mask
  assign increment = stored_stencil + 8'd1;
  assign decrement = stored_stencil - 8'd1;
  assign fail_value = operate(fail_op, stored_stencil, reference, increment, decrement);
  assign zfail_value = operate(zfail_op, stored_stencil, reference, increment, decrement);
  assign zpass_value = operate(zpass_op, stored_stencil, reference, increment, decrement);
  assign fail_stencil = (stored_stencil & ~write_mask) | (fail_value & write_mask);
  assign zfail_stencil = (stored_stencil & ~write_mask) | (zfail_value & write_mask);
  assign zpass_stencil = (stored_stencil & ~write_mask) | (zpass_value & write_mask);
  assign fail_changed = fail_stencil != stored_stencil;
  assign zfail_changed = zfail_stencil != stored_stencil;
  assign zpass_changed = zpass_stencil != stored_stencil;

  // Stencil update
  always_comb begin
    new_stencil = zpass_stencil;
    stencil_changed = zpass_changed;
    if (!depth_pass) begin
      new_stencil = zfail_stencil;
      stencil_changed = zfail_changed;
    end
    if (!stencil_pass) begin
      new_stencil = fail_stencil;
      stencil_changed = fail_changed;
    end
    if (!stencil_test) begin
      new_stencil = stored_stencil;
      stencil_changed = 1'b0;
    end
  end

  // Depth update
  assign depth_update = stencil_pass && depth_pass && depth_test && depth_write;
  assign new_depth = depth_update ? depth : stored_depth;

  // Result
  assign active = covered && in_bounds;
  assign result = active ? {new_depth, new_stencil} : stored;
  assign written = active && ((depth_update && !depth_equal) || stencil_changed);

endmodule
