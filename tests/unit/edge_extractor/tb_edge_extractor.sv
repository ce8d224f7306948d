// Edge extractor unit testbench

`timescale 1ns / 1ps

module tb_edge_extractor;

  // tile image and framing
  class tile_record;
    bit [7:0] pixel [32][128];
    bit [7:0] number;
    int       beats;
    bit       framing;
  endclass

  typedef struct packed {
    logic        last;
    logic [8:0]  user;
    logic [31:0] data;
  } beat_t;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        hold = 1'b0;
  logic [31:0] s_pix_tdata = '0;
  logic [8:0]  s_pix_tuser = '0;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tvalid = 1'b0;
  logic        s_pix_tready;
  logic        drained;
  logic        tile_start;
  logic [7:0]  tile_edge_threshold = 8'd16;
  logic        tile_open;
  logic        framing_event;
  logic        queue_write;
  logic [63:0] queue_word;
  logic        queue_space;
  logic        queue_valid;
  logic        queue_read = 1'b0;
  logic [63:0] queue_data;
  logic        queue_empty;

  always #0.5 clk = ~clk;

  edge_extractor u_dut (
    .clk                 (clk),
    .reset               (reset),
    .hold                (hold),
    .test_enable         (1'b0),
    .s_pix_tdata         (s_pix_tdata),
    .s_pix_tuser         (s_pix_tuser),
    .s_pix_tlast         (s_pix_tlast),
    .s_pix_tvalid        (s_pix_tvalid),
    .s_pix_tready        (s_pix_tready),
    .drained             (drained),
    .map_ready           (1'b1),
    .probe_tile          (),
    .tile_start          (tile_start),
    .tile_edge_threshold (tile_edge_threshold),
    .tile_open           (tile_open),
    .framing_event       (framing_event),
    .queue_write         (queue_write),
    .queue_word          (queue_word),
    .queue_space         (queue_space)
  );

  contour_queue u_queue (
    .clk         (clk),
    .reset       (reset),
    .queue_write (queue_write),
    .queue_word  (queue_word),
    .queue_space (queue_space),
    .queue_valid (queue_valid),
    .queue_read  (queue_read),
    .queue_data  (queue_data),
    .queue_empty (queue_empty)
  );

  beat_t       beats_to_send [$];
  tile_record  tiles_to_start [$];
  logic [63:0] expected [$];
  int          expected_framing = 0;
  int          seen_framing = 0;
  int          passed = 0;
  int          failed = 0;
  int          tiles_started = 0;
  int          tiles_ended = 0;
  int          points_seen = 0;
  int          cycle = 0;
  int          gap_percent = 30;
  int          read_percent = 80;
  bit          read_stall = 1'b0;
  logic [7:0]  setting_threshold = 8'd16;
  bit          consumer_busy = 1'b0;
  int          release_delay = 0;
  int          last_beat_cycle = 0;
  int          first_beat_cycle = 0;
  int          last_take_cycle = 0;
  bit          measure_latency = 1'b0;
  int          end_latency = -1;
  bit          space_was_low = 1'b0;
  int          stall_cycles = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // golden model of one tile
  function automatic int absolute(int value);
    return value < 0 ? -value : value;
  endfunction

  function automatic logic [63:0] marker(bit finish, bit framing, bit [7:0] number);
    logic [31:0] entry;
    entry = {1'b1, 1'b1, 1'b0, finish, 19'd0, framing, finish ? 8'd0 : number};
    return {32'd0, entry};
  endfunction

  function automatic void expect_tile(tile_record tile, int threshold);
    int          magnitude [32][128];
    int          direction [32][128];
    logic [31:0] points [$];
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        int gx, gy, ax, ay;
        magnitude[r][c] = 0;
        direction[r][c] = 0;
        if (r == 0 || r == 31 || c == 0 || c == 127)
          continue;
        gx = tile.pixel[r-1][c+1] + 2 * tile.pixel[r][c+1] + tile.pixel[r+1][c+1]
           - tile.pixel[r-1][c-1] - 2 * tile.pixel[r][c-1] - tile.pixel[r+1][c-1];
        gy = tile.pixel[r+1][c-1] + 2 * tile.pixel[r+1][c] + tile.pixel[r+1][c+1]
           - tile.pixel[r-1][c-1] - 2 * tile.pixel[r-1][c] - tile.pixel[r-1][c+1];
        ax = absolute(gx);
        ay = absolute(gy);
        magnitude[r][c] = (ax + ay) >> 3;
        if (5 * ay < 2 * ax)
          direction[r][c] = 0;
        else if (5 * ax < 2 * ay)
          direction[r][c] = 2;
        else if ((gx < 0) == (gy < 0))
          direction[r][c] = 1;
        else
          direction[r][c] = 3;
      end
    end
    expected.push_back(marker(1'b0, 1'b0, tile.number));
    for (int index = 0; index < tile.beats; index++) begin
      int r = index / 32;
      int b = index % 32;
      int p = r - 2;
      points.delete();
      for (int i = 0; i < 4; i++) begin
        int c = 4 * b - 2 + i;
        int m, dr, dc, ahead, behind, n, den, q, s;
        if (p < 4 || p > 27 || c < 4 || c > 123)
          continue;
        m = magnitude[p][c];
        case (direction[p][c])
          0: begin dr = 0; dc = 1; end
          1: begin dr = 1; dc = 1; end
          2: begin dr = 1; dc = 0; end
          default: begin dr = -1; dc = 1; end
        endcase
        behind = magnitude[p - dr][c - dc];
        ahead  = magnitude[p + dr][c + dc];
        if (m >= threshold && m > behind && m >= ahead) begin
          n   = ahead - behind;
          den = 2 * m - behind - ahead;
          q   = (16 * absolute(n) + den) / (2 * den);
          s   = n > 0 ? q : (n < 0 ? -q : 0);
          points.push_back({1'b1, 1'b0, 5'(p), 7'(c), 5'(s * dr), 5'(s * dc), 8'd0});
        end
      end
      for (int k = 0; k < points.size(); k += 2)
        expected.push_back({(k + 1 < points.size()) ? points[k + 1] : 32'd0, points[k]});
    end
    expected.push_back(marker(1'b1, tile.framing, 8'd0));
  endfunction

  // image generators
  function automatic int clamp(int value);
    return value < 0 ? 0 : (value > 255 ? 255 : value);
  endfunction

  function automatic int noise(int amplitude);
    if (amplitude == 0)
      return 0;
    return int'($urandom_range(2 * amplitude)) - amplitude;
  endfunction

  function automatic tile_record edge_tile(int slope_column, int slope_row, int width, int low, int high, int amplitude);
    tile_record tile = new();
    int offset = int'($urandom_range(60)) - 30;
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        int d = slope_column * (c - 64) + slope_row * (r - 16) - offset;
        int t = d + width;
        if (t < 0) t = 0;
        if (t > 2 * width) t = 2 * width;
        tile.pixel[r][c] = 8'(clamp(low + (high - low) * t / (2 * width) + noise(amplitude)));
      end
    end
    return tile;
  endfunction

  function automatic tile_record blob_tile(int count, int amplitude);
    tile_record tile = new();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++)
        tile.pixel[r][c] = 8'(clamp(40 + noise(amplitude)));
    for (int k = 0; k < count; k++) begin
      int row = int'($urandom_range(31));
      int column = int'($urandom_range(127));
      int radius = 2 + int'($urandom_range(8));
      int level = 120 + int'($urandom_range(135));
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 128; c++)
          if ((r - row) * (r - row) + (c - column) * (c - column) <= radius * radius)
            tile.pixel[r][c] = 8'(clamp(level + noise(amplitude)));
    end
    return tile;
  endfunction

  function automatic tile_record noise_tile(int low, int high);
    tile_record tile = new();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++)
        tile.pixel[r][c] = 8'($urandom_range(high, low));
    return tile;
  endfunction

  function automatic tile_record flat_tile(int level);
    tile_record tile = new();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++)
        tile.pixel[r][c] = 8'(level);
    return tile;
  endfunction

  function automatic tile_record contrast_tile(int pattern);
    tile_record tile = new();
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        bit bright;
        case (pattern)
          0: bright = ((r / 3) + (c / 3)) % 2 == 1;
          1: bright = (c / 2) % 2 == 1;
          2: bright = (r + c) % 2 == 1;
          default: bright = $urandom_range(1) == 1;
        endcase
        tile.pixel[r][c] = bright ? 8'd255 : 8'd0;
      end
    end
    return tile;
  endfunction

  // queue the beats of a tile
  // Beats of index beats and above are not sent. A cut tile ends without tlast.
  task automatic send_tile(tile_record tile, int beats, bit with_last, bit framing);
    tile.number  = 8'($urandom);
    tile.beats   = beats;
    tile.framing = framing;
    for (int index = 0; index < beats; index++) begin
      beat_t beat;
      int r = index / 32;
      int b = index % 32;
      beat.data = {tile.pixel[r][4*b+3], tile.pixel[r][4*b+2], tile.pixel[r][4*b+1], tile.pixel[r][4*b]};
      beat.user = {index == 0, index == 0 ? tile.number : 8'($urandom)};
      beat.last = with_last && index == beats - 1;
      beats_to_send.push_back(beat);
    end
    tiles_to_start.push_back(tile);
    if (framing)
      expected_framing++;
  endtask

  task automatic send_stray(int count);
    for (int k = 0; k < count; k++) begin
      beat_t beat;
      beat.data = $urandom;
      beat.user = {1'b0, 8'($urandom)};
      beat.last = $urandom_range(3) == 0;
      beats_to_send.push_back(beat);
    end
    expected_framing += count;
  endtask

  // drive the pixel stream with random gaps
  initial begin
    wait (!reset);
    forever begin
      @(negedge clk);
      if (s_pix_tvalid && s_pix_tready_at_edge) begin
        s_pix_tvalid = 1'b0;
      end
      if (!s_pix_tvalid && beats_to_send.size() != 0 && int'($urandom_range(99)) >= gap_percent) begin
        beat_t beat;
        beat = beats_to_send.pop_front();
        s_pix_tdata  = beat.data;
        s_pix_tuser  = beat.user;
        s_pix_tlast  = beat.last;
        s_pix_tvalid = 1'b1;
      end
    end
  end

  logic s_pix_tready_at_edge = 1'b0;
  always @(posedge clk) begin
    s_pix_tready_at_edge <= s_pix_tready;
    if (s_pix_tvalid && s_pix_tready && s_pix_tlast)
      last_beat_cycle <= cycle;
    if (tile_start)
      first_beat_cycle <= cycle;
    if (u_dut.take && u_dut.close)
      last_take_cycle <= cycle;
  end

  // sample the tile settings as the status unit does
  always @(posedge clk) begin
    if (tile_start) begin
      tile_record tile;
      if (!drained) begin
        $display("FAIL cycle %0d: tile_start while drained is low", cycle);
        failed++;
      end
      if (tiles_to_start.size() == 0) begin
        $display("FAIL cycle %0d: tile_start with no tile sent", cycle);
        failed++;
      end else begin
        tile = tiles_to_start.pop_front();
        expect_tile(tile, int'(setting_threshold));
      end
      tile_edge_threshold <= setting_threshold;
      tiles_started++;
    end
  end

  // count framing pulses and check the open flag
  always @(posedge clk) begin
    if (framing_event)
      seen_framing++;
    if (!reset && !queue_space)
      space_was_low <= 1'b1;
    if (!reset && !queue_space && s_pix_tvalid)
      stall_cycles <= stall_cycles + 1;
  end

  // time the end marker after the last beat
  always @(posedge clk) begin
    if (measure_latency && queue_write && queue_word[31:28] == 4'b1101 && end_latency < 0)
      end_latency <= cycle - last_beat_cycle;
  end

  // drain the queue and compare every word
  always @(negedge clk) begin
    if (reset)
      queue_read = 1'b0;
    else
      queue_read = !read_stall && int'($urandom_range(99)) < read_percent;
  end

  always @(posedge clk) begin
    if (!reset && queue_valid && queue_read) begin
      if (expected.size() == 0) begin
        $display("FAIL cycle %0d: unexpected word %h", cycle, queue_data);
        failed++;
      end else begin
        logic [63:0] want;
        want = expected.pop_front();
        if (queue_data !== want) begin
          $display("FAIL cycle %0d: word %h, expected %h", cycle, queue_data, want);
          failed++;
        end else begin
          passed++;
        end
      end
      if (queue_data[31:30] == 2'b11 && queue_data[29:28] == 2'd0)
        consumer_busy <= 1'b1;
      if (queue_data[31:30] == 2'b11 && queue_data[29:28] == 2'd1) begin
        release_delay <= 1 + int'($urandom_range(40));
        tiles_ended++;
      end
      if (queue_data[31:30] == 2'b10)
        points_seen += 1 + int'(queue_data[63]);
    end
    if (release_delay > 0) begin
      release_delay <= release_delay - 1;
      if (release_delay == 1)
        consumer_busy <= 1'b0;
    end
  end

  // report drained one cycle late, as a registered status would
  always @(posedge clk) begin
    if (reset)
      drained <= 1'b1;
    else
      drained <= queue_empty && !queue_valid && !consumer_busy && release_delay == 0;
  end

  // change the threshold setting now and then
  always @(posedge clk) begin
    if (cycle % 397 == 0)
      setting_threshold <= 8'($urandom_range(40, 4));
  end

  task automatic wait_idle(int limit);
    int waited = 0;
    while ((beats_to_send.size() != 0 || expected.size() != 0 || s_pix_tvalid || tile_open) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (waited >= limit) begin
      $display("FAIL: time-out with %0d beats and %0d words outstanding", beats_to_send.size(), expected.size());
      failed++;
    end
  endtask

  task automatic check_phase(string name);
    $display("%0d: %s done, %0d words matched, %0d points, %0d tiles", cycle, name, passed, points_seen, tiles_ended);
  endtask

  int throughput_cycles;

  initial begin
    int seed_tiles;
    repeat (6) @(posedge clk);
    reset = 1'b0;

    // stray beats after reset
    send_stray(3);
    send_tile(flat_tile(100), 1024, 1'b1, 1'b0);
    wait_idle(20000);
    check_phase("flat tile after stray beats");

    // edges with blur and noise
    send_tile(edge_tile(4, 0, 3, 30, 220, 2), 1024, 1'b1, 1'b0);
    send_tile(edge_tile(0, 4, 2, 200, 20, 3), 1024, 1'b1, 1'b0);
    send_tile(edge_tile(3, 3, 4, 10, 240, 1), 1024, 1'b1, 1'b0);
    send_tile(edge_tile(-2, 5, 3, 50, 180, 4), 1024, 1'b1, 1'b0);
    send_tile(edge_tile(5, -2, 1, 0, 255, 0), 1024, 1'b1, 1'b0);
    send_tile(edge_tile(1, 1, 2, 90, 160, 6), 1024, 1'b1, 1'b0);
    send_tile(blob_tile(12, 3), 1024, 1'b1, 1'b0);
    send_tile(blob_tile(30, 8), 1024, 1'b1, 1'b0);
    wait_idle(100000);
    check_phase("edge and blob tiles");

    // noise, flat and full contrast
    send_tile(noise_tile(0, 255), 1024, 1'b1, 1'b0);
    send_tile(noise_tile(100, 140), 1024, 1'b1, 1'b0);
    send_tile(flat_tile(0), 1024, 1'b1, 1'b0);
    send_tile(flat_tile(255), 1024, 1'b1, 1'b0);
    for (int pattern = 0; pattern < 4; pattern++)
      send_tile(contrast_tile(pattern), 1024, 1'b1, 1'b0);
    wait_idle(100000);
    check_phase("noise, flat and contrast tiles");

    // framing: early tlast, start bit mid-tile, missing tlast
    send_tile(blob_tile(10, 2), 1, 1'b1, 1'b1);
    send_tile(blob_tile(10, 2), 1 + int'($urandom_range(1021)), 1'b1, 1'b1);
    send_tile(noise_tile(0, 255), 600 + int'($urandom_range(100)), 1'b1, 1'b1);
    send_tile(edge_tile(3, 1, 2, 20, 230, 2), 1 + int'($urandom_range(1021)), 1'b0, 1'b1);
    send_tile(noise_tile(0, 255), 1, 1'b0, 1'b1);
    send_tile(edge_tile(1, 3, 2, 20, 230, 2), 1023, 1'b1, 1'b1);
    send_tile(edge_tile(2, 3, 2, 20, 230, 2), 1024, 1'b0, 1'b1);
    send_stray(5);
    send_tile(noise_tile(0, 255), 1024, 1'b1, 1'b0);
    send_tile(blob_tile(20, 2), 1024, 1'b0, 1'b1);
    send_tile(flat_tile(7), 1024, 1'b1, 1'b0);
    wait_idle(100000);
    check_phase("framing cases");
    if (seen_framing != expected_framing) begin
      $display("FAIL: %0d framing pulses, expected %0d", seen_framing, expected_framing);
      failed++;
    end else begin
      $display("%0d: %0d framing pulses as expected", cycle, seen_framing);
      passed++;
    end

    // full queue: stop reading while dense tiles arrive
    gap_percent = 5;
    for (int k = 0; k < 4; k++)
      send_tile(noise_tile(0, 255), 1024, 1'b1, 1'b0);
    fork
      begin
        repeat (1500) @(posedge clk);
        read_stall = 1'b1;
        repeat (3000) @(posedge clk);
        read_stall = 1'b0;
        repeat (2000) @(posedge clk);
        read_stall = 1'b1;
        repeat (500) @(posedge clk);
        read_stall = 1'b0;
      end
    join_none
    wait_idle(200000);
    check_phase("full queue");
    if (!space_was_low || stall_cycles == 0) begin
      $display("FAIL: the queue never filled");
      failed++;
    end else begin
      $display("%0d: queue_space low with beats waiting for %0d cycles", cycle, stall_cycles);
    end

    // hold drops the handshake without losing beats
    gap_percent = 20;
    send_tile(edge_tile(2, 1, 2, 30, 200, 2), 1024, 1'b1, 1'b0);
    repeat (300) @(posedge clk);
    hold = 1'b1;
    repeat (20) @(posedge clk);
    hold = 1'b0;
    wait_idle(20000);
    check_phase("hold pulse");

    // throughput and end latency with no gaps and a fast reader
    gap_percent = 0;
    read_percent = 100;
    send_tile(edge_tile(4, 1, 2, 20, 220, 1), 1024, 1'b1, 1'b0);
    wait (s_pix_tvalid && s_pix_tuser[8]);
    measure_latency = 1'b1;
    wait_idle(20000);
    measure_latency = 1'b0;
    throughput_cycles = last_take_cycle - first_beat_cycle + 1;
    check_phase("throughput tile");
    $display("%0d: 1024 beats taken in %0d cycles, end marker written %0d cycles after the last handshake",
             cycle, throughput_cycles, end_latency);
    if (throughput_cycles != 1024) begin
      $display("FAIL: a tile without gaps took %0d cycles", throughput_cycles);
      failed++;
    end

    // random tiles
    gap_percent = 25;
    read_percent = 70;
    for (int k = 0; k < 40; k++) begin
      seed_tiles = int'($urandom_range(5));
      case (seed_tiles)
        0: send_tile(noise_tile(0, 255), 1024, 1'b1, 1'b0);
        1: send_tile(blob_tile(25, 5), 1024, 1'b1, 1'b0);
        2: send_tile(edge_tile(int'($urandom_range(8)) - 4, int'($urandom_range(8)) - 4, 1 + int'($urandom_range(4)), 0, 255, 3), 1024, 1'b1, 1'b0);
        3: send_tile(contrast_tile(3), 1024, 1'b1, 1'b0);
        4: send_tile(noise_tile(60, 190), 1 + int'($urandom_range(1022)), 1'b1, 1'b1);
        default: send_tile(blob_tile(8, 1), 1024, 1'b1, 1'b0);
      endcase
    end
    wait_idle(200000);
    check_phase("random tiles");

    if (tiles_started != tiles_ended) begin
      $display("FAIL: %0d tiles started, %0d ended", tiles_started, tiles_ended);
      failed++;
    end
    if (seen_framing != expected_framing) begin
      $display("FAIL: %0d framing pulses, expected %0d", seen_framing, expected_framing);
      failed++;
    end
    if (tile_open || !queue_empty) begin
      $display("FAIL: unit not idle at the end");
      failed++;
    end
    $display("edge_extractor: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "edge_extractor: failures");
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL: simulation time-out");
    $display("edge_extractor: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
