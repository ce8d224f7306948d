// Sobel gradient of four pixels

module sobel_gradient (
  input  logic        clk,
  input  logic        shift_differences,
  input  logic        shift_sums,
  input  logic [31:0] top,
  input  logic [31:0] middle,
  input  logic [31:0] bottom,
  output logic [31:0] magnitude,
  output logic [7:0]  direction
);

  logic [8:0]         outer_sum [4];
  logic signed [8:0]  column_difference [4];
  logic [7:0]         centre [4];
  logic signed [8:0]  previous_difference [2];
  logic signed [8:0]  difference_window [6];

  logic [9:0]         column_sum [4];
  logic signed [9:0]  difference_pair [4];
  logic signed [8:0]  difference_centre [4];
  logic [9:0]         previous_sum [2];
  logic [9:0]         sum_window [6];

  logic signed [10:0] gradient_y [4];
  logic signed [10:0] gradient_y_negated [4];
  logic [9:0]         absolute_x [4];
  logic [9:0]         absolute_y [4];
  logic               negative_x [4];
  logic               negative_y [4];

  logic [10:0]        absolute_sum [4];
  logic signed [13:0] flat_test [4];
  logic signed [13:0] steep_test [4];

  // add and subtract the outer rows of each column
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      outer_sum[i]         <= {1'b0, top[8*i +: 8]} + {1'b0, bottom[8*i +: 8]};
      column_difference[i] <= $signed({1'b0, bottom[8*i +: 8]}) - $signed({1'b0, top[8*i +: 8]});
      centre[i]            <= middle[8*i +: 8];
    end
  end

  // keep the two right differences for the next block
  always_ff @(posedge clk) begin
    if (shift_differences) begin
      previous_difference[0] <= column_difference[2];
      previous_difference[1] <= column_difference[3];
    end
  end

  always_comb begin
    difference_window[0] = previous_difference[0];
    difference_window[1] = previous_difference[1];
    for (int i = 0; i < 4; i++)
      difference_window[i + 2] = column_difference[i];
  end

  // form the column sums and the outer pairs of differences
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      column_sum[i]        <= {1'b0, outer_sum[i]} + {1'b0, centre[i], 1'b0};
      difference_pair[i]   <= 10'(difference_window[i]) + 10'(difference_window[i + 2]);
      difference_centre[i] <= difference_window[i + 1];
    end
  end

  // keep the two right sums for the next block
  always_ff @(posedge clk) begin
    if (shift_sums) begin
      previous_sum[0] <= column_sum[2];
      previous_sum[1] <= column_sum[3];
    end
  end

  always_comb begin
    sum_window[0] = previous_sum[0];
    sum_window[1] = previous_sum[1];
    for (int i = 0; i < 4; i++)
      sum_window[i + 2] = column_sum[i];
  end

  // take both gradients of columns 4b-1 to 4b+2 with their signs
  // Both signs of each sum are formed in parallel and the absolute value is picked after.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      gradient_y[j]         = 11'(difference_pair[j]) + (11'(difference_centre[j]) <<< 1);
      gradient_y_negated[j] = -11'(difference_pair[j]) - (11'(difference_centre[j]) <<< 1);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      negative_x[j] <= sum_window[j + 2] < sum_window[j];
      absolute_x[j] <= (sum_window[j + 2] < sum_window[j]) ? sum_window[j] - sum_window[j + 2]
                                                           : sum_window[j + 2] - sum_window[j];
      negative_y[j] <= gradient_y[j][10];
      absolute_y[j] <= gradient_y[j][10] ? gradient_y_negated[j][9:0] : gradient_y[j][9:0];
    end
  end

  // quantize magnitude and direction
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      absolute_sum[j] = {1'b0, absolute_x[j]} + {1'b0, absolute_y[j]};
      flat_test[j]    = $signed({2'b00, absolute_y[j], 2'b00}) + $signed({4'b0000, absolute_y[j]})
                      - $signed({3'b000, absolute_x[j], 1'b0});
      steep_test[j]   = $signed({2'b00, absolute_x[j], 2'b00}) + $signed({4'b0000, absolute_x[j]})
                      - $signed({3'b000, absolute_y[j], 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      magnitude[8*j +: 8] <= absolute_sum[j][10:3];
      if (flat_test[j] < 0)
        direction[2*j +: 2] <= 2'd0;
      else if (steep_test[j] < 0)
        direction[2*j +: 2] <= 2'd2;
      else if (negative_x[j] == negative_y[j])
        direction[2*j +: 2] <= 2'd1;
      else
        direction[2*j +: 2] <= 2'd3;
    end
  end

endmodule
