// Edge-pixel count tables

module edge_count_table (
  input  logic            clk,
  input  logic            reset,
  input  logic            clear,
  input  logic            clear_slot,
  input  logic            count_valid,
  input  logic            count_slot,
  input  logic [7:0]      pixel_valid,
  input  logic [7:0][5:0] pixel_label,
  input  logic            read_slot,
  input  logic [5:0]      read_label,
  output logic [11:0]     read_value
);

  logic [11:0]     count [2][64];
  logic            staged_valid;
  logic            staged_slot;
  logic [7:0]      staged_pixel;
  logic [7:0][5:0] staged_label;

  // stage the word's pixels
  always_ff @(posedge clk) begin
    if (reset) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= count_valid & (pixel_valid != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      staged_slot  <= count_slot;
      staged_pixel <= pixel_valid;
      staged_label <= pixel_label;
    end
  end

  // add each label's pixels, saturating at 4095
  for (genvar feature = 0; feature < 64; feature++) begin : g_label
    logic [3:0]  increment;
    logic [12:0] sum;
    logic [11:0] total;

    always_comb begin
      increment = '0;
      for (int pixel = 0; pixel < 8; pixel++)
        increment = increment + {3'b0, staged_pixel[pixel] & (staged_label[pixel] == feature[5:0])};
      sum   = {1'b0, count[staged_slot][feature]} + {9'b0, increment};
      total = sum[12] ? 12'hfff : sum[11:0];
    end

    for (genvar slot = 0; slot < 2; slot++) begin : g_slot
      always_ff @(posedge clk) begin
        if (reset || (clear && (clear_slot == slot[0])))
          count[slot][feature] <= '0;
        else if (staged_valid && (staged_slot == slot[0]))
          count[slot][feature] <= total;
      end
    end
  end

  // read port
  always_ff @(posedge clk) begin
    read_value <= count[read_slot][read_label];
  end

endmodule
