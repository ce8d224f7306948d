// Case data, stream drivers and the result checker

  localparam int MAX_TILES   = 16;
  localparam int MAX_PIXELS  = MAX_TILES * 1024 + 1024;
  localparam int MAX_TRAPS   = 4096;
  localparam int MAX_RESULTS = 32768;
  localparam int RESULT_TIMEOUT = 30000;

  // Case files keep their count in word 0 and the entries from word 1 on.
  logic [47:0] tile_memory     [0:MAX_TILES];
  logic [41:0] pixel_memory    [0:MAX_PIXELS];
  logic [64:0] trap_memory     [0:MAX_TRAPS];
  logic [64:0] result_memory   [0:MAX_RESULTS];
  logic [31:0] settings_memory [0:4];

  string case_name = "";
  int tile_count   = 0;
  int pixel_count  = 0;
  int trap_count   = 0;
  int result_count = 0;

  // tile entries
  int         pixel_first  [0:MAX_TILES];
  int         pixel_beats  [0:MAX_TILES];
  int         trap_first   [0:MAX_TILES];
  int         trap_beats   [0:MAX_TILES];
  int         result_first [0:MAX_TILES];
  int         result_beats [0:MAX_TILES];
  logic [7:0] entry_tile   [0:MAX_TILES];

  // load a case folder
  task automatic load_case(input string name);
    string folder = {"tests/cases/", name, "/"};
    int pixel_next;
    int trap_next;
    int result_next;
    case_name = name;
    for (int i = 0; i <= MAX_TILES; i++) begin
      tile_memory[i] = '0;
    end
    pixel_memory[0]  = '0;
    trap_memory[0]   = '0;
    result_memory[0] = '0;
    tile_memory[0]   = 48'hFFFF_FFFF_FFFF;
    $readmemh({folder, "tiles.hex"}, tile_memory);
    $readmemh({folder, "pixels.hex"}, pixel_memory);
    $readmemh({folder, "traps.hex"}, trap_memory);
    $readmemh({folder, "results.hex"}, result_memory);
    $readmemh({folder, "settings.hex"}, settings_memory);
    tile_count   = int'(tile_memory[0]);
    pixel_count  = int'(pixel_memory[0]);
    trap_count   = int'(trap_memory[0]);
    result_count = int'(result_memory[0]);
    if (tile_count < 1 || tile_count > MAX_TILES || pixel_count > MAX_PIXELS
        || trap_count > MAX_TRAPS || result_count > MAX_RESULTS) begin
      fail($sformatf("case %s: missing or oversized files (tiles %0d, pixels %0d, traps %0d, results %0d)",
                     name, tile_count, pixel_count, trap_count, result_count));
      tile_count = 0;
      return;
    end
    pixel_next  = 1;
    trap_next   = 1;
    result_next = 1;
    for (int e = 0; e < tile_count; e++) begin
      pixel_first[e]  = pixel_next;
      trap_first[e]   = trap_next;
      result_first[e] = result_next;
      pixel_beats[e]  = int'(tile_memory[e + 1][47:32]);
      trap_beats[e]   = int'(tile_memory[e + 1][31:16]);
      result_beats[e] = int'(tile_memory[e + 1][15:0]);
      pixel_next  += pixel_beats[e];
      trap_next   += trap_beats[e];
      result_next += result_beats[e];
    end
    // tile number from the first start beat, else the first header
    for (int e = 0; e < tile_count; e++) begin
      bit found;
      found = 1'b0;
      entry_tile[e] = result_memory[result_first[e]][59:52];
      for (int i = pixel_first[e]; i < pixel_first[e] + pixel_beats[e] && !found; i++) begin
        if (pixel_memory[i][40]) begin
          entry_tile[e] = pixel_memory[i][39:32];
          found = 1'b1;
        end
      end
      for (int i = trap_first[e]; i < trap_first[e] + trap_beats[e] && !found; i++) begin
        if (trap_memory[i][63]) begin
          entry_tile[e] = trap_memory[i][7:0];
          found = 1'b1;
        end
      end
    end
    pixel_first[tile_count]  = pixel_next;
    trap_first[tile_count]   = trap_next;
    result_first[tile_count] = result_next;
    if (pixel_next - 1 != pixel_count || trap_next - 1 != trap_count || result_next - 1 != result_count) begin
      fail($sformatf("case %s: tiles.hex does not add up to the stream files", name));
    end
    $display("case %s: %0d tile entries, %0d pixel beats, %0d trapezoid beats, %0d result records",
             name, tile_count, pixel_count, trap_count, result_count);
  endtask

  // write the case settings
  task automatic write_settings();
    write_reg(REG_CONTROL,        settings_memory[0]);
    write_reg(REG_EDGE_THRESHOLD, settings_memory[1]);
    write_reg(REG_CAPTURE,        settings_memory[2]);
    write_reg(REG_OUTLIER,        settings_memory[3]);
    write_reg(REG_HIT_RATIO,      settings_memory[4]);
  endtask

  // random gaps and stalls
  bit pixel_gaps  = 1'b0;
  bit trap_gaps   = 1'b0;
  bit result_stalls = 1'b0;

  // pixel driver
  int  pixel_next_beat  = 1;
  int  pixel_entry      = 0;
  int  pixel_entry_stop = 0;
  bit  pixel_jump       = 1'b0;
  int  pixel_jump_entry = 0;
  int  pixel_gap        = 0;
  bit  pixel_gate        [0:MAX_TILES];
  bit  pixel_no_wait     [0:MAX_TILES];
  longint pixel_start_cycle [0:MAX_TILES];
  longint pixel_taken_cycle [0:MAX_TILES];
  int  pixel_accepted    [0:MAX_TILES];

  // trapezoid driver
  int  trap_next_beat  = 1;
  int  trap_entry      = 0;
  int  trap_entry_stop = 0;
  bit  trap_jump       = 1'b0;
  int  trap_jump_entry = 0;
  int  trap_gap        = 0;
  bit  trap_header_done [0:MAX_TILES];
  int  trap_accepted    [0:MAX_TILES];

  // Both drivers offer the beats of entries below their stop entry. A pixel tile
  // waits for its gate and for the handshake of the first header of its entry.
  always @(posedge core_clk) begin : pixel_driver
    bit offer;
    if (s_pix_tvalid && s_pix_tready) begin
      if (pixel_next_beat == pixel_first[pixel_entry]) begin
        pixel_start_cycle[pixel_entry] = core_cycle;
      end
      // The first two beats wait in the two-entry input buffer, so the third
      // is taken just after the engine took the first.
      if (pixel_accepted[pixel_entry] == 2) begin
        pixel_taken_cycle[pixel_entry] = core_cycle;
      end
      pixel_accepted[pixel_entry]++;
      pixel_next_beat++;
      if (pixel_gaps && ($urandom % 100) < 8) begin
        pixel_gap = 1 + $urandom % 12;
      end
    end
    while (pixel_entry < tile_count && pixel_next_beat >= pixel_first[pixel_entry] + pixel_beats[pixel_entry]) begin
      pixel_entry++;
    end
    if (pixel_jump) begin
      pixel_jump = 1'b0;
      pixel_entry = pixel_jump_entry;
      pixel_next_beat = pixel_first[pixel_entry];
      offer = 1'b0;
    end else if (s_pix_tvalid && !s_pix_tready) begin
      offer = 1'b1;
    end else if (pixel_gap > 0) begin
      pixel_gap--;
      offer = 1'b0;
    end else if (pixel_entry >= pixel_entry_stop || pixel_entry >= tile_count) begin
      offer = 1'b0;
    end else if (pixel_next_beat == pixel_first[pixel_entry]) begin
      offer = pixel_gate[pixel_entry]
              && (trap_beats[pixel_entry] == 0 || trap_header_done[pixel_entry] || pixel_no_wait[pixel_entry]);
    end else begin
      offer = 1'b1;
    end
    s_pix_tvalid <= offer;
    if (offer) begin
      s_pix_tdata <= pixel_memory[pixel_next_beat][31:0];
      s_pix_tuser <= pixel_memory[pixel_next_beat][40:32];
      s_pix_tlast <= pixel_memory[pixel_next_beat][41];
    end
  end

  always @(posedge mask_clk) begin : trap_driver
    bit offer;
    if (s_trap_tvalid && s_trap_tready) begin
      if (trap_memory[trap_next_beat][63]) begin
        trap_header_done[trap_entry] = 1'b1;
      end
      trap_accepted[trap_entry]++;
      trap_next_beat++;
      if (trap_gaps && ($urandom % 100) < 15) begin
        trap_gap = 1 + $urandom % 10;
      end
    end
    while (trap_entry < tile_count && trap_next_beat >= trap_first[trap_entry] + trap_beats[trap_entry]) begin
      trap_entry++;
    end
    if (trap_jump) begin
      trap_jump = 1'b0;
      trap_entry = trap_jump_entry;
      trap_next_beat = trap_first[trap_entry];
      offer = 1'b0;
    end else if (s_trap_tvalid && !s_trap_tready) begin
      offer = 1'b1;
    end else if (trap_gap > 0) begin
      trap_gap--;
      offer = 1'b0;
    end else begin
      offer = trap_entry < trap_entry_stop && trap_entry < tile_count;
    end
    s_trap_tvalid <= offer;
    if (offer) begin
      s_trap_tdata <= trap_memory[trap_next_beat][63:0];
      s_trap_tlast <= trap_memory[trap_next_beat][64];
    end
  end

  // result ready, with random low periods when stalls are on
  int result_low = 0;

  always @(posedge core_clk) begin
    if (result_stalls) begin
      if (result_low > 0) begin
        result_low--;
      end else if (($urandom % 100) < 4) begin
        result_low = 1 + $urandom % 40;
      end
      m_res_tready <= result_low == 0;
    end else begin
      m_res_tready <= 1'b1;
    end
  end

  // checker state
  int  check_entry = 0;
  int  check_stop  = 0;
  int  check_index = 0;
  int  records_checked = 0;
  longint last_record_cycle = 0;
  bit  abort_allowed  [0:MAX_TILES];
  bit  abort_required [0:MAX_TILES];
  bit  entry_aborted  [0:MAX_TILES];
  int  mismatch_count = 0;

  // summaries seen since the last clear
  int         summary_count = 0;
  int         summary_ends  = 0;
  int         abort_summaries = 0;
  int         framing_summaries = 0;
  logic [7:0] last_summary_tile = '0;
  logic [11:0] last_summary_points = '0;
  logic [7:0] summary_tiles [0:63];
  bit         summary_abort [0:63];
  longint     summary_end_cycle [0:63];

  // decode a record for messages
  function automatic string describe(input logic [64:0] record);
    logic [63:0] d = record[63:0];
    string text;
    case (d[63:60])
      4'd1: text = $sformatf("point tile %0d row %0d col %0d dy %0d dx %0d label %0d epe %0d deep %b bridge %b outlier %b",
                             d[59:52], d[51:47], d[46:40], $signed(d[39:35]), $signed(d[34:30]), d[29:24],
                             $signed(d[23:12]), d[2], d[1], d[0]);
      4'd2: text = $sformatf("feature tile %0d label %0d edge pixels %0d hits %0d",
                             d[59:52], d[51:46], d[45:34], d[33:22]);
      4'd3: text = $sformatf("summary tile %0d abort %b framing %b cut %b points %0d flagged %0d broken %0d hits %0d",
                             d[59:52], d[51], d[50], d[49], d[47:36], d[35:24], d[23:12], d[11:0]);
      4'd4: text = $sformatf("histogram tile %0d beat %0d bins %0d %0d %0d %0d",
                             d[59:52], d[49:48], d[11:0], d[23:12], d[35:24], d[47:36]);
      default: text = "unknown type";
    endcase
    return $sformatf("%s, tlast %b (0x%016h)", text, record[64], d);
  endfunction

  // An aborted tile keeps the header fields that come from the pixels alone.
  function automatic logic [64:0] abort_record(input int entry, input int index);
    logic [63:0] header = result_memory[result_first[entry] + result_beats[entry] - 5][63:0];
    if (index == 0) begin
      return {1'b0, 4'd3, entry_tile[entry], 1'b1, header[50], 2'b00, header[47:36], 36'd0};
    end
    return {index == 4, 4'd4, entry_tile[entry], 2'b00, 2'(index - 1), 48'd0};
  endfunction

  function automatic int entry_records(input int entry);
    return entry_aborted[entry] ? 5 : result_beats[entry];
  endfunction

  // expect the records of entries first to stop - 1, in order
  task automatic arm_checker(input int first, input int stop);
    check_entry = first;
    check_stop  = stop;
    check_index = 0;
    for (int e = first; e < stop; e++) begin
      entry_aborted[e] = abort_required[e];
    end
  endtask

  function automatic bit checker_done();
    int entry = check_entry;
    int index = check_index;
    while (entry < check_stop && index >= entry_records(entry)) begin
      entry++;
      index = 0;
    end
    return entry >= check_stop;
  endfunction

  task automatic clear_summaries();
    summary_count     = 0;
    summary_ends      = 0;
    abort_summaries   = 0;
    framing_summaries = 0;
  endtask

  task automatic check_record(input logic [64:0] record);
    logic [64:0] expected;
    records_checked++;
    last_record_cycle = core_cycle;

    // count summaries
    if (record[63:60] == 4'd3) begin
      if (summary_count < 64) begin
        summary_tiles[summary_count] = record[59:52];
        summary_abort[summary_count] = record[51];
      end
      summary_count++;
      if (record[51]) abort_summaries++;
      if (record[50] || record[49]) framing_summaries++;
      last_summary_tile   = record[59:52];
      last_summary_points = record[47:36];
    end
    if (record[64]) begin
      if (summary_ends < 64) begin
        summary_end_cycle[summary_ends] = core_cycle;
      end
      summary_ends++;
    end

    // find the expected record
    while (check_entry < check_stop && check_index >= entry_records(check_entry)) begin
      check_entry++;
      check_index = 0;
      if (check_entry < check_stop) begin
        entry_aborted[check_entry] = abort_required[check_entry];
      end
    end
    if (check_entry >= check_stop) begin
      fail($sformatf("case %s: unexpected result record %s", case_name, describe(record)));
      return;
    end
    if (check_index == 0 && abort_allowed[check_entry] && !abort_required[check_entry]) begin
      entry_aborted[check_entry] = record !== result_memory[result_first[check_entry]]
                                   && record === abort_record(check_entry, 0);
      if (entry_aborted[check_entry]) begin
        $display("  tile %0d came out aborted", entry_tile[check_entry]);
      end
    end
    expected = entry_aborted[check_entry] ? abort_record(check_entry, check_index)
                                          : result_memory[result_first[check_entry] + check_index];
    if (record !== expected) begin
      mismatch_count++;
      fail($sformatf("case %s: result mismatch at entry %0d (tile %0d) record %0d\n  expected %s\n  got      %s",
                     case_name, check_entry, entry_tile[check_entry], check_index,
                     describe(expected), describe(record)));
    end
    check_index++;
  endtask

  always @(posedge core_clk) begin
    if (monitors_on && m_res_tvalid && m_res_tready) begin
      check_record({m_res_tlast, m_res_tdata});
    end
  end

  // reset driver and checker positions, gates open
  task automatic reset_drivers();
    pixel_entry_stop = 0;
    trap_entry_stop  = 0;
    pixel_jump_entry = 0;
    trap_jump_entry  = 0;
    pixel_jump = 1'b1;
    trap_jump  = 1'b1;
    for (int e = 0; e <= MAX_TILES; e++) begin
      pixel_gate[e]        = 1'b1;
      pixel_no_wait[e]     = 1'b0;
      pixel_accepted[e]    = 0;
      pixel_start_cycle[e] = 0;
      pixel_taken_cycle[e] = 0;
      trap_header_done[e]  = 1'b0;
      trap_accepted[e]     = 0;
      abort_allowed[e]     = 1'b0;
      abort_required[e]    = 1'b0;
      entry_aborted[e]     = 1'b0;
    end
    arm_checker(0, 0);
    repeat (3) @(posedge mask_clk);
    repeat (3) @(posedge core_clk);
  endtask

  // send entries first to stop - 1 and expect their records
  task automatic start_entries(input int first, input int stop);
    pixel_jump_entry = first;
    trap_jump_entry  = first;
    pixel_jump = 1'b1;
    trap_jump  = 1'b1;
    arm_checker(first, stop);
    pixel_entry_stop = stop;
    trap_entry_stop  = stop;
  endtask

  // wait for every expected record, failing when the stream goes quiet
  task automatic wait_results(input string what);
    longint quiet_since = core_cycle;
    int seen = records_checked;
    while (!checker_done()) begin
      @(posedge core_clk);
      if (records_checked != seen) begin
        seen = records_checked;
        quiet_since = core_cycle;
      end
      if (core_cycle - quiet_since > RESULT_TIMEOUT) begin
        fail($sformatf("%s: no result record for %0d cycles, waiting for entry %0d (tile %0d) record %0d; %0d pixel beats of that entry taken",
                       what, RESULT_TIMEOUT, check_entry, entry_tile[check_entry], check_index,
                       pixel_accepted[check_entry]));
        return;
      end
    end
  endtask

  // wait until every pixel and trapezoid beat below the stop entries has gone
  task automatic wait_inputs_sent();
    longint start = core_cycle;
    while (pixel_entry < pixel_entry_stop || trap_entry < trap_entry_stop) begin
      @(posedge core_clk);
      if (core_cycle - start > 20 * RESULT_TIMEOUT) begin
        fail("inputs not taken");
        return;
      end
    end
  endtask

  // Expected ERRORS bits 0 and 1 come from the framing rules applied to the streams.
  function automatic bit pixel_framing_in(input int first, input int stop);
    bit open = 1'b0;
    int index = 0;
    bit error = 1'b0;
    for (int i = pixel_first[first]; i < pixel_first[stop]; i++) begin
      if (pixel_memory[i][40]) begin
        if (open) error = 1'b1;
        open = 1'b1;
        index = 0;
      end else if (!open) begin
        error = 1'b1;
        continue;
      end
      if (pixel_memory[i][41]) begin
        if (index < 1023) error = 1'b1;
        open = 1'b0;
      end else if (index == 1023) begin
        error = 1'b1;
        open = 1'b0;
      end else begin
        index++;
      end
    end
    return error;
  endfunction

  function automatic bit trap_framing_in(input int first, input int stop);
    bit open = 1'b0;
    bit error = 1'b0;
    for (int i = trap_first[first]; i < trap_first[stop]; i++) begin
      if (trap_memory[i][63]) begin
        if (open) error = 1'b1;
        open = !trap_memory[i][64];
      end else if (!open) begin
        error = 1'b1;
      end else if (trap_memory[i][64]) begin
        open = 1'b0;
      end
    end
    return error;
  endfunction

  function automatic bit is_older(input logic [7:0] tile, input logic [7:0] than);
    logic [7:0] distance = than - tile;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  // Trapezoid tiles dropped by the pairing rules, judging the summaries seen in
  // order against the headers sent up to the same entry.
  function automatic int drops_in(input int first, input int stop);
    logic [7:0] held [0:MAX_TRAPS];
    int head = 0;
    int tail = 0;
    int drops = 0;
    int summary = 0;
    for (int e = first; e < stop && summary < summary_count && summary < 64; e++) begin
      for (int i = trap_first[e]; i < trap_first[e + 1]; i++) begin
        if (trap_memory[i][63]) begin
          held[tail] = trap_memory[i][7:0];
          tail++;
        end
      end
      if (result_beats[e] == 0) continue;
      while (head < tail && is_older(held[head], summary_tiles[summary])) begin
        head++;
        drops++;
      end
      if (!summary_abort[summary] && head < tail && held[head] == summary_tiles[summary]) begin
        head++;
      end
      summary++;
    end
    return drops;
  endfunction
