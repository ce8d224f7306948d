// Tile time and pairing measurement harness

`timescale 1ns/1ps

module measure_tb;

  localparam int MAX_TILES  = 64;
  localparam int TILE_BEATS = 1024;
  localparam int MAX_PIXELS = MAX_TILES * TILE_BEATS;
  localparam int MAX_TRAPS  = 16384;
  localparam int ROWS       = 32;

  // clocks and resets
  logic core_clk   = 1'b0;
  logic axil_clk   = 1'b0;
  logic mask_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic mask_rst_n = 1'b0;

  // pixel stream, valid from the driver or from a first beat placed off the clock edge
  logic [31:0] s_pix_tdata = '0;
  logic [8:0]  s_pix_tuser = '0;
  logic        s_pix_tlast = 1'b0;
  logic        pixel_offer = 1'b0;
  logic        pixel_kick  = 1'b0;
  wire         s_pix_tvalid = pixel_offer | pixel_kick;
  logic        s_pix_tready;

  // trapezoid stream
  logic [63:0] s_trap_tdata  = '0;
  logic        s_trap_tlast  = 1'b0;
  logic        s_trap_tvalid = 1'b0;
  logic        s_trap_tready;

  // result stream, always taken
  logic [63:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready = 1'b1;

  // register port and scan, idle
  logic        s_axil_awready;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic [15:0] scan_out;

  stonewall_epe dut (
    .core_clk       (core_clk),
    .axil_clk       (axil_clk),
    .mask_clk       (mask_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .mask_rst_n     (mask_rst_n),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_trap_tdata   (s_trap_tdata),
    .s_trap_tlast   (s_trap_tlast),
    .s_trap_tvalid  (s_trap_tvalid),
    .s_trap_tready  (s_trap_tready),
    .m_res_tdata    (m_res_tdata),
    .m_res_tlast    (m_res_tlast),
    .m_res_tvalid   (m_res_tvalid),
    .m_res_tready   (m_res_tready),
    .s_axil_awaddr  (12'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (12'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // run settings
  string data_folder = "";
  string mode = "sustained";
  real core_period = 0.909;
  real mask_period = 1.25;
  real mask_start = 0.137;
  real mask_stretch = 0.0;
  longint timeout_cycles = 0;
  longint core_cycle = 0;
  real last_core_edge = 0.0;

  task automatic fail(input string message);
    $display("MEASURE FAIL %s", message);
    $fatal(1, "measurement stopped");
  endtask

  // core and register clocks, axil_clk divided in the same process
  initial begin
    real core_high;
    real core_low;
    void'($value$plusargs("core_ns=%f", core_period));
    core_high = $floor(core_period * 500.0) / 1000.0;
    core_low  = core_period - core_high;
    forever begin
      #(core_low);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      last_core_edge = $realtime;
      #(core_high);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // Mask clock, one low phase stretched on request to move its phase. The
  // stretch is read at the end of the low phase, because a stretch set at
  // the falling edge would otherwise miss the delay already scheduled.
  real mask_high;
  initial begin
    void'($value$plusargs("mask_ns=%f", mask_period));
    void'($value$plusargs("mask_start_ns=%f", mask_start));
    mask_high = $floor(mask_period * 500.0) / 1000.0;
    #(mask_start);
    forever begin
      mask_clk = 1'b1;
      #(mask_high);
      mask_clk = 1'b0;
      #(mask_period - mask_high);
      if (mask_stretch > 0.0) begin
        #(mask_stretch);
        mask_stretch = 0.0;
      end
    end
  end

  // Case files keep their count in word 0 and the entries from word 1 on.
  logic [63:0] tile_memory  [0:MAX_TILES];
  logic [41:0] pixel_memory [0:MAX_PIXELS];
  logic [64:0] trap_memory  [0:MAX_TRAPS];
  int tile_count  = 0;
  int pixel_count = 0;
  int trap_count  = 0;
  int trap_first [0:MAX_TILES];

  function automatic bit readable(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_data();
    string names [3] = '{"tiles.hex", "pixels.hex", "traps.hex"};
    foreach (names[i]) begin
      if (!readable({data_folder, "/", names[i]})) fail({"cannot read ", data_folder, "/", names[i]});
    end
    tile_memory[0]  = '1;
    pixel_memory[0] = '1;
    trap_memory[0]  = '1;
    $readmemh({data_folder, "/tiles.hex"}, tile_memory);
    $readmemh({data_folder, "/pixels.hex"}, pixel_memory);
    $readmemh({data_folder, "/traps.hex"}, trap_memory);
    tile_count  = int'(tile_memory[0]);
    pixel_count = int'(pixel_memory[0]);
    trap_count  = int'(trap_memory[0]);
    if (tile_count < 2 || tile_count > MAX_TILES) fail($sformatf("tiles.hex holds %0d tiles", tile_count));
    if (pixel_count != tile_count * TILE_BEATS) fail($sformatf("pixels.hex holds %0d beats for %0d tiles", pixel_count, tile_count));
    if (trap_count < tile_count || trap_count > MAX_TRAPS) fail($sformatf("traps.hex holds %0d beats", trap_count));
    trap_first[0] = 1;
    for (int t = 0; t < tile_count; t++) begin
      trap_first[t + 1] = trap_first[t] + int'(tile_memory[t + 1][15:0]);
      if (!trap_memory[trap_first[t]][63]) fail($sformatf("tile %0d does not start with a header", t));
      if (!trap_memory[trap_first[t + 1] - 1][64]) fail($sformatf("tile %0d does not end with tlast", t));
      if (!pixel_memory[1 + t * TILE_BEATS][40]) fail($sformatf("pixel tile %0d has no first beat", t));
    end
    if (trap_first[tile_count] != trap_count + 1) fail("tiles.hex does not add up to traps.hex");
    $display("measure: %s, %0d tiles, %0d trapezoid beats, mode %s, core %0.3f ns, mask %0.3f ns",
             data_folder, tile_count, trap_count, mode, core_period, mask_period);
  endtask

  function automatic logic [7:0] tile_number(input int t);
    return pixel_memory[1 + t * TILE_BEATS][39:32];
  endfunction

  // stream positions
  int  trap_next = 1;
  int  trap_stop = 1;
  int  headers_taken = 0;
  real header_time [0:MAX_TILES];
  real header_phase [0:MAX_TILES];

  // pixel driver
  bit  first_beat_free = 1'b1;
  int  pixel_next  = 0;
  int  pixel_stop  = 0;
  real    first_beat_time  [0:MAX_TILES];
  longint third_beat_cycle [0:MAX_TILES];
  longint last_beat_cycle  [0:MAX_TILES];
  int     hold_cycles [0:MAX_TILES][0:ROWS-1];
  int     hold_points [0:MAX_TILES][0:ROWS-1];
  int     queued_points = 0;

  always @(posedge core_clk) begin : pixel_driver
    int tile;
    int beat;
    bit offer;
    tile = pixel_next / TILE_BEATS;
    beat = pixel_next % TILE_BEATS;

    // Holds are counted from the third beat's handshake, which follows the
    // engine taking the first beat out of the two-entry input buffer.
    if (s_pix_tvalid && !s_pix_tready && beat > 2 && tile < tile_count) begin
      hold_cycles[tile][beat / 32]++;
      if (queued_points > hold_points[tile][beat / 32]) hold_points[tile][beat / 32] = queued_points;
    end
    if (s_pix_tvalid && s_pix_tready) begin
      if (beat == 0) first_beat_time[tile] = $realtime;
      if (beat == 2) third_beat_cycle[tile] = core_cycle;
      if (beat == TILE_BEATS - 1) last_beat_cycle[tile] = core_cycle;
      pixel_next++;
    end
    tile = pixel_next / TILE_BEATS;
    beat = pixel_next % TILE_BEATS;

    if (s_pix_tvalid && !s_pix_tready) begin
      offer = 1'b1;
    end else begin
      offer = pixel_next < pixel_stop
              && (beat != 0 || (first_beat_free && headers_taken > tile));
    end
    pixel_offer <= offer;
    pixel_kick  <= 1'b0;
    if (pixel_next < pixel_count) begin
      s_pix_tdata <= pixel_memory[pixel_next + 1][31:0];
      s_pix_tuser <= pixel_memory[pixel_next + 1][40:32];
      s_pix_tlast <= pixel_memory[pixel_next + 1][41];
    end
  end

  // trapezoid driver
  always @(posedge mask_clk) begin : trap_driver
    bit offer;
    if (s_trap_tvalid && s_trap_tready) begin
      if (trap_memory[trap_next][63]) begin
        header_time[headers_taken]  = $realtime;
        header_phase[headers_taken] = $realtime - last_core_edge;
        headers_taken++;
      end
      trap_next++;
    end
    offer = trap_next < trap_stop;
    s_trap_tvalid <= offer;
    if (trap_next <= trap_count) begin
      s_trap_tdata <= trap_memory[trap_next][63:0];
      s_trap_tlast <= trap_memory[trap_next][64];
    end
  end

  // summaries
  int     summaries = 0;
  int     summary_beat = 0;
  logic [7:0] summary_tile [0:MAX_TILES];
  bit     summary_abort [0:MAX_TILES];
  int     summary_points [0:MAX_TILES];
  longint summary_end [0:MAX_TILES];

  always @(posedge core_clk) begin : result_monitor
    if (m_res_tvalid && m_res_tready) begin
      if (m_res_tdata[63:60] == 4'd3) begin
        if (summaries >= tile_count) fail($sformatf("summary of tile %02h beyond the %0d tiles sent", m_res_tdata[59:52], tile_count));
        summary_tile[summaries]   = m_res_tdata[59:52];
        summary_abort[summaries]  = m_res_tdata[51];
        summary_points[summaries] = int'(m_res_tdata[47:36]);
        summary_beat = 1;
      end else if (summary_beat > 0) begin
        summary_beat++;
      end
      if (m_res_tlast) begin
        if (summary_beat != 5) fail($sformatf("tlast on beat %0d of a summary", summary_beat));
        summary_end[summaries] = core_cycle;
        $display("measure: summary %0d of %0d, tile %02h, ends at core cycle %0d, abort %0d", summaries + 1, tile_count,
                 summary_tile[summaries], core_cycle, summary_abort[summaries]);
        summaries++;
        summary_beat = 0;
      end
    end
  end

  // Engine events are taken from nets of the top level, whose modules keep
  // these ports.
  int raster_begins = 0;
  int raster_ends = 0;
  int transform_starts = 0;
  int transform_ends = 0;
  int tile_starts = 0;
  longint raster_begin_cycle [0:MAX_TILES];
  longint raster_end_cycle [0:MAX_TILES];
  longint transform_start_cycle [0:MAX_TILES];
  longint transform_end_cycle [0:MAX_TILES];
  longint tile_start_cycle [0:MAX_TILES];

  function automatic int points_in(input logic [63:0] word);
    return int'(word[31] && !word[30]) + int'(word[63] && !word[62]);
  endfunction

  always @(posedge core_clk) begin : engine_monitor
    if (dut.raster_begin && raster_begins <= MAX_TILES) raster_begin_cycle[raster_begins++] = core_cycle;
    if (dut.raster_end && raster_ends <= MAX_TILES) raster_end_cycle[raster_ends++] = core_cycle;
    if (dut.dt_start && transform_starts <= MAX_TILES) transform_start_cycle[transform_starts++] = core_cycle;
    if (dut.dt_done && transform_ends <= MAX_TILES) transform_end_cycle[transform_ends++] = core_cycle;
    if (dut.tile_start && tile_starts <= MAX_TILES) tile_start_cycle[tile_starts++] = core_cycle;
    if (dut.queue_write) queued_points += points_in(dut.queue_word);
    if (dut.queue_read && dut.queue_valid) queued_points -= points_in(dut.queue_data);
  end

  // stop a run that hangs
  initial begin
    wait (timeout_cycles > 0 && core_cycle >= timeout_cycles);
    fail($sformatf("time-out after %0d core cycles, %0d of %0d summaries", timeout_cycles, summaries, tile_count));
  end

  // Every reset is held for 12 core cycles and 6 mask cycles, which covers
  // four cycles of the slowest mask clock swept.
  task automatic wait_reset_hold();
    fork
      repeat (12) @(posedge core_clk);
      repeat (6) @(posedge mask_clk);
    join
  endtask

  task automatic wait_ports_ready();
    longint start = core_cycle;
    while (!(s_trap_tready && s_pix_tready)) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) fail("input ports not ready after reset");
    end
  endtask

  task automatic power_on_reset();
    wait_reset_hold();
    #0.3;
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    mask_rst_n = 1'b1;
    wait_ports_ready();
    repeat (8) @(posedge core_clk);
  endtask

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    wait_reset_hold();
    #0.3;
    core_rst_n = 1'b1;
    wait_ports_ready();
    repeat (8) @(posedge core_clk);
  endtask

  function automatic longint interval(input int s);
    return summary_end[s] - summary_end[s - 1];
  endfunction

  // Sustained: tiles back to back, the trapezoid stream as far ahead as
  // s_trap_tready lets it run.
  task automatic run_sustained();
    first_beat_free = 1'b1;
    trap_stop  = trap_count + 1;
    pixel_stop = pixel_count;
    wait (summaries == tile_count);
    repeat (20) @(posedge core_clk);
    for (int t = 0; t < tile_count; t++) begin
      if (summary_tile[t] != tile_number(t)) fail($sformatf("summary %0d is tile %02h, %02h expected", t, summary_tile[t], tile_number(t)));
      if (summary_abort[t]) fail($sformatf("tile %02h aborted in a sustained run", summary_tile[t]));
    end
    if (raster_ends < tile_count || transform_ends < tile_count || tile_starts < tile_count) begin
      fail($sformatf("engine events missing: %0d rasterizer ends, %0d transform ends, %0d tile starts",
                     raster_ends, transform_ends, tile_starts));
    end
    for (int t = 0; t < tile_count; t++) begin
      $display("MEASURE tile index=%0d tile=%02h interval=%0d raster=%0d raster_wait=%0d transform=%0d transform_wait=%0d first_to_end=%0d start_to_end=%0d beats_cycles=%0d points=%0d",
               t, summary_tile[t], t > 0 ? interval(t) : 0,
               raster_end_cycle[t] - raster_begin_cycle[t],
               t > 0 ? raster_begin_cycle[t] - raster_end_cycle[t - 1] : 0,
               transform_end_cycle[t] - transform_start_cycle[t],
               t > 0 ? transform_start_cycle[t] - transform_end_cycle[t - 1] : 0,
               summary_end[t] - third_beat_cycle[t], summary_end[t] - tile_start_cycle[t],
               last_beat_cycle[t] - tile_start_cycle[t], summary_points[t]);
      for (int r = 0; r < ROWS; r++) begin
        if (hold_cycles[t][r] > 0) begin
          $display("MEASURE hold index=%0d tile=%02h row=%0d low=%0d queued_points=%0d",
                   t, summary_tile[t], r, hold_cycles[t][r], hold_points[t][r]);
        end
      end
    end
  endtask

  // wait until the engine holds no tile and the FIFO is empty
  task automatic wait_idle();
    int quiet = 0;
    longint start = core_cycle;
    while (quiet < 16) begin
      @(posedge core_clk);
      quiet = (dut.status == 5'b10000 && !s_trap_tvalid && !s_pix_tvalid) ? quiet + 1 : 0;
      if (core_cycle - start > 20000) fail($sformatf("engine not idle (STATUS %05b)", dut.status));
    end
  endtask

  // times of one trial's events after its header's handshake, in ns
  bit  trial_active = 1'b0;
  real trial_handshake;
  real trial_nonempty;
  real trial_open;
  real trial_lookup;
  real trial_map;

  always @(posedge core_clk) begin : trial_monitor
    if (trial_active) begin
      if (trial_nonempty < 0.0 && !(dut.fifo_empty && !dut.raster_active)) trial_nonempty = $realtime - trial_handshake;
      if (trial_open < 0.0 && dut.tile_start) trial_open = $realtime - trial_handshake;
      if (trial_lookup < 0.0 && dut.lookup) trial_lookup = $realtime - trial_handshake;
      if (trial_map < 0.0 && dut.dt_done) trial_map = $realtime - trial_handshake;
    end
  end

  // Pairing: one tile at a time on an idle engine. The first pixel beat is
  // placed 1 ps after the header's handshake, or 1 ps after the gap's last
  // clock edge, so the engine samples it at the next core edge.
  task automatic run_pairing();
    first_beat_free = 1'b0;
    for (int t = 0; t < tile_count; t++) begin
      int gap = int'(tile_memory[t + 1][23:16]);
      bit mask_gap = tile_memory[t + 1][24];
      real phase = real'(tile_memory[t + 1][47:32]) / 1000.0;
      real edge_phase;
      longint wait_start;

      wait_idle();
      @(negedge mask_clk);

      // place the next rising edge the phase after a core edge
      edge_phase = $realtime + mask_period - mask_high - last_core_edge;
      edge_phase = edge_phase - core_period * $floor(edge_phase / core_period);
      mask_stretch = phase - edge_phase;
      if (mask_stretch < 0.0) mask_stretch = mask_stretch + core_period;
      repeat (2) @(posedge mask_clk);
      trap_stop  = trap_first[t + 1];
      pixel_stop = (t + 1) * TILE_BEATS;
      wait (headers_taken == t + 1);
      trial_handshake = header_time[t];
      trial_nonempty  = -1.0;
      trial_open      = -1.0;
      trial_lookup    = -1.0;
      trial_map       = -1.0;
      trial_active    = 1'b1;

      #0.001;
      if (mask_gap) repeat (gap) @(posedge mask_clk);
      else repeat (gap) @(posedge core_clk);
      #0.001;
      pixel_kick = 1'b1;

      wait_start = core_cycle;
      while (summaries < t + 1) begin
        @(posedge core_clk);
        if (core_cycle - wait_start > 20000) fail($sformatf("no summary for trial %0d", t));
      end
      trial_active = 1'b0;
      if (summary_tile[t] != tile_number(t)) fail($sformatf("summary %0d is tile %02h, %02h expected", t, summary_tile[t], tile_number(t)));
      $display("MEASURE trial index=%0d tile=%02h gap=%0d unit=%s phase_ns=%0.3f sample_ns=%0.3f nonempty_ns=%0.3f open_ns=%0.3f lookup_ns=%0.3f map_ns=%0.3f start_to_last=%0d abort=%0d",
               t, summary_tile[t], gap, mask_gap ? "mask" : "core", header_phase[t],
               first_beat_time[t] - trial_handshake, trial_nonempty, trial_open, trial_lookup, trial_map,
               last_beat_cycle[t] - tile_start_cycle[t], summary_abort[t]);

      // an aborted tile leaves its map behind, which would pair differently with the next trial
      if (summary_abort[t]) core_reset_pulse();
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", data_folder)) fail("no +data folder");
    void'($value$plusargs("mode=%s", mode));
    load_data();
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles)) timeout_cycles = 30000 + 8000 * tile_count;
    for (int t = 0; t <= MAX_TILES; t++) begin
      first_beat_time[t]  = 0.0;
      third_beat_cycle[t] = 0;
      last_beat_cycle[t]  = 0;
      for (int r = 0; r < ROWS; r++) begin
        hold_cycles[t][r] = 0;
        hold_points[t][r] = 0;
      end
    end
    power_on_reset();
    if (mode == "sustained") run_sustained();
    else if (mode == "pairing") run_pairing();
    else fail({"unknown mode ", mode});
    $display("MEASURE DONE %0d summaries at core cycle %0d", summaries, core_cycle);
    $finish;
  end

endmodule
