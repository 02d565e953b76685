// Two-sample packing of one capture stream.
module orxeq_capture_pack (
  input  logic        clk,
  input  logic        rst,
  input  logic        store,
  input  logic [9:0]  index,
  input  logic [31:0] data,
  output logic        pair_valid,
  output logic [8:0]  pair_addr,
  output logic [63:0] pair_word
);

  logic [31:0] even_sample;
  logic        formed;
  logic        formed_last;

  always_ff @(posedge clk) begin
    if (store && !index[0]) begin
      even_sample <= data;
    end
    if (store && index[0]) begin
      pair_word <= {data, even_sample};
      pair_addr <= index[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      formed      <= 1'b0;
      formed_last <= 1'b0;
    end else begin
      formed      <= store & index[0];
      formed_last <= formed;
    end
  end

  // A word stays two clk_fast cycles, so exactly one clk_div2 edge takes it
  assign pair_valid = formed | formed_last;

endmodule
