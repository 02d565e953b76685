// Rounding of one FP32 tap component to 14 bits with 12 fractional bits.
module orxeq_solver_round (
  input  logic [31:0] value,
  output logic [13:0] tap,
  output logic        saturated
);

  logic [7:0]  exponent;
  logic [23:0] mantissa;
  logic [3:0]  shift;
  logic [37:0] scaled;
  logic [14:0] magnitude;
  logic        half;
  logic        rest;
  logic        negative;

  assign exponent = value[30:23];
  assign mantissa = {1'b1, value[22:0]};
  assign negative = value[31];
  assign shift = 4'(exponent - 8'd114);

  // Bits 37:24 of scaled hold the integer part of |value| * 4096, bit 23 the half
  assign scaled = {14'd0, mantissa} << shift;
  assign half = scaled[23];
  assign rest = |scaled[22:0];

  // Ties round up, so a negative tie moves toward zero
  assign magnitude = {1'b0, scaled[37:24]} + 15'(negative ? (half && rest) : half);

  always_comb begin
    if (exponent < 8'd114) begin
      tap = 14'd0;
      saturated = 1'b0;
    end else if (exponent > 8'd128 || magnitude > (negative ? 15'd8192 : 15'd8191)) begin
      tap = negative ? 14'h2000 : 14'h1fff;
      saturated = 1'b1;
    end else begin
      tap = negative ? 14'(-magnitude) : magnitude[13:0];
      saturated = 1'b0;
    end
  end

endmodule
