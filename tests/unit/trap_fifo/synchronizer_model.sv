// Two-flop synchronizer with random resolution

`timescale 1ps / 1ps

module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // a bit that changed within this window before the edge resolves to either value
  localparam time WINDOW = 150;

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  time              changed [WIDTH];

  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
      changed[bit_index] = $time;
  end

  always @(posedge clk) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      if (($time - changed[bit_index] < WINDOW) && ($urandom_range(1) == 0))
        stage1[bit_index] <= ~d[bit_index];
      else
        stage1[bit_index] <= d[bit_index];
    end
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
