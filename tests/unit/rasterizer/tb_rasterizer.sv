// Rasterizer unit testbench

`timescale 1ns / 1ps

module tb_rasterizer;

  logic             clk = 1'b0;
  logic             reset = 1'b1;
  logic             trap_reset = 1'b0;
  logic             fifo_valid = 1'b0;
  logic             fifo_ready;
  logic [45:0]      fifo_word = '0;
  logic             seed_free;
  logic             seed_free_slot;
  logic             raster_begin;
  logic [7:0]       raster_tile;
  logic             raster_end;
  logic             raster_cut;
  logic             raster_discard;
  logic             raster_active;
  logic             raster_slot;
  logic             framing_event;
  logic [1:0]       seed_enable;
  logic [1:0]       seed_write;
  logic [1:0][7:0]  seed_address;
  logic [1:0][63:0] seed_write_data;
  logic [1:0][63:0] seed_read_data;
  logic             count_read_slot = 1'b0;
  logic [5:0]       count_read_label = '0;
  logic [11:0]      count_read_value;
  logic [1:0][63:0] dt_read_data;
  logic [1:0]       dt_read = 2'b00;
  logic [1:0][7:0]  dt_address = '0;
  logic [1:0][63:0] dt_expected [3];
  logic [1:0]       dt_pending [3];
  int               dt_checked = 0;
  int               dt_errors = 0;

  always #0.4545 clk = ~clk;

  rasterizer dut (
    .clk              (clk),
    .reset            (reset),
    .trap_reset       (trap_reset),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .fifo_word        (fifo_word),
    .seed_free        (seed_free),
    .seed_free_slot   (seed_free_slot),
    .raster_begin     (raster_begin),
    .raster_tile      (raster_tile),
    .raster_end       (raster_end),
    .raster_cut       (raster_cut),
    .raster_discard   (raster_discard),
    .raster_active    (raster_active),
    .raster_slot      (raster_slot),
    .framing_event    (framing_event),
    .seed_enable      (seed_enable),
    .seed_write       (seed_write),
    .seed_address     (seed_address),
    .seed_write_data  (seed_write_data),
    .seed_read_data   (seed_read_data),
    .count_read_slot  (count_read_slot),
    .count_read_label (count_read_label),
    .count_read_value (count_read_value)
  );

  seed_buffer u_seed (
    .clk               (clk),
    .raster_slot       (raster_slot),
    .raster_enable     (seed_enable),
    .raster_write      (seed_write),
    .raster_address    (seed_address),
    .raster_write_data (seed_write_data),
    .raster_read_data  (seed_read_data),
    .dt_slot           (~raster_slot),
    .dt_read           (dt_read),
    .dt_address        (dt_address),
    .dt_read_data      (dt_read_data)
  );

  // reference model state
  typedef struct {
    logic [7:0] number;
    logic       cut;
    int         count;
    logic [43:0] trapezoids [$];
  } tile_t;

  tile_t      expected [$];
  logic [45:0] words [$];
  int         passed = 0;
  int         failed = 0;
  int         framing_expected = 0;
  int         framing_seen = 0;
  int         discard_seen = 0;
  logic       model_open = 1'b0;
  tile_t      model_tile;
  logic [1:0] slot_busy = 2'b00;
  int         free_hold = 0;
  int         begin_cycle;
  int         edge_cycle;
  int         cycle = 0;
  logic       begin_slot;
  int         last_total;
  int         last_fill;
  int         last_edge;
  int         max_total = 0;
  int         max_edge = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // spec rasterization of one tile
  function automatic int edge_column(int x0, int x1, int t, int h);
    int distance;
    int step;
    if (h == 0)
      return x0;
    distance = (x1 > x0) ? x1 - x0 : x0 - x1;
    step = (distance * t + h / 2) / h;
    return (x1 >= x0) ? x0 + step : x0 - step;
  endfunction

  logic [7:0] filled [32][128];
  logic [7:0] image [32][128];
  int         counts [64];
  int         tiles_done = 0;

  function automatic void draw(input tile_t tile);
    for (int index = 0; index < 4096; index++)
      filled[index / 128][index % 128] = 8'h00;
    foreach (tile.trapezoids[i]) begin
      int y0 = tile.trapezoids[i][43:39];
      int y1 = tile.trapezoids[i][38:34];
      int xl0 = tile.trapezoids[i][33:27];
      int xr0 = tile.trapezoids[i][26:20];
      int xl1 = tile.trapezoids[i][19:13];
      int xr1 = tile.trapezoids[i][12:6];
      logic [5:0] label = tile.trapezoids[i][5:0];
      if (y1 < y0)
        continue;
      for (int y = y0; y <= y1; y++) begin
        int xl = edge_column(xl0, xl1, y - y0, y1 - y0);
        int xr = edge_column(xr0, xr1, y - y0, y1 - y0);
        for (int c = xl; c <= xr; c++)
          filled[y][c] = {2'b10, label};
      end
    end
    for (int l = 0; l < 64; l++)
      counts[l] = 0;
    for (int index = 0; index < 4096; index++) begin
      int r = index / 128;
      int c = index % 128;
      logic [7:0] p = filled[r][c];
      logic [7:0] n [4];
      logic present [4];
      logic is_edge = 1'b0;
      logic [5:0] label = p[5:0];
      // neighbours beyond the tile border are left out, border pixels are still compared
      present = '{r > 0, c > 0, c < 127, r < 31};
      n[0] = filled[(r > 0) ? r - 1 : r][c];
      n[1] = filled[r][(c > 0) ? c - 1 : c];
      n[2] = filled[r][(c < 127) ? c + 1 : c];
      n[3] = filled[(r < 31) ? r + 1 : r][c];
      for (int k = 0; k < 4; k++)
        if (present[k] && ((p[7] != n[k][7]) || (p[7] && n[k][7] && p[5:0] != n[k][5:0])))
          is_edge = 1'b1;
      if (is_edge && !p[7]) begin
        for (int k = 3; k >= 0; k--)
          if (present[k] && n[k][7])
            label = n[k][5:0];
      end
      image[r][c] = {p[7], is_edge, label};
      if (is_edge && p[7] && r >= 4 && r <= 27 && c >= 4 && c <= 123)
        counts[p[5:0]] = (counts[p[5:0]] < 4095) ? counts[p[5:0]] + 1 : 4095;
    end
  endfunction

  // framing model of the word stream
  task automatic push_word(input logic [45:0] word);
    words.push_back(word);
    if (!model_open) begin
      if (word[44]) begin
        model_tile.number = word[7:0];
        model_tile.cut = 1'b0;
        model_tile.trapezoids.delete();
        model_open = 1'b1;
        if (word[45]) begin
          expected.push_back(model_tile);
          model_open = 1'b0;
        end
      end else begin
        framing_expected++;
      end
    end else if (word[44]) begin
      framing_expected++;
      model_tile.cut = 1'b1;
      expected.push_back(model_tile);
      model_tile.number = word[7:0];
      model_tile.cut = 1'b0;
      model_tile.trapezoids.delete();
      if (word[45])
        expected.push_back(model_tile);
      else
        model_open = 1'b1;
      if (word[45])
        model_open = 1'b0;
    end else begin
      model_tile.trapezoids.push_back(word[43:0]);
      if (word[45]) begin
        expected.push_back(model_tile);
        model_open = 1'b0;
      end
    end
  endtask

  function automatic logic [45:0] header(input logic [7:0] number, input logic last);
    return {last, 1'b1, 36'($urandom), number};
  endfunction

  function automatic logic [45:0] trapezoid(input int y0, input int y1, input int xl0, input int xr0,
                                            input int xl1, input int xr1, input int label, input logic last);
    return {last, 1'b0, 5'(y0), 5'(y1), 7'(xl0), 7'(xr0), 7'(xl1), 7'(xr1), 6'(label)};
  endfunction

  task automatic random_tile(input logic [7:0] number, input int count);
    push_word(header(number, count == 0));
    for (int i = 0; i < count; i++) begin
      int y0 = $urandom_range(31);
      int y1 = ($urandom_range(9) == 0) ? $urandom_range(31) : y0 + $urandom_range(31 - y0);
      int xl0 = $urandom_range(127);
      int xl1 = $urandom_range(127);
      int xr0 = ($urandom_range(7) == 0) ? $urandom_range(127) : xl0 + $urandom_range(127 - xl0);
      int xr1 = ($urandom_range(7) == 0) ? $urandom_range(127) : xl1 + $urandom_range(127 - xl1);
      if ($urandom_range(2) == 0) begin
        xr0 = xl0 + $urandom_range(20);
        xr1 = xl1 + $urandom_range(20);
        if (xr0 > 127) xr0 = 127;
        if (xr1 > 127) xr1 = 127;
      end
      push_word(trapezoid(y0, y1, xl0, xr0, xl1, xr1, $urandom_range(63), i == count - 1));
    end
  endtask

  // transform reads of the other slot, checked three cycles later
  function automatic logic [63:0] stored_word(input logic slot, input int bank, input logic [7:0] address);
    if (bank == 0)
      return slot ? u_seed.u_slot1_bank0.u_macro.mem[address] : u_seed.u_slot0_bank0.u_macro.mem[address];
    else
      return slot ? u_seed.u_slot1_bank1.u_macro.mem[address] : u_seed.u_slot0_bank1.u_macro.mem[address];
  endfunction

  always @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (dt_pending[2][bank]) begin
        dt_checked++;
        if (dt_read_data[bank] !== dt_expected[2][bank])
          dt_errors++;
      end
    end
    dt_pending[2] <= dt_pending[1];
    dt_expected[2] <= dt_expected[1];
    dt_pending[1] <= dt_pending[0];
    dt_expected[1] <= dt_expected[0];
    dt_pending[0] <= dt_read & {2{!reset && !raster_begin}};
    for (int bank = 0; bank < 2; bank++)
      dt_expected[0][bank] <= stored_word(~raster_slot, bank, dt_address[bank]);
  end

  always @(negedge clk) begin
    dt_read    <= 2'($urandom_range(3));
    dt_address <= {8'($urandom), 8'($urandom)};
  end

  // FIFO model with random gaps
  always @(posedge clk) begin
    if (fifo_valid && fifo_ready)
      void'(words.pop_front());
  end

  always @(negedge clk) begin
    if (words.size() != 0 && ($urandom_range(3) != 0 || fifo_valid)) begin
      fifo_valid <= 1'b1;
      fifo_word  <= words[0];
    end else begin
      fifo_valid <= 1'b0;
    end
  end

  // tile control model
  always @(negedge clk) begin
    if (free_hold > 0)
      free_hold <= free_hold - 1;
  end

  assign seed_free      = (slot_busy != 2'b11) & (free_hold == 0);
  assign seed_free_slot = slot_busy[0] ? 1'b1 : 1'b0;

  always @(posedge clk) begin
    if (framing_event)
      framing_seen++;
    if (raster_discard) begin
      discard_seen++;
      slot_busy[raster_slot] <= 1'b0;
    end
    if (raster_begin) begin
      begin_cycle = cycle;
      begin_slot = raster_slot;
      slot_busy[raster_slot] <= 1'b1;
    end
    if (dut.tile_state == dut.TILE_EDGE && $past(dut.tile_state) != dut.TILE_EDGE)
      edge_cycle = cycle;
  end

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // compare a finished slot and its counts with the model
  task automatic finish_tile();
    tile_t tile;
    int mismatches = 0;
    logic slot = raster_slot;
    logic cut = raster_cut;
    last_total = cycle - begin_cycle;
    last_edge = cycle - edge_cycle;
    last_fill = edge_cycle - begin_cycle - 257;
    if (last_total > max_total) max_total = last_total;
    if (last_edge > max_edge) max_edge = last_edge;
    if (expected.size() == 0) begin
      check("tile ended with none expected", 1'b0);
      return;
    end
    tile = expected.pop_front();
    draw(tile);
    check($sformatf("tile number %0d", tile.number), raster_tile == tile.number);
    check($sformatf("tile %0d cut flag", tile.number), cut == tile.cut);
    check("slot matches claim", slot == begin_slot);
    for (int index = 0; index < 4096; index++) begin
      int r = index / 128;
      int c = index % 128;
      int address = (r / 2) * 16 + c / 8;
      logic [63:0] stored;
      if (r % 2 == 0)
        stored = slot ? u_seed.u_slot1_bank0.u_macro.mem[address] : u_seed.u_slot0_bank0.u_macro.mem[address];
      else
        stored = slot ? u_seed.u_slot1_bank1.u_macro.mem[address] : u_seed.u_slot0_bank1.u_macro.mem[address];
      if (stored[8 * (c % 8) +: 8] !== image[r][c]) begin
        if (mismatches < 5)
          $display("  tile %0d seed (%0d,%0d) got %02x expected %02x", tile.number, r, c,
                   stored[8 * (c % 8) +: 8], image[r][c]);
        mismatches++;
      end
    end
    check($sformatf("tile %0d seed bytes (%0d trapezoids, %0d mismatches)", tile.number,
                    tile.trapezoids.size(), mismatches), mismatches == 0);
    mismatches = 0;
    for (int l = 0; l < 64; l++) begin
      @(negedge clk);
      count_read_slot  = slot;
      count_read_label = 6'(l);
      @(negedge clk);
      if (count_read_value != 12'(counts[l])) begin
        if (mismatches < 5)
          $display("  tile %0d label %0d count %0d expected %0d", tile.number, l, count_read_value, counts[l]);
        mismatches++;
      end
    end
    check($sformatf("tile %0d edge counts", tile.number), mismatches == 0);
    slot_busy[slot] = 1'b0;
  endtask

  // a single checker process keeps the model out of every call site
  always @(posedge clk) begin
    if (raster_end) begin
      finish_tile();
      tiles_done++;
    end
  end

  task automatic run_tiles(input int tiles);
    int target = tiles_done + tiles;
    int timeout = 0;
    while (tiles_done < target && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    check($sformatf("%0d tiles finished", tiles), tiles_done >= target);
  endtask

  initial begin
    int tiles;
    automatic int seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("rasterizer: seed %0d", seed);
    repeat (5) @(posedge clk);
    reset = 1'b0;
    repeat (3) @(posedge clk);
    check("control outputs known after reset",
          !$isunknown({fifo_ready, raster_begin, raster_end, raster_cut, raster_discard, raster_active,
                       raster_slot, framing_event, seed_enable, seed_write}));

    $display("rasterizer: field extremes and small shapes");
    push_word(header(8'd1, 1'b0));
    push_word(trapezoid(0, 0, 0, 0, 0, 0, 5, 1'b0));
    push_word(trapezoid(31, 31, 127, 127, 127, 127, 6, 1'b0));
    push_word(trapezoid(0, 31, 0, 127, 0, 127, 7, 1'b0));
    push_word(trapezoid(10, 12, 60, 60, 60, 60, 8, 1'b0));
    push_word(trapezoid(20, 5, 1, 100, 1, 100, 9, 1'b0));
    push_word(trapezoid(3, 9, 90, 40, 80, 50, 10, 1'b0));
    push_word(trapezoid(15, 15, 64, 64, 64, 64, 63, 1'b0));
    push_word(trapezoid(1, 30, 127, 127, 0, 2, 0, 1'b0));
    push_word(trapezoid(4, 27, 4, 123, 4, 123, 11, 1'b1));
    run_tiles(1);
    $display("rasterizer: tile 1 took %0d cycles (fill %0d, edge %0d)", last_total, last_fill, last_edge);

    $display("rasterizer: border edges only, a full-tile feature with a corner pixel");
    push_word(header(8'd178, 1'b0));
    push_word(trapezoid(0, 31, 0, 127, 0, 127, 63, 1'b0));
    push_word(trapezoid(31, 31, 127, 127, 127, 127, 0, 1'b1));
    run_tiles(1);

    $display("rasterizer: border edges on every side");
    push_word(header(8'd179, 1'b0));
    push_word(trapezoid(0, 31, 0, 127, 0, 127, 40, 1'b0));
    push_word(trapezoid(0, 0, 0, 0, 0, 0, 41, 1'b0));
    push_word(trapezoid(0, 3, 60, 62, 60, 62, 42, 1'b0));
    push_word(trapezoid(10, 12, 0, 0, 0, 0, 43, 1'b0));
    push_word(trapezoid(20, 22, 127, 127, 127, 127, 44, 1'b0));
    push_word(trapezoid(31, 31, 0, 127, 0, 127, 45, 1'b0));
    push_word(trapezoid(30, 30, 64, 64, 64, 64, 45, 1'b0));
    push_word(trapezoid(0, 31, 100, 100, 100, 100, 46, 1'b1));
    run_tiles(1);
    push_word(header(8'd180, 1'b0));
    push_word(trapezoid(0, 0, 5, 9, 5, 9, 1, 1'b0));
    push_word(trapezoid(31, 31, 70, 80, 70, 80, 2, 1'b0));
    push_word(trapezoid(4, 6, 0, 0, 0, 0, 3, 1'b0));
    push_word(trapezoid(25, 27, 127, 127, 127, 127, 4, 1'b0));
    push_word(trapezoid(0, 31, 126, 126, 126, 126, 5, 1'b1));
    run_tiles(1);

    $display("rasterizer: overlapping labels");
    push_word(header(8'd2, 1'b0));
    push_word(trapezoid(2, 29, 10, 60, 30, 90, 1, 1'b0));
    push_word(trapezoid(5, 20, 40, 70, 20, 50, 2, 1'b0));
    push_word(trapezoid(8, 8, 0, 127, 0, 127, 3, 1'b0));
    push_word(trapezoid(12, 25, 45, 46, 45, 46, 1, 1'b0));
    push_word(trapezoid(0, 31, 100, 103, 127, 127, 4, 1'b1));
    run_tiles(1);

    $display("rasterizer: dense tile of 64 one-pixel lines");
    push_word(header(8'd3, 1'b0));
    for (int i = 0; i < 64; i++)
      push_word(trapezoid(0, 31, 2 * i, 2 * i, 2 * i, 2 * i, i, i == 63));
    run_tiles(1);
    $display("rasterizer: dense tile took %0d cycles (fill %0d, edge %0d)", last_total, last_fill, last_edge);

    $display("rasterizer: empty tile and single trapezoid");
    push_word(header(8'd4, 1'b1));
    push_word(header(8'd5, 1'b0));
    push_word(trapezoid(16, 16, 64, 64, 64, 64, 12, 1'b1));
    run_tiles(2);

    $display("rasterizer: framing errors");
    push_word(trapezoid(1, 2, 3, 4, 5, 6, 7, 1'b0));
    push_word(trapezoid(1, 2, 3, 4, 5, 6, 7, 1'b1));
    push_word(header(8'd6, 1'b0));
    push_word(trapezoid(6, 9, 10, 40, 12, 44, 13, 1'b0));
    push_word(header(8'd7, 1'b0));
    push_word(trapezoid(0, 5, 0, 5, 0, 5, 14, 1'b1));
    push_word(trapezoid(0, 5, 0, 5, 0, 5, 15, 1'b0));
    push_word(header(8'd8, 1'b0));
    push_word(header(8'd9, 1'b1));
    run_tiles(4);
    repeat (20) @(posedge clk);
    check($sformatf("framing events %0d expected %0d", framing_seen, framing_expected),
          framing_seen == framing_expected);

    $display("rasterizer: random tiles");
    tiles = 0;
    for (int n = 0; n < 30; n++) begin
      random_tile(8'(20 + n), (n % 6 == 0) ? $urandom_range(3) : $urandom_range(40));
      tiles++;
      if (n % 5 == 4)
        free_hold = $urandom_range(300);
    end
    push_word(header(8'd99, 1'b1));
    tiles++;
    run_tiles(tiles);
    repeat (20) @(posedge clk);
    check($sformatf("framing events %0d expected %0d", framing_seen, framing_expected),
          framing_seen == framing_expected);

    $display("rasterizer: mask reset in mid-fill");
    random_tile(8'd150, 40);
    wait (dut.tile_state == dut.TILE_FILL);
    repeat ($urandom_range(200)) @(posedge clk);
    @(negedge clk);
    trap_reset = 1'b1;
    words.delete();
    expected.delete();
    model_open = 1'b0;
    repeat (6) @(negedge clk);
    trap_reset = 1'b0;
    repeat (3) @(posedge clk);
    check("one discard after mask reset", discard_seen == 1);
    check("rasterizer idle after mask reset", !raster_active && slot_busy == 2'b00);
    random_tile(8'd151, 12);
    random_tile(8'd152, 3);
    run_tiles(2);

    $display("rasterizer: mask reset while waiting for a slot and in the edge pass");
    free_hold = 100000;
    random_tile(8'd153, 5);
    wait (dut.tile_state == dut.TILE_CLAIM);
    repeat (20) @(negedge clk);
    trap_reset = 1'b1;
    words.delete();
    expected.delete();
    repeat (5) @(negedge clk);
    trap_reset = 1'b0;
    free_hold = 0;
    repeat (3) @(posedge clk);
    check("no discard before a slot is claimed", discard_seen == 1 && !raster_active);
    random_tile(8'd154, 20);
    wait (dut.tile_state == dut.TILE_EDGE);
    repeat ($urandom_range(500)) @(posedge clk);
    @(negedge clk);
    trap_reset = 1'b1;
    words.delete();
    expected.delete();
    repeat (5) @(negedge clk);
    trap_reset = 1'b0;
    repeat (3) @(posedge clk);
    check("discard in the edge pass", discard_seen == 2 && !raster_active && slot_busy == 2'b00);
    random_tile(8'd155, 25);
    run_tiles(1);
    check($sformatf("transform reads of the other slot (%0d checked, %0d wrong)", dt_checked, dt_errors),
          dt_checked > 1000 && dt_errors == 0);

    $display("rasterizer: longest tile %0d cycles, longest edge pass %0d cycles", max_total, max_edge);
    $display("rasterizer: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "rasterizer: failures");
    $finish;
  end

endmodule
