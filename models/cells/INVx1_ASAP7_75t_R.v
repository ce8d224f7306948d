// Behavioural model of the INVx1 cell, for unit simulations

module INVx1_ASAP7_75t_R (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule
