// Testbench copy of the reference model's pixel function and formats
package zls_tb_pkg;

  // Vector record fields of tests/cases/pixel_cases.hex
  localparam int CASE_BITS = 640;
  localparam int CASES = 2048;

  function automatic logic [31:0] case_field(logic [CASE_BITS-1:0] record, int index);
    return record[32*index +: 32];
  endfunction

  // FP32 to 24-bit unorm
  function automatic logic [23:0] fp32_to_unorm24(logic [31:0] bits);
    logic [7:0] exponent;
    logic [23:0] significand;
    exponent = bits[30:23];
    significand = {1'b1, bits[22:0]};
    if (exponent == 8'hFF) begin
      return (bits[22:0] == 0 && !bits[31]) ? 24'hFFFFFF : 24'h0;
    end
    if (bits[31] || exponent == 0) begin
      return 24'h0;
    end
    if (exponent >= 8'd127) begin
      return 24'hFFFFFF;
    end
    if (126 - int'(exponent) >= 24) begin
      return 24'h0;
    end
    return significand >> (126 - int'(exponent));
  endfunction

  function automatic bit compare(logic [2:0] function_code, logic [23:0] a, logic [23:0] b);
    case (function_code)
      3'd0: return 1'b0;
      3'd1: return a < b;
      3'd2: return a == b;
      3'd3: return a <= b;
      3'd4: return a > b;
      3'd5: return a != b;
      3'd6: return a >= b;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_op(logic [2:0] op, logic [7:0] stencil, logic [7:0] ref_value);
    case (op)
      3'd0: return stencil;
      3'd1: return 8'd0;
      3'd2: return ref_value;
      3'd3: return (stencil == 8'hFF) ? 8'hFF : stencil + 8'd1;
      3'd4: return (stencil == 8'h00) ? 8'h00 : stencil - 8'd1;
      3'd5: return ~stencil;
      3'd6: return stencil + 8'd1;
      default: return stencil - 8'd1;
    endcase
  endfunction

  // One pixel, with the stencil register of the quad's face
  function automatic logic [31:0] pixel_update(logic [31:0] depth_reg, logic [31:0] bounds_min, logic [31:0] bounds_max,
                                               logic [31:0] stencil_reg, logic [31:0] stored, logic [31:0] depth_bits,
                                               logic [7:0] ref_value);
    logic [23:0] depth;
    logic [7:0] stencil;
    logic [23:0] u;
    logic [7:0] compare_mask;
    logic [7:0] write_mask;
    logic [2:0] op;
    logic [7:0] new_stencil;
    logic [23:0] new_depth;
    bit stencil_pass;
    bit depth_pass;

    depth = stored[31:8];
    stencil = stored[7:0];
    u = fp32_to_unorm24(depth_bits);
    compare_mask = stencil_reg[23:16];
    write_mask = stencil_reg[31:24];

    if (depth_reg[5] && (depth < bounds_min[23:0] || depth > bounds_max[23:0])) begin
      return stored;
    end

    stencil_pass = depth_reg[6] ? compare(stencil_reg[2:0], {16'd0, ref_value & compare_mask},
                                          {16'd0, stencil & compare_mask}) : 1'b1;
    depth_pass = depth_reg[3] ? compare(depth_reg[2:0], u, depth) : 1'b1;

    if (!stencil_pass) begin
      op = stencil_reg[5:3];
    end else if (!depth_pass) begin
      op = stencil_reg[8:6];
    end else begin
      op = stencil_reg[11:9];
    end
    new_stencil = stencil;
    if (depth_reg[6]) begin
      new_stencil = (stencil & ~write_mask) | (stencil_op(op, stencil, ref_value) & write_mask);
    end

    new_depth = depth;
    if (stencil_pass && depth_pass && depth_reg[3] && depth_reg[4]) begin
      new_depth = u;
    end
    return {new_depth, new_stencil};
  endfunction

  // Whole quad: new words and the written mask in bits [131:128]
  function automatic logic [131:0] quad_update(logic [31:0] depth_reg, logic [31:0] bounds_min, logic [31:0] bounds_max,
                                               logic [31:0] stencil_reg, logic [3:0] coverage, logic [127:0] stored,
                                               logic [127:0] depths, logic [31:0] refs);
    logic [127:0] words;
    logic [3:0] mask;
    words = stored;
    mask = 4'd0;
    for (int pixel = 0; pixel < 4; pixel++) begin
      if (coverage[pixel]) begin
        words[32*pixel +: 32] = pixel_update(depth_reg, bounds_min, bounds_max, stencil_reg, stored[32*pixel +: 32],
                                             depths[32*pixel +: 32], refs[8*pixel +: 8]);
        mask[pixel] = words[32*pixel +: 32] != stored[32*pixel +: 32];
      end
    end
    return {mask, words};
  endfunction

  // Check of this copy against the model's vectors; returns the number of mismatches
  function automatic int check_cases(ref logic [CASE_BITS-1:0] cases[CASES]);
    int errors;
    logic [131:0] result;
    errors = 0;
    for (int number = 0; number < CASES; number++) begin
      result = quad_update(case_field(cases[number], 0), case_field(cases[number], 1), case_field(cases[number], 2),
                           case_field(cases[number], 3), case_field(cases[number], 4) & 32'hF,
                           cases[number][5*32 +: 128], cases[number][9*32 +: 128], case_field(cases[number], 13));
      if (result != {case_field(cases[number], 18) & 32'hF, cases[number][14*32 +: 128]}) begin
        if (errors < 5) begin
          $display("ERROR testbench model differs from the reference model on case %0d: %h", number, result);
        end
        errors++;
      end
    end
    return errors;
  endfunction

  // Formats
  function automatic logic [1:0] partition_of(logic [7:0] quad);
    return {quad[4], quad[0]};
  endfunction

  function automatic logic [5:0] partition_address(logic [7:0] quad);
    return {quad[7:5], quad[3:1]};
  endfunction

  function automatic logic [7:0] quad_of(logic [1:0] part, logic [5:0] address);
    return {address[5:3], part[1], address[2:0], part[0]};
  endfunction

endpackage
