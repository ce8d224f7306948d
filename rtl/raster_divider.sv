// Serial edge-slope divider

module raster_divider (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic [6:0] dividend,
  input  logic [4:0] divisor,
  output logic       done,
  output logic [6:0] quotient,
  output logic [4:0] remainder
);

  logic [2:0] count;
  logic [4:0] held_divisor;
  logic [7:0] shift;
  logic [5:0] first_partial;
  logic       first_fits;
  logic [4:0] first_remainder;
  logic [5:0] second_partial;
  logic       second_fits;
  logic [4:0] second_remainder;

  // two restoring steps a cycle
  assign first_partial   = {remainder, shift[7]};
  assign first_fits      = (first_partial >= {1'b0, held_divisor});
  assign first_remainder = first_fits ? 5'(first_partial - {1'b0, held_divisor}) : first_partial[4:0];
  assign second_partial  = {first_remainder, shift[6]};
  assign second_fits     = (second_partial >= {1'b0, held_divisor});
  assign second_remainder = second_fits ? 5'(second_partial - {1'b0, held_divisor}) : second_partial[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (start) begin
      count <= 3'd4;
    end else if (count != 3'd0) begin
      count <= count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      held_divisor <= divisor;
      remainder    <= '0;
      shift        <= {1'b0, dividend};
    end else if (count != 3'd0) begin
      remainder <= second_remainder;
      shift     <= {shift[5:0], first_fits, second_fits};
    end
  end

  assign done     = (count == 3'd0);
  assign quotient = shift[6:0];

endmodule
