// EPE unit

module epe_unit (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,

  input  logic             queue_valid,
  input  logic [63:0]      queue_data,
  output logic             queue_read,

  output logic             lookup,
  output logic [7:0]       lookup_tile,
  input  logic             lookup_found,
  input  logic             lookup_abort,
  input  logic             lookup_slot,
  input  logic             lookup_cut,

  output logic             epe_slot,
  output logic [3:0]       map_read,
  output logic [3:0][7:0]  map_address,
  input  logic [3:0][63:0] map_data,

  output logic             item_valid,
  input  logic             item_ready,
  output logic [1:0]       item_kind,
  output logic [7:0]       item_tile,
  output logic             item_slot,
  output logic             item_abort,
  output logic             item_cut,
  output logic             item_framing,
  output logic [4:0]       item_row,
  output logic [6:0]       item_col,
  output logic [4:0]       item_dy,
  output logic [4:0]       item_dx,
  output logic [5:0]       item_label,
  output logic [11:0]      item_epe,
  output logic             busy
);

  // An item is counted from its issue until the classifier takes it. The
  // buffer covers the ten cycles from issue to the first possible take, so
  // a point can issue every cycle while item_ready stays high.
  localparam int DEPTH = 10;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    START,
    TILE,
    DRAIN
  } state_t;

  logic                     unit_clk;

  state_t                   state;
  state_t                   state_next;
  logic [7:0]               tile;
  logic                     slot;
  logic                     abort;
  logic                     cut;

  logic                     word_valid;
  logic [63:0]              word;
  logic                     entry_index;
  logic                     word_load;
  logic                     word_done;
  logic                     advance;

  logic [31:0]              entry;
  logic                     entry_point;
  logic                     entry_start;
  logic                     entry_end;
  logic [4:0]               row;
  logic [6:0]               col;
  logic [4:0]               dy;
  logic [4:0]               dx;
  logic [4:0]               top_row;
  logic [4:0]               bottom_row;
  logic [6:0]               near_col;
  logic [4:0]               near_word;
  logic [4:0]               far_word;
  logic                     straddle;
  logic [1:0]               near_bank;

  logic                     space;
  logic                     reserve;
  logic [1:0]               reserve_kind;
  logic                     reserve_point;
  logic                     reserve_framing;
  logic                     fetch;

  // request pipeline, map data arriving with stage 3
  logic [3:0]               stage_valid;
  logic [3:0]               stage_sample;
  logic [3:0]               stage_straddle;
  logic [3:0][1:0]          stage_bank;
  logic [3:0][1:0]          stage_pixel;
  logic [3:0][3:0]          stage_fx;
  logic [3:0][3:0]          stage_fy;

  logic [3:0][3:0][15:0]    map_pixels;
  logic [15:0]              near_top;
  logic [15:0]              near_bottom;
  logic [15:0]              far_top;
  logic [15:0]              far_bottom;
  logic [1:0]               far_bank;
  logic [4:0]               fx_weight;
  logic [4:0]               fy_weight;
  logic [4:0]               fx_rest;
  logic [4:0]               fy_rest;

  logic                     window_valid;
  logic                     window_sample;
  logic [3:0][15:0]         window_pixel;
  logic [1:0]               window_nearest;
  logic [3:0][8:0]          weight;
  logic [3:0][10:0]         weight_wide;
  logic [3:0][4:0]          digit_one;
  logic [3:0][3:0]          digit_two;
  logic [3:0][3:0]          digit_negative;
  logic [3:0][4:0]          window_one;
  logic [3:0][3:0]          window_two;
  logic [3:0][3:0]          window_negative;
  logic [3:0][9:0]          window_distance;

  logic [2:0]               result_valid;
  logic [2:0]               result_sample;
  logic [2:0][5:0]          result_label;
  logic [11:0]              epe;

  logic [DEPTH-1:0][24:0]   buffer_fields;
  logic [DEPTH-1:0][17:0]   buffer_result;
  logic [24:0]              read_fields;
  logic [17:0]              read_result;
  logic [POINTER_WIDTH-1:0] reserve_pointer;
  logic [POINTER_WIDTH-1:0] complete_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   reserved;
  logic [POINTER_WIDTH:0]   completed;
  logic [POINTER_WIDTH:0]   completed_next;
  logic                     complete;
  logic                     take;

  // gate the unit while it holds no tile
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy | reset | queue_valid),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  assign busy = (state != IDLE) | word_valid;

  // decode the current entry
  assign entry = entry_index ? word[63:32] : word[31:0];
  assign entry_point = entry[31] & ~entry[30];
  assign entry_start = entry[31] & entry[30] & (entry[29:28] == 2'd0);
  assign entry_end = entry[31] & entry[30] & (entry[29:28] == 2'd1);
  assign row = entry[29:25];
  assign col = entry[24:18];
  assign dy = entry[17:13];
  assign dx = entry[12:8];

  // Find the window corners. Map word (r, w) lies in bank (r + 2 w) mod 4,
  // so the two rows and, for a straddling window, the two words of a window
  // take four different banks and one read.
  assign top_row = dy[4] ? row - 5'd1 : row;
  assign bottom_row = dy[4] ? row : row + 5'd1;
  assign near_col = dx[4] ? col - 7'd1 : col;
  assign near_word = near_col[6:2];
  assign far_word = near_word + 5'd1;
  assign straddle = (near_col[1:0] == 2'd3);
  assign near_bank = top_row[1:0] + {near_word[0], 1'b0};

  assign space = (reserved != (POINTER_WIDTH + 1)'(DEPTH));

  // choose this cycle's issue
  always_comb begin
    state_next = state;
    reserve = 1'b0;
    reserve_kind = KIND_POINT;
    reserve_framing = 1'b0;
    fetch = 1'b0;
    advance = 1'b0;
    word_done = 1'b0;

    case (state)
      IDLE: begin
        if (word_valid) begin
          advance = 1'b1;
          if (entry_start)
            state_next = LOOKUP;
        end
      end

      LOOKUP: begin
        if (lookup_found | lookup_abort)
          state_next = START;
      end

      START: begin
        if (space) begin
          reserve = 1'b1;
          reserve_kind = KIND_START;
          state_next = TILE;
        end
      end

      TILE: begin
        if (word_valid & space) begin
          if (entry_point) begin
            reserve = 1'b1;
            fetch = ~abort;
            advance = 1'b1;
          end else if (entry_end) begin
            reserve = 1'b1;
            reserve_kind = KIND_END;
            reserve_framing = entry[8];
            word_done = 1'b1;
            state_next = DRAIN;
          end else if (entry_start) begin
            // A start marker inside a tile closes the tile as a framing
            // error and stays in the word register for the next tile.
            reserve = 1'b1;
            reserve_kind = KIND_END;
            reserve_framing = 1'b1;
            state_next = DRAIN;
          end else begin
            advance = 1'b1;
          end
        end
      end

      DRAIN: begin
        if (take & (item_kind == KIND_END))
          state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase

    if (advance & (entry_index | ~word[63]))
      word_done = 1'b1;
  end

  assign word_load = queue_valid & ~reset & (~word_valid | word_done);
  assign queue_read = word_load;

  // hold the queue word and the tile
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      state <= IDLE;
      word_valid <= 1'b0;
      entry_index <= 1'b0;
      tile <= '0;
      slot <= 1'b0;
      abort <= 1'b0;
      cut <= 1'b0;
    end else begin
      state <= state_next;
      word_valid <= word_load | (word_valid & ~word_done);
      if (word_done)
        entry_index <= 1'b0;
      else if (advance)
        entry_index <= 1'b1;
      if ((state == IDLE) & word_valid & entry_start)
        tile <= entry[7:0];
      if ((state == LOOKUP) & (lookup_found | lookup_abort)) begin
        slot <= lookup_slot;
        cut <= lookup_cut;
        abort <= ~lookup_found;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (word_load)
      word <= queue_data;
  end

  assign lookup = (state == LOOKUP);
  assign lookup_tile = tile;
  assign epe_slot = slot;

  // Request the window's words: the near word of both rows, and the far word
  // of both rows when the window straddles, two banks further on
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      map_read <= '0;
      map_address <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        map_read[bank] <= fetch & (straddle | (near_bank == 2'(bank)) | (near_bank + 2'd1 == 2'(bank)));
        if (fetch & (near_bank == 2'(bank)))
          map_address[bank] <= {top_row[4:2], near_word};
        if (fetch & (near_bank + 2'd1 == 2'(bank)))
          map_address[bank] <= {bottom_row[4:2], near_word};
        if (fetch & straddle & (near_bank + 2'd2 == 2'(bank)))
          map_address[bank] <= {top_row[4:2], far_word};
        if (fetch & straddle & (near_bank + 2'd3 == 2'(bank)))
          map_address[bank] <= {bottom_row[4:2], far_word};
      end
    end
  end

  // carry the request to the map data
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], reserve};
    end
  end

  always_ff @(posedge unit_clk) begin
    stage_sample <= {stage_sample[2:0], reserve & fetch};
    stage_straddle <= {stage_straddle[2:0], straddle};
    stage_bank <= {stage_bank[2:0], near_bank};
    stage_pixel <= {stage_pixel[2:0], near_col[1:0]};
    stage_fx <= {stage_fx[2:0], dx[3:0]};
    stage_fy <= {stage_fy[2:0], dy[3:0]};
  end

  // Pick the four pixels from the bank words. The far column of a
  // straddling window is pixel 0 of the words two banks further on.
  assign map_pixels = map_data;
  assign far_bank = stage_bank[3] + {stage_straddle[3], 1'b0};
  assign near_top = map_pixels[stage_bank[3]][stage_pixel[3]];
  assign near_bottom = map_pixels[stage_bank[3] + 2'd1][stage_pixel[3]];
  assign far_top = map_pixels[far_bank][stage_pixel[3] + 2'd1];
  assign far_bottom = map_pixels[far_bank + 2'd1][stage_pixel[3] + 2'd1];

  // weigh the four corners
  assign fx_weight = {1'b0, stage_fx[3]};
  assign fy_weight = {1'b0, stage_fy[3]};
  assign fx_rest = 5'd16 - fx_weight;
  assign fy_rest = 5'd16 - fy_weight;

  assign weight[0] = 9'(fx_rest) * 9'(fy_rest);
  assign weight[1] = 9'(fx_weight) * 9'(fy_rest);
  assign weight[2] = 9'(fx_rest) * 9'(fy_weight);
  assign weight[3] = 9'(fx_weight) * 9'(fy_weight);

  // Recode the weights into radix-4 digits ahead of the window register,
  // so that the interpolator's first stage starts from ready digits.
  for (genvar i = 0; i < 4; i++) begin : g_recode
    assign weight_wide[i] = {1'b0, weight[i], 1'b0};
    for (genvar k = 0; k < 5; k++) begin : g_digit
      assign digit_one[i][k] = weight_wide[i][2 * k + 1] ^ weight_wide[i][2 * k];
    end
    for (genvar k = 0; k < 4; k++) begin : g_sign
      assign digit_two[i][k] = (weight_wide[i][2 * k + 2 -: 3] == 3'b100) | (weight_wide[i][2 * k + 2 -: 3] == 3'b011);
      assign digit_negative[i][k] = weight_wide[i][2 * k + 2] & ~(weight_wide[i][2 * k + 1] & weight_wide[i][2 * k]);
    end
  end

  // load the window register
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= stage_valid[3];
    end
  end

  always_ff @(posedge unit_clk) begin
    window_sample <= stage_sample[3];
    window_pixel[0] <= near_top;
    window_pixel[1] <= far_top;
    window_pixel[2] <= near_bottom;
    window_pixel[3] <= far_bottom;
    window_nearest <= {stage_fy[3][3], stage_fx[3][3]};
    window_one <= digit_one;
    window_two <= digit_two;
    window_negative <= digit_negative;
  end

  for (genvar i = 0; i < 4; i++) begin : g_distance
    assign window_distance[i] = window_pixel[i][15:6];
  end

  // interpolate and scale
  epe_interpolator u_interpolator (
    .clk            (unit_clk),
    .distance       (window_distance),
    .digit_one      (window_one),
    .digit_two      (window_two),
    .digit_negative (window_negative),
    .epe            (epe)
  );

  // carry the nearest sample's label alongside
  always_ff @(posedge unit_clk) begin
    if (reset) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[1:0], window_valid};
    end
  end

  always_ff @(posedge unit_clk) begin
    result_sample <= {result_sample[1:0], window_sample};
    result_label <= {result_label[1:0], window_pixel[window_nearest][5:0]};
  end

  // fill the item buffer
  assign reserve_point = (reserve_kind == KIND_POINT);
  assign complete = result_valid[2];
  assign take = item_valid & item_ready;
  assign completed_next = completed + {{POINTER_WIDTH{1'b0}}, complete} - {{POINTER_WIDTH{1'b0}}, take};

  always_ff @(posedge unit_clk) begin
    if (reset) begin
      reserve_pointer <= '0;
      complete_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      completed <= '0;
      item_valid <= 1'b0;
    end else begin
      if (reserve)
        reserve_pointer <= (reserve_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : reserve_pointer + 1'b1;
      if (complete)
        complete_pointer <= (complete_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : complete_pointer + 1'b1;
      if (take)
        read_pointer <= (read_pointer == POINTER_WIDTH'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      reserved <= reserved + {{POINTER_WIDTH{1'b0}}, reserve} - {{POINTER_WIDTH{1'b0}}, take};
      completed <= completed_next;
      item_valid <= (completed_next != '0);
    end
  end

  // write the queue fields at issue and the results on completion
  always_ff @(posedge unit_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reserve & (reserve_pointer == POINTER_WIDTH'(i)))
        buffer_fields[i] <= {reserve_kind, reserve_framing, reserve_point ? {row, col, dy, dx} : 22'd0};
      if (complete & (complete_pointer == POINTER_WIDTH'(i)))
        buffer_result[i] <= result_sample[2] ? {result_label[2], epe} : 18'd0;
    end
  end

  // show the oldest item
  always_comb begin
    read_fields = '0;
    read_result = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_pointer == POINTER_WIDTH'(i)) begin
        read_fields = buffer_fields[i];
        read_result = buffer_result[i];
      end
    end
  end

  assign {item_kind, item_framing, item_row, item_col, item_dy, item_dx} = read_fields;
  assign {item_label, item_epe} = read_result;
  assign item_tile = tile;
  assign item_slot = slot;
  assign item_abort = abort;
  assign item_cut = cut;

endmodule
