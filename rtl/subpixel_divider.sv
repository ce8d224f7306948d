// Subpixel offset divider

module subpixel_divider (
  input  logic       clk,
  input  logic [7:0] magnitude,
  input  logic [7:0] rise_behind,
  input  logic [7:0] rise_ahead,
  output logic [3:0] quotient
);

  logic [12:0] remainder_first;
  logic [8:0]  denominator_first;
  logic [13:0] difference_four;
  logic        eight_second;
  logic        four_second;
  logic [12:0] remainder_second;
  logic [11:0] six_second;
  logic [10:0] four_den_second;
  logic [9:0]  two_den_second;
  logic [1:0]  low_bits;

  // form den and 16 |n| + den
  always_ff @(posedge clk) begin
    denominator_first <= {1'b0, rise_behind} + {1'b0, rise_ahead};
    remainder_first   <= {1'b0, magnitude, 4'b0000} + {5'b00000, rise_behind} + {5'b00000, rise_ahead};
  end

  // take the steps for 16 den and 8 den
  // A quotient bit for 16 den means exactly 8, so the remainder is only corrected for 8 den.
  assign difference_four = {1'b0, remainder_first} - {2'b00, denominator_first, 3'b000};

  always_ff @(posedge clk) begin
    eight_second     <= remainder_first >= {denominator_first, 4'b0000};
    four_second      <= ~difference_four[13];
    remainder_second <= difference_four[13] ? remainder_first : difference_four[12:0];
    six_second       <= {1'b0, denominator_first, 2'b00} + {2'b00, denominator_first, 1'b0};
    four_den_second  <= {denominator_first, 2'b00};
    two_den_second   <= {denominator_first, 1'b0};
  end

  // compare the rest with 2, 4 and 6 den at once
  always_comb begin
    if (remainder_second >= {1'b0, six_second})
      low_bits = 2'd3;
    else if (remainder_second >= {2'b00, four_den_second})
      low_bits = 2'd2;
    else if (remainder_second >= {3'b000, two_den_second})
      low_bits = 2'd1;
    else
      low_bits = 2'd0;
  end

  always_ff @(posedge clk) begin
    if (eight_second)
      quotient <= 4'd8;
    else
      quotient <= {1'b0, four_second, low_bits};
  end

endmodule
