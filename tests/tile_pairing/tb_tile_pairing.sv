// Tile pairing directed tests

`timescale 1ns/1ps

module tb_tile_pairing;

  // clocks and resets
  logic core_clk   = 1'b0;
  logic axil_clk   = 1'b0;
  logic mask_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic mask_rst_n = 1'b0;

  // streams
  logic [31:0] s_pix_tdata   = '0;
  logic [8:0]  s_pix_tuser   = '0;
  logic        s_pix_tlast   = 1'b0;
  logic        s_pix_tvalid  = 1'b0;
  logic        s_pix_tready;
  logic [63:0] s_trap_tdata  = '0;
  logic        s_trap_tlast  = 1'b0;
  logic        s_trap_tvalid = 1'b0;
  logic        s_trap_tready;
  logic [63:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready  = 1'b1;

  // register port
  logic [11:0] s_axil_awaddr  = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata   = '0;
  logic [3:0]  s_axil_wstrb   = '0;
  logic        s_axil_wvalid  = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready  = 1'b1;
  logic [11:0] s_axil_araddr  = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready  = 1'b1;

  // scan idle
  logic        scan_en   = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in   = '0;
  logic [15:0] scan_out;

  stonewall_epe dut (.*);

  localparam logic [11:0] REG_CONTROL  = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h018;
  localparam logic [11:0] REG_ERRORS   = 12'h01C;
  localparam logic [11:0] REG_TILES    = 12'h020;
  localparam logic [11:0] REG_ABORTS   = 12'h024;
  localparam logic [11:0] REG_DROPS    = 12'h028;
  localparam logic [11:0] REG_FRAMING  = 12'h02C;

  localparam logic [31:0] ERROR_TRAP_FRAMING = 32'h2;
  localparam logic [31:0] ERROR_TILE_ABORTED = 32'h4;
  localparam logic [31:0] ERROR_TRAP_DROPPED = 32'h8;

  // Inputs change this long after the edge that sampled them, never at an edge.
  localparam real DRIVE_SKEW = 0.1;

  // A stream that stalls this long, in core cycles, has hung.
  localparam longint STALL_LIMIT  = 80000;
  localparam longint RESULT_LIMIT = 60000;
  localparam int     AXIL_LIMIT   = 2000;

  // run status
  string  test_name = "";
  int     error_count = 0;
  longint core_cycle = 0;
  longint watchdog_cycles = 250000;

  task automatic finish_test();
    if (error_count == 0) begin
      $display("PASS %s", test_name);
    end else begin
      $display("FAIL %s: %0d check(s) failed", test_name, error_count);
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d: %s", core_cycle, message);
  endtask

  task automatic give_up(input string message);
    fail(message);
    finish_test();
  endtask

  // core clock 1.1 GHz with the register clock at half its rate, edges aligned
  initial begin
    forever begin
      #0.455;
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #0.454;
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // mask clock 800 MHz, unrelated phase
  initial begin
    #0.137;
    forever begin
      mask_clk = 1'b1;
      #0.625;
      mask_clk = 1'b0;
      #0.625;
    end
  end

  // Case data

  localparam int MAX_ENTRIES = 16;

  typedef logic [64:0] record_list [$];

  logic [47:0] tile_memory     [0:MAX_ENTRIES];
  logic [41:0] pixel_memory    [0:MAX_ENTRIES * 1024];
  logic [64:0] trap_memory     [0:4096];
  logic [64:0] result_memory   [0:32768];
  logic [31:0] settings_memory [0:4];
  int entry_count = 0;
  int pixel_first  [0:MAX_ENTRIES];
  int trap_first   [0:MAX_ENTRIES];
  int trap_beats   [0:MAX_ENTRIES];
  int result_first [0:MAX_ENTRIES];
  int result_beats [0:MAX_ENTRIES];

  // load the workload case and check its framing
  task automatic load_cases();
    string folder = "tests/cases/workload/";
    int pixel_next = 1;
    int trap_next = 1;
    int result_next = 1;
    tile_memory[0] = '0;
    pixel_memory[0] = '0;
    trap_memory[0] = '0;
    result_memory[0] = '0;
    $readmemh({folder, "tiles.hex"}, tile_memory);
    $readmemh({folder, "pixels.hex"}, pixel_memory);
    $readmemh({folder, "traps.hex"}, trap_memory);
    $readmemh({folder, "results.hex"}, result_memory);
    $readmemh({folder, "settings.hex"}, settings_memory);
    entry_count = int'(tile_memory[0]);
    if (entry_count < 10 || entry_count > MAX_ENTRIES) begin
      give_up($sformatf("%s: %0d tile entries, 10 to %0d expected", folder, entry_count, MAX_ENTRIES));
    end
    for (int e = 0; e < entry_count; e++) begin
      pixel_first[e]  = pixel_next;
      trap_first[e]   = trap_next;
      result_first[e] = result_next;
      trap_beats[e]   = int'(tile_memory[e + 1][31:16]);
      result_beats[e] = int'(tile_memory[e + 1][15:0]);
      if (tile_memory[e + 1][47:32] != 1024 || trap_beats[e] < 1 || result_beats[e] < 5) begin
        give_up($sformatf("%s: entry %0d is not a complete tile pair", folder, e));
      end
      pixel_next  += 1024;
      trap_next   += trap_beats[e];
      result_next += result_beats[e];
    end
    if (pixel_next - 1 != int'(pixel_memory[0]) || trap_next - 1 != int'(trap_memory[0])
        || result_next - 1 != int'(result_memory[0])) begin
      give_up($sformatf("%s: tiles.hex does not add up to the stream files", folder));
    end

    // each entry framed as one tile on either stream
    for (int e = 0; e < entry_count; e++) begin
      for (int b = 0; b < 1024; b++) begin
        if (pixel_memory[pixel_first[e] + b][41:40] != {b == 1023, b == 0}) begin
          give_up($sformatf("%s: entry %0d pixel beat %0d badly framed", folder, e, b));
        end
      end
      for (int b = 0; b < trap_beats[e]; b++) begin
        if (trap_memory[trap_first[e] + b][64:63] != {b == trap_beats[e] - 1, b == 0}) begin
          give_up($sformatf("%s: entry %0d trapezoid beat %0d badly framed", folder, e, b));
        end
      end
    end
    $display("loaded %0d tile pairs from %s", entry_count, folder);
  endtask

  // expected records of an entry, renumbered to tile
  function automatic record_list case_records(input int entry, input logic [7:0] tile);
    record_list records;
    logic [64:0] record;
    for (int i = 0; i < result_beats[entry]; i++) begin
      record = result_memory[result_first[entry] + i];
      record[59:52] = tile;
      records.push_back(record);
    end
    return records;
  endfunction

  function automatic logic [11:0] case_points(input int entry);
    return result_memory[result_first[entry] + result_beats[entry] - 5][47:36];
  endfunction

  // Register port

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int cycles = 0;
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    do begin
      @(posedge axil_clk);
      if (++cycles > AXIL_LIMIT) give_up($sformatf("write to 0x%03h not taken", address));
    end while (!s_axil_awready);
    #(DRIVE_SKEW);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    cycles = 0;
    do begin
      @(posedge axil_clk);
      if (++cycles > AXIL_LIMIT) give_up($sformatf("write to 0x%03h: no response", address));
    end while (!s_axil_bvalid);
    if (s_axil_bresp !== 2'b00) fail($sformatf("write to 0x%03h: response %b", address, s_axil_bresp));
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    int cycles = 0;
    @(posedge axil_clk);
    #(DRIVE_SKEW);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge axil_clk);
      if (++cycles > AXIL_LIMIT) give_up($sformatf("read of 0x%03h not taken", address));
    end while (!s_axil_arready);
    #(DRIVE_SKEW);
    s_axil_arvalid = 1'b0;
    cycles = 0;
    do begin
      @(posedge axil_clk);
      if (++cycles > AXIL_LIMIT) give_up($sformatf("read of 0x%03h: no data", address));
    end while (!s_axil_rvalid);
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) fail($sformatf("read of 0x%03h: response %b", address, s_axil_rresp));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_reg(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads 0x%0h, expected 0x%0h", what, data, expected));
    end else begin
      $display("  %s reads 0x%0h as expected", what, data);
    end
  endtask

  task automatic write_settings();
    for (int i = 0; i < 5; i++) begin
      write_reg(REG_CONTROL + 12'(4 * i), settings_memory[i]);
    end
  endtask

  // Poll STATUS until the trapezoid FIFO is empty and neither the rasterizer nor
  // the distance transform holds a tile, twice in a row.
  task automatic wait_maps_idle(input string what);
    logic [31:0] status;
    int quiet = 0;
    longint start = core_cycle;
    while (quiet < 2) begin
      repeat (100) @(posedge core_clk);
      read_reg(REG_STATUS, status);
      quiet = (status[4:2] == 3'b100) ? quiet + 1 : 0;
      if (core_cycle - start > RESULT_LIMIT) begin
        give_up($sformatf("%s: maps still in progress after %0d cycles, STATUS 0x%02h", what, RESULT_LIMIT, status));
      end
    end
    $display("  %s: FIFO empty, rasterizer and transform idle (STATUS 0x%02h) at cycle %0d", what, status, core_cycle);
  endtask

  // Stream drivers

  int     headers_taken [0:255];
  int     pixel_beats_taken = 0;
  logic [7:0] pixel_tile_open = '0;

  // Send a trapezoid tile: the header, then trapezoids beats of entry (all when
  // negative), with tlast on the last beat if close is set.
  task automatic send_traps(input int entry, input logic [7:0] tile, input int trapezoids, input bit close);
    int count = trapezoids < 0 ? trap_beats[entry] - 1 : trapezoids;
    logic [64:0] beat;
    longint waiting_since;
    string ending = close ? "with tlast" : "without tlast";
    if (count > trap_beats[entry] - 1) give_up($sformatf("entry %0d has fewer than %0d trapezoids", entry, count));
    $display("  trapezoid tile 0x%02h: header and %0d trapezoids of entry %0d %s, cycle %0d", tile, count, entry,
             ending, core_cycle);
    @(posedge mask_clk);
    #(DRIVE_SKEW);
    for (int b = 0; b <= count; b++) begin
      beat = b == 0 ? {1'b0, 1'b1, 55'd0, tile} : trap_memory[trap_first[entry] + b];
      s_trap_tdata  = beat[63:0];
      s_trap_tlast  = close && b == count;
      s_trap_tvalid = 1'b1;
      waiting_since = core_cycle;
      do begin
        @(posedge mask_clk);
        if (core_cycle - waiting_since > STALL_LIMIT) begin
          give_up($sformatf("trapezoid tile 0x%02h: beat %0d not taken for %0d core cycles", tile, b, STALL_LIMIT));
        end
      end while (!s_trap_tready);
      if (b == 0) headers_taken[tile]++;
      #(DRIVE_SKEW);
    end
    s_trap_tvalid = 1'b0;
    s_trap_tlast  = 1'b0;
  endtask

  // wait until the header of tile has been taken count times since reset
  task automatic wait_header(input logic [7:0] tile, input int count, input longint limit);
    longint start = core_cycle;
    while (headers_taken[tile] < count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        give_up($sformatf("header of trapezoid tile 0x%02h not taken within %0d cycles", tile, limit));
      end
    end
  endtask

  // Send a pixel tile of entry as tile, pausing for pause_cycles after beat
  // pause_after has been taken (no pause when 0).
  task automatic send_pixels(input int entry, input logic [7:0] tile, input int pause_after, input int pause_cycles);
    logic [41:0] beat;
    longint waiting_since;
    $display("  pixel tile 0x%02h: 1024 beats of entry %0d, cycle %0d", tile, entry, core_cycle);
    @(posedge core_clk);
    #(DRIVE_SKEW);
    pixel_tile_open   = tile;
    pixel_beats_taken = 0;
    for (int b = 0; b < 1024; b++) begin
      beat = pixel_memory[pixel_first[entry] + b];
      s_pix_tdata  = beat[31:0];
      s_pix_tuser  = {beat[40], beat[40] ? tile : 8'h00};
      s_pix_tlast  = beat[41];
      s_pix_tvalid = 1'b1;
      waiting_since = core_cycle;
      do begin
        @(posedge core_clk);
        if (core_cycle - waiting_since > STALL_LIMIT) begin
          give_up($sformatf("pixel tile 0x%02h: beat %0d not taken for %0d cycles", tile, b, STALL_LIMIT));
        end
      end while (!s_pix_tready);
      pixel_beats_taken++;
      #(DRIVE_SKEW);
      if (b + 1 == pause_after) begin
        s_pix_tvalid = 1'b0;
        $display("  pixel tile 0x%02h: pause of %0d cycles after beat %0d, cycle %0d", tile, pause_cycles, b, core_cycle);
        repeat (pause_cycles) @(posedge core_clk);
        #(DRIVE_SKEW);
      end
    end
    s_pix_tvalid = 1'b0;
    s_pix_tlast  = 1'b0;
  endtask

  // Result monitor

  logic [64:0] results [$];
  int          tile_ends [$];

  function automatic logic [64:0] summary_of(input int tile_index);
    return results[tile_ends[tile_index] - 5];
  endfunction

  function automatic record_list records_of(input int tile_index);
    record_list records;
    int first = tile_index == 0 ? 0 : tile_ends[tile_index - 1];
    for (int i = first; i < tile_ends[tile_index]; i++) records.push_back(results[i]);
    return records;
  endfunction

  function automatic string describe(input logic [64:0] record);
    case (record[63:60])
      4'd1: return $sformatf("%017h point tile 0x%02h (%0d, %0d) dy %0d dx %0d label %0d EPE %0d flags %03b",
                             record, record[59:52], record[51:47], record[46:40], $signed(record[39:35]),
                             $signed(record[34:30]), record[29:24], $signed(record[23:12]), record[2:0]);
      4'd2: return $sformatf("%017h feature tile 0x%02h label %0d edge pixels %0d hits %0d",
                             record, record[59:52], record[51:46], record[45:34], record[33:22]);
      4'd3: return $sformatf("%017h summary tile 0x%02h ABORT %b FRAMING %b CUT %b points %0d flagged %0d broken %0d hits %0d",
                             record, record[59:52], record[51], record[50], record[49], record[47:36],
                             record[35:24], record[23:12], record[11:0]);
      4'd4: return $sformatf("%017h histogram tile 0x%02h beat %0d", record, record[59:52], record[49:48]);
      default: return $sformatf("%017h type %0d", record, record[63:60]);
    endcase
  endfunction

  // Check one tile's records against the record formats and their order.
  task automatic check_format(input int tile_index);
    record_list records = records_of(tile_index);
    int count = records.size();
    logic [64:0] header;
    logic [7:0] tile;
    int points = 0;
    int features = 0;
    int last_position = -1;
    int last_label = -1;
    logic [47:0] histogram = '0;
    if (count < 5) begin
      fail($sformatf("result tile %0d: %0d beats up to tlast, at least 5 expected", tile_index, count));
      return;
    end
    header = records[count - 5];
    tile = header[59:52];
    for (int i = 0; i < count; i++) begin
      logic [64:0] record = records[i];
      string where = $sformatf("tile 0x%02h record %0d of %0d: %s", tile, i, count, describe(record));
      if (record[59:52] != tile) fail({where, ", tile number differs from the summary's"});
      if (record[64] != (i == count - 1)) fail({where, ", tlast wrong"});
      if (i < count - 5) begin
        if (record[63:60] == 4'd1) begin
          if (features > 0) fail({where, ", point record after a feature record"});
          if (record[11:3] != 0) fail({where, ", unused bits set"});
          if (record[2:0] == 0) fail({where, ", no flag set"});
          if (record[51:47] < 4 || record[51:47] > 27 || record[46:40] < 4 || record[46:40] > 123) begin
            fail({where, ", outside the window"});
          end
          if (int'(record[51:40]) < last_position) fail({where, ", not in raster order"});
          last_position = int'(record[51:40]);
          points++;
        end else if (record[63:60] == 4'd2) begin
          if (record[21:0] != 0) fail({where, ", unused bits set"});
          if (int'(record[51:46]) <= last_label) fail({where, ", not in label order"});
          last_label = int'(record[51:46]);
          features++;
        end else begin
          fail({where, ", point or feature record expected"});
        end
      end else if (i == count - 5) begin
        if (record[63:60] != 4'd3) fail({where, ", summary header expected"});
        if (record[48] != 1'b0) fail({where, ", unused bit 48 set"});
      end else begin
        if (record[63:60] != 4'd4) fail({where, ", histogram beat expected"});
        if (record[51:50] != 2'b00 || record[49:48] != 2'(i - (count - 4))) fail({where, ", histogram beat index wrong"});
        histogram |= record[47:0];
      end
    end

    // counts against the records, which are all enabled
    if (header[35:24] != 12'(points) && !(header[35:24] == 12'hFFF && points >= 4095)) begin
      fail($sformatf("tile 0x%02h: summary counts %0d flagged points, %0d point records sent", tile, header[35:24], points));
    end
    if (header[23:12] != 12'(features) && !(header[23:12] == 12'hFFF && features >= 4095)) begin
      fail($sformatf("tile 0x%02h: summary counts %0d broken features, %0d feature records sent", tile, header[23:12], features));
    end
    if (header[51] && (count != 5 || header[35:0] != 0 || header[49] || histogram != 0)) begin
      fail($sformatf("tile 0x%02h: ABORT summary with records, counts, CUT or histogram: %s", tile, describe(header)));
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n && m_res_tvalid !== 1'b0 && m_res_tready) begin
      if ($isunknown({m_res_tvalid, m_res_tlast, m_res_tdata})) begin
        fail($sformatf("result beat unknown: valid %b tlast %b data %h", m_res_tvalid, m_res_tlast, m_res_tdata));
      end
      results.push_back({m_res_tlast, m_res_tdata});
      if (m_res_tlast) begin
        tile_ends.push_back(results.size());
        $display("  result tile %0d at cycle %0d: %0d beats, %s", tile_ends.size() - 1, core_cycle,
                 results.size() - (tile_ends.size() > 1 ? tile_ends[tile_ends.size() - 2] : 0),
                 describe(results[results.size() - 5 < 0 ? 0 : results.size() - 5]));
        check_format(tile_ends.size() - 1);
      end
    end
  end

  // wait until count result tiles have ended after result tile first - 1
  task automatic wait_tiles(input int first, input int count, input longint limit, input string what);
    longint start = core_cycle;
    while (tile_ends.size() < first + count) begin
      @(posedge core_clk);
      if (core_cycle - start > limit) begin
        give_up($sformatf("%s: %0d of %0d summaries after %0d cycles; %0d beats of pixel tile 0x%02h taken, s_pix_tready %b",
                          what, tile_ends.size() - first, count, limit, pixel_beats_taken, pixel_tile_open, s_pix_tready));
      end
    end
  endtask

  // After the last summary no further beat may come, and none may be left open.
  task automatic expect_no_more_results(input int count);
    repeat (3000) @(posedge core_clk);
    if (tile_ends.size() != count) begin
      fail($sformatf("%0d result tiles, %0d expected", tile_ends.size(), count));
    end
    if (results.size() != (tile_ends.size() > 0 ? tile_ends[tile_ends.size() - 1] : 0)) begin
      fail($sformatf("%0d result beats after the last tlast", results.size() - tile_ends[tile_ends.size() - 1]));
    end
  endtask

  // Comparisons

  task automatic compare_records(input record_list got, input record_list expected, input string what);
    int shown = 0;
    int differ = 0;
    for (int i = 0; i < got.size() || i < expected.size(); i++) begin
      if (i >= got.size() || i >= expected.size() || got[i] !== expected[i]) begin
        differ++;
        if (shown < 4) begin
          shown++;
          fail($sformatf("%s: record %0d differs\n    expected %s\n    got      %s", what, i,
                         i < expected.size() ? describe(expected[i]) : "nothing",
                         i < got.size() ? describe(got[i]) : "nothing"));
        end
      end
    end
    if (differ == 0) begin
      $display("  %s: all %0d records match", what, got.size());
    end else begin
      fail($sformatf("%s: %0d records, %0d expected, %0d positions differ", what, got.size(), expected.size(), differ));
    end
  endtask

  function automatic bit same_records(input record_list first, input record_list second);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[i]) if (first[i] !== second[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int point_records(input record_list records);
    int points = 0;
    foreach (records[i]) if (records[i][63:60] == 4'd1) points++;
    return points;
  endfunction

  task automatic expect_summary_tile(input int tile_index, input logic [7:0] tile, input string what);
    if (summary_of(tile_index)[59:52] != tile) begin
      fail($sformatf("%s: summary %0d is for tile 0x%02h, tile 0x%02h expected", what, tile_index,
                     summary_of(tile_index)[59:52], tile));
    end
  endtask

  // A paired tile has no ABORT and the records of its reference.
  task automatic expect_paired(input int tile_index, input record_list expected, input string what);
    logic [64:0] header = summary_of(tile_index);
    if (header[51]) fail($sformatf("%s: processed with ABORT, %s", what, describe(header)));
    compare_records(records_of(tile_index), expected, what);
  endtask

  // An aborted tile has the ABORT summary built from the points of its pixels.
  function automatic record_list abort_records(input logic [7:0] tile, input logic [11:0] points);
    record_list records;
    records.push_back({1'b0, 4'd3, tile, 1'b1, 1'b0, 1'b0, 1'b0, points, 36'd0});
    for (int k = 0; k < 4; k++) records.push_back({k == 3, 4'd4, tile, 2'b00, 2'(k), 48'd0});
    return records;
  endfunction

  // Resets and reference runs

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    mask_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    mask_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    repeat (12) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    repeat (12) @(posedge core_clk);
    for (int t = 0; t < 256; t++) headers_taken[t] = 0;
  endtask

  // Pixels of pixel_entry with trapezoids of trap_entry as tile, sent alone after
  // a core reset in the ordinary way. Returns the result tile index.
  task automatic reference_run(input string what, input int pixel_entry, input int trap_entry,
                               input int trapezoids, input logic [7:0] tile, output int tile_index);
    $display("reference %s", what);
    pulse_core_reset();
    fork
      send_traps(trap_entry, tile, trapezoids, 1'b1);
    join_none
    wait_header(tile, 1, RESULT_LIMIT);
    send_pixels(pixel_entry, tile, 0, 0);
    wait_tiles(tile_ends.size(), 1, RESULT_LIMIT, {"reference ", what});
    tile_index = tile_ends.size() - 1;
    expect_summary_tile(tile_index, tile, {"reference ", what});
    if (summary_of(tile_index)[51:49] != 3'b000) begin
      fail($sformatf("reference %s: %s", what, describe(summary_of(tile_index))));
    end
  endtask

  // Tests

  // Trapezoid tiles 81 and 82 hold both distance slots with finished maps when
  // older tile 80 arrives, and the pixel tiles come in number order.
  task automatic test_older_held();
    int reference [3];
    int first;
    logic [7:0] tiles [3] = '{8'd80, 8'd81, 8'd82};
    int entries [3] = '{2, 6, 9};
    logic [31:0] status;
    bit aborted;
    for (int i = 0; i < 3; i++) begin
      reference_run($sformatf("tile 0x%02h alone", tiles[i]), entries[i], entries[i], -1, tiles[i], reference[i]);
      compare_records(records_of(reference[i]), case_records(entries[i], tiles[i]),
                      $sformatf("reference tile 0x%02h against the case", tiles[i]));
    end

    $display("older_held: trapezoid tiles 81 and 82 (0x51, 0x52), then 80 (0x50), then pixel tiles 80 to 82");
    pulse_core_reset();
    first = tile_ends.size();
    send_traps(entries[1], 8'd81, -1, 1'b1);
    send_traps(entries[2], 8'd82, -1, 1'b1);
    repeat (9000) @(posedge core_clk);
    wait_maps_idle("maps of 81 and 82");
    send_traps(entries[0], 8'd80, -1, 1'b1);
    repeat (3000) @(posedge core_clk);
    read_reg(REG_STATUS, status);
    $display("  STATUS 0x%02h with tile 80 held behind the maps of 81 and 82", status);

    fork
      for (int i = 0; i < 3; i++) send_pixels(entries[i], tiles[i], 0, 0);
    join_none
    wait_tiles(first, 3, RESULT_LIMIT, "pixel tiles 80 to 82");
    for (int i = 0; i < 3; i++) expect_summary_tile(first + i, tiles[i], "older_held");

    // tile 80 either found its map or is missing
    aborted = summary_of(first)[51];
    if (aborted) begin
      $display("  tile 80 processed with ABORT");
      compare_records(records_of(first), abort_records(8'd80, summary_of(reference[0])[47:36]), "tile 80 with ABORT");
    end else begin
      $display("  tile 80 processed with its map");
      compare_records(records_of(first), records_of(reference[0]), "tile 80 with its map");
    end
    expect_paired(first + 1, records_of(reference[1]), "tile 81");
    expect_paired(first + 2, records_of(reference[2]), "tile 82");

    expect_no_more_results(first + 3);
    expect_reg(REG_TILES, 3, "TILES");
    expect_reg(REG_ABORTS, aborted, "ABORTS");
    expect_reg(REG_FRAMING, 0, "FRAMING");
    read_reg(REG_ERRORS, status);
    if (status[2:0] != {aborted, 2'b00}) fail($sformatf("ERRORS 0x%0h, bits 2:0 expected %03b", status, {aborted, 2'b00}));
    read_reg(REG_DROPS, status);
    $display("  DROPS reads %0d (not judged)", status);
  endtask

  // Trapezoid tiles that no pixel tile asks for fill the slots and the FIFO
  // before the tile that is asked for.
  task automatic test_unasked(input int unasked);
    int reference;
    int first;
    $display("unasked: %0d unasked trapezoid tiles before tile 6f", unasked);
    reference_run("tile 6f alone", 7, 7, -1, 8'h6f, reference);
    compare_records(records_of(reference), case_records(7, 8'h6f), "reference tile 6f against the case");

    pulse_core_reset();
    first = tile_ends.size();
    fork
      begin
        for (int i = 0; i < unasked; i++) begin
          send_traps(i % 2 == 0 ? 6 : 9, 8'h6f - 8'(unasked) + 8'(i), 20, 1'b1);
        end
        send_traps(7, 8'h6f, -1, 1'b1);
      end
    join_none
    wait_header(8'h6f, 1, RESULT_LIMIT);
    $display("  header of tile 6f taken at cycle %0d", core_cycle);
    send_pixels(7, 8'h6f, 0, 0);
    wait_tiles(first, 1, RESULT_LIMIT, "pixel tile 6f");
    expect_summary_tile(first, 8'h6f, "unasked");
    expect_paired(first, records_of(reference), "tile 6f");

    expect_no_more_results(first + 1);
    expect_reg(REG_TILES, 1, "TILES");
    expect_reg(REG_ABORTS, 0, "ABORTS");
    expect_reg(REG_DROPS, unasked, "DROPS");
    expect_reg(REG_FRAMING, 0, "FRAMING");
    expect_reg(REG_ERRORS, ERROR_TRAP_DROPPED, "ERRORS");
  endtask

  // Two trapezoid tiles of one number wait while tile 10 holds a distance slot,
  // and each pixel tile 11 takes the older of them.
  task automatic test_repeated();
    int reference_a;
    int reference_b;
    int first;
    longint traps_sent;
    reference_run("tile 11 with design A alone", 2, 2, -1, 8'd11, reference_a);
    compare_records(records_of(reference_a), case_records(2, 8'd11), "reference 11 A against the case");
    reference_run("tile 11 with design B alone", 2, 9, -1, 8'd11, reference_b);
    if (same_records(records_of(reference_a), records_of(reference_b))) begin
      give_up("designs A and B give the same records, so the test cannot tell them apart");
    end
    $display("  designs A and B give %0d and %0d point records, and they differ",
             point_records(records_of(reference_a)), point_records(records_of(reference_b)));

    $display("repeated: tile 10 (0x0a) paused, trapezoid tiles 11 (0x0b) A and B, pixel tile 11 twice, tile 12 (0x0c)");
    pulse_core_reset();
    first = tile_ends.size();
    send_traps(0, 8'd10, -1, 1'b1);
    fork
      send_pixels(0, 8'd10, 512, 6000);
    join_none
    wait_header(8'd10, 1, RESULT_LIMIT);
    while (pixel_beats_taken < 512 || pixel_tile_open != 8'd10) @(posedge core_clk);
    traps_sent = core_cycle;
    send_traps(2, 8'd11, -1, 1'b1);
    send_traps(9, 8'd11, -1, 1'b1);
    wait_tiles(first, 1, RESULT_LIMIT, "pixel tile 10");
    while (core_cycle - traps_sent < 7000) @(posedge core_clk);
    wait_maps_idle("maps of 11 A and 11 B");

    fork
      begin
        send_pixels(2, 8'd11, 0, 0);
        send_pixels(2, 8'd11, 0, 0);
        send_traps(4, 8'd12, -1, 1'b1);
        send_pixels(4, 8'd12, 0, 0);
      end
    join_none
    wait_tiles(first, 4, RESULT_LIMIT, "pixel tiles 11, 11 and 12");
    expect_summary_tile(first, 8'd10, "repeated");
    expect_summary_tile(first + 1, 8'd11, "repeated");
    expect_summary_tile(first + 2, 8'd11, "repeated");
    expect_summary_tile(first + 3, 8'd12, "repeated");
    expect_paired(first, case_records(0, 8'd10), "tile 10");
    expect_paired(first + 1, records_of(reference_a), "first tile 11 against design A");
    expect_paired(first + 2, records_of(reference_b), "second tile 11 against design B");
    expect_paired(first + 3, case_records(4, 8'd12), "tile 12");

    expect_no_more_results(first + 4);
    expect_reg(REG_TILES, 4, "TILES");
    expect_reg(REG_ABORTS, 0, "ABORTS");
    expect_reg(REG_DROPS, 0, "DROPS");
    expect_reg(REG_FRAMING, 0, "FRAMING");
    expect_reg(REG_ERRORS, 0, "ERRORS");
  endtask

  // A cut tile pairs with CUT, and the next pixel tile, whose trapezoid tile
  // never came, is processed with ABORT alone. Pixel tile 12 comes either once
  // the map of 11 is finished, so that 11 is dropped, or while 11 is still
  // being transformed, so that 11 is only passed over.
  task automatic test_abort_cut(input bit early);
    int reference;
    int first;
    logic [64:0] header;
    logic [31:0] errors;
    logic [31:0] status;
    record_list expected;
    int half = (trap_beats[2] - 1) / 2;
    string timing = early ? "while 11 is transformed" : "after the map of 11";
    reference_run($sformatf("tile 10 with its first %0d trapezoids", half), 2, 2, half, 8'd10, reference);

    $display("abort_cut: tile 10 (0x0a) cut by the header of 11 (0x0b), pixel tile 10, then pixel tile 12 (0x0c) %s", timing);
    pulse_core_reset();
    first = tile_ends.size();
    send_traps(2, 8'd10, half, 1'b0);
    send_traps(6, 8'd11, -1, 1'b1);
    send_pixels(2, 8'd10, 0, 0);
    wait_tiles(first, 1, RESULT_LIMIT, "pixel tile 10");
    expect_reg(REG_FRAMING, 1, "FRAMING after tile 10");
    if (early) begin
      read_reg(REG_STATUS, status);
      if (!status[2]) give_up($sformatf("the map of 11 is no longer being transformed (STATUS 0x%02h)", status));
      $display("  map of 11 still being transformed (STATUS 0x%02h) at cycle %0d", status, core_cycle);
    end else begin
      wait_maps_idle("map of 11");
    end
    send_pixels(9, 8'd12, 0, 0);
    wait_tiles(first, 2, RESULT_LIMIT, "pixel tile 12");
    expect_summary_tile(first, 8'd10, "abort_cut");
    expect_summary_tile(first + 1, 8'd12, "abort_cut");

    // tile 10 has the records of what it had drawn, and CUT
    expected = records_of(reference);
    expected[expected.size() - 5][49] = 1'b1;
    expect_paired(first, expected, "cut tile 10");

    // tile 12 has ABORT alone
    header = summary_of(first + 1);
    $display("  tile 12 summary header %016h, expected %016h", header[63:0], abort_records(8'd12, case_points(9))[0][63:0]);
    if (header[51] !== 1'b1) fail($sformatf("tile 12: ABORT (bit 51) is 0, %s", describe(header)));
    if (header[50] !== 1'b0) fail($sformatf("tile 12: FRAMING (bit 50) is 1, %s", describe(header)));
    if (header[49] !== 1'b0) fail($sformatf("tile 12: CUT (bit 49) is 1, %s", describe(header)));
    compare_records(records_of(first + 1), abort_records(8'd12, case_points(9)), "tile 12 with ABORT");

    expect_no_more_results(first + 2);
    expect_reg(REG_FRAMING, 1, "FRAMING after tile 12");
    expect_reg(REG_TILES, 2, "TILES");
    expect_reg(REG_ABORTS, 1, "ABORTS");
    if (early) begin
      read_reg(REG_ERRORS, errors);
      if (errors[2:0] != 3'b110) fail($sformatf("ERRORS 0x%0h, TRAP_FRAMING and TILE_ABORTED expected without PIXEL_FRAMING", errors));
      read_reg(REG_DROPS, errors);
      $display("  DROPS reads %0d (not judged)", errors);
    end else begin
      expect_reg(REG_DROPS, 1, "DROPS");
      expect_reg(REG_ERRORS, ERROR_TRAP_FRAMING | ERROR_TILE_ABORTED | ERROR_TRAP_DROPPED, "ERRORS");
    end
  endtask

  // select the test
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("test %s", test_name);
    for (int t = 0; t < 256; t++) headers_taken[t] = 0;
    load_cases();
    power_on_reset();
    write_settings();
    case (test_name)
      "older_held":      test_older_held();
      "unasked":         test_unasked(6);
      "unasked_four":    test_unasked(4);
      "repeated":        test_repeated();
      "abort_cut":       test_abort_cut(1'b0);
      "abort_cut_early": test_abort_cut(1'b1);
      default:           give_up($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // stop a run that hangs
  initial begin
    wait (core_cycle >= watchdog_cycles);
    give_up($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
  end

endmodule
