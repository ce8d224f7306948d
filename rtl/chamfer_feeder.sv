// Row feeder of the first lane

module chamfer_feeder (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        backward,
  input  logic        load,
  input  logic        blank,
  input  logic        capture,
  input  logic [63:0] capture_data,
  output logic [14:0] previous_row
);

  logic        step_clk;
  logic        capture_clk;
  logic [63:0] next_word;
  logic [9:0]  stored [4];
  logic [8:0]  magnitude [4];
  logic [14:0] decoded [4];
  logic [59:0] current;

  // Gate the shift by step and the word capture by arrival
  clock_gate u_step_gate (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture | reset),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    next_word <= capture_data;
  end

  // Decode magnitudes, stored with an inside flag forward and signed backward
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      stored[p] = next_word[16*p+6 +: 10];
      if (!backward)
        magnitude[p] = stored[p][8:0];
      else if (stored[p][9])
        magnitude[p] = 9'(10'd0 - stored[p]);
      else
        magnitude[p] = stored[p][8:0];
      decoded[p] = {magnitude[p], next_word[16*p +: 6]};
    end
  end

  // Present one pixel a step in processing order, or the absent row
  always_ff @(posedge step_clk) begin
    if (load) begin
      if (blank)
        current <= {4{9'd511, 6'd0}};
      else if (backward)
        current <= {decoded[0], decoded[1], decoded[2], decoded[3]};
      else
        current <= {decoded[3], decoded[2], decoded[1], decoded[0]};
    end else begin
      current <= {15'd0, current[59:15]};
    end
  end

  assign previous_row = current[14:0];

endmodule
