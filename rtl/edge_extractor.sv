// Edge extractor

module edge_extractor (
  input  logic        clk,
  input  logic        reset,
  input  logic        hold,
  input  logic        test_enable,
  input  logic [31:0] s_pix_tdata,
  input  logic [8:0]  s_pix_tuser,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,
  input  logic        drained,
  input  logic        map_ready,
  output logic [7:0]  probe_tile,
  output logic        first_waiting,
  output logic        tile_start,
  input  logic [7:0]  tile_edge_threshold,
  output logic        tile_open,
  output logic        framing_event,
  output logic        queue_write,
  output logic [63:0] queue_word,
  input  logic        queue_space
);

  // A token enters stage 1 the cycle after it is formed, reaches the
  // writer's head register from stage 11 and frees its credit when its last
  // word is written. The writer holds one entry for each credit, so a taken
  // beat never waits inside the pipeline.
  localparam int STAGES       = 11;
  localparam int BUFFER_DEPTH = STAGES + 2;

  logic        gated_clk;

  logic        beat_valid;
  logic        beat_ready;
  logic [41:0] beat_data;
  logic [31:0] beat_pixels;
  logic [7:0]  beat_tile;
  logic        beat_first;
  logic        beat_last;

  logic [9:0]  beat_index;
  logic [7:0]  tile_number;
  logic        end_framing;
  logic        awaiting_drain;
  logic        first_seen;
  logic [3:0]  reserved;

  logic        credit;
  logic        discard;
  logic        open_tile;
  logic        cut;
  logic        accept;
  logic        take;
  logic [9:0]  position;
  logic        final_beat;
  logic        close;
  logic        token;
  logic        token_end;
  logic        early_or_late;
  logic        framing_error;

  logic [STAGES:1] stage_valid;
  logic [7:1]      stage_beat;
  logic [STAGES:1] stage_start;
  logic [STAGES:1] stage_finish;
  logic [9:0]      stage_position [1:STAGES];
  logic [31:0]     stage_pixels [1:3];

  logic        pixel_read_request;
  logic [4:0]  pixel_read_address;
  logic        pixel_write_request;
  logic [4:0]  pixel_write_address;
  logic [63:0] pixel_write_data;
  logic [63:0] pixel_read_word;
  logic [63:0] pixel_rows;

  logic        gradient_read_request;
  logic [4:0]  gradient_read_address;
  logic        gradient_write_request;
  logic [4:0]  gradient_write_address;
  logic [63:0] gradient_write_data;
  logic [63:0] gradient_read_word;
  logic [63:0] gradient_rows;

  logic [31:0] magnitude;
  logic [7:0]  direction;
  logic [7:0]  direction_line [32];
  logic [7:0]  direction_above;
  logic [7:0]  previous_top [2];
  logic [7:0]  previous_middle [2];
  logic [7:0]  previous_bottom [2];
  logic [1:0]  previous_direction;
  logic        group_shift;

  logic [7:0]  top_window [6];
  logic [7:0]  middle_window [6];
  logic [7:0]  bottom_window [6];
  logic [1:0]  pixel_direction [4];
  logic [4:0]  beat_row;
  logic [3:0]  in_window;
  logic [3:0]  candidate;
  logic [7:0]  candidate_magnitude [4];
  logic [3:0]  candidate_negative;
  logic [7:0]  candidate_rise_behind [4];
  logic [7:0]  candidate_rise_ahead [4];

  logic [7:0]  magnitude_first [4];
  logic [7:0]  rise_behind_first [4];
  logic [7:0]  rise_ahead_first [4];
  logic [3:0]  point_delay [8:STAGES];
  logic [3:0]  negative_delay [8:STAGES];
  logic [7:0]  direction_delay [8:STAGES];
  logic [15:0] quotient;

  logic        content;
  logic        push;
  logic        drop;
  logic        pop;
  logic        start_written;

  // gate the datapath while no beat is waiting or in flight
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid | (reserved != 4'd0) | reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  skid_buffer #(
    .WIDTH (42)
  ) u_input (
    .clk       (clk),
    .reset     (reset),
    .hold      (hold),
    .in_valid  (s_pix_tvalid),
    .in_ready  (s_pix_tready),
    .in_data   ({s_pix_tlast, s_pix_tuser, s_pix_tdata}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat_data)
  );

  assign {beat_last, beat_first, beat_tile, beat_pixels} = beat_data;

  // frame the beats into tiles
  // A new tile waits until every token of the previous one has left and
  // drained has fallen once since that tile's start marker was written,
  // because drained may lag the queue by a few cycles. It also waits until
  // its distance map is ready or known missing, so that the pixels of a tile
  // never stall on the map halfway through and every tile takes the same
  // time after its map. map_ready is registered from probe_tile, so the
  // first beat must have waited at the buffer head for one cycle before
  // map_ready describes its own tile.
  always_comb begin
    credit        = reserved < 4'(BUFFER_DEPTH);
    discard       = beat_valid & ~tile_open & ~beat_first;
    open_tile     = beat_valid & ~tile_open & beat_first & first_seen & drained & map_ready & ~awaiting_drain & (reserved == 4'd0);
    cut           = beat_valid & tile_open & beat_first & credit;
    accept        = beat_valid & tile_open & ~beat_first & credit;
    take          = open_tile | accept;
    position      = open_tile ? 10'd0 : beat_index;
    final_beat    = position == 10'd1023;
    close         = take & (beat_last | final_beat);
    token         = take | cut;
    token_end     = close | cut;
    early_or_late = beat_last ^ final_beat;
    framing_error = discard | cut | (take & early_or_late);
    beat_ready    = discard | take;
  end

  assign tile_start = open_tile;
  assign probe_tile = beat_tile;
  assign first_waiting = beat_valid & ~tile_open & beat_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_open      <= 1'b0;
      beat_index     <= '0;
      tile_number    <= '0;
      end_framing    <= 1'b0;
      awaiting_drain <= 1'b0;
      first_seen     <= 1'b0;
      framing_event  <= 1'b0;
    end else begin
      if (open_tile)
        beat_index <= 10'd1;
      else if (accept)
        beat_index <= beat_index + 10'd1;
      if (open_tile)
        tile_number <= beat_tile;
      if (open_tile)
        tile_open <= ~close;
      else if (token_end)
        tile_open <= 1'b0;
      if (token_end)
        end_framing <= cut | early_or_late;
      awaiting_drain <= start_written | (awaiting_drain & drained);
      first_seen     <= beat_valid & ~tile_open & beat_first & ~open_tile;
      framing_event  <= framing_error;
    end
  end

  // count tokens in flight and in the writer's buffer
  assign content = stage_start[STAGES] | stage_finish[STAGES] | (point_delay[STAGES] != 4'd0);
  assign push    = stage_valid[STAGES] & content;
  assign drop    = stage_valid[STAGES] & ~content;

  always_ff @(posedge clk) begin
    if (reset)
      reserved <= '0;
    else
      reserved <= reserved + {3'd0, token} - {3'd0, drop} - {3'd0, pop};
  end

  // move tokens down the pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid  <= '0;
      stage_beat   <= '0;
      stage_start  <= '0;
      stage_finish <= '0;
    end else begin
      stage_valid  <= {stage_valid[STAGES-1:1], token};
      stage_beat   <= {stage_beat[6:1], take};
      stage_start  <= {stage_start[STAGES-1:1], open_tile};
      stage_finish <= {stage_finish[STAGES-1:1], token_end};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_position[1] <= position;
    stage_pixels[1]   <= beat_pixels;
    for (int s = 2; s <= STAGES; s++)
      stage_position[s] <= stage_position[s - 1];
    for (int s = 2; s <= 3; s++)
      stage_pixels[s] <= stage_pixels[s - 1];
  end

  // read the two pixel rows above the beat and write the beat back
  always_ff @(posedge clk) begin
    if (reset) begin
      pixel_read_request  <= 1'b0;
      pixel_write_request <= 1'b0;
    end else begin
      pixel_read_request  <= take;
      pixel_write_request <= stage_valid[3] & stage_beat[3];
    end
  end

  always_ff @(posedge gated_clk) begin
    pixel_read_address  <= position[4:0];
    pixel_write_address <= stage_position[3][4:0];
    pixel_write_data    <= {stage_pixels[3], pixel_rows[63:32]};
    pixel_rows          <= pixel_read_word;
  end

  regfile_64x64 u_pixel_lines (
    .write_clk     (clk),
    .write         (pixel_write_request),
    .write_address ({1'b0, pixel_write_address}),
    .write_data    (pixel_write_data),
    .read_clk      (clk),
    .read          (pixel_read_request),
    .read_address  ({1'b0, pixel_read_address}),
    .read_data     (pixel_read_word)
  );

  // compute magnitude and direction of the middle row
  sobel_gradient u_sobel (
    .clk               (gated_clk),
    .shift_differences (stage_valid[4] & stage_beat[4]),
    .shift_sums        (stage_valid[5] & stage_beat[5]),
    .top               (pixel_rows[31:0]),
    .middle            (pixel_rows[63:32]),
    .bottom            (stage_pixels[3]),
    .magnitude         (magnitude),
    .direction         (direction)
  );

  // read the two magnitude rows above and write the new row back
  always_ff @(posedge clk) begin
    if (reset) begin
      gradient_read_request  <= 1'b0;
      gradient_write_request <= 1'b0;
    end else begin
      gradient_read_request  <= stage_valid[4] & stage_beat[4];
      gradient_write_request <= stage_valid[7] & stage_beat[7];
    end
  end

  always_ff @(posedge gated_clk) begin
    gradient_read_address  <= stage_position[4][4:0];
    gradient_write_address <= stage_position[7][4:0];
    gradient_write_data    <= {magnitude, gradient_rows[63:32]};
    gradient_rows          <= gradient_read_word;
  end

  regfile_128x64 u_gradient_lines (
    .write_clk     (clk),
    .write         (gradient_write_request),
    .write_address ({2'b00, gradient_write_address}),
    .write_data    (gradient_write_data),
    .read_clk      (clk),
    .read          (gradient_read_request),
    .read_address  ({2'b00, gradient_read_address}),
    .read_data     (gradient_read_word)
  );

  // delay the directions by one row and keep the previous group
  assign group_shift     = stage_valid[7] & stage_beat[7];
  assign direction_above = direction_line[31];

  always_ff @(posedge gated_clk) begin
    if (group_shift) begin
      direction_line[0] <= direction;
      for (int g = 1; g < 32; g++)
        direction_line[g] <= direction_line[g - 1];
      previous_top[0]    <= gradient_rows[23:16];
      previous_top[1]    <= gradient_rows[31:24];
      previous_middle[0] <= gradient_rows[55:48];
      previous_middle[1] <= gradient_rows[63:56];
      previous_bottom[0] <= magnitude[23:16];
      previous_bottom[1] <= magnitude[31:24];
      previous_direction <= direction_above[7:6];
    end
  end

  // line up magnitude columns 4b-3 to 4b+2 of three rows
  always_comb begin
    top_window[0]    = previous_top[0];
    top_window[1]    = previous_top[1];
    middle_window[0] = previous_middle[0];
    middle_window[1] = previous_middle[1];
    bottom_window[0] = previous_bottom[0];
    bottom_window[1] = previous_bottom[1];
    for (int j = 0; j < 4; j++) begin
      top_window[j + 2]    = gradient_rows[8*j +: 8];
      middle_window[j + 2] = gradient_rows[32 + 8*j +: 8];
      bottom_window[j + 2] = magnitude[8*j +: 8];
    end
    pixel_direction[0] = previous_direction;
    for (int i = 1; i < 4; i++)
      pixel_direction[i] = direction_above[2*(i - 1) +: 2];
  end

  // keep points of rows 4 to 27 and columns 4 to 123
  // The group of beat column b holds pixel columns 4b-2 to 4b+1 of the row two above the beat.
  assign beat_row = stage_position[7][9:5];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [7:0] column;
      column    = {1'b0, stage_position[7][4:0], 2'b00} + 8'(i) - 8'd2;
      in_window[i] = stage_valid[7] & stage_beat[7] & (beat_row >= 5'd6) & (beat_row <= 5'd29)
                & (column >= 8'd4) & (column <= 8'd123);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_select
    suppression_select u_select (
      .center      (middle_window[i + 1]),
      .north       (top_window[i + 1]),
      .south       (bottom_window[i + 1]),
      .west        (middle_window[i]),
      .east        (middle_window[i + 2]),
      .north_west  (top_window[i]),
      .north_east  (top_window[i + 2]),
      .south_west  (bottom_window[i]),
      .south_east  (bottom_window[i + 2]),
      .direction   (pixel_direction[i]),
      .threshold   (tile_edge_threshold),
      .enable      (in_window[i]),
      .point       (candidate[i]),
      .magnitude   (candidate_magnitude[i]),
      .negative    (candidate_negative[i]),
      .rise_behind (candidate_rise_behind[i]),
      .rise_ahead  (candidate_rise_ahead[i])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++) begin
      magnitude_first[i]   <= candidate_magnitude[i];
      rise_behind_first[i] <= candidate_rise_behind[i];
      rise_ahead_first[i]  <= candidate_rise_ahead[i];
    end
  end

  // divide for the subpixel offsets
  for (genvar i = 0; i < 4; i++) begin : g_divide
    subpixel_divider u_divider (
      .clk         (gated_clk),
      .magnitude   (magnitude_first[i]),
      .rise_behind (rise_behind_first[i]),
      .rise_ahead  (rise_ahead_first[i]),
      .quotient    (quotient[4*i +: 4])
    );
  end

  // carry each group's points alongside the divider
  always_ff @(posedge gated_clk) begin
    point_delay[8]    <= candidate;
    negative_delay[8] <= candidate_negative;
    for (int i = 0; i < 4; i++)
      direction_delay[8][2*i +: 2] <= pixel_direction[i];
    for (int s = 9; s <= STAGES; s++) begin
      point_delay[s]     <= point_delay[s - 1];
      negative_delay[s]  <= negative_delay[s - 1];
      direction_delay[s] <= direction_delay[s - 1];
    end
  end

  queue_writer #(
    .DEPTH (BUFFER_DEPTH)
  ) u_writer (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .reset         (reset),
    .push          (push),
    .start         (stage_start[STAGES]),
    .finish        (stage_finish[STAGES]),
    .row           (5'(stage_position[STAGES][9:5] - 5'd2)),
    .group         (stage_position[STAGES][4:0]),
    .point         (point_delay[STAGES]),
    .negative      (negative_delay[STAGES]),
    .quotient      (quotient),
    .direction     (direction_delay[STAGES]),
    .tile_number   (tile_number),
    .end_framing   (end_framing),
    .queue_space   (queue_space),
    .queue_write   (queue_write),
    .queue_word    (queue_word),
    .pop           (pop),
    .start_written (start_written)
  );

endmodule
