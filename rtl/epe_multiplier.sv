// Weight and distance product in carry-save form

module epe_multiplier (
  input  logic [4:0]        digit_one,
  input  logic [3:0]        digit_two,
  input  logic [3:0]        digit_negative,
  input  logic signed [9:0] distance,
  output logic [18:0]       sum,
  output logic [18:0]       carry
);

  logic [10:0]      distance_wide;
  logic [4:0][10:0] magnitude;
  logic [4:0][10:0] partial;
  logic [4:0][18:0] row;
  logic [18:0]      sum1;
  logic [18:0]      carry1;
  logic [18:0]      sum2;
  logic [18:0]      carry2;

  assign distance_wide = 11'(distance);

  // select each radix-4 digit's multiple of the distance
  for (genvar k = 0; k < 4; k++) begin : g_partial
    assign magnitude[k] = ({11{digit_one[k]}} & distance_wide) | ({11{digit_two[k]}} & {distance_wide[9:0], 1'b0});
    assign partial[k] = magnitude[k] ^ {11{digit_negative[k]}};
  end

  // The top digit of a weight up to 256 is 0 or 1.
  assign magnitude[4] = {11{digit_one[4]}} & distance_wide;
  assign partial[4] = magnitude[4];

  // place the rows, each with the previous digit's negation bit below it
  assign row[0] = 19'($signed(partial[0]));
  for (genvar k = 1; k < 5; k++) begin : g_row
    assign row[k] = 19'(19'($signed(partial[k])) << (2 * k)) | 19'(19'(digit_negative[k - 1]) << (2 * k - 2));
  end

  // reduce five rows to two
  assign sum1 = row[0] ^ row[1] ^ row[2];
  assign carry1 = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
  assign sum2 = sum1 ^ carry1 ^ row[3];
  assign carry2 = ((sum1 & carry1) | (sum1 & row[3]) | (carry1 & row[3])) << 1;
  assign sum = sum2 ^ carry2 ^ row[4];
  assign carry = ((sum2 & carry2) | (sum2 & row[4]) | (carry2 & row[4])) << 1;

endmodule
