// Signed 16 x 16 multiplier in two pipeline stages.
module orxeq_spectral_mult (
  input  logic        clk,
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] p   // a * b, two cycles after the operands
);

  logic signed [23:0] upper;   // a * b[15:8]
  logic signed [24:0] lower;   // a * b[7:0]

  always_ff @(posedge clk) begin
    upper <= $signed(a) * $signed(b[15:8]);
    lower <= $signed(a) * $signed({1'b0, b[7:0]});
  end

  always_ff @(posedge clk) begin
    p <= {upper, 8'd0} + {{7{lower[24]}}, lower};
  end

endmodule
