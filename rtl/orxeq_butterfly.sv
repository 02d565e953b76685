// Radix-2 butterfly and Welch products on four pipelined multipliers.
module orxeq_butterfly (
  input  logic               clk,
  input  logic [1:0]         mode,      // 0 butterfly, 1 cross, 2 power, with the operands
  input  logic               swap,      // with the operands
  input  logic [31:0]        b,         // lower input of the butterfly
  input  logic [15:0]        c,         // twiddle, real part
  input  logic [15:0]        d,         // twiddle, imaginary part
  input  logic [31:0]        ref_bin,   // X of the Welch pass
  input  logic [31:0]        obs_bin,   // Y of the Welch pass
  input  logic [31:0]        x,         // upper input, two cycles after the operands
  output logic signed [32:0] sum_re,    // four cycles after the operands
  output logic signed [32:0] sum_im,
  output logic [63:0]        y          // five cycles after the operands
);

  localparam logic [1:0] BUTTERFLY = 2'd0;
  localparam logic [1:0] POWER     = 2'd2;

  function automatic logic [15:0] sat16(input logic signed [17:0] v);
    if (v > 18'sd32767)
      sat16 = 16'h7fff;
    else if (v < -18'sd32768)
      sat16 = 16'h8000;
    else
      sat16 = v[15:0];
  endfunction

  // OPERANDS
  // The operand mux sits ahead of a register, so the multipliers start from flops.
  logic        twiddled;
  logic [15:0] a0, a1, a2, a3;
  logic [15:0] b0, b1, b2, b3;
  logic        butterfly_1;
  logic        swap_1;

  assign twiddled = (mode == BUTTERFLY);

  always_ff @(posedge clk) begin
    if (twiddled) begin
      a0 <= b[15:0];
      a1 <= b[31:16];
    end else if (mode == POWER) begin
      a0 <= obs_bin[15:0];
      a1 <= obs_bin[31:16];
    end else begin
      a0 <= ref_bin[15:0];
      a1 <= ref_bin[31:16];
    end
    a2 <= twiddled ? b[15:0] : ref_bin[31:16];
    a3 <= twiddled ? b[31:16] : ref_bin[15:0];
    b0 <= twiddled ? c : obs_bin[15:0];
    b1 <= twiddled ? d : obs_bin[31:16];
    b2 <= twiddled ? d : obs_bin[15:0];
    b3 <= twiddled ? c : obs_bin[31:16];
    butterfly_1 <= twiddled;
    swap_1 <= swap;
  end

  // MULTIPLIERS
  logic [31:0] m0, m1, m2, m3;

  orxeq_spectral_mult u_mult0 (.clk(clk), .a(a0), .b(b0), .p(m0));
  orxeq_spectral_mult u_mult1 (.clk(clk), .a(a1), .b(b1), .p(m1));
  orxeq_spectral_mult u_mult2 (.clk(clk), .a(a2), .b(b2), .p(m2));
  orxeq_spectral_mult u_mult3 (.clk(clk), .a(a3), .b(b3), .p(m3));

  logic       butterfly_2, butterfly_3;
  logic       swap_2, swap_3, swap_4;
  logic [31:0] x_3, x_4;

  always_ff @(posedge clk) begin
    butterfly_2 <= butterfly_1;
    butterfly_3 <= butterfly_2;
    swap_2 <= swap_1;
    swap_3 <= swap_2;
    swap_4 <= swap_3;
    x_3 <= x;
    x_4 <= x_3;
  end

  // PRODUCT SUMS
  // A subtraction is an inverted operand plus one, merged with the rounding constant.
  logic [32:0] invert_re, invert_im;
  logic [32:0] constant_re, constant_im;

  assign invert_re = {33{butterfly_3}};
  assign invert_im = {33{!butterfly_3}};
  assign constant_re = butterfly_3 ? 33'd16385 : 33'd0;
  assign constant_im = butterfly_3 ? 33'd16384 : 33'd1;

  always_ff @(posedge clk) begin
    sum_re <= {m0[31], m0} + ({m1[31], m1} ^ invert_re) + constant_re;
    sum_im <= {m2[31], m2} + ({m3[31], m3} ^ invert_im) + constant_im;
  end

  // BUTTERFLY OUTPUTS
  // With k = 0 the twiddle is -1, so t = -b and the two outputs trade places.
  logic signed [17:0] t_re, t_im;
  logic signed [18:0] sum_out_re, sum_out_im;
  logic signed [18:0] diff_out_re, diff_out_im;
  logic [31:0]        upper, lower;

  assign t_re = sum_re[32:15];
  assign t_im = sum_im[32:15];
  assign sum_out_re = $signed(x_4[15:0]) + t_re + 19'sd1;
  assign sum_out_im = $signed(x_4[31:16]) + t_im + 19'sd1;
  assign diff_out_re = $signed(x_4[15:0]) - t_re + 19'sd1;
  assign diff_out_im = $signed(x_4[31:16]) - t_im + 19'sd1;
  assign upper = {sat16(sum_out_im[18:1]), sat16(sum_out_re[18:1])};
  assign lower = {sat16(diff_out_im[18:1]), sat16(diff_out_re[18:1])};

  always_ff @(posedge clk) begin
    y <= swap_4 ? {upper, lower} : {lower, upper};
  end

endmodule
