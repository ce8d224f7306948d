// Bilinear interpolation and scaling

module epe_interpolator (
  input  logic            clk,
  input  logic [3:0][9:0] distance,
  input  logic [3:0][4:0] digit_one,
  input  logic [3:0][3:0] digit_two,
  input  logic [3:0][3:0] digit_negative,
  output logic [11:0]     epe
);

  // Adding 48 rounds, and 96 x 2,048 keeps the sum positive so that the
  // floor division needs no sign handling. Bit 11 of the quotient is
  // inverted at the end to take the 2,048 off again.
  localparam logic [19:0] OFFSET = 20'd196656;
  localparam logic [14:0] THIRD = 15'd21846;

  logic [3:0][18:0] product_sum;
  logic [3:0][18:0] product_carry;
  logic [3:0][18:0] product_sum_q;
  logic [3:0][18:0] product_carry_q;
  logic [13:0]      scaled_q;

  // the divisions drop the low bits of both results
  // verilator lint_off UNUSEDSIGNAL
  logic [18:0]      sum;
  logic [28:0]      quotient;
  // verilator lint_on UNUSEDSIGNAL

  // multiply each weight by its distance
  for (genvar i = 0; i < 4; i++) begin : g_multiplier
    epe_multiplier u_multiplier (
      .digit_one      (digit_one[i]),
      .digit_two      (digit_two[i]),
      .digit_negative (digit_negative[i]),
      .distance       ($signed(distance[i])),
      .sum            (product_sum[i]),
      .carry          (product_carry[i])
    );
  end

  always_ff @(posedge clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // add the products and divide by 32
  // The carry-save rows are exact modulo 2^19, and the offset sum is
  // positive and below 2^19, so the rows are added at 19 bits.
  assign sum = OFFSET[18:0] + product_sum_q[0] + product_carry_q[0] + product_sum_q[1] + product_carry_q[1]
    + product_sum_q[2] + product_carry_q[2] + product_sum_q[3] + product_carry_q[3];

  always_ff @(posedge clk) begin
    scaled_q <= sum[18:5];
  end

  // divide by 3, exact for every sum in range
  assign quotient = scaled_q * THIRD;

  always_ff @(posedge clk) begin
    epe <= {~quotient[27], quotient[26:16]};
  end

endmodule
