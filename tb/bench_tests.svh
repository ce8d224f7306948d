// Test sequences

  localparam int TILE_CYCLES_LIMIT = 2200;

  // all three resets, then release
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    mask_rst_n = 1'b0;
    reset_drivers();
    repeat (12) @(posedge core_clk);
    monitors_on = 1'b1;
    #0.3;
    mask_rst_n = 1'b1;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  // core reset alone, between cases
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  function automatic logic [31:0] stored_setting(input int index, input logic [31:0] value);
    case (index)
      0: return {30'd0, value[1:0]};
      1: return {24'd0, value[7:0]};
      2: return {26'd0, value[5:0] > 6'd32 ? 6'd32 : value[5:0]};
      3: return {20'd0, value[11:0]};
      default: return {27'd0, value[4:0] > 5'd16 ? 5'd16 : value[4:0]};
    endcase
  endfunction

  // settings registers against what was written
  task automatic expect_settings(input string what);
    expect_reg(REG_CONTROL,        stored_setting(0, settings_memory[0]), what);
    expect_reg(REG_EDGE_THRESHOLD, stored_setting(1, settings_memory[1]), what);
    expect_reg(REG_CAPTURE,        stored_setting(2, settings_memory[2]), what);
    expect_reg(REG_OUTLIER,        stored_setting(3, settings_memory[3]), what);
    expect_reg(REG_HIT_RATIO,      stored_setting(4, settings_memory[4]), what);
  endtask

  task automatic expect_reset_settings(input string what);
    expect_reg(REG_ID,             32'h4550_4541, what);
    expect_reg(REG_CONTROL,        32'd3,  what);
    expect_reg(REG_EDGE_THRESHOLD, 32'd16, what);
    expect_reg(REG_CAPTURE,        32'd24, what);
    expect_reg(REG_OUTLIER,        32'd8,  what);
    expect_reg(REG_HIT_RATIO,      32'd8,  what);
  endtask

  // Counters and ERRORS against the summaries seen. ERRORS and DROPS are exact
  // only when entries first to stop - 1 were all sent since the last core reset.
  task automatic check_counters(input int first, input int stop, input bit exact);
    logic [31:0] errors;
    int drops = drops_in(first, stop);
    expect_reg(REG_TILES,   summary_count,     {case_name, " TILES"});
    expect_reg(REG_ABORTS,  abort_summaries,   {case_name, " ABORTS"});
    expect_reg(REG_FRAMING, framing_summaries, {case_name, " FRAMING"});
    if (summary_count > 0) begin
      expect_reg(REG_LAST_TILE, {12'd0, last_summary_points, last_summary_tile}, {case_name, " LAST_TILE"});
    end
    if (exact) begin
      errors = {28'd0, drops > 0, abort_summaries > 0, trap_framing_in(first, stop), pixel_framing_in(first, stop)};
      expect_reg(REG_DROPS,  drops,  {case_name, " DROPS"});
      expect_reg(REG_ERRORS, errors, {case_name, " ERRORS"});
    end else begin
      read_reg(REG_ERRORS, errors);
      if (abort_summaries > 0 && !errors[2]) begin
        fail($sformatf("%s: ERRORS 0x%0h lacks TILE_ABORTED", case_name, errors));
      end
    end
    $display("case %s: %0d summaries, %0d aborted, %0d with framing or cut, %0d drops", case_name,
             summary_count, abort_summaries, framing_summaries, drops);
  endtask

  // longest interval between summary ends, from summary first_end on
  function automatic longint longest_interval(input int first_end);
    longint longest = 0;
    for (int i = (first_end < 1 ? 1 : first_end); i < summary_ends && i < 64; i++) begin
      if (summary_end_cycle[i] - summary_end_cycle[i - 1] > longest) begin
        longest = summary_end_cycle[i] - summary_end_cycle[i - 1];
      end
    end
    return longest;
  endfunction

  // one case from a clean engine
  task automatic run_case(input string name);
    load_case(name);
    if (tile_count == 0) return;
    write_settings();
    reset_drivers();
    clear_summaries();
    start_entries(0, tile_count);
    wait_results(name);
    check_counters(0, tile_count, 1'b1);
  endtask

  // One case with the trapezoid stream tiles_ahead tiles ahead. The first pixel
  // beat is held until the engine has taken those trapezoid tiles and gone idle,
  // which leaves a tile in every seed and distance slot.
  task automatic run_case_ahead(input string name, input int tiles_ahead);
    logic [31:0] status;
    int idle_polls = 0;
    longint start;
    load_case(name);
    if (tile_count == 0) return;
    if (tile_count <= tiles_ahead) begin
      fail($sformatf("case %s: %0d tile entries, at least %0d needed", name, tile_count, tiles_ahead + 1));
      return;
    end
    write_settings();
    reset_drivers();
    clear_summaries();
    pixel_gate[0] = 1'b0;
    start_entries(0, tile_count);
    trap_entry_stop = tiles_ahead;

    // wait for an empty FIFO with the rasterizer and the distance transform idle
    start = core_cycle;
    while (idle_polls < 2) begin
      repeat (200) @(posedge core_clk);
      read_reg(REG_STATUS, status);
      idle_polls = (trap_entry >= tiles_ahead && status[4:0] == 5'b10000) ? idle_polls + 1 : 0;
      if (core_cycle - start > RESULT_TIMEOUT) begin
        fail($sformatf("case %s: engine not idle with %0d trapezoid tiles taken (STATUS 0x%02h)",
                       name, tiles_ahead, status));
        return;
      end
    end
    $display("case %s: %0d trapezoid tiles taken before the first pixel beat, released at core cycle %0d",
             name, tiles_ahead, core_cycle);

    trap_entry_stop = tile_count;
    pixel_gate[0] = 1'b1;
    wait_results(name);
    check_counters(0, tile_count, 1'b1);
  endtask

  // Mean interval between summary ends over the intervals that longest_interval
  // takes, from summary first_end on.
  function automatic real mean_interval(input int first_end);
    int last = (summary_ends < 64 ? summary_ends : 64) - 1;
    if (last < first_end) return 0.0;
    return real'(summary_end_cycle[last] - summary_end_cycle[first_end - 1]) / real'(last - first_end + 1);
  endfunction

  // Per tile, the time from the engine taking its first beat to the end of its
  // summary, from summary first_end on. The bench sees no internal signal, so the
  // map's completion is not seen directly. The first beat waits for the map and
  // for the previous summary, and the gap after the previous summary shows which
  // of the two it waited for.
  task automatic report_tile_times(input int first_end);
    int summary = 0;
    longint shortest = 0;
    longint longest  = 0;
    longint time_taken;
    for (int e = 0; e < tile_count && summary < summary_ends && summary < 64; e++) begin
      if (result_beats[e] == 0) continue;
      time_taken = summary_end_cycle[summary] - pixel_taken_cycle[e];
      $display("  tile %02h: first beat taken %0d cycles after the previous summary, summary ends %0d cycles later",
               entry_tile[e], summary > 0 ? pixel_taken_cycle[e] - summary_end_cycle[summary - 1] : 0, time_taken);
      if (summary >= first_end) begin
        if (shortest == 0 || time_taken < shortest) shortest = time_taken;
        if (time_taken > longest) longest = time_taken;
      end
      summary++;
    end
    $display("first beat taken to summary end, summaries %0d on: %0d to %0d cycles", first_end, shortest, longest);
  endtask

  task automatic test_workload();
    longint cycles;
    run_case("workload");
    if (summary_ends < 4) begin
      fail("workload: too few tiles to measure");
      return;
    end
    // intervals from the end of tile 1 on, once the pipeline is full
    for (int i = 1; i < summary_ends && i < 64; i++) begin
      $display("  summary %0d ends %0d cycles after the one before", i, summary_end_cycle[i] - summary_end_cycle[i - 1]);
    end
    cycles = longest_interval(2);
    $display("FIGURE tile_cycles %0d", cycles);
    $display("mean interval between summaries %0.1f cycles", mean_interval(2));
    if (cycles > TILE_CYCLES_LIMIT) begin
      fail($sformatf("workload: %0d cycles between summaries, limit %0d", cycles, TILE_CYCLES_LIMIT));
    end
    report_tile_times(2);
  endtask

  // Each straddle tile has 1,440 points, and 720 of their windows straddle a
  // map word. At one point a cycle the EPE unit needs 1,440 cycles a tile,
  // within a tile's time, so the distance transform keeps the pace and the
  // workload's limit applies. A second read for each straddling window would
  // add 720 cycles, and with the 190 beats that pass before the first point
  // is complete the tile would run past the limit.
  task automatic check_straddle_pace();
    longint cycles;
    if (summary_ends < 4) begin
      fail("straddle: too few tiles to measure");
      return;
    end
    cycles = longest_interval(2);
    if (pixel_gaps || result_stalls) begin
      $display("straddle: %0d cycles between summaries with gaps and stalls, not judged", cycles);
      return;
    end
    $display("FIGURE straddle_tile_cycles %0d", cycles);
    $display("straddle: mean interval between summaries %0.1f cycles", mean_interval(2));
    report_tile_times(2);
    if (cycles > TILE_CYCLES_LIMIT) begin
      fail($sformatf("straddle: %0d cycles between summaries, limit %0d", cycles, TILE_CYCLES_LIMIT));
    end
  endtask

  // the tile with the most trapezoids sets the dense figure
  function automatic longint dense_interval();
    int dense = 0;
    int summary = 0;
    for (int e = 1; e < tile_count; e++) begin
      if (trap_beats[e] > trap_beats[dense]) dense = e;
    end
    for (int e = 0; e < dense; e++) begin
      if (result_beats[e] > 0) summary++;
    end
    if (summary < 1 || summary >= summary_ends) return 0;
    return summary_end_cycle[summary] - summary_end_cycle[summary - 1];
  endfunction

  task automatic test_cases(input int group);
    string names [7];
    int count;
    if (group == 0) begin
      names[0] = "edges";
      names[1] = "empty";
      names[2] = "border";
      names[3] = "open";
      names[4] = "dense";
      names[5] = "ahead";
      count = 6;
    end else begin
      names[0] = "extremes";
      names[1] = "overlap";
      names[2] = "framing";
      names[3] = "pairing";
      names[4] = "settings";
      names[5] = "settings_clamp";
      names[6] = "straddle";
      count = 7;
    end
    for (int i = 0; i < count; i++) begin
      if (i > 0) pulse_core_reset();
      if (names[i] == "ahead") begin
        run_case_ahead(names[i], 4);
      end else begin
        run_case(names[i]);
      end
      if (names[i] == "dense") begin
        $display("FIGURE dense_tile_cycles %0d", dense_interval());
      end
      if (names[i] == "straddle") begin
        check_straddle_pace();
      end
    end
  endtask

  task automatic test_backpressure();
    pixel_gaps    = 1'b1;
    trap_gaps     = 1'b1;
    result_stalls = 1'b1;
    run_case("workload");
    pulse_core_reset();
    run_case("framing");
    pulse_core_reset();
    run_case("pairing");
    pulse_core_reset();
    test_map_waits();
    pulse_core_reset();
    test_idle_first_beat();
    pulse_core_reset();
    test_missing_behind_newer();
  endtask

  // every directed case with gaps and stalls on all streams
  task automatic test_stress();
    pixel_gaps    = 1'b1;
    trap_gaps     = 1'b1;
    result_stalls = 1'b1;
    test_cases(0);
    pulse_core_reset();
    test_cases(1);
  endtask

  // Custom entries: zero pixels give no points, and an empty trapezoid tile gives
  // no features, so a tile's records are its summary alone.
  task automatic begin_custom(input string name);
    case_name    = name;
    tile_count   = 0;
    pixel_count  = 0;
    trap_count   = 0;
    result_count = 0;
    pixel_first[0]  = 1;
    trap_first[0]   = 1;
    result_first[0] = 1;
  endtask

  // pixel tile of beats beats (0 for none), with or without an empty trapezoid
  // tile; stray adds one trapezoid beat outside any tile
  task automatic add_custom(input logic [7:0] tile, input int beats, input bit pixel_start,
                            input bit empty_trap, input bit stray_trap);
    int e = tile_count;
    pixel_beats[e]  = beats;
    trap_beats[e]   = (empty_trap ? 1 : 0) + (stray_trap ? 1 : 0);
    result_beats[e] = (beats > 0 && pixel_start) ? 5 : 0;
    entry_tile[e]   = tile;
    for (int b = 0; b < beats; b++) begin
      pixel_memory[pixel_first[e] + b] = {b == beats - 1 && pixel_start, pixel_start && b == 0, tile, 32'd0};
    end
    if (empty_trap) begin
      trap_memory[trap_first[e]] = {1'b1, 1'b1, 55'd0, tile};
    end
    if (stray_trap) begin
      trap_memory[trap_first[e] + trap_beats[e] - 1] = {1'b0, 1'b0, 19'd0, 5'd3, 5'd4, 7'd10, 7'd20, 7'd10, 7'd20, 6'd5};
    end
    if (result_beats[e] > 0) begin
      result_memory[result_first[e]] = {1'b0, 4'd3, tile, !empty_trap, beats != 1024, 50'd0};
      for (int k = 0; k < 4; k++) begin
        result_memory[result_first[e] + 1 + k] = {k == 3, 4'd4, tile, 2'b00, 2'(k), 48'd0};
      end
    end
    pixel_first[e + 1]  = pixel_first[e] + pixel_beats[e];
    trap_first[e + 1]   = trap_first[e] + trap_beats[e];
    result_first[e + 1] = result_first[e] + result_beats[e];
    pixel_count  += pixel_beats[e];
    trap_count   += trap_beats[e];
    result_count += result_beats[e];
    tile_count++;
  endtask

  localparam int TRAP_NONE  = 0;
  localparam int TRAP_EMPTY = 1;
  localparam int TRAP_OPEN  = 2;
  localparam int TRAP_CLOSE = 3;

  // Blank pixel tile of beats beats (0 for none) with one trapezoid beat: none,
  // an empty tile, a header without tlast, or a trapezoid that covers nothing
  // with tlast. A tile found with an empty map gives a summary of zeros.
  task automatic add_paired(input logic [7:0] tile, input int beats, input int trap, input bit abort);
    int e = tile_count;
    pixel_beats[e]  = beats;
    trap_beats[e]   = trap == TRAP_NONE ? 0 : 1;
    result_beats[e] = beats > 0 ? 5 : 0;
    entry_tile[e]   = tile;
    for (int b = 0; b < beats; b++) begin
      pixel_memory[pixel_first[e] + b] = {b == beats - 1, b == 0, tile, 32'd0};
    end
    case (trap)
      TRAP_EMPTY: trap_memory[trap_first[e]] = {1'b1, 1'b1, 55'd0, tile};
      TRAP_OPEN:  trap_memory[trap_first[e]] = {1'b0, 1'b1, 55'd0, tile};
      TRAP_CLOSE: trap_memory[trap_first[e]] = {1'b1, 1'b0, 19'd0, 5'd20, 5'd10, 7'd30, 7'd40, 7'd30, 7'd40, 6'd5};
      default: ;
    endcase
    if (beats > 0) begin
      result_memory[result_first[e]] = {1'b0, 4'd3, tile, abort, 51'd0};
      for (int k = 0; k < 4; k++) begin
        result_memory[result_first[e] + 1 + k] = {k == 3, 4'd4, tile, 2'b00, 2'(k), 48'd0};
      end
    end
    pixel_first[e + 1]  = pixel_first[e] + pixel_beats[e];
    trap_first[e + 1]   = trap_first[e] + trap_beats[e];
    result_first[e + 1] = result_first[e] + result_beats[e];
    pixel_count  += pixel_beats[e];
    trap_count   += trap_beats[e];
    result_count += result_beats[e];
    tile_count++;
  endtask

  task automatic wait_summaries(input int count, input string what);
    longint start = core_cycle;
    while (summary_ends < count) begin
      @(posedge core_clk);
      if (core_cycle - start > RESULT_TIMEOUT) begin
        fail($sformatf("%s: %0d of %0d summaries after %0d cycles", what, summary_ends, count, RESULT_TIMEOUT));
        return;
      end
    end
  endtask

  // The first beat of a tile waits in the two-entry input buffer until its map is
  // finished or known missing. A third beat taken while the bench holds back the
  // trapezoid beat that the map needs means that the tile started too early.
  localparam int MAP_WAIT_CYCLES = 3000;

  task automatic expect_first_beat_held(input int entry, input string what);
    repeat (MAP_WAIT_CYCLES) @(posedge core_clk);
    if (pixel_accepted[entry] > 2) begin
      fail($sformatf("%s: %0d pixel beats taken before the map could be finished, at most 2 may wait",
                     what, pixel_accepted[entry]));
    end else if (pixel_accepted[entry] == 0) begin
      fail($sformatf("%s: first beat never taken into the input buffer", what));
    end else begin
      $display("  %s: %0d beats wait after %0d cycles", what, pixel_accepted[entry], MAP_WAIT_CYCLES);
    end
  endtask

  // Each waiting first beat lands behind a tile that is still in flight, so the
  // map is judged for the waiting beat itself before the engine may take it.
  // Tile 0e holds one distance slot while tile 0f is transformed, so that newer
  // tile 15 takes the other slot once 0e is done.
  task automatic test_map_waits();
    $display("map waits: first beats held while the map cannot be finished");
    begin_custom("map waits");
    add_paired(8'h0E, 1024, TRAP_EMPTY, 1'b0);
    add_paired(8'h0F, 1024, TRAP_EMPTY, 1'b0);
    add_paired(8'h15, 0,    TRAP_EMPTY, 1'b0);
    add_paired(8'h10, 1024, TRAP_OPEN,  1'b0);
    add_paired(8'h10, 0,    TRAP_CLOSE, 1'b0);
    add_paired(8'h20, 0,    TRAP_OPEN,  1'b0);
    add_paired(8'h15, 1024, TRAP_NONE,  1'b0);
    add_paired(8'h21, 1024, TRAP_NONE,  1'b1);
    add_paired(8'h20, 0,    TRAP_CLOSE, 1'b0);
    add_paired(8'h22, 1024, TRAP_EMPTY, 1'b0);
    reset_drivers();
    clear_summaries();
    for (int e = 0; e < tile_count; e++) begin
      pixel_gate[e] = 1'b0;
    end
    abort_required[7] = 1'b1;
    start_entries(0, tile_count);

    // tile 10 still open in the rasterizer, behind the map of newer tile 15
    trap_entry_stop = 4;
    repeat (10000) @(posedge core_clk);
    pixel_gate[0] = 1'b1;
    pixel_gate[1] = 1'b1;
    pixel_gate[3] = 1'b1;
    wait_summaries(2, "map waits");
    expect_first_beat_held(3, "tile 10 open behind newer tile 15");

    // missing tile 21 while older tile 20 is still open in the rasterizer
    trap_entry_stop = 6;
    pixel_gate[6] = 1'b1;
    pixel_gate[7] = 1'b1;
    wait_summaries(4, "map waits");
    expect_first_beat_held(7, "missing tile 21 behind open older tile 20");
    trap_entry_stop = tile_count;
    pixel_gate[9] = 1'b1;
    wait_results("map waits");
    wait_inputs_sent();
    repeat (20) @(posedge core_clk);
    expect_reg(REG_TILES, 6, "TILES after the map waits");
    expect_reg(REG_ABORTS, 1, "ABORTS after the map waits");
    expect_reg(REG_DROPS, 1, "DROPS after the map waits");
    expect_reg(REG_ERRORS, 32'hC, "ERRORS after the map waits");
  endtask

  // The same wait for a first beat that reaches an idle engine with an empty
  // input buffer, where map_ready was last judged for the buffer's stale
  // contents.
  task automatic test_idle_first_beat();
    $display("idle first beat: tile 10 open behind newer tile 15, engine idle");
    begin_custom("idle first beat");
    add_paired(8'h15, 0,    TRAP_EMPTY, 1'b0);
    add_paired(8'h10, 1024, TRAP_OPEN,  1'b0);
    add_paired(8'h10, 0,    TRAP_CLOSE, 1'b0);
    add_paired(8'h15, 1024, TRAP_NONE,  1'b0);
    reset_drivers();
    clear_summaries();
    for (int e = 0; e < tile_count; e++) begin
      pixel_gate[e] = 1'b0;
    end
    start_entries(0, tile_count);
    trap_entry_stop = 2;
    repeat (6000) @(posedge core_clk);
    pixel_gate[1] = 1'b1;
    expect_first_beat_held(1, "tile 10 open behind newer tile 15");
    trap_entry_stop = tile_count;
    pixel_gate[3] = 1'b1;
    wait_results("idle first beat");
  endtask

  // A pixel tile whose trapezoid tile never came is missing as soon as a newer
  // trapezoid tile is held, so it is processed with ABORT while the trapezoid
  // stream stays paused. Tile 22 is newer and open in the rasterizer when tile
  // 21 arrives. Then tile 32's map is finished while older tile 30 is open in
  // the rasterizer when tile 31 arrives, and tile 32 later drops tile 30's map.
  task automatic test_missing_behind_newer();
    logic [31:0] status;
    $display("missing behind newer: pixel tiles without a trapezoid tile behind newer held tiles");
    begin_custom("missing behind newer");
    add_paired(8'h21, 1024, TRAP_NONE,  1'b1);
    add_paired(8'h22, 1024, TRAP_OPEN,  1'b0);
    add_paired(8'h22, 0,    TRAP_CLOSE, 1'b0);
    add_paired(8'h32, 0,    TRAP_EMPTY, 1'b0);
    add_paired(8'h30, 0,    TRAP_OPEN,  1'b0);
    add_paired(8'h31, 1024, TRAP_NONE,  1'b1);
    add_paired(8'h30, 0,    TRAP_CLOSE, 1'b0);
    add_paired(8'h32, 1024, TRAP_NONE,  1'b0);
    reset_drivers();
    clear_summaries();
    for (int e = 0; e < tile_count; e++) begin
      pixel_gate[e] = 1'b0;
    end
    abort_required[0] = 1'b1;
    abort_required[5] = 1'b1;
    start_entries(0, tile_count);

    // newer tile 22 open in the rasterizer
    trap_entry_stop = 2;
    repeat (3000) @(posedge core_clk);
    read_reg(REG_STATUS, status);
    if (status[4:2] != 3'b110) begin
      fail($sformatf("missing behind newer: STATUS 0x%02h, tile 22 not open in the rasterizer", status));
    end
    pixel_gate[0] = 1'b1;
    wait_summaries(1, "tile 21 behind newer tile 22 open in the rasterizer");
    $display("  tile 21 aborted with tile 22 open, trapezoid entry %0d", trap_entry);
    trap_entry_stop = 3;
    pixel_gate[1] = 1'b1;
    wait_summaries(2, "tile 22 after its close");

    // newer map 32 finished, older tile 30 open in the rasterizer
    trap_entry_stop = 5;
    repeat (8000) @(posedge core_clk);
    read_reg(REG_STATUS, status);
    if (status[4:2] != 3'b110) begin
      fail($sformatf("missing behind newer: STATUS 0x%02h, tile 30 not open or a map still running", status));
    end
    pixel_gate[5] = 1'b1;
    wait_summaries(3, "tile 31 behind the finished map of newer tile 32");
    $display("  tile 31 aborted with the map of tile 32 held and tile 30 open, trapezoid entry %0d", trap_entry);

    // tile 30's map is finished before tile 32 is judged, so it is dropped
    trap_entry_stop = tile_count;
    repeat (8000) @(posedge core_clk);
    pixel_gate[7] = 1'b1;
    wait_results("missing behind newer");
    wait_inputs_sent();
    repeat (20) @(posedge core_clk);
    expect_reg(REG_TILES, 4, "TILES after the missing tiles");
    expect_reg(REG_ABORTS, 2, "ABORTS after the missing tiles");
    expect_reg(REG_DROPS, 1, "DROPS after the missing tiles");
    expect_reg(REG_ERRORS, 32'hC, "ERRORS after the missing tiles");
  endtask

  // wait until the pixel driver took entry's beats
  task automatic wait_entry_sent(input int entry, input int beats);
    longint start = core_cycle;
    while (pixel_accepted[entry] < beats) begin
      @(posedge core_clk);
      if (core_cycle - start > RESULT_TIMEOUT) begin
        fail($sformatf("%s: entry %0d stuck at %0d of %0d pixel beats", case_name, entry,
                       pixel_accepted[entry], beats));
        return;
      end
    end
  endtask

  task automatic write_strobed(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               input logic [31:0] expected);
    logic [1:0] response;
    axil_write_full(address, data, strobe, 0, 0, response);
    if (response !== RESP_OKAY) begin
      fail($sformatf("write 0x%08h strobe %b to 0x%03h: response %b", data, strobe, address, response));
    end
    expect_reg(address, expected, $sformatf("after writing 0x%08h with strobe %b", data, strobe));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  response;
    logic [11:0] bad_addresses [4];

    // reset values
    $display("registers: reset values");
    expect_reset_settings("reset value");
    read_reg(REG_STATUS, data);
    if (data[31:5] !== 27'd0 || data[3:0] !== 4'd0) begin
      fail($sformatf("STATUS after reset reads 0x%08h", data));
    end
    $display("  STATUS after reset 0x%08h", data);
    expect_reg(REG_ERRORS,    0, "reset value");
    expect_reg(REG_TILES,     0, "reset value");
    expect_reg(REG_ABORTS,    0, "reset value");
    expect_reg(REG_DROPS,     0, "reset value");
    expect_reg(REG_FRAMING,   0, "reset value");
    expect_reg(REG_LAST_TILE, 0, "reset value");

    // writable fields and byte strobes
    $display("registers: fields, strobes and clamping");
    write_strobed(REG_CONTROL, 32'h0000_0000, 4'hF, 32'h0);
    write_strobed(REG_CONTROL, 32'hFFFF_FEFF, 4'hF, 32'h3);
    write_strobed(REG_CONTROL, 32'h0000_0000, 4'hE, 32'h3);
    write_strobed(REG_CONTROL, 32'h0000_0002, 4'h1, 32'h2);
    write_strobed(REG_CONTROL, 32'h0000_0001, 4'hF, 32'h1);
    write_strobed(REG_CONTROL, 32'h0000_0003, 4'h1, 32'h3);
    write_strobed(REG_EDGE_THRESHOLD, 32'h0000_00A5, 4'h1, 32'hA5);
    write_strobed(REG_EDGE_THRESHOLD, 32'h0000_005A, 4'hE, 32'hA5);
    write_strobed(REG_EDGE_THRESHOLD, 32'hFFFF_FF3C, 4'hF, 32'h3C);
    write_strobed(REG_EDGE_THRESHOLD, 32'h0000_0000, 4'h1, 32'h00);
    write_strobed(REG_EDGE_THRESHOLD, 32'h0000_0010, 4'hF, 32'h10);
    write_strobed(REG_CAPTURE, 32'h0000_0015, 4'hF, 32'h15);
    write_strobed(REG_CAPTURE, 32'h0000_0021, 4'hF, 32'h20);
    write_strobed(REG_CAPTURE, 32'h0000_003F, 4'h1, 32'h20);
    write_strobed(REG_CAPTURE, 32'h0000_0007, 4'h1, 32'h07);
    write_strobed(REG_CAPTURE, 32'h0000_0011, 4'h0, 32'h07);
    write_strobed(REG_CAPTURE, 32'h0000_0020, 4'hF, 32'h20);
    write_strobed(REG_CAPTURE, 32'h0000_0018, 4'hF, 32'h18);
    write_strobed(REG_OUTLIER, 32'h0000_0ABC, 4'h3, 32'hABC);
    write_strobed(REG_OUTLIER, 32'h0000_0123, 4'h1, 32'hA23);
    write_strobed(REG_OUTLIER, 32'h0000_05FF, 4'h2, 32'h523);
    write_strobed(REG_OUTLIER, 32'hFFFF_FFFF, 4'hF, 32'hFFF);
    write_strobed(REG_OUTLIER, 32'h0000_0000, 4'hC, 32'hFFF);
    write_strobed(REG_OUTLIER, 32'h0000_0008, 4'hF, 32'h008);
    write_strobed(REG_HIT_RATIO, 32'h0000_0005, 4'hF, 32'h05);
    write_strobed(REG_HIT_RATIO, 32'h0000_0011, 4'hF, 32'h10);
    write_strobed(REG_HIT_RATIO, 32'h0000_001F, 4'h1, 32'h10);
    write_strobed(REG_HIT_RATIO, 32'h0000_0000, 4'hF, 32'h00);
    write_strobed(REG_HIT_RATIO, 32'h0000_0009, 4'h0, 32'h00);
    write_strobed(REG_HIT_RATIO, 32'h0000_0010, 4'hF, 32'h10);
    write_strobed(REG_HIT_RATIO, 32'h0000_0008, 4'hF, 32'h08);

    // addresses above the map, and aliases of real registers
    $display("registers: SLVERR and read-only writes");
    bad_addresses[0] = 12'h034;
    bad_addresses[1] = 12'h03C;
    bad_addresses[2] = 12'h804;
    bad_addresses[3] = 12'hFFC;
    foreach (bad_addresses[i]) begin
      axil_read_full(bad_addresses[i], data, response);
      if (response !== RESP_SLVERR || data !== 32'd0) begin
        fail($sformatf("read of 0x%03h: response %b data 0x%08h, expected SLVERR and 0", bad_addresses[i], response, data));
      end
      axil_write_full(bad_addresses[i], 32'h0, 4'hF, 0, 0, response);
      if (response !== RESP_SLVERR) begin
        fail($sformatf("write to 0x%03h: response %b, expected SLVERR", bad_addresses[i], response));
      end
    end
    expect_reset_settings("after writes above the map");

    // read-only registers ignore writes
    write_reg(REG_ID, 32'h0);
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    write_reg(REG_TILES, 32'hFFFF_FFFF);
    write_reg(REG_ABORTS, 32'hFFFF_FFFF);
    write_reg(REG_DROPS, 32'hFFFF_FFFF);
    write_reg(REG_FRAMING, 32'hFFFF_FFFF);
    write_reg(REG_LAST_TILE, 32'hFFFF_FFFF);
    expect_reg(REG_ID, 32'h4550_4541, "after a write to ID");
    expect_reg(REG_TILES, 0, "after a write to TILES");
    expect_reg(REG_ABORTS, 0, "after a write to ABORTS");
    expect_reg(REG_DROPS, 0, "after a write to DROPS");
    expect_reg(REG_FRAMING, 0, "after a write to FRAMING");
    expect_reg(REG_LAST_TILE, 0, "after a write to LAST_TILE");

    // address and data in different cycles
    $display("registers: AW and W apart, read beside write");
    axil_write_full(REG_EDGE_THRESHOLD, 32'h33, 4'hF, 0, 4, response);
    expect_reg(REG_EDGE_THRESHOLD, 32'h33, "data 4 cycles after address");
    axil_write_full(REG_EDGE_THRESHOLD, 32'h44, 4'hF, 5, 0, response);
    expect_reg(REG_EDGE_THRESHOLD, 32'h44, "address 5 cycles after data");

    // read and write in the same cycle: the read returns the old value
    write_reg(REG_EDGE_THRESHOLD, 32'h21);
    fork
      axil_read_full(REG_EDGE_THRESHOLD, data, response);
      write_reg(REG_EDGE_THRESHOLD, 32'h42);
    join
    if (data !== 32'h21) begin
      fail($sformatf("read beside a write returned 0x%08h, expected the old 0x21", data));
    end
    expect_reg(REG_EDGE_THRESHOLD, 32'h42, "after the write beside a read");
    fork
      axil_read_full(REG_OUTLIER, data, response);
      write_reg(REG_OUTLIER, 32'h777);
    join
    if (data !== 32'h8) begin
      fail($sformatf("read of OUTLIER beside a write returned 0x%08h, expected the old 0x8", data));
    end

    // responses held while ready is low
    axil_random_ready = 1'b1;
    for (int i = 0; i < 8; i++) begin
      write_reg(REG_OUTLIER, 32'h100 + i);
      expect_reg(REG_OUTLIER, 32'h100 + i, "with random BREADY and RREADY");
    end
    axil_random_ready = 1'b0;
    write_reg(REG_EDGE_THRESHOLD, 32'd16);
    write_reg(REG_OUTLIER, 32'd8);

    // settings written while a tile runs
    $display("registers: settings written while a tile runs");
    load_case("workload");
    if (tile_count < 3) return;
    write_settings();
    reset_drivers();
    clear_summaries();
    pixel_gate[1] = 1'b0;
    pixel_gate[2] = 1'b0;
    start_entries(0, 3);
    wait_entry_sent(0, 64);
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_EDGE_THRESHOLD, 32'hFF);
    write_reg(REG_CAPTURE, 32'h0);
    write_reg(REG_OUTLIER, 32'hFFF);
    write_reg(REG_HIT_RATIO, 32'h0);
    wait_entry_sent(0, pixel_beats[0]);
    write_settings();
    pixel_gate[1] = 1'b1;
    wait_entry_sent(1, 64);
    axil_random_ready = 1'b1;
    write_reg(REG_EDGE_THRESHOLD, settings_memory[1] + 32'd40);
    write_reg(REG_CAPTURE, 32'd1);
    write_reg(REG_OUTLIER, 32'd0);
    axil_random_ready = 1'b0;
    wait_entry_sent(1, pixel_beats[1]);
    write_settings();
    pixel_gate[2] = 1'b1;
    wait_results("settings written while tiles run");
    check_counters(0, 3, 1'b1);

    // one event of each ERRORS bit
    $display("registers: ERRORS and counters");
    begin_custom("errors");
    add_custom(8'h90, 1, 1'b0, 1'b0, 1'b0);
    add_custom(8'h00, 0, 1'b0, 1'b0, 1'b1);
    add_custom(8'h40, 0, 1'b0, 1'b1, 1'b0);
    add_custom(8'h41, 1024, 1'b1, 1'b1, 1'b0);
    add_custom(8'h42, 1024, 1'b1, 1'b0, 1'b0);
    reset_drivers();
    start_entries(0, tile_count);
    wait_results("custom tiles");
    wait_inputs_sent();
    repeat (20) @(posedge core_clk);
    expect_reg(REG_TILES, summary_count, "TILES after the custom tiles");
    expect_reg(REG_ABORTS, 1, "ABORTS after the custom tiles");
    expect_reg(REG_DROPS, 1, "DROPS after the custom tiles");
    expect_reg(REG_FRAMING, framing_summaries, "FRAMING after the custom tiles");
    expect_reg(REG_LAST_TILE, 32'h42, "LAST_TILE after the custom tiles");
    expect_reg(REG_ERRORS, 32'hF, "ERRORS after one event of each");

    // write 1 to clear
    write_strobed(REG_ERRORS, 32'h1, 4'hF, 32'hE);
    write_strobed(REG_ERRORS, 32'h4, 4'h0, 32'hE);
    write_strobed(REG_ERRORS, 32'h4, 4'hF, 32'hA);
    write_strobed(REG_ERRORS, 32'h0, 4'hF, 32'hA);
    write_strobed(REG_ERRORS, 32'hFFFF_FFF5, 4'hE, 32'hA);
    write_strobed(REG_ERRORS, 32'h8, 4'hF, 32'h2);
    write_strobed(REG_ERRORS, 32'hF, 4'hF, 32'h0);

    // CLEAR_COUNTS sits in byte 1
    old_value = summary_count;
    write_strobed(REG_CONTROL, 32'h103, 4'h1, 32'h3);
    expect_reg(REG_TILES, old_value, "TILES after CLEAR_COUNTS without its strobe");
    write_strobed(REG_CONTROL, 32'h103, 4'hF, 32'h3);
    expect_reg(REG_TILES, 0, "TILES after CLEAR_COUNTS");
    expect_reg(REG_ABORTS, 0, "ABORTS after CLEAR_COUNTS");
    expect_reg(REG_DROPS, 0, "DROPS after CLEAR_COUNTS");
    expect_reg(REG_FRAMING, 0, "FRAMING after CLEAR_COUNTS");
    expect_reg(REG_LAST_TILE, 32'h42, "LAST_TILE after CLEAR_COUNTS");

    test_clear_beside_event();
  endtask

  // One aborted four-beat tile, whose summary is queued a fixed time after its
  // first beat is offered. The request is either a CLEAR_COUNTS write or a read
  // of LAST_TILE. The first beat is offered gate_delay core cycles and the request
  // starts request_delay axil cycles after one axil edge. Gives the request's edge
  // (write response or read accept) less the summary end, and the outcome: the
  // counters after the write, or whether the read saw the new LAST_TILE.
  int event_trials = 0;
  localparam int EVENT_IDLE_CYCLES = 1000;

  task automatic event_trial(input bit clear, input int gate_delay, input int request_delay,
                             output longint offset, output int outcome);
    logic [7:0]  tile = 8'h80 + 8'(event_trials % 128);
    logic [31:0] tiles_before;
    logic [31:0] data;
    logic [31:0] aborts;
    logic [31:0] framing;
    longint request_cycle;
    event_trials++;
    begin_custom("clear beside event");
    add_custom(tile, 4, 1'b1, 1'b0, 1'b0);
    reset_drivers();
    clear_summaries();
    pixel_gate[0] = 1'b0;
    start_entries(0, 1);
    read_reg(REG_TILES, tiles_before);

    // A tile that follows the last one closely starts later, so the engine
    // is left idle first to keep the timing the same in every trial.
    repeat (EVENT_IDLE_CYCLES) @(posedge core_clk);
    @(posedge axil_clk);
    fork
      begin
        repeat (gate_delay) @(posedge core_clk);
        pixel_gate[0] = 1'b1;
      end
      begin
        repeat (request_delay) @(posedge axil_clk);
        if (clear) begin
          // the response monitor may run after this task at the response edge
          write_reg(REG_CONTROL, 32'h103);
          @(posedge axil_clk);
          request_cycle = write_response_cycle;
        end else begin
          read_reg(REG_LAST_TILE, data);
          request_cycle = read_accept_cycle;
        end
      end
    join
    wait_results("clear beside event");
    offset = request_cycle - summary_end_cycle[0];
    if (clear) begin
      read_reg(REG_TILES, data);
      read_reg(REG_ABORTS, aborts);
      read_reg(REG_FRAMING, framing);
      outcome = int'(data);
      if (data > 1) begin
        fail($sformatf("CLEAR_COUNTS at offset %0d: TILES reads %0d after %0d, so the clear did not act once",
                       offset, data, tiles_before));
      end
      if (aborts !== data || framing !== data) begin
        fail($sformatf("CLEAR_COUNTS at offset %0d: TILES %0d, ABORTS %0d, FRAMING %0d differ for one event",
                       offset, data, aborts, framing));
      end
    end else begin
      outcome = data[7:0] == tile;
    end
  endtask

  // The summary's count event is inside the engine. Reads of LAST_TILE, which
  // changes with the same event, find the first edge whose read sees it, and
  // CLEAR_COUNTS writes find the last response edge whose clear keeps the
  // event. Both sweeps cover every core cycle, because the first beat is offered
  // at either core phase of the axil clock. The spec lets the clear act one or
  // two core cycles after the response edge, and an event in the clear's own
  // cycle counts, so the two edges must lie that far apart.
  localparam int EVENT_GATE_DELAY  = 80;
  localparam int EVENT_SWEEP_START = -30;
  localparam int EVENT_SWEEP_STOP  = 4;

  task automatic test_clear_beside_event();
    longint base;
    longint offset;
    longint read_edge  = 1000;
    longint clear_edge = -1000;
    longint read_old   = -1000;
    longint clear_lost = 1000;
    longint latency;
    int outcome;
    int phase;
    int delay;
    $display("registers: CLEAR_COUNTS beside a count event");

    for (int kind = 0; kind < 2; kind++) begin
      // offset of the earliest request
      event_trial(kind == 1, EVENT_GATE_DELAY, 0, base, outcome);
      $display("  %s at delay 0 lands %0d cycles from the summary end", kind == 1 ? "write" : "read", base);
      if (base > EVENT_SWEEP_START) begin
        fail($sformatf("clear beside event: earliest request at offset %0d, sweep starts at %0d", base, EVENT_SWEEP_START));
        return;
      end
      for (int target = EVENT_SWEEP_START; target <= EVENT_SWEEP_STOP; target++) begin
        phase = int'((base - target) % 2 != 0);
        delay = int'((target - base + phase) / 2);
        event_trial(kind == 1, EVENT_GATE_DELAY + phase, delay, offset, outcome);
        if (offset != target) begin
          $display("  request aimed at offset %0d landed at %0d", target, offset);
        end
        if (kind == 0) begin
          if (outcome != 0 && offset < read_edge) read_edge = offset;
          if (outcome == 0 && offset > read_old) read_old = offset;
        end else begin
          if (outcome == 1 && offset > clear_edge) clear_edge = offset;
          if (outcome != 1 && offset < clear_lost) clear_lost = offset;
        end
      end
    end

    // each sweep turns exactly once, inside its range
    if (read_old != read_edge - 1 || read_edge > EVENT_SWEEP_STOP) begin
      fail($sformatf("LAST_TILE reads: old value up to offset %0d, new from %0d", read_old, read_edge));
      return;
    end
    if (clear_lost != clear_edge + 1 || clear_edge < EVENT_SWEEP_START) begin
      fail($sformatf("CLEAR_COUNTS: event kept up to offset %0d, lost from %0d", clear_edge, clear_lost));
      return;
    end

    // a read at edge A sees the event of edge A - 1, and a clear at edge C keeps it
    latency = (read_edge - 1) - clear_edge;
    $display("  count event at offset %0d, last clear that keeps it has its response at %0d", read_edge - 1, clear_edge);
    $display("  CLEAR_COUNTS acts %0d core cycle(s) after the write response's edge", latency);
    if (latency != 1) begin
      fail($sformatf("CLEAR_COUNTS acts %0d core cycles after the write response's edge, 1 specified", latency));
    end
  endtask

  // Summaries and stray beats at both core phases of the axil clock. Each
  // framing tile has its empty map ready, so its timing follows the pixels.
  task automatic test_phases();
    bit start_phase [2];
    bit end_phase [2];
    bit stray_phase [2];
    int framing_count = 0;
    int next;

    clear_summaries();
    begin_custom("phases");
    for (int k = 0; k < 4; k++) begin
      add_custom(8'h60 + 8'(k), 4, 1'b1, 1'b1, 1'b0);
    end
    for (int k = 0; k < 8; k++) begin
      add_custom(8'h70 + 8'(k), 1, 1'b0, 1'b0, 1'b0);
    end
    reset_drivers();
    for (int e = 0; e < tile_count; e++) begin
      pixel_gate[e] = 1'b0;
    end
    start_entries(0, tile_count);
    start_phase = '{1'b0, 1'b0};
    end_phase   = '{1'b0, 1'b0};
    stray_phase = '{1'b0, 1'b0};

    for (int k = 0; k < 4; k++) begin
      // two empty maps at a time fill both distance slots
      if (k % 2 == 0) begin
        trap_entry_stop = k + 2;
        repeat (7000) @(posedge core_clk);
      end
      while (core_cycle % 2 != k % 2) @(posedge core_clk);
      pixel_gate[k] = 1'b1;
      wait (summary_ends == k + 1 || core_cycle > watchdog_cycles);
      start_phase[pixel_start_cycle[k] % 2] = 1'b1;
      end_phase[summary_end_cycle[k] % 2] = 1'b1;
      $display("  framing tile %0d: first beat at core cycle %0d, summary end at %0d",
               k, pixel_start_cycle[k], summary_end_cycle[k]);
      repeat (4) @(posedge core_clk);
      framing_count++;
      expect_reg(REG_FRAMING, framing_count, "FRAMING after one framing tile");
      expect_reg(REG_ERRORS, 32'h1, "ERRORS after one framing tile");
      write_reg(REG_ERRORS, 32'h1);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS after one clear");
    end
    if (!(start_phase[0] && start_phase[1] && end_phase[0] && end_phase[1])) begin
      fail("framing tiles did not reach both core phases");
    end

    // Stray beats at both phases, counted once each. The beat is offered at
    // alternating phases until both phases have been taken.
    next = 4;
    for (int attempt = 0; attempt < 6 && !(stray_phase[0] && stray_phase[1]); attempt++) begin
      while (core_cycle % 2 != attempt % 2) @(posedge core_clk);
      repeat (2 * (attempt / 2)) @(posedge core_clk);
      pixel_gate[next] = 1'b1;
      wait_entry_sent(next, 1);
      stray_phase[pixel_start_cycle[next] % 2] = 1'b1;
      $display("  stray beat taken at core cycle %0d", pixel_start_cycle[next]);
      repeat (8) @(posedge core_clk);
      expect_reg(REG_ERRORS, 32'h1, $sformatf("ERRORS after a stray beat at core cycle %0d", pixel_start_cycle[next]));
      write_reg(REG_ERRORS, 32'h1);
      expect_reg(REG_ERRORS, 32'h0, "ERRORS after one clear");
      next++;
    end
    if (!(stray_phase[0] && stray_phase[1])) begin
      fail("stray beats did not reach both core phases");
    end

    // a stray beat just after a clear stays counted
    for (int delay = 0; delay < 2; delay++) begin
      write_reg(REG_ERRORS, 32'h1);
      repeat (delay) @(posedge core_clk);
      pixel_gate[next] = 1'b1;
      wait_entry_sent(next, 1);
      repeat (8) @(posedge core_clk);
      expect_reg(REG_ERRORS, 32'h1, $sformatf("ERRORS after a stray beat %0d core cycles behind a clear", delay));
      next++;
    end
    for (int e = next; e < tile_count; e++) begin
      pixel_gate[e] = 1'b1;
    end

    // CLEAR_COUNTS acts once
    write_reg(REG_CONTROL, 32'h103);
    expect_reg(REG_FRAMING, 0, "FRAMING after CLEAR_COUNTS");
    expect_reg(REG_TILES, 0, "TILES after CLEAR_COUNTS");
    wait_results("phases");
  endtask

  // a case whose settings are not the reset values, for the reset runs
  task automatic load_reset_case();
    load_case("settings");
    if (tile_count >= 3 && settings_memory[1] != 32'd16) return;
    load_case("workload");
  endtask

  task automatic test_core_reset();
    int reset_entry = 2 + $urandom % 3;
    int reset_beat  = 1 + $urandom % 1000;
    int after;
    int run_seed;
    bit paused;
    load_case("workload");
    if (tile_count < reset_entry + 4) begin
      fail("core_reset: workload too short");
      return;
    end
    write_settings();
    reset_drivers();
    clear_summaries();
    start_entries(0, tile_count);
    wait_entry_sent(reset_entry, reset_beat);

    // With seed 2 the pixel source pauses mid-tile first, so that the
    // extractor, the lanes and the EPE unit go idle and their clock gates
    // close before the reset. Otherwise traffic is valid on every port.
    paused = $value$plusargs("seed=%d", run_seed) && run_seed == 2;
    if (paused) begin
      pixel_gap = 1000000;
      repeat (200) @(posedge core_clk);
      if (s_pix_tvalid) begin
        fail("core_reset: pixel source still offering after the pause");
      end
    end
    $display("core_rst_n falls at core cycle %0d, pixel entry %0d, trapezoid entry %0d%s",
             core_cycle, pixel_entry, trap_entry, paused ? ", pixels paused" : "");
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (30) @(posedge core_clk);

    // Resume at the next entry. Its trapezoid tile is skipped so that its first
    // pixel beat can wait in the first cycle after the reset, which makes it abort.
    after = reset_entry + 1;
    for (int e = after; e < tile_count; e++) begin
      trap_header_done[e] = 1'b0;
      trap_accepted[e]    = 0;
      pixel_accepted[e]   = 0;
    end
    pixel_no_wait[after]  = 1'b1;
    abort_required[after] = 1'b1;
    pixel_jump_entry = after;
    trap_jump_entry  = after + 1;
    pixel_jump = 1'b1;
    trap_jump  = 1'b1;
    pixel_gap  = 0;
    arm_checker(after, tile_count);
    clear_summaries();
    repeat (8) @(posedge core_clk);
    if (!s_pix_tvalid || !s_trap_tvalid) begin
      fail("core_reset: streams not offered before the release");
    end
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    $display("core_rst_n rises at core cycle %0d", core_cycle);

    // counters and ERRORS cleared, settings kept
    expect_reg(REG_TILES, 0, "TILES after core reset");
    expect_reg(REG_ERRORS, 0, "ERRORS after core reset");
    expect_settings("settings after core reset");
    wait_results("after core reset");
    check_counters(after, tile_count, 1'b0);
  endtask

  task automatic test_mask_reset();
    int cut_entry = -1;
    int pixel_at;
    int first_try = 2 + $urandom % 4;
    int cut_beat  = 2 + $urandom % 3;
    load_case("workload");
    for (int e = first_try; e < tile_count - 1 && cut_entry < 0; e++) begin
      if (trap_beats[e] >= 6) cut_entry = e;
    end
    if (cut_entry < 0) begin
      fail("mask_reset: no workload tile with enough trapezoids to cut");
      return;
    end
    write_settings();
    reset_drivers();
    clear_summaries();
    start_entries(0, tile_count);
    while (trap_accepted[cut_entry] < cut_beat) @(posedge mask_clk);

    // reset in the middle of a trapezoid tile
    pixel_at = pixel_entry;
    @(posedge mask_clk);
    #0.2;
    mask_rst_n = 1'b0;
    $display("mask_rst_n falls at core cycle %0d, pixel entry %0d, trapezoid entry %0d beat %0d",
             core_cycle, pixel_at, cut_entry, trap_accepted[cut_entry]);
    abort_required[cut_entry] = 1'b1;
    for (int e = (pixel_at > 0 ? pixel_at - 1 : 0); e < cut_entry; e++) begin
      abort_allowed[e] = 1'b1;
    end
    repeat (24) @(posedge mask_clk);

    // next header offered across the release
    trap_jump_entry = cut_entry + 1;
    trap_jump = 1'b1;
    repeat (4) @(posedge mask_clk);
    if (!s_trap_tvalid) begin
      fail("mask_reset: trapezoid stream not offered before the release");
    end
    @(posedge mask_clk);
    #0.2;
    mask_rst_n = 1'b1;
    $display("mask_rst_n rises at core cycle %0d", core_cycle);
    wait_results("after mask reset");
    check_counters(0, tile_count, 1'b0);
    if (abort_summaries < 1) begin
      fail("mask_reset: no tile aborted");
    end
  endtask

  // raw register requests across an axil reset
  task automatic test_axil_reset();
    logic [31:0] read_data;
    logic [1:0]  read_response;
    logic [1:0]  write_response;
    bit read_done;
    bit write_done;
    bit ar_take;
    bit aw_take;
    bit w_take;
    int cycle;
    load_reset_case();
    if (tile_count < 2) return;
    $display("axil_reset: case %s, EDGE_THRESHOLD %0d, CAPTURE %0d", case_name, settings_memory[1], settings_memory[2]);
    write_settings();
    reset_drivers();
    clear_summaries();
    pixel_gate[1] = 1'b0;
    start_entries(0, tile_count);
    wait_entry_sent(0, 64);

    // requests on the port when the reset falls
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    s_axil_araddr  = REG_CAPTURE;
    s_axil_arvalid = 1'b1;
    s_axil_awaddr  = REG_EDGE_THRESHOLD;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = 32'h77;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    @(posedge axil_clk);
    #0.3;
    axil_rst_n = 1'b0;
    $display("axil_rst_n falls at core cycle %0d", core_cycle);
    for (int i = 0; i < 20; i++) begin
      @(posedge axil_clk);
      ar_take = s_axil_arvalid && s_axil_arready;
      aw_take = s_axil_awvalid && s_axil_awready;
      w_take  = s_axil_wvalid && s_axil_wready;
      #(DRIVE_SKEW);
      if (ar_take) s_axil_arvalid = 1'b0;
      if (aw_take) s_axil_awvalid = 1'b0;
      if (w_take)  s_axil_wvalid  = 1'b0;
      // fresh requests wait across the release
      if (i == 8) begin
        s_axil_araddr  = REG_CAPTURE;
        s_axil_arvalid = 1'b1;
        s_axil_awaddr  = REG_OUTLIER;
        s_axil_awvalid = 1'b1;
        s_axil_wdata   = 32'h123;
        s_axil_wstrb   = 4'hF;
        s_axil_wvalid  = 1'b1;
      end
    end
    @(posedge axil_clk);
    #0.3;
    axil_rst_n = 1'b1;
    $display("axil_rst_n rises at core cycle %0d", core_cycle);

    // both requests complete
    read_done  = 1'b0;
    write_done = 1'b0;
    cycle = 0;
    while (!(read_done && write_done) && cycle < AXIL_TIMEOUT) begin
      @(posedge axil_clk);
      ar_take = s_axil_arvalid && s_axil_arready;
      aw_take = s_axil_awvalid && s_axil_awready;
      w_take  = s_axil_wvalid && s_axil_wready;
      cycle++;
      if (s_axil_rvalid && s_axil_rready) begin
        read_done = 1'b1;
        read_data = s_axil_rdata;
        read_response = s_axil_rresp;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        write_done = 1'b1;
        write_response = s_axil_bresp;
      end
      #(DRIVE_SKEW);
      if (ar_take) s_axil_arvalid = 1'b0;
      if (aw_take) s_axil_awvalid = 1'b0;
      if (w_take)  s_axil_wvalid  = 1'b0;
    end
    if (!read_done || !write_done) begin
      fail("axil_reset: requests presented at the release did not complete");
    end else begin
      if (read_data !== 32'd24 || read_response !== RESP_OKAY) begin
        fail($sformatf("axil_reset: CAPTURE read after reset gave 0x%08h response %b, expected 24 OKAY",
                       read_data, read_response));
      end
      if (write_response !== RESP_OKAY) begin
        fail("axil_reset: write after reset not OKAY");
      end
    end
    expect_reg(REG_OUTLIER, 32'h123, "write presented at the axil release");
    write_reg(REG_OUTLIER, 32'd8);
    expect_reset_settings("after axil reset");

    // the running tile keeps its settings, the next one samples the rewritten set
    write_settings();
    pixel_gate[1] = 1'b1;
    wait_results("after axil reset");
    check_counters(0, tile_count, 1'b1);
  endtask
