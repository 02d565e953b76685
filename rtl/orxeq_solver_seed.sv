// Table seed of the reciprocal Newton iteration.
module orxeq_solver_seed (
  input  logic [7:0]  exponent_field,
  input  logic [6:0]  index,
  output logic [31:0] seed
);

  // SEED TABLE
  // Entry k is round(65536 / (257 + 2k)) - 128, folded into a constant at elaboration
  function automatic logic [895:0] build_table();
    logic [895:0] entries;
    int divisor;
    int scale;
    entries = '0;
    for (int entry = 0; entry < 128; entry++) begin
      divisor = 257 + 2 * entry;
      scale = (131072 + divisor) / (2 * divisor);
      entries[entry * 7 +: 7] = 7'(scale - 128);
    end
    return entries;
  endfunction

  localparam logic [895:0] SEED_TABLE = build_table();

  logic [6:0] fraction;
  logic [7:0] exponent;

  assign fraction = SEED_TABLE[index * 7 +: 7];
  assign exponent = 8'd253 - exponent_field;

  // Exponent field 253 - ef below 1 gives a zero seed
  assign seed = (exponent_field > 8'd252) ? 32'd0 : {1'b0, exponent, fraction, 16'd0};

endmodule
