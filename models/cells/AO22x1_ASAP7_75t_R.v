// Behavioural model of the AO22x1 cell, for unit simulations

module AO22x1_ASAP7_75t_R (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
