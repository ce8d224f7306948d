// Trapezoid edge column stepper

module raster_edge_step (
  input  logic       clk,
  input  logic       load,
  input  logic       step,
  input  logic [6:0] load_column,
  input  logic [4:0] load_remainder,
  input  logic [4:0] height,
  input  logic [6:0] quotient_step,
  input  logic [4:0] remainder_step,
  input  logic       decreasing,
  output logic [6:0] column
);

  logic [4:0] remainder;
  logic [5:0] remainder_sum;
  logic       carry;
  logic [4:0] remainder_next;
  logic [6:0] increment;

  // advance two rows of the edge
  assign remainder_sum  = {1'b0, remainder} + {1'b0, remainder_step};
  assign carry          = (remainder_sum >= {1'b0, height});
  assign remainder_next = carry ? 5'(remainder_sum - {1'b0, height}) : remainder_sum[4:0];
  assign increment      = quotient_step + {6'b0, carry};

  always_ff @(posedge clk) begin
    if (load) begin
      column    <= load_column;
      remainder <= load_remainder;
    end else if (step) begin
      column    <= decreasing ? column - increment : column + increment;
      remainder <= remainder_next;
    end
  end

endmodule
