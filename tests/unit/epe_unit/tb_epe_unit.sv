// EPE unit testbench

`timescale 1ns / 1ps

module tb_epe_unit;

  localparam int TILES = 48;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_ITEMS = 16384;
  localparam int SPEED_TILES = 3;
  localparam int STALL_FIRST = 40;
  localparam int RESET_TILE = TILES - 2;

  logic             clk = 1'b0;
  logic             reset;
  logic             test_enable;
  logic             queue_valid;
  logic [63:0]      queue_data;
  logic             queue_read;
  logic             lookup;
  logic [7:0]       lookup_tile;
  logic             lookup_found;
  logic             lookup_abort;
  logic             lookup_slot;
  logic             lookup_cut;
  logic             epe_slot;
  logic [3:0]       map_read;
  logic [3:0][7:0]  map_address;
  logic [3:0][63:0] map_data;
  logic             item_valid;
  logic             item_ready;
  logic [1:0]       item_kind;
  logic [7:0]       item_tile;
  logic             item_slot;
  logic             item_abort;
  logic             item_cut;
  logic             item_framing;
  logic [4:0]       item_row;
  logic [6:0]       item_col;
  logic [4:0]       item_dy;
  logic [4:0]       item_dx;
  logic [5:0]       item_label;
  logic [11:0]      item_epe;
  logic             busy;

  epe_unit dut (.*);

  always #0.5 clk = ~clk;

  // distance buffer contents and request pipeline
  logic [63:0]      bank [2][4][256];
  logic [3:0]       request_read;
  logic [3:0][7:0]  request_address;
  logic             request_slot;
  logic [3:0][63:0] macro_data;

  // tile plan
  logic [15:0] tile_map [TILES][32][128];
  int          tile_number [TILES];
  bit          tile_found [TILES];
  bit          tile_slot [TILES];
  bit          tile_cut [TILES];
  int          tile_delay [TILES];
  int          tile_points [TILES];
  int          tile_straddles [TILES];

  // queue contents and the tile of each word
  logic [63:0] words [MAX_WORDS];
  int          word_tile [MAX_WORDS];
  int          word_count = 0;

  // expected items
  typedef struct {
    int kind;
    int tile_index;
    int framing;
    int row;
    int col;
    int dy;
    int dx;
    int label;
    int epe;
  } item_t;

  item_t expected [MAX_ITEMS];
  int    expected_count = 0;

  // cases that every run must reach
  int    seen_fx [16];
  int    seen_fy [16];
  int    seen_top = 0;
  int    seen_bottom = 0;
  int    seen_tie = 0;
  int    seen_straddle = 0;
  int    seen_full = 0;

  // reset in the middle of a tile: where the queue and the items go on
  int    reset_first_item = 0;
  int    reset_word_start = 0;
  int    reset_item_start = 0;
  bit    jump = 1'b0;

  int    passed = 0;
  int    failed = 0;
  int    seed = 1;

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && (numerator < 0))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int distance_of(logic [15:0] pixel);
    return $signed(pixel[15:6]);
  endfunction

  // golden EPE of a point, from the definition
  function automatic void golden(int t, int row, int col, int dy, int dx, output int label, output int epe);
    int y;
    int x;
    int y0;
    int x0;
    int fy;
    int fx;
    int s;
    y = 16 * row + dy;
    x = 16 * col + dx;
    y0 = y >>> 4;
    x0 = x >>> 4;
    fy = y & 15;
    fx = x & 15;
    s = (16 - fx) * (16 - fy) * distance_of(tile_map[t][y0][x0])
      + fx * (16 - fy) * distance_of(tile_map[t][y0][x0 + 1])
      + (16 - fx) * fy * distance_of(tile_map[t][y0 + 1][x0])
      + fx * fy * distance_of(tile_map[t][y0 + 1][x0 + 1]);
    epe = floor_div(s + 48, 96);
    seen_fx[fx]++;
    seen_fy[fy]++;
    if (epe == 1363)
      seen_top++;
    if (epe == -1363)
      seen_bottom++;
    if ((s + 48) % 96 == 0)
      seen_tie++;
    if (x0 % 4 == 3)
      seen_straddle++;
    label = tile_map[t][y0 + ((fy >= 8) ? 1 : 0)][x0 + ((fx >= 8) ? 1 : 0)][5:0];
  endfunction

  function automatic int pick_offset();
    int choice;
    choice = $urandom_range(0, 9);
    case (choice)
      0: return 0;
      1: return 7;
      2: return 8;
      3: return -1;
      4: return -8;
      5: return -7;
      default: return $urandom_range(0, 16) - 8;
    endcase
  endfunction

  function automatic logic [31:0] point_entry(int row, int col, int dy, int dx);
    logic [31:0] entry;
    entry = '0;
    entry[31] = 1'b1;
    entry[29:25] = row[4:0];
    entry[24:18] = col[6:0];
    entry[17:13] = dy[4:0];
    entry[12:8] = dx[4:0];
    return entry;
  endfunction

  function automatic void add_word(logic [63:0] word, int t);
    words[word_count] = word;
    word_tile[word_count] = t;
    word_count++;
  endfunction

  function automatic void add_item(int kind, int t, int framing, int row, int col, int dy, int dx, int label, int epe);
    expected[expected_count] = '{kind, t, framing, row, col, dy, dx, label, epe};
    expected_count++;
  endfunction

  // fill a tile's map with one of several patterns
  function automatic void make_map(int t, int pattern);
    int distance;
    int label;
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        label = $urandom_range(0, 63);
        case (pattern)
          0: distance = $urandom_range(0, 1022) - 511;
          1: distance = 511;
          2: distance = -511;
          3: distance = ((r + c) % 2 == 0) ? 511 : -511;
          4: distance = ($urandom_range(0, 1) == 1) ? 511 - $urandom_range(0, 3) : -511 + $urandom_range(0, 3);
          default: distance = $urandom_range(0, 40) - 20;
        endcase
        if (pattern == 5)
          label = (c / 16) % 64;
        tile_map[t][r][c] = {10'(distance), 6'(label)};
      end
    end
  endfunction

  // build the queue words and the expected items of every tile
  task automatic plan();
    int points;
    int row;
    int col;
    int dy;
    int dx;
    int label;
    int epe;
    int framing;
    int pending;
    int x0;
    bit skip_end;
    logic [31:0] held;
    logic [31:0] entry;

    // stray word before any tile, dropped while idle
    add_word({32'h0, point_entry(10, 10, 0, 0)}, 0);

    for (int t = 0; t < TILES; t++) begin
      if (t == RESET_TILE)
        reset_first_item = expected_count;
      if (t == RESET_TILE + 1) begin
        reset_word_start = word_count;
        reset_item_start = expected_count;
      end
      tile_number[t] = (200 + 3 * t) % 256;
      tile_found[t] = (t < SPEED_TILES) || (t == RESET_TILE) || ($urandom_range(0, 5) != 0);
      tile_slot[t] = 1'($urandom_range(0, 1));
      tile_cut[t] = ($urandom_range(0, 4) == 0);
      tile_delay[t] = (t < SPEED_TILES) ? 0 : $urandom_range(0, 30);
      make_map(t, (t < SPEED_TILES) ? 0 : t % 6);

      if ((t < SPEED_TILES) || (t == RESET_TILE))
        points = 300;
      else if (t % 11 == 5)
        points = 0;
      else
        points = $urandom_range(1, 160);
      tile_points[t] = points;
      tile_straddles[t] = 0;

      add_word({32'h0, 2'b11, 2'b00, 20'h0, 8'(tile_number[t])}, t);
      add_item(1, t, 0, 0, 0, 0, 0, 0, 0);

      pending = 0;
      held = '0;
      for (int p = 0; p < points; p++) begin
        // the first speed tile never straddles and the second always does
        do begin
          row = $urandom_range(4, 27);
          col = $urandom_range(4, 123);
          dy = pick_offset();
          dx = pick_offset();
          x0 = (16 * col + dx) >>> 4;
        end while (((t == 0) && (x0 % 4 == 3)) || ((t == 1) && (x0 % 4 != 3)));
        if (tile_found[t] && (x0 % 4 == 3)) begin
          tile_straddles[t]++;
        end
        if (tile_found[t]) begin
          golden(t, row, col, dy, dx, label, epe);
        end else begin
          label = 0;
          epe = 0;
        end
        add_item(0, t, 0, row, col, dy, dx, label, epe);
        entry = point_entry(row, col, dy, dx);
        if (pending == 1) begin
          add_word({entry, held}, t);
          pending = 0;
        end else if ((t < SPEED_TILES) || ($urandom_range(0, 3) != 0)) begin
          held = entry;
          pending = 1;
        end else begin
          add_word({32'h0, entry}, t);
        end
      end
      if (pending == 1)
        add_word({32'h0, held}, t);

      // one tile loses its end marker and is closed by the next start
      skip_end = (t == TILES - 3);
      framing = skip_end ? 1 : (($urandom_range(0, 7) == 0) ? 1 : 0);
      if (!skip_end)
        add_word({32'h0, 2'b11, 2'b01, 19'h0, 1'(framing), 8'h0}, t);
      add_item(2, t, framing, 0, 0, 0, 0, 0, 0);
    end
  endtask

  // write a tile's map into a slot in the bank layout: word (r, w) in bank (r + 2 w) mod 4
  task automatic load_map(int t);
    int s;
    s = tile_slot[t];
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        bank[s][(r + 2 * (c / 4)) % 4][(r / 4) * 32 + c / 4][16 * (c % 4) +: 16] = tile_map[t][r][c];
      end
    end
  endtask

  // distance buffer model, three cycles from request to data

  always @(posedge clk) begin
    request_read <= map_read;
    request_address <= map_address;
    request_slot <= epe_slot;
    for (int b = 0; b < 4; b++) begin
      if (request_read[b])
        macro_data[b] <= bank[request_slot][b][request_address[b]];
      else
        macro_data[b] <= {$urandom, $urandom};
    end
    map_data <= macro_data;
  end

  // queue model: words become visible over time
  int head = 0;
  int visible = 0;
  int visible_rate = 100;

  assign queue_valid = (head < visible);
  assign queue_data = queue_valid ? words[head] : 64'h0;

  always @(posedge clk) begin
    if (jump) begin
      head <= reset_word_start;
      visible <= reset_word_start;
    end else if (!reset && (visible < word_count) && ($urandom_range(1, 100) <= visible_rate)) begin
      visible <= visible + 1;
    end
    if (queue_read) begin
      if (!queue_valid) begin
        $display("FAIL queue read while the queue is empty");
        failed++;
      end else begin
        head <= head + 1;
      end
    end
  end

  // tile control model
  int lookup_index = 0;
  int lookup_wait = 0;
  int lookup_phase = 0;
  int current_tile = -1;

  always @(posedge clk) begin
    lookup_found <= 1'b0;
    lookup_abort <= 1'b0;
    if (jump) begin
      lookup_index <= RESET_TILE + 1;
      current_tile <= -1;
    end
    if (reset) begin
      lookup_wait <= 0;
      lookup_phase <= 0;
    end else if (lookup_phase == 1) begin
      lookup_phase <= 2;
    end else if (lookup_phase == 2) begin
      // lookup must fall right after the answer
      if (lookup) begin
        $display("FAIL lookup still high after the answer");
        failed++;
      end
      lookup_phase <= 0;
    end else if (lookup) begin
      if (lookup_tile != 8'(tile_number[lookup_index])) begin
        $display("FAIL lookup of tile %0d, expected %0d", lookup_tile, tile_number[lookup_index]);
        failed++;
      end
      if (lookup_wait < tile_delay[lookup_index]) begin
        lookup_wait <= lookup_wait + 1;
      end else begin
        if (tile_found[lookup_index]) begin
          load_map(lookup_index);
          lookup_found <= 1'b1;
        end else begin
          lookup_abort <= 1'b1;
        end
        lookup_slot <= tile_slot[lookup_index];
        lookup_cut <= tile_cut[lookup_index];
        lookup_phase <= 1;
        current_tile <= lookup_index;
        lookup_index <= lookup_index + 1;
        lookup_wait <= 0;
      end
    end
  end

  // no reads for an aborted tile
  always @(posedge clk) begin
    if (!reset && (current_tile >= 0) && !tile_found[current_tile] && (map_read != 4'h0)) begin
      $display("FAIL map read during aborted tile %0d", current_tile);
      failed++;
    end
  end

  // item sink with backpressure
  int taken = 0;
  int ready_mode = 0;
  int stall = 0;
  int cycle = 0;
  int first_point_cycle [TILES];
  int last_point_cycle [TILES];
  int tiles_started = 0;
  int tiles_ended = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset) begin
      item_ready <= 1'b0;
    end else begin
      case (ready_mode)
        0: item_ready <= 1'b1;
        1: item_ready <= ($urandom_range(0, 2) != 0);
        default: begin
          if (stall > 0) begin
            stall <= stall - 1;
            item_ready <= 1'b0;
          end else if ($urandom_range(0, 60) == 0) begin
            stall <= $urandom_range(20, 300);
            item_ready <= 1'b0;
          end else begin
            item_ready <= ($urandom_range(0, 3) != 0);
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!reset && !dut.space)
      seen_full++;
    if (jump) begin
      taken <= reset_item_start;
    end else if (!reset && item_valid && item_ready) begin
      check_item();
      taken <= taken + 1;
    end
  end

  // no unknown control output once reset has been applied
  always @(posedge clk) begin
    if (!reset && $isunknown({queue_read, lookup, map_read, item_valid, busy})) begin
      $display("FAIL unknown control output at cycle %0d", cycle);
      failed++;
    end
  end

  // busy from the start marker's read to the end item's take
  always @(posedge clk) begin
    if (jump) begin
      tiles_started <= 0;
      tiles_ended <= 0;
    end else if (!reset) begin
      if ((tiles_started > tiles_ended) && !busy) begin
        $display("FAIL busy low inside a tile at cycle %0d", cycle);
        failed++;
      end
      if (queue_read && queue_valid && queue_data[31] && queue_data[30] && (queue_data[29:28] == 2'd0))
        tiles_started <= tiles_started + 1;
      if (item_valid && item_ready && (item_kind == 2'd2))
        tiles_ended <= tiles_ended + 1;
    end
  end

  task automatic check_item();
    item_t e;
    bit ok;
    string text;
    if (taken >= expected_count) begin
      $display("FAIL extra item kind %0d", item_kind);
      failed++;
      return;
    end
    e = expected[taken];
    ok = (item_kind == 2'(e.kind))
      && (item_tile == 8'(tile_number[e.tile_index]))
      && (item_abort == !tile_found[e.tile_index])
      && (item_cut == tile_cut[e.tile_index])
      && (item_slot == tile_slot[e.tile_index]);
    if (e.kind == 2)
      ok = ok && (item_framing == 1'(e.framing));
    if (e.kind == 0)
      ok = ok && (item_row == 5'(e.row)) && (item_col == 7'(e.col)) && (item_dy == 5'(e.dy))
        && (item_dx == 5'(e.dx)) && (item_label == 6'(e.label)) && (item_epe == 12'(e.epe));
    if (ok) begin
      passed++;
    end else begin
      failed++;
      text = $sformatf("FAIL item %0d tile %0d kind %0d/%0d", taken, e.tile_index, item_kind, e.kind);
      if (e.kind == 0)
        text = {text, $sformatf(" point (%0d,%0d,%0d,%0d)/(%0d,%0d,%0d,%0d) label %0d/%0d epe %0d/%0d",
          item_row, item_col, $signed(item_dy), $signed(item_dx), e.row, e.col, e.dy, e.dx,
          item_label, e.label, $signed(item_epe), e.epe)};
      else
        text = {text, $sformatf(" tile %0d/%0d abort %0d cut %0d slot %0d framing %0d/%0d",
          item_tile, tile_number[e.tile_index], item_abort, item_cut, item_slot, item_framing, e.framing)};
      if (failed < 20)
        $display("%s", text);
    end
    if (e.kind == 0) begin
      if (first_point_cycle[e.tile_index] < 0)
        first_point_cycle[e.tile_index] = cycle;
      last_point_cycle[e.tile_index] = cycle;
    end
  endtask

  initial begin
    int limit;
    int expected_cycles;
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    void'($urandom(seed));
    for (int t = 0; t < TILES; t++) begin
      first_point_cycle[t] = -1;
      last_point_cycle[t] = -1;
    end

    $display("planning %0d tiles", TILES);
    plan();
    $display("%0d queue words, %0d items", word_count, expected_count);

    reset = 1'b1;
    test_enable = 1'b0;
    lookup_slot = 1'b0;
    lookup_cut = 1'b0;
    repeat (5) @(posedge clk);
    reset <= 1'b0;

    // speed tiles first: full queue, no backpressure
    visible_rate = 100;
    ready_mode = 0;
    limit = 0;
    while ((current_tile < SPEED_TILES) && (limit < 20000)) begin
      @(posedge clk);
      limit++;
    end
    $display("speed tiles done at cycle %0d", cycle);

    // then a slow queue and random ready, then long stalls
    visible_rate = 40;
    ready_mode = 1;
    while ((current_tile < STALL_FIRST) && (limit < 400000)) begin
      @(posedge clk);
      limit++;
    end
    $display("random backpressure done at cycle %0d", cycle);
    visible_rate = 90;
    ready_mode = 2;
    while ((taken < reset_first_item + 40) && (limit < 400000)) begin
      @(posedge clk);
      limit++;
    end

    // reset with the pipeline full, then run the last tile from a cleared queue
    $display("reset inside tile %0d at cycle %0d, item %0d, %0d items in flight", RESET_TILE, cycle, taken, dut.reserved);
    reset <= 1'b1;
    jump <= 1'b1;
    @(posedge clk);
    jump <= 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
    while ((taken < expected_count) && (limit < 400000)) begin
      @(posedge clk);
      limit++;
    end
    repeat (20) @(posedge clk);
    $display("long stalls done at cycle %0d", cycle);

    if (taken != expected_count) begin
      $display("FAIL %0d of %0d items taken", taken, expected_count);
      failed++;
    end
    if (busy) begin
      $display("FAIL busy after the last tile");
      failed++;
    end

    // confirm the corner cases were reached
    $display("reached: EPE +1363 %0d, -1363 %0d, ties %0d, straddles %0d, full buffer %0d cycles",
      seen_top, seen_bottom, seen_tie, seen_straddle, seen_full);
    if ((seen_top == 0) || (seen_bottom == 0) || (seen_tie == 0) || (seen_straddle == 0) || (seen_full == 0)) begin
      $display("FAIL a corner case was not reached");
      failed++;
    end
    foreach (seen_fx[i]) begin
      if (((i == 0) || (i == 7) || (i == 8) || (i == 15)) && ((seen_fx[i] == 0) || (seen_fy[i] == 0))) begin
        $display("FAIL fraction %0d not reached", i);
        failed++;
      end
    end

    // one point a cycle, straddling or not, timed from the first point's item
    for (int t = 0; t < SPEED_TILES; t++) begin
      expected_cycles = tile_points[t] - 1;
      if (last_point_cycle[t] - first_point_cycle[t] == expected_cycles) begin
        $display("tile %0d: %0d points (%0d straddling) in %0d cycles", t, tile_points[t],
          tile_straddles[t], expected_cycles + 1);
        passed++;
      end else begin
        $display("FAIL tile %0d: %0d points (%0d straddling) took %0d cycles, expected %0d", t,
          tile_points[t], tile_straddles[t], last_point_cycle[t] - first_point_cycle[t] + 1,
          expected_cycles + 1);
        failed++;
      end
    end

    $display("epe_unit: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "epe_unit failed");
    $finish;
  end

endmodule
