// Four-stage FP32 fused multiply-add with flush to zero and a tag carried alongside.
module orxeq_fma #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk_div4,
  input  logic                 rst_div4,
  input  logic [31:0]          a,
  input  logic [31:0]          b,
  input  logic [31:0]          c,
  input  logic [TAG_WIDTH-1:0] tag_in,
  output logic [31:0]          result,     // round(a*b + c), four cycles after the operands
  output logic [TAG_WIDTH-1:0] tag_out
);

  // STAGE 1: UNPACK AND MULTIPLY
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic [23:0] a_mant;
  logic [23:0] b_mant;
  logic [23:0] c_mant;
  logic [8:0]  exp_sum;
  logic [10:0] exp_gap;

  assign a_zero = (a[30:23] == 8'd0);
  assign b_zero = (b[30:23] == 8'd0);
  assign c_zero = (c[30:23] == 8'd0);
  assign a_mant = a_zero ? 24'd0 : {1'b1, a[22:0]};
  assign b_mant = b_zero ? 24'd0 : {1'b1, b[22:0]};
  assign c_mant = c_zero ? 24'd0 : {1'b1, c[22:0]};
  assign exp_sum = {1'b0, a[30:23]} + {1'b0, b[30:23]};

  // Position of the addend LSB above the product LSB, in product bits
  assign exp_gap = {3'd0, c[30:23]} + 11'd150 - {2'd0, exp_sum};

  logic [47:0] s1_product;
  logic [23:0] s1_c_mant;
  logic [10:0] s1_exp_gap;
  logic [8:0]  s1_exp_sum;
  logic [7:0]  s1_c_exp;
  logic        s1_product_zero;
  logic        s1_c_zero;
  logic        s1_product_sign;
  logic        s1_c_sign;

  always_ff @(posedge clk_div4) begin
    s1_product <= a_mant * b_mant;
    s1_c_mant <= c_mant;
    s1_exp_gap <= exp_gap;
    s1_exp_sum <= exp_sum;
    s1_c_exp <= c[30:23];
    s1_product_zero <= a_zero | b_zero;
    s1_c_zero <= c_zero;
    s1_product_sign <= a[31] ^ b[31];
    s1_c_sign <= c[31];
  end

  // STAGE 2: ALIGN AND ADD
  // The window holds the product in bits 49:2. An addend far above it is pinned with its LSB
  // at bit 52, which leaves the product below a quarter ulp and rounds the same way as the
  // true position. Addend bits below bit 0 are jammed into bit 0 as a sticky bit.
  logic         pinned;
  logic [6:0]   align_shift;
  logic [103:0] c_aligned;
  logic [77:0]  c_window;
  logic [77:0]  p_window;
  logic         subtract;
  logic [78:0]  raw_sum;
  logic         negative;
  logic [76:0]  magnitude;
  logic         sum_sign;
  logic [9:0]   exp_base;
  logic signed [10:0] gap_signed;

  assign gap_signed = s1_exp_gap;
  assign pinned = !s1_c_zero && (s1_product_zero || gap_signed > 11'sd50);

  always_comb begin
    if (pinned) begin
      align_shift = 7'd2;
    end else if (gap_signed < -11'sd28) begin
      align_shift = 7'd80;
    end else begin
      align_shift = 7'(11'sd52 - gap_signed);
    end
  end

  assign c_aligned = {s1_c_mant, 80'd0} >> align_shift;
  assign c_window = {c_aligned[103:27], c_aligned[26] | (|c_aligned[25:0])};
  assign p_window = {28'd0, s1_product, 2'd0};
  assign subtract = (s1_product_sign ^ s1_c_sign) && !s1_c_zero && !s1_product_zero;
  assign raw_sum = {1'b0, c_window} + (subtract ? ~{1'b0, p_window} : {1'b0, p_window}) + 79'(subtract);
  assign negative = raw_sum[78];
  assign magnitude = 77'(negative ? (~raw_sum[77:0] + 78'd1) : raw_sum[77:0]);
  assign sum_sign = (negative || s1_c_zero) ? s1_product_sign : s1_c_sign;
  assign exp_base = pinned ? ({2'd0, s1_c_exp} + 10'd100) : {1'b0, s1_exp_sum};

  logic [76:0] s2_magnitude;
  logic        s2_sign;
  logic [9:0]  s2_exp_base;

  always_ff @(posedge clk_div4) begin
    s2_magnitude <= magnitude;
    s2_sign <= sum_sign;
    s2_exp_base <= exp_base;
  end

  // STAGE 3: NORMALIZE
  logic [6:0]  lead_zeros;
  logic [75:0] normalized;
  logic        sum_zero;
  logic signed [11:0] exp_norm;

  always_comb begin
    lead_zeros = 7'd76;
    for (int bit_index = 0; bit_index <= 76; bit_index++) begin
      if (s2_magnitude[bit_index]) begin
        lead_zeros = 7'(76 - bit_index);
      end
    end
  end

  assign sum_zero = (s2_magnitude == 77'd0);
  // The leading one lands in bit 76 and is dropped
  assign normalized = 76'(s2_magnitude << lead_zeros);
  assign exp_norm = $signed({2'd0, s2_exp_base}) - 12'sd99 - $signed({5'd0, lead_zeros});

  logic [22:0] s3_fraction;
  logic        s3_round;
  logic        s3_sticky;
  logic signed [11:0] s3_exp;
  logic        s3_sign;
  logic        s3_zero;

  always_ff @(posedge clk_div4) begin
    s3_fraction <= normalized[75:53];
    s3_round <= normalized[52];
    s3_sticky <= |normalized[51:0];
    s3_exp <= exp_norm;
    s3_sign <= s2_sign;
    s3_zero <= sum_zero;
  end

  // STAGE 4: ROUND AND PACK
  logic        increment;
  logic [23:0] rounded;
  logic signed [11:0] exp_final;
  logic [31:0] packed_result;

  // A carry out of the fraction makes the mantissa 2.0, which packs as fraction 0
  assign increment = s3_round && (s3_sticky || s3_fraction[0]);
  assign rounded = {1'b0, s3_fraction} + 24'(increment);
  assign exp_final = s3_exp + 12'(rounded[23]);

  always_comb begin
    if (s3_zero || exp_final < 12'sd1) begin
      packed_result = 32'd0;
    end else if (exp_final > 12'sd254) begin
      packed_result = {s3_sign, 8'hfe, 23'h7fffff};
    end else begin
      packed_result = {s3_sign, exp_final[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk_div4) begin
    result <= packed_result;
  end

  // TAG PIPELINE
  logic [TAG_WIDTH-1:0] tag_stage [0:3];

  always_ff @(posedge clk_div4) begin
    if (rst_div4) begin
      for (int stage = 0; stage < 4; stage++) begin
        tag_stage[stage] <= '0;
      end
    end else begin
      tag_stage[0] <= tag_in;
      for (int stage = 1; stage < 4; stage++) begin
        tag_stage[stage] <= tag_stage[stage - 1];
      end
    end
  end

  assign tag_out = tag_stage[3];

endmodule
