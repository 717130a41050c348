// FP32 depth to 24-bit unorm, truncating, with clamp
module zls_part_convert (
  input  logic [31:0] value,
  output logic [23:0] unorm
);

  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        not_a_number;
  logic        saturate;
  logic        in_range;
  logic [4:0]  distance;
  logic [23:0] shifted;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign mantissa = value[22:0];

  // Classes
  assign not_a_number = (exponent == 8'hFF) && (mantissa != '0);
  assign saturate = !sign && (exponent >= 8'd127) && !not_a_number;
  assign in_range = !sign && (exponent >= 8'd103) && (exponent <= 8'd126);

  // z * 2^24 is the significand shifted right by 126 - exponent, which is 0 to 23 in range, so the low five
  // bits of the difference are enough.
  assign distance = 5'd30 - exponent[4:0];
  assign shifted = {1'b1, mantissa} >> distance;

  always_comb begin
    unorm = '0;
    if (in_range) begin
      unorm = shifted;
    end
    if (saturate) begin
      unorm = '1;
    end
  end

endmodule
