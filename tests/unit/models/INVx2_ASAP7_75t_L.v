// Behavioural model of the inverter cell, for unit tests only.
module INVx2_ASAP7_75t_L (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
