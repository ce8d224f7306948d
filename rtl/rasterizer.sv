// Trapezoid rasterizer

module rasterizer (
  input  logic             clk,
  input  logic             reset,
  input  logic             trap_reset,
  input  logic             fifo_valid,
  output logic             fifo_ready,
  input  logic [45:0]      fifo_word,
  input  logic             seed_free,
  input  logic             seed_free_slot,
  output logic             raster_begin,
  output logic [7:0]       raster_tile,
  output logic             raster_end,
  output logic             raster_cut,
  output logic             raster_discard,
  output logic             raster_active,
  output logic             raster_slot,
  output logic             framing_event,
  output logic [1:0]       seed_enable,
  output logic [1:0]       seed_write,
  output logic [1:0][7:0]  seed_address,
  output logic [1:0][63:0] seed_write_data,
  input  logic [1:0][63:0] seed_read_data,
  input  logic             count_read_slot,
  input  logic [5:0]       count_read_label,
  output logic [11:0]      count_read_value
);

  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_CLAIM,
    TILE_CLEAR,
    TILE_FILL,
    TILE_EDGE,
    TILE_END
  } tile_state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_RUN,
    FILL_GAP
  } fill_state_t;

  // the last edge-pass step only flushes the row pipeline
  localparam logic [8:0] EDGE_STEPS = 9'd272;

  logic        flush;
  tile_state_t tile_state;
  logic        phase;
  logic        last_seen;
  logic        cut;
  logic        claimed;
  logic [7:0]  clear_address;
  logic [1:0]  end_count;
  logic        tile_open;
  logic        accepting;
  logic        closing;
  logic        take;
  logic        word_last;
  logic        word_header;
  logic        word_empty;

  logic                 setup_ready;
  logic                 setup_valid;
  logic                 setup_start;
  logic                 setup_take;
  logic [4:0]           setup_first_row;
  logic [4:0]           setup_last_row;
  logic [5:0]           setup_label;
  logic [4:0]           setup_height;
  logic [1:0]           setup_decreasing;
  logic [1:0][6:0]      setup_quotient_step;
  logic [1:0][4:0]      setup_remainder_step;
  logic [1:0][1:0][6:0] setup_start_column;
  logic [1:0][1:0][4:0] setup_start_remainder;

  fill_state_t          fill_state;
  logic [3:0]           fill_pair;
  logic [3:0]           fill_last_pair;
  logic [4:0]           fill_first_row;
  logic [4:0]           fill_last_row;
  logic [5:0]           fill_label;
  logic [3:0]           fill_slot;
  logic [4:0]           fill_height;
  logic [1:0]           fill_decreasing;
  logic [1:0][6:0]      fill_quotient_step;
  logic [1:0][4:0]      fill_remainder_step;
  logic                 fill_load;
  logic                 pair_done;
  logic [1:0][1:0][6:0] column;
  logic [1:0][4:0]      row;
  logic [1:0]           below_top;
  logic [1:0]           row_issue;
  logic [1:0]           row_more;
  logic [1:0][4:0]      word;
  logic [1:0][7:0]      mask;
  logic [1:0]           fill_read;
  logic [1:0]           edge_step;

  logic [2:0][1:0]      fill_pipe_valid;
  logic [2:0][1:0][7:0] fill_pipe_address;
  logic [2:0][1:0][7:0] fill_pipe_mask;
  logic [2:0][5:0]      fill_pipe_label;
  logic [1:0][63:0]     merged;

  logic [8:0]           edge_issue_step;
  logic                 edge_issue;
  logic [1:0]           edge_read;
  logic [1:0][7:0]      edge_read_address;
  logic [2:0]           edge_pipe_valid;
  logic [8:0]           arrival_step;
  logic [8:0]           finish_index;
  logic [1:0][55:0]     fresh;
  logic [55:0]          chain0 [1:17];
  logic [55:0]          chain1 [1:17];
  logic [6:0]           chain0_tail;
  logic [1:0][63:0]     marked;
  logic                 result_valid;
  logic                 result_last;
  logic [7:0]           result_address;
  logic [1:0][63:0]     result_word;
  logic                 edge_write;

  logic                 count_bank;
  logic [4:0]           count_row;
  logic                 count_row_inside;
  logic [7:0]           count_pixel;
  logic [7:0][5:0]      count_label;
  logic [63:0]          count_word;

  assign flush = reset | trap_reset;

  // FIFO word fields
  assign word_last   = fifo_word[45];
  assign word_header = fifo_word[44];
  assign word_empty  = (fifo_word[38:34] < fifo_word[43:39]);

  // framing
  assign tile_open = (tile_state == TILE_CLAIM) | (tile_state == TILE_CLEAR) | (tile_state == TILE_FILL);
  assign closing   = last_seen | cut;
  assign accepting = tile_open & ~closing;

  // a header that meets an open tile stays in the FIFO until the tile ends
  always_comb begin
    if (flush)
      fifo_ready = 1'b0;
    else if (tile_state == TILE_IDLE)
      fifo_ready = 1'b1;
    else if (accepting && !word_header)
      fifo_ready = word_empty | setup_ready;
    else
      fifo_ready = 1'b0;
  end

  assign take        = fifo_valid & fifo_ready;
  assign setup_start = take & tile_open & ~word_empty;

  always_ff @(posedge clk) begin
    if (flush) begin
      framing_event <= 1'b0;
    end else begin
      framing_event <= ((tile_state == TILE_IDLE) & take & ~word_header)
                     | (accepting & fifo_valid & word_header);
    end
  end

  // tile sequence
  always_ff @(posedge clk) begin
    if (flush) begin
      tile_state    <= TILE_IDLE;
      raster_active <= 1'b0;
      raster_begin  <= 1'b0;
      raster_end    <= 1'b0;
      raster_cut    <= 1'b0;
      last_seen     <= 1'b0;
      cut           <= 1'b0;
      claimed       <= 1'b0;
      clear_address <= '0;
      end_count     <= '0;
    end else begin
      raster_begin <= 1'b0;
      raster_end   <= 1'b0;
      raster_cut   <= 1'b0;
      if (accepting && fifo_valid && word_header)
        cut <= 1'b1;
      if (tile_open && take && word_last)
        last_seen <= 1'b1;
      case (tile_state)
        TILE_IDLE: begin
          if (take && word_header) begin
            tile_state    <= TILE_CLAIM;
            raster_active <= 1'b1;
            last_seen     <= word_last;
            cut           <= 1'b0;
          end
        end
        TILE_CLAIM: begin
          if (seed_free) begin
            tile_state    <= TILE_CLEAR;
            raster_begin  <= 1'b1;
            claimed       <= 1'b1;
            clear_address <= '0;
          end
        end
        TILE_CLEAR: begin
          clear_address <= clear_address + 8'd1;
          if (clear_address == 8'd255)
            tile_state <= TILE_FILL;
        end
        TILE_FILL: begin
          if (phase && closing && !setup_valid && setup_ready && (fill_state != FILL_RUN))
            tile_state <= TILE_EDGE;
        end
        TILE_EDGE: begin
          end_count <= '0;
          if (edge_write && result_last)
            tile_state <= TILE_END;
        end
        default: begin
          end_count <= end_count + 2'd1;
          if (end_count == 2'd3) begin
            tile_state    <= TILE_IDLE;
            raster_end    <= 1'b1;
            raster_cut    <= cut;
            raster_active <= 1'b0;
            claimed       <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      raster_tile <= '0;
    else if ((tile_state == TILE_IDLE) && take && word_header)
      raster_tile <= fifo_word[7:0];
  end

  // the slot stays valid through a discard
  always_ff @(posedge clk) begin
    if (reset)
      raster_slot <= 1'b0;
    else if ((tile_state == TILE_CLAIM) && seed_free && !trap_reset)
      raster_slot <= seed_free_slot;
  end

  always_ff @(posedge clk) begin
    if (reset)
      raster_discard <= 1'b0;
    else
      raster_discard <= trap_reset & claimed;
  end

  // bank phase, reads on 0 and writes on 1
  always_ff @(posedge clk) begin
    if (flush)
      phase <= 1'b0;
    else
      phase <= ~phase;
  end

  // edge setup of the next trapezoid
  raster_setup u_setup (
    .clk             (clk),
    .reset           (flush),
    .start           (setup_start),
    .trapezoid       (fifo_word[43:0]),
    .ready           (setup_ready),
    .result_valid    (setup_valid),
    .result_take     (setup_take),
    .first_row       (setup_first_row),
    .last_row        (setup_last_row),
    .label           (setup_label),
    .height          (setup_height),
    .decreasing      (setup_decreasing),
    .quotient_step   (setup_quotient_step),
    .remainder_step  (setup_remainder_step),
    .start_column    (setup_start_column),
    .start_remainder (setup_start_remainder)
  );

  // fill, one row pair at a time
  assign fill_load  = (tile_state == TILE_FILL) & phase & setup_valid & (fill_state != FILL_RUN);
  assign setup_take = fill_load;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      row[bank]       = {fill_pair, bank[0]};
      below_top[bank] = (row[bank] >= fill_first_row);
      word[bank]      = {1'b0, column[bank][0][6:3]} + {1'b0, fill_slot};
      row_issue[bank] = below_top[bank] & (row[bank] <= fill_last_row)
                      & (column[bank][0] <= column[bank][1]) & (word[bank] <= {1'b0, column[bank][1][6:3]});
      row_more[bank]  = row_issue[bank] & (word[bank] < {1'b0, column[bank][1][6:3]});
      for (int pixel = 0; pixel < 8; pixel++)
        mask[bank][pixel] = ({word[bank][3:0], pixel[2:0]} >= column[bank][0])
                          & ({word[bank][3:0], pixel[2:0]} <= column[bank][1]);
      fill_read[bank] = (fill_state == FILL_RUN) & ~phase & row_issue[bank];
    end
  end

  assign pair_done = (fill_state == FILL_RUN) & phase & ~row_more[0] & ~row_more[1];

  // Leave one read slot empty after each trapezoid, so that the next one
  // cannot read a word before the write of its last update reaches the bank.
  always_ff @(posedge clk) begin
    if (flush) begin
      fill_state <= FILL_IDLE;
    end else if (fill_load) begin
      fill_state <= FILL_RUN;
    end else if (phase) begin
      case (fill_state)
        FILL_RUN: begin
          if (pair_done && (fill_pair == fill_last_pair))
            fill_state <= FILL_GAP;
        end
        default: begin
          fill_state <= FILL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (fill_load) begin
      fill_pair           <= setup_first_row[4:1];
      fill_last_pair      <= setup_last_row[4:1];
      fill_first_row      <= setup_first_row;
      fill_last_row       <= setup_last_row;
      fill_label          <= setup_label;
      fill_height         <= setup_height;
      fill_decreasing     <= setup_decreasing;
      fill_quotient_step  <= setup_quotient_step;
      fill_remainder_step <= setup_remainder_step;
      fill_slot           <= '0;
    end else if ((fill_state == FILL_RUN) && phase) begin
      if (pair_done) begin
        fill_slot <= '0;
        fill_pair <= fill_pair + 4'd1;
      end else begin
        fill_slot <= fill_slot + 4'd1;
      end
    end
  end

  // step an edge once its bank has reached the first row
  assign edge_step[0] = pair_done & (fill_pair != fill_last_pair) & below_top[0];
  assign edge_step[1] = pair_done & (fill_pair != fill_last_pair) & below_top[1];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_edge
      raster_edge_step u_edge (
        .clk            (clk),
        .load           (fill_load),
        .step           (edge_step[bank]),
        .load_column    (setup_start_column[bank][edge_index]),
        .load_remainder (setup_start_remainder[bank][edge_index]),
        .height         (fill_height),
        .quotient_step  (fill_quotient_step[edge_index]),
        .remainder_step (fill_remainder_step[edge_index]),
        .decreasing     (fill_decreasing[edge_index]),
        .column         (column[bank][edge_index])
      );
    end
  end

  // carry each read to its write three cycles later
  always_ff @(posedge clk) begin
    if (flush) begin
      fill_pipe_valid <= '0;
    end else begin
      fill_pipe_valid[0] <= fill_read;
      fill_pipe_valid[1] <= fill_pipe_valid[0];
      fill_pipe_valid[2] <= fill_pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      fill_pipe_address[0][bank] <= {fill_pair, word[bank][3:0]};
      fill_pipe_mask[0][bank]    <= mask[bank];
    end
    fill_pipe_label[0]   <= fill_label;
    fill_pipe_address[1] <= fill_pipe_address[0];
    fill_pipe_mask[1]    <= fill_pipe_mask[0];
    fill_pipe_label[1]   <= fill_pipe_label[0];
    fill_pipe_address[2] <= fill_pipe_address[1];
    fill_pipe_mask[2]    <= fill_pipe_mask[1];
    fill_pipe_label[2]   <= fill_pipe_label[1];
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int pixel = 0; pixel < 8; pixel++)
        merged[bank][8 * pixel +: 8] = fill_pipe_mask[2][bank][pixel]
                                     ? {2'b10, fill_pipe_label[2]}
                                     : seed_read_data[bank][8 * pixel +: 8];
    end
  end

  // edge pass: bank 0 reads row 2q while bank 1 reads row 2q - 1
  assign edge_issue = (tile_state == TILE_EDGE) & ~phase & (edge_issue_step <= EDGE_STEPS);
  assign edge_read[0] = edge_issue & (edge_issue_step <= 9'd255);
  assign edge_read[1] = edge_issue & (edge_issue_step >= 9'd16) & (edge_issue_step <= 9'd271);
  assign edge_read_address[0] = edge_issue_step[7:0];
  assign edge_read_address[1] = 8'(edge_issue_step - 9'd16);

  always_ff @(posedge clk) begin
    if (tile_state != TILE_EDGE)
      edge_issue_step <= '0;
    else if (edge_issue)
      edge_issue_step <= edge_issue_step + 9'd1;
  end

  always_ff @(posedge clk) begin
    if (flush) begin
      edge_pipe_valid <= '0;
    end else begin
      edge_pipe_valid <= {edge_pipe_valid[1:0], edge_issue};
    end
  end

  always_ff @(posedge clk) begin
    if (tile_state != TILE_EDGE)
      arrival_step <= '0;
    else if (edge_pipe_valid[2])
      arrival_step <= arrival_step + 9'd1;
  end

  // keep {inside, label} of each pixel for the rows below
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int pixel = 0; pixel < 8; pixel++)
        fresh[bank][7 * pixel +: 7] = {seed_read_data[bank][8 * pixel + 7], seed_read_data[bank][8 * pixel +: 6]};
    end
  end

  always_ff @(posedge clk) begin
    if (edge_pipe_valid[2]) begin
      chain0[1]   <= fresh[0];
      chain1[1]   <= fresh[1];
      chain0_tail <= chain0[17][55:49];
      for (int stage = 2; stage <= 17; stage++) begin
        chain0[stage] <= chain0[stage - 1];
        chain1[stage] <= chain1[stage - 1];
      end
    end
  end

  // finish the words one step behind the newest read
  assign finish_index = arrival_step - 9'd1;

  edge_mark_word u_mark_even (
    .center     (chain0[17]),
    .above      (chain1[17]),
    .below      (chain1[1]),
    .left       (chain0_tail),
    .right      (chain0[16][6:0]),
    .top_row    (finish_index[8:4] == 5'd1),
    .bottom_row (1'b0),
    .first_word (finish_index[3:0] == 4'd0),
    .last_word  (finish_index[3:0] == 4'd15),
    .marked     (marked[0])
  );

  edge_mark_word u_mark_odd (
    .center     (chain1[1]),
    .above      (chain0[17]),
    .below      (chain0[1]),
    .left       (chain1[2][55:49]),
    .right      (fresh[1][6:0]),
    .top_row    (1'b0),
    .bottom_row (finish_index[8:4] == 5'd16),
    .first_word (finish_index[3:0] == 4'd0),
    .last_word  (finish_index[3:0] == 4'd15),
    .marked     (marked[1])
  );

  assign edge_write = result_valid & phase;

  always_ff @(posedge clk) begin
    if (flush || (tile_state != TILE_EDGE)) begin
      result_valid <= 1'b0;
    end else if (edge_pipe_valid[2] && (arrival_step >= 9'd17)) begin
      result_valid <= 1'b1;
    end else if (edge_write) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_pipe_valid[2]) begin
      result_address <= 8'(arrival_step - 9'd17);
      result_last    <= (arrival_step == EDGE_STEPS);
      result_word    <= marked;
    end
  end

  // bank requests
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      seed_enable[bank]     = 1'b0;
      seed_write[bank]      = 1'b0;
      seed_address[bank]    = edge_read_address[bank];
      seed_write_data[bank] = result_word[bank];
      if (tile_state == TILE_CLEAR) begin
        seed_enable[bank]     = 1'b1;
        seed_write[bank]      = 1'b1;
        seed_address[bank]    = clear_address;
        seed_write_data[bank] = '0;
      end else if (fill_pipe_valid[2][bank]) begin
        seed_enable[bank]     = 1'b1;
        seed_write[bank]      = 1'b1;
        seed_address[bank]    = fill_pipe_address[2][bank];
        seed_write_data[bank] = merged[bank];
      end else if (fill_read[bank]) begin
        seed_enable[bank]  = 1'b1;
        seed_address[bank] = {fill_pair, word[bank][3:0]};
      end else if (edge_write) begin
        seed_enable[bank]  = 1'b1;
        seed_write[bank]   = 1'b1;
        seed_address[bank] = result_address;
      end else if (edge_read[bank]) begin
        seed_enable[bank] = 1'b1;
      end
    end
  end

  // edge-pixel counts, bank 0 word on phase 0 and bank 1 word on phase 1
  assign count_bank       = phase;
  assign count_word       = result_word[count_bank];
  assign count_row        = {result_address[7:4], count_bank};
  assign count_row_inside = (count_row >= 5'd4) & (count_row <= 5'd27);

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      count_pixel[pixel] = count_row_inside & count_word[8 * pixel + 7] & count_word[8 * pixel + 6]
                         & ~((result_address[3:0] == 4'd0) & (pixel < 4))
                         & ~((result_address[3:0] == 4'd15) & (pixel >= 4));
      count_label[pixel] = count_word[8 * pixel +: 6];
    end
  end

  edge_count_table u_counts (
    .clk         (clk),
    .reset       (reset),
    .clear       ((tile_state == TILE_CLAIM) & seed_free & ~flush),
    .clear_slot  (seed_free_slot),
    .count_valid (result_valid & (tile_state == TILE_EDGE)),
    .count_slot  (raster_slot),
    .pixel_valid (count_pixel),
    .pixel_label (count_label),
    .read_slot   (count_read_slot),
    .read_label  (count_read_label),
    .read_value  (count_read_value)
  );

endmodule
