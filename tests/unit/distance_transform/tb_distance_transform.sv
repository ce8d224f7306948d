// Distance transform unit testbench

`timescale 1ns / 1ps

module tb_distance_transform;

  parameter int LANES = 4;
  parameter int CYCLE_LIMIT = 2090;

  localparam int TILES = 16;

  logic             clk = 1'b0;
  logic             reset;
  logic             test_enable;
  logic             dt_start;
  logic             dt_done;
  logic             busy;
  logic [1:0]       seed_read;
  logic [1:0][7:0]  seed_address;
  logic [1:0][63:0] seed_data;
  logic [3:0]       map_enable;
  logic [3:0]       map_write;
  logic [3:0][7:0]  map_address;
  logic [3:0][63:0] map_write_data;
  logic [3:0][63:0] map_read_data;
  logic             dt_slot;
  logic             epe_slot;
  logic [3:0]       epe_read;
  logic [3:0][7:0]  epe_address;
  logic [3:0][63:0] epe_read_data;

  distance_transform #(.LANES(LANES)) dut (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (test_enable),
    .dt_start       (dt_start),
    .dt_done        (dt_done),
    .busy           (busy),
    .seed_read      (seed_read),
    .seed_address   (seed_address),
    .seed_data      (seed_data),
    .map_enable     (map_enable),
    .map_write      (map_write),
    .map_address    (map_address),
    .map_write_data (map_write_data),
    .map_read_data  (map_read_data)
  );

  distance_buffer u_buffer (
    .clk           (clk),
    .dt_slot       (dt_slot),
    .dt_enable     (map_enable),
    .dt_write      (map_write),
    .dt_address    (map_address),
    .dt_write_data (map_write_data),
    .dt_read_data  (map_read_data),
    .epe_slot      (epe_slot),
    .epe_read      (epe_read),
    .epe_address   (epe_address),
    .epe_read_data (epe_read_data)
  );

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Seed bank port: request register, macro, read register
  logic [63:0] seed_bank [2][256];
  logic [1:0]       seed_stage_read;
  logic [1:0][7:0]  seed_stage_address;
  logic [1:0][63:0] seed_stage_data;

  always @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      seed_stage_read[b]    <= seed_read[b];
      seed_stage_address[b] <= seed_address[b];
      if (seed_stage_read[b])
        seed_stage_data[b] <= seed_bank[b][seed_stage_address[b]];
      else
        seed_stage_data[b] <= 64'hx;
      seed_data[b] <= seed_stage_data[b];
    end
  end

  // Tile images
  logic [7:0]  seed [32][128];
  logic [15:0] expected [2][32][128];
  logic [15:0] expected_forward [32][128];
  logic [63:0] forward_word [4][256];
  logic [7:0]  tile_name_unused;
  bit          inside_map [32][128];
  logic [5:0]  label_map [32][128];

  // Build seed bytes from an inside/label picture with the edge rule
  function automatic void mark_edges();
    for (int r = 0; r < 32; r++) begin
      for (int c = 0; c < 128; c++) begin
        bit edge_pixel;
        bit found;
        logic [5:0] space_label;
        int nr [4];
        int nc [4];
        edge_pixel  = 0;
        found       = 0;
        space_label = 0;
        nr = '{r - 1, r, r, r + 1};
        nc = '{c, c - 1, c + 1, c};
        for (int n = 0; n < 4; n++) begin
          if (nr[n] >= 0 && nr[n] < 32 && nc[n] >= 0 && nc[n] < 128) begin
            if (inside_map[nr[n]][nc[n]] != inside_map[r][c] ||
                (inside_map[r][c] && label_map[nr[n]][nc[n]] != label_map[r][c]))
              edge_pixel = 1;
            if (!found && inside_map[nr[n]][nc[n]]) begin
              found       = 1;
              space_label = label_map[nr[n]][nc[n]];
            end
          end
        end
        if (inside_map[r][c])
          seed[r][c] = {1'b1, edge_pixel, label_map[r][c]};
        else
          seed[r][c] = {1'b0, edge_pixel, edge_pixel ? space_label : 6'd0};
      end
    end
  endfunction

  function automatic void clear_picture();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++) begin
        inside_map[r][c] = 0;
        label_map[r][c]  = 0;
      end
  endfunction

  // Rasterize one trapezoid by the row rule of the specification
  function automatic void draw_trapezoid(int y0, int y1, int xl0, int xr0, int xl1, int xr1, logic [5:0] label);
    int h;
    int t;
    int xl;
    int xr;
    h = y1 - y0;
    for (int y = y0; y <= y1; y++) begin
      t = y - y0;
      if (h == 0) begin
        xl = xl0;
        xr = xr0;
      end else begin
        xl = xl0 + ((xl1 >= xl0) ? 1 : -1) * ((((xl1 >= xl0) ? xl1 - xl0 : xl0 - xl1) * t + h / 2) / h);
        xr = xr0 + ((xr1 >= xr0) ? 1 : -1) * ((((xr1 >= xr0) ? xr1 - xr0 : xr0 - xr1) * t + h / 2) / h);
      end
      for (int c = xl; c <= xr; c++)
        if (y >= 0 && y < 32 && c >= 0 && c < 128) begin
          inside_map[y][c] = 1;
          label_map[y][c]  = label;
        end
    end
  endfunction

  // Golden chamfer transform, straight from the algorithm text
  function automatic void golden(int slot);
    int         m [32][128];
    logic [5:0] l [32][128];
    int         best;
    logic [5:0] best_label;
    bit         have;
    int         nr;
    int         nc;
    int         weight;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++) begin
        m[r][c] = seed[r][c][6] ? 3 : 511;
        l[r][c] = seed[r][c][6] ? seed[r][c][5:0] : 6'd0;
      end
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1)
        for (int r = 0; r < 32; r++)
          for (int c = 0; c < 128; c++)
            expected_forward[r][c] = {seed[r][c][7], 9'(m[r][c]), l[r][c]};
      for (int step_r = 0; step_r < 32; step_r++) begin
        for (int step_c = 0; step_c < 128; step_c++) begin
          int r;
          int c;
          int dr;
          int dc;
          r  = pass == 0 ? step_r : 31 - step_r;
          c  = pass == 0 ? step_c : 127 - step_c;
          dr = pass == 0 ? -1 : 1;
          dc = pass == 0 ? -1 : 1;
          have = 0;
          best = 0;
          best_label = 0;
          // NW, N, NE forward and SE, S, SW backward
          for (int n = 0; n < 3; n++) begin
            nr = r + dr;
            nc = (n == 0) ? c + dc : (n == 1) ? c : c - dc;
            weight = (n == 1) ? 6 : 8;
            if (nr >= 0 && nr < 32 && nc >= 0 && nc < 128) begin
              if (!have || m[nr][nc] + weight < best) begin
                have = 1;
                best = m[nr][nc] + weight;
                best_label = l[nr][nc];
              end
            end
          end
          if (have && best < m[r][c]) begin
            m[r][c] = best;
            l[r][c] = best_label;
          end
          // W forward and E backward
          nc = c + dc;
          if (nc >= 0 && nc < 128 && m[r][nc] + 6 < m[r][c]) begin
            m[r][c] = m[r][nc] + 6;
            l[r][c] = l[r][nc];
          end
        end
      end
    end
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++) begin
        logic [9:0] d;
        d = seed[r][c][7] ? 10'(-m[r][c]) : 10'(m[r][c]);
        expected[slot][r][c] = {d, l[r][c]};
      end
  endfunction

  function automatic void load_seeds();
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++)
        seed_bank[r % 2][(r >> 1) * 16 + (c >> 3)][8 * (c % 8) +: 8] = seed[r][c];
  endfunction

  // Read a slot back through the EPE port and compare every pixel
  task automatic check_slot(int slot, string name);
    logic [63:0] words [4][256];
    int errors;
    epe_slot = slot[0];
    for (int a = 0; a < 256 + 3; a++) begin
      @(negedge clk);
      if (a < 256) begin
        epe_read = 4'hf;
        for (int b = 0; b < 4; b++)
          epe_address[b] = 8'(a);
      end else begin
        epe_read = 4'h0;
      end
      if (a >= 3)
        for (int b = 0; b < 4; b++)
          words[b][a - 3] = epe_read_data[b];
    end
    @(negedge clk);
    errors = 0;
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++) begin
        logic [15:0] got;
        got = words[(r + 2 * (c >> 2)) % 4][(r >> 2) * 32 + (c >> 2)][16 * (c % 4) +: 16];
        if (got !== expected[slot][r][c]) begin
          if (errors < 8)
            $display("  %s: pixel (%0d, %0d) got distance %0d label %0d, expected distance %0d label %0d", name, r, c,
                     $signed(got[15:6]), got[5:0], $signed(expected[slot][r][c][15:6]), expected[slot][r][c][5:0]);
          errors++;
        end
      end
    if (errors == 0) begin
      passed++;
      $display("%s: map matches the model (slot %0d)", name, slot);
    end else begin
      failed++;
      $display("%s: FAIL, %0d pixels differ (slot %0d)", name, errors, slot);
    end
  endtask

  // Bank traffic checks: every word written once a pass, reads only of written words
  int writes [4][256];
  bit written_forward [4][256];
  int traffic_errors;
  int monitor_errors = 0;
  int seed_reads;
  bit counting;

  always @(posedge clk) begin
    if (!reset) begin
      if ($isunknown({busy, dt_done, map_enable, map_write, seed_read})) begin
        monitor_errors++;
        if (monitor_errors < 5)
          $display("  unknown control output at cycle %0d", cycle);
      end
      if (!busy && (map_enable != 0 || seed_read != 0)) begin
        monitor_errors++;
        if (monitor_errors < 5)
          $display("  request while idle at cycle %0d", cycle);
      end
      if (counting) begin
        // the buffer moves request b to bank b xor 2 address[0]: no two of
        // one cycle may land in one bank
        begin
          int used [4];
          for (int p = 0; p < 4; p++) used[p] = 0;
          for (int b = 0; b < 4; b++)
            if (map_enable[b]) used[b ^ (2 * int'(map_address[b][0]))]++;
          for (int p = 0; p < 4; p++)
            if (used[p] > 1) begin
              traffic_errors++;
              if (traffic_errors < 5)
                $display("  %0d requests to bank %0d in one cycle, cycle %0d", used[p], p, cycle);
            end
        end
        for (int b = 0; b < 4; b++) begin
          if (map_enable[b] && map_write[b]) begin
            if (writes[b][map_address[b]] == 0)
              forward_word[b][map_address[b]] = map_write_data[b];
            writes[b][map_address[b]]++;
            written_forward[b][map_address[b]] = 1;
          end else if (map_enable[b] && !written_forward[b][map_address[b]]) begin
            traffic_errors++;
            if (traffic_errors < 5)
              $display("  read of bank %0d word %0d before it was written, cycle %0d", b, map_address[b], cycle);
          end
        end
        for (int b = 0; b < 2; b++)
          if (seed_read[b])
            seed_reads++;
      end
    end
  end

  // Run one tile in the given slot, checking the previous slot meanwhile
  int worst_cycles = 0;

  task automatic run_tile(string name, int slot, bit check_other, string other_name);
    int start_cycle;
    int done_cycle;
    int done_count;
    load_seeds();
    golden(slot);
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 256; a++) begin
        writes[b][a] = 0;
        written_forward[b][a] = 0;
      end
    traffic_errors = 0;
    seed_reads = 0;
    dt_slot = slot[0];
    @(negedge clk);
    dt_start = 1'b1;
    counting = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    dt_start = 1'b0;
    done_count = 0;
    fork
      begin
        while (!dt_done) begin
          @(negedge clk);
          if (!busy && !dt_done) begin
            traffic_errors++;
            $display("  busy fell before dt_done at cycle %0d", cycle);
          end
        end
        done_cycle = cycle;
        @(negedge clk);
        if (busy || dt_done) begin
          traffic_errors++;
          $display("  busy or dt_done still high after dt_done");
        end
      end
      if (check_other)
        check_slot(1 - slot, other_name);
    join
    counting = 1'b0;
    for (int b = 0; b < 4; b++)
      for (int a = 0; a < 256; a++)
        if (writes[b][a] != 2) begin
          traffic_errors++;
          if (traffic_errors < 5)
            $display("  bank %0d word %0d written %0d times", b, a, writes[b][a]);
        end
    if (seed_reads != 512) begin
      traffic_errors++;
      $display("  %0d seed reads, expected 512", seed_reads);
    end
    // compare the intermediate words of the forward pass
    begin
      int forward_errors;
      forward_errors = 0;
      for (int r = 0; r < 32; r++)
        for (int c = 0; c < 128; c++) begin
          logic [15:0] got;
          got = forward_word[r % 4][(r >> 2) * 32 + (c >> 2)][16 * (c % 4) +: 16];
          if (got !== expected_forward[r][c]) begin
            if (forward_errors < 6)
              $display("  forward pass: pixel (%0d, %0d) got %0d label %0d, expected %0d label %0d", r, c,
                       got[14:6], got[5:0], expected_forward[r][c][14:6], expected_forward[r][c][5:0]);
            forward_errors++;
          end
        end
      if (forward_errors != 0) begin
        traffic_errors++;
        $display("  forward pass: %0d pixels differ", forward_errors);
      end
    end
    if (traffic_errors == 0) begin
      passed++;
    end else begin
      failed++;
      $display("%s: FAIL, %0d bank traffic errors", name, traffic_errors);
    end
    if (done_cycle - start_cycle > worst_cycles)
      worst_cycles = done_cycle - start_cycle;
    $display("%s: dt_start to dt_done %0d cycles", name, done_cycle - start_cycle);
    if (done_cycle - start_cycle > CYCLE_LIMIT) begin
      failed++;
      $display("%s: FAIL, above the limit of %0d cycles", name, CYCLE_LIMIT);
    end
  endtask

  // Tile pictures, each shape as y0, y1, xl0, xr0, xl1, xr1 and label
  function automatic void make_tile(int index, output string name);
    int shapes [$][7];
    case (index)
      0: begin
        name = "empty tile";
      end
      1: begin
        name = "one feature";
        shapes.push_back('{10, 20, 40, 70, 40, 70, 5});
      end
      2: begin
        name = "touching features";
        shapes.push_back('{4, 27, 10, 30, 10, 30, 1});
        shapes.push_back('{4, 27, 31, 50, 31, 50, 2});
        shapes.push_back('{12, 18, 51, 90, 51, 90, 3});
        shapes.push_back('{2, 29, 95, 100, 110, 120, 63});
        shapes.push_back('{20, 24, 60, 70, 60, 70, 0});
      end
      3: begin
        name = "features on the border";
        shapes.push_back('{0, 5, 0, 127, 0, 127, 7});
        shapes.push_back('{26, 31, 0, 20, 0, 20, 8});
        shapes.push_back('{10, 31, 120, 127, 120, 127, 9});
        shapes.push_back('{12, 14, 0, 3, 0, 3, 10});
      end
      4: begin
        name = "single pixels";
        shapes.push_back('{0, 0, 0, 0, 0, 0, 11});
        shapes.push_back('{31, 31, 127, 127, 127, 127, 12});
        shapes.push_back('{0, 0, 127, 127, 127, 127, 13});
        shapes.push_back('{31, 31, 0, 0, 0, 0, 14});
        shapes.push_back('{16, 16, 64, 64, 64, 64, 15});
      end
      5: begin
        name = "full tile";
        shapes.push_back('{0, 31, 0, 127, 0, 127, 21});
      end
      6: begin
        name = "lines and spaces";
        for (int k = 0; k < 16; k++)
          shapes.push_back('{0, 31, 8 * k + 2, 8 * k + 4, 8 * k + 2, 8 * k + 4, k + 30});
        shapes.push_back('{14, 17, 0, 127, 0, 127, 50});
      end
      default: begin
        name = $sformatf("random trapezoids %0d", index);
        for (int t = 0; t < 2 + $urandom_range(0, 12); t++) begin
          int y0;
          int xl0;
          int xl1;
          y0  = $urandom_range(0, 31);
          xl0 = $urandom_range(0, 127);
          xl1 = $urandom_range(0, 127);
          shapes.push_back('{y0, $urandom_range(y0, 31), xl0, $urandom_range(xl0, 127), xl1, $urandom_range(xl1, 127), $urandom_range(0, 63)});
        end
      end
    endcase
    clear_picture();
    foreach (shapes[i])
      draw_trapezoid(shapes[i][0], shapes[i][1], shapes[i][2], shapes[i][3], shapes[i][4], shapes[i][5], 6'(shapes[i][6]));
    mark_edges();
  endfunction

  // Random seed bytes, not a drawable picture, to exercise the arithmetic
  function automatic void make_random_seeds(int density);
    for (int r = 0; r < 32; r++)
      for (int c = 0; c < 128; c++) begin
        seed[r][c] = 8'($urandom);
        seed[r][c][6] = ($urandom_range(0, 99) < density);
      end
  endfunction

  initial begin
    string name;
    string previous_name;
    int slot;
    reset       = 1'b1;
    test_enable = 1'b0;
    dt_start    = 1'b0;
    dt_slot     = 1'b0;
    epe_slot    = 1'b1;
    epe_read    = 4'h0;
    epe_address = '0;
    counting    = 1'b0;
    traffic_errors = 0;
    void'($urandom(LANES));
    repeat (5) @(negedge clk);
    reset = 1'b0;
    repeat (3) @(negedge clk);
    $display("distance_transform: LANES = %0d, %0d tiles", LANES, TILES);

    slot = 0;
    previous_name = "";
    for (int t = 0; t <= TILES; t++) begin
      if (t < 12) begin
        make_tile(t, name);
      end else if (t < TILES) begin
        name = $sformatf("random seeds %0d%%", (t - 11) * 20);
        make_random_seeds((t - 11) * 20);
      end else begin
        // start a tile and reset the unit in the middle of its forward pass
        make_tile(2, name);
        name = "touching features after a reset";
        load_seeds();
        dt_slot = slot[0];
        @(negedge clk);
        dt_start = 1'b1;
        @(negedge clk);
        dt_start = 1'b0;
        repeat (700) @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        @(negedge clk);
        if (busy || map_enable != 0 || seed_read != 0) begin
          failed++;
          $display("reset during a pass: FAIL, unit still active");
        end else begin
          passed++;
          $display("reset during a pass: unit idle after the reset");
        end
      end
      run_tile(name, slot, t > 0, previous_name);
      previous_name = name;
      slot = 1 - slot;
    end
    check_slot(1 - slot, previous_name);

    if (monitor_errors == 0) begin
      passed++;
      $display("control outputs: known and idle outside a tile");
    end else begin
      failed++;
      $display("control outputs: FAIL, %0d errors", monitor_errors);
    end
    $display("distance_transform: longest tile %0d cycles with LANES = %0d", worst_cycles, LANES);
    $display("distance_transform: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "distance_transform: unit test failed");
    $finish;
  end

  initial begin
    #200000;
    $display("distance_transform: FAIL, time-out");
    $fatal(1, "time-out");
  end

endmodule
