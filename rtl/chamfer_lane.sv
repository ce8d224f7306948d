// Chamfer lane

module chamfer_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        backward,
  input  logic [6:0]  column,
  input  logic        capture,
  input  logic [63:0] capture_data,
  input  logic        bypass,
  input  logic [63:0] bypass_word,
  input  logic [14:0] previous_row,
  output logic [14:0] row_out,
  output logic [63:0] word_next,
  output logic [63:0] word
);

  logic        step_clk;
  logic        capture_clk;

  logic [63:0] own_next;
  logic [63:0] own_current;
  logic        own_load;
  logic        own_inside;
  logic [8:0]  own_magnitude;
  logic [8:0]  own_reduced;
  logic [5:0]  own_label;

  logic [14:0] northwest;
  logic        first;
  logic [8:0]  northwest_magnitude;
  logic [9:0]  northwest_sum;
  logic [8:0]  northwest_reduced;
  logic [9:0]  north_sum;
  logic        northwest_wins;
  logic        north_wins;
  logic        north_beats_northwest;
  logic        take_northwest;
  logic        take_north;

  logic [8:0]  partial_magnitude;
  logic [8:0]  partial_reduced;
  logic [5:0]  partial_label;
  logic        partial_inside;
  logic        partial_first;
  logic        partial_last;

  logic [8:0]  northeast_magnitude;
  logic [9:0]  northeast_sum;
  logic [8:0]  northeast_reduced;
  logic        take_northeast;

  logic [8:0]  candidate_magnitude;
  logic [8:0]  candidate_reduced;
  logic [5:0]  candidate_label;
  logic        candidate_inside;
  logic        candidate_allow;

  logic [8:0]  loop_magnitude;
  logic [5:0]  loop_label;
  logic        loop_inside;
  logic [8:0]  west_sum;
  logic        take_west;

  logic [8:0]  copy_magnitude;
  logic [5:0]  copy_label;
  logic        copy_inside;

  logic [9:0]  signed_distance;
  logic [15:0] pixel;
  logic [47:0] gather;

  // Gate the pipeline by step and the word capture by arrival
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

  // Hold the next own-row word
  always_ff @(posedge capture_clk) begin
    own_next <= capture_data;
  end

  // Shift the own row, seed bytes forward and pixels backward
  assign own_load = backward ? (column[1:0] == 2'd3) : (column[2:0] == 3'd7);

  always_ff @(posedge step_clk) begin
    if (own_load) begin
      if (bypass)
        own_current <= bypass_word;
      else
        own_current <= own_next;
    end else if (backward) begin
      own_current <= {own_current[47:0], 16'd0};
    end else begin
      own_current <= {8'd0, own_current[63:8]};
    end
  end

  // Decode the own pixel
  always_comb begin
    if (backward) begin
      own_inside    = own_current[63];
      own_magnitude = own_current[62:54];
      own_label     = own_current[53:48];
    end else begin
      own_inside    = own_current[7];
      own_magnitude = own_current[6] ? 9'd3 : 9'd511;
      own_label     = own_current[6] ? own_current[5:0] : 6'd0;
    end
  end

  assign own_reduced = (own_magnitude < 9'd6) ? 9'd0 : own_magnitude - 9'd6;

  // Delay the row before by one pixel
  always_ff @(posedge step_clk) begin
    northwest <= previous_row;
  end

  // Take the smallest of own, NW + 8 and N + 6
  assign first               = (column == 7'd0);
  assign northwest_magnitude = first ? 9'd511 : northwest[14:6];
  assign northwest_sum       = {1'b0, northwest_magnitude} + 10'd8;
  assign northwest_reduced   = northwest_magnitude + 9'd2;
  assign north_sum           = {1'b0, previous_row[14:6]} + 10'd6;

  assign northwest_wins        = northwest_sum < {1'b0, own_magnitude};
  assign north_wins            = north_sum < {1'b0, own_magnitude};
  assign north_beats_northwest = north_sum < northwest_sum;
  assign take_northwest        = northwest_wins & ~north_beats_northwest;
  assign take_north            = north_wins & north_beats_northwest;

  always_ff @(posedge step_clk) begin
    if (take_northwest) begin
      partial_magnitude <= northwest_sum[8:0];
      partial_reduced   <= northwest_reduced;
      partial_label     <= northwest[5:0];
    end else if (take_north) begin
      partial_magnitude <= north_sum[8:0];
      partial_reduced   <= previous_row[14:6];
      partial_label     <= previous_row[5:0];
    end else begin
      partial_magnitude <= own_magnitude;
      partial_reduced   <= own_reduced;
      partial_label     <= own_label;
    end
    partial_inside <= own_inside;
  end

  always_ff @(posedge step_clk) begin
    if (reset) begin
      partial_first <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_first <= first;
      partial_last  <= (column == 7'd127);
    end
  end

  // Add NE + 8, the last candidate from the row before
  assign northeast_magnitude = partial_last ? 9'd511 : previous_row[14:6];
  assign northeast_sum       = {1'b0, northeast_magnitude} + 10'd8;
  assign northeast_reduced   = northeast_magnitude + 9'd2;
  assign take_northeast      = northeast_sum < {1'b0, partial_magnitude};

  always_ff @(posedge step_clk) begin
    if (take_northeast) begin
      candidate_magnitude <= northeast_sum[8:0];
      candidate_reduced   <= northeast_reduced;
      candidate_label     <= previous_row[5:0];
    end else begin
      candidate_magnitude <= partial_magnitude;
      candidate_reduced   <= partial_reduced;
      candidate_label     <= partial_label;
    end
    candidate_inside <= partial_inside;
  end

  // Forbid the west pixel at the start of a row
  always_ff @(posedge step_clk) begin
    if (reset)
      candidate_allow <= 1'b0;
    else
      candidate_allow <= ~partial_first;
  end

  // Close the chamfer loop. The candidate carries m - 6, so the compare of
  // W < m - 6 and the add of W + 6 run side by side. This register drives only
  // the loop and the copy register. Gating the compare by allow, rather than
  // forcing the candidate, keeps an unknown west pixel out of a row's start.
  assign west_sum  = loop_magnitude + 9'd6;
  assign take_west = (loop_magnitude < candidate_reduced) & candidate_allow;

  always_ff @(posedge step_clk) begin
    if (take_west) begin
      loop_magnitude <= west_sum;
      loop_label     <= loop_label;
    end else begin
      loop_magnitude <= candidate_magnitude;
      loop_label     <= candidate_label;
    end
    loop_inside <= candidate_inside;
  end

  // Copy the result for the next lane and the gather
  always_ff @(posedge step_clk) begin
    copy_magnitude <= loop_magnitude;
    copy_label     <= loop_label;
    copy_inside    <= loop_inside;
  end

  assign row_out = {copy_magnitude, copy_label};

  // Format a pixel. The forward pass stores the inside flag over m, so that
  // the backward pass reads m back without a negation. The backward pass
  // stores the signed distance of the map word.
  assign signed_distance = copy_inside ? (10'd0 - {1'b0, copy_magnitude}) : {1'b0, copy_magnitude};
  assign pixel           = backward ? {signed_distance, copy_label} : {copy_inside, copy_magnitude, copy_label};

  // Gather four pixels into a map word
  assign word_next = backward ? {gather[15:0], gather[31:16], gather[47:32], pixel} : {pixel, gather};

  always_ff @(posedge step_clk) begin
    gather <= {pixel, gather[47:16]};
    if (column[1:0] == 2'd3)
      word <= word_next;
  end

endmodule
