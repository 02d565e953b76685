// Exact conversion of a 16-bit magnitude times a power of two to FP32.
module orxeq_solver_lagconv (
  input  logic              negative,
  input  logic [15:0]       magnitude,
  input  logic signed [5:0] shift,      // value is magnitude * 2^shift
  output logic [31:0]       value
);

  logic [3:0]  lead;
  logic [14:0] fraction;
  logic [7:0]  exponent;

  always_comb begin
    lead = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (magnitude[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  assign fraction = 15'(magnitude << (4'd15 - lead));
  assign exponent = 8'd127 + {4'd0, lead} + 8'(shift);

  assign value = (magnitude == 16'd0) ? 32'd0 : {negative, exponent, fraction, 8'd0};

endmodule
