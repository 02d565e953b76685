// One complex multiply-accumulate lane of the inverse FIR.
module orxeq_fir_lane #(
  parameter int FIRST_TAP = 0,
  parameter int PHASES    = 16,
  parameter int ACC_BITS  = 36
) (
  input  logic                     clk_fast,
  input  logic [PHASES-1:0]        phase,       // one-hot, bit p selects tap FIRST_TAP + p
  input  logic [31:0][27:0]        taps,        // Q in 27:14, I in 13:0
  input  logic [31:0][31:0]        window,      // entry k holds y[n-k]
  input  logic                     clear,       // first product of an output is at the accumulator
  output logic [1:0][ACC_BITS-1:0] sum_save,    // real part in entry 0
  output logic [1:0][ACC_BITS-1:0] sum_carry
);

  localparam int PROD_BITS = 31;

  // The Booth rows carry their sign as an inverted top bit, so every product
  // leaves the tree 2^17 * 5461 above its value. The accumulator starts each
  // output PHASES such offsets below zero to cancel them.
  localparam longint PRODUCT_OFFSET = 715784192;
  localparam logic [ACC_BITS-1:0] ACC_START = ACC_BITS'(-(PHASES * PRODUCT_OFFSET));

  function automatic logic [20:0] booth_encode(input logic [13:0] multiplier);
    logic [14:0] bits;
    logic [6:0]  one;
    logic [6:0]  two;
    logic [6:0]  negative;
    bits = {multiplier, 1'b0};
    for (int digit = 0; digit < 7; digit++) begin
      one[digit]      = bits[2*digit+1] ^ bits[2*digit];
      two[digit]      = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit])
                      | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      negative[digit] = bits[2*digit+2];
    end
    return {negative, two, one};
  endfunction

  // Row value is the returned vector less 2^16, plus the negate bit
  function automatic logic [16:0] booth_row(input logic one,
                                            input logic two,
                                            input logic negative,
                                            input logic [15:0] multiplicand);
    logic [16:0] magnitude;
    logic [16:0] product;
    magnitude = ({17{one}} & {multiplicand[15], multiplicand})
              | ({17{two}} & {multiplicand, 1'b0});
    product   = magnitude ^ {17{negative}};
    return {~product[16], product[15:0]};
  endfunction

  function automatic logic [PROD_BITS-1:0] csa_sum(input logic [PROD_BITS-1:0] a,
                                                   input logic [PROD_BITS-1:0] b,
                                                   input logic [PROD_BITS-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [PROD_BITS-1:0] csa_carry(input logic [PROD_BITS-1:0] a,
                                                     input logic [PROD_BITS-1:0] b,
                                                     input logic [PROD_BITS-1:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // SELECT AND ENCODE
  logic [PHASES-1:0][27:0] tap_slot;
  logic [PHASES-1:0][31:0] sample_slot;
  logic [27:0]            tap;
  logic [31:0]            sample;

  for (genvar slot = 0; slot < PHASES; slot++) begin : g_slot
    if (FIRST_TAP + slot < 32) begin : g_used
      assign tap_slot[slot]    = taps[FIRST_TAP+slot];
      assign sample_slot[slot] = window[FIRST_TAP+slot];
    end else begin : g_unused
      assign tap_slot[slot]    = '0;
      assign sample_slot[slot] = '0;
    end
  end

  // An AND-OR select maps to fewer cells than a mux tree
  always_comb begin
    tap    = '0;
    sample = '0;
    for (int slot = 0; slot < PHASES; slot++) begin
      tap    = tap | ({28{phase[slot]}} & tap_slot[slot]);
      sample = sample | ({32{phase[slot]}} & sample_slot[slot]);
    end
  end

  logic [20:0] digits_i;
  logic [20:0] digits_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  always_ff @(posedge clk_fast) begin
    digits_i <= booth_encode(tap[13:0]);
    digits_q <= booth_encode(tap[27:14]);
    sample_i <= sample[15:0];
    sample_q <= sample[31:16];
  end

  // PARTIAL PRODUCTS
  logic [6:0] one_i;
  logic [6:0] two_i;
  logic [6:0] negative_i;
  logic [6:0] one_q;
  logic [6:0] two_q;
  logic [6:0] negative_q;

  assign {negative_i, two_i, one_i} = digits_i;
  assign {negative_q, two_q, one_q} = digits_q;

  // Real part is hI*yI - hQ*yQ, so the hQ digits are negated there
  logic [PROD_BITS-1:0] rows [2][15];

  always_comb begin
    for (int digit = 0; digit < 7; digit++) begin
      rows[0][2*digit]   = PROD_BITS'(booth_row(one_i[digit], two_i[digit], negative_i[digit], sample_i)) << (2 * digit);
      rows[0][2*digit+1] = PROD_BITS'(booth_row(one_q[digit], two_q[digit], ~negative_q[digit], sample_q)) << (2 * digit);
      rows[1][2*digit]   = PROD_BITS'(booth_row(one_i[digit], two_i[digit], negative_i[digit], sample_q)) << (2 * digit);
      rows[1][2*digit+1] = PROD_BITS'(booth_row(one_q[digit], two_q[digit], negative_q[digit], sample_i)) << (2 * digit);
    end

    // Negate bits of each digit go into the free low bits of the next row
    for (int digit = 1; digit < 7; digit++) begin
      rows[0][2*digit][2*digit-2]   = negative_i[digit-1];
      rows[0][2*digit+1][2*digit-2] = ~negative_q[digit-1];
      rows[1][2*digit][2*digit-2]   = negative_i[digit-1];
      rows[1][2*digit+1][2*digit-2] = negative_q[digit-1];
    end

    rows[0][14] = PROD_BITS'({negative_i[6] & ~negative_q[6], negative_i[6] ^ ~negative_q[6]}) << 12;
    rows[1][14] = PROD_BITS'({negative_i[6] & negative_q[6], negative_i[6] ^ negative_q[6]}) << 12;
  end

  // TREE STAGE 1
  logic [PROD_BITS-1:0] level1 [2][10];
  logic [PROD_BITS-1:0] level2 [2][7];
  logic [PROD_BITS-1:0] level3 [2][5];
  logic [PROD_BITS-1:0] level4 [2][4];
  logic [PROD_BITS-1:0] partial [2][4];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      for (int group = 0; group < 5; group++) begin
        level1[part][2*group]   = csa_sum(rows[part][3*group], rows[part][3*group+1], rows[part][3*group+2]);
        level1[part][2*group+1] = csa_carry(rows[part][3*group], rows[part][3*group+1], rows[part][3*group+2]);
      end

      for (int group = 0; group < 3; group++) begin
        level2[part][2*group]   = csa_sum(level1[part][3*group], level1[part][3*group+1], level1[part][3*group+2]);
        level2[part][2*group+1] = csa_carry(level1[part][3*group], level1[part][3*group+1], level1[part][3*group+2]);
      end
      level2[part][6] = level1[part][9];

      for (int group = 0; group < 2; group++) begin
        level3[part][2*group]   = csa_sum(level2[part][3*group], level2[part][3*group+1], level2[part][3*group+2]);
        level3[part][2*group+1] = csa_carry(level2[part][3*group], level2[part][3*group+1], level2[part][3*group+2]);
      end
      level3[part][4] = level2[part][6];

      level4[part][0] = csa_sum(level3[part][0], level3[part][1], level3[part][2]);
      level4[part][1] = csa_carry(level3[part][0], level3[part][1], level3[part][2]);
      level4[part][2] = level3[part][3];
      level4[part][3] = level3[part][4];
    end
  end

  always_ff @(posedge clk_fast) begin
    partial <= level4;
  end

  // TREE STAGE 2
  logic [PROD_BITS-1:0] level5 [2][3];
  logic [PROD_BITS-1:0] product_save [2];
  logic [PROD_BITS-1:0] product_carry [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      level5[part][0] = csa_sum(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][1] = csa_carry(partial[part][0], partial[part][1], partial[part][2]);
      level5[part][2] = partial[part][3];
    end
  end

  always_ff @(posedge clk_fast) begin
    for (int part = 0; part < 2; part++) begin
      product_save[part]  <= csa_sum(level5[part][0], level5[part][1], level5[part][2]);
      product_carry[part] <= csa_carry(level5[part][0], level5[part][1], level5[part][2]);
    end
  end

  // ACCUMULATOR
  // The loop closes through two carry-save levels only. The carry-propagate
  // add of the sum happens after the lanes are merged.
  logic [ACC_BITS-1:0] base_save [2];
  logic [ACC_BITS-1:0] base_carry [2];
  logic [ACC_BITS-1:0] product_wide [2][2];
  logic [ACC_BITS-1:0] middle_save [2];
  logic [ACC_BITS-1:0] middle_carry [2];
  logic [ACC_BITS-1:0] next_save [2];
  logic [ACC_BITS-1:0] next_carry [2];

  always_comb begin
    for (int part = 0; part < 2; part++) begin
      base_save[part]       = clear ? ACC_START : sum_save[part];
      base_carry[part]      = clear ? '0 : sum_carry[part];
      product_wide[part][0] = ACC_BITS'(product_save[part]);
      product_wide[part][1] = ACC_BITS'(product_carry[part]);

      middle_save[part]  = product_wide[part][0] ^ product_wide[part][1] ^ base_save[part];
      middle_carry[part] = ((product_wide[part][0] & product_wide[part][1])
                         | (product_wide[part][0] & base_save[part])
                         | (product_wide[part][1] & base_save[part])) << 1;

      next_save[part]  = middle_save[part] ^ middle_carry[part] ^ base_carry[part];
      next_carry[part] = ((middle_save[part] & middle_carry[part])
                       | (middle_save[part] & base_carry[part])
                       | (middle_carry[part] & base_carry[part])) << 1;
    end
  end

  always_ff @(posedge clk_fast) begin
    for (int part = 0; part < 2; part++) begin
      sum_save[part]  <= next_save[part];
      sum_carry[part] <= next_carry[part];
    end
  end

endmodule
