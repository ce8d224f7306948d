// Suppression test of one pixel

module suppression_select (
  input  logic [7:0] center,
  input  logic [7:0] north,
  input  logic [7:0] south,
  input  logic [7:0] west,
  input  logic [7:0] east,
  input  logic [7:0] north_west,
  input  logic [7:0] north_east,
  input  logic [7:0] south_west,
  input  logic [7:0] south_east,
  input  logic [1:0] direction,
  input  logic [7:0] threshold,
  input  logic       enable,
  output logic       point,
  output logic [7:0] magnitude,
  output logic       negative,
  output logic [7:0] rise_behind,
  output logic [7:0] rise_ahead
);

  logic [7:0] behind;
  logic [7:0] ahead;
  logic [8:0] difference_behind;
  logic [8:0] difference_ahead;

  // pick the neighbours along the step
  always_comb begin
    case (direction)
      2'd0: begin
        behind = west;
        ahead  = east;
      end
      2'd1: begin
        behind = north_west;
        ahead  = south_east;
      end
      2'd2: begin
        behind = north;
        ahead  = south;
      end
      default: begin
        behind = south_west;
        ahead  = north_east;
      end
    endcase
  end

  // test the peak and form the parabola terms
  // M - a and M - b give den = 2M - a - b in the divider. Their borrows are the peak test.
  assign difference_behind = {1'b0, center} - {1'b0, behind};
  assign difference_ahead  = {1'b0, center} - {1'b0, ahead};
  assign point             = enable & (center >= threshold) & ~difference_behind[8]
                           & (difference_behind[7:0] != 8'd0) & ~difference_ahead[8];
  assign negative          = ahead < behind;
  assign magnitude         = negative ? behind - ahead : ahead - behind;
  assign rise_behind       = difference_behind[7:0];
  assign rise_ahead        = difference_ahead[7:0];

endmodule
