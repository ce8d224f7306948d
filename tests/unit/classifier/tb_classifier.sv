// Classifier and result output unit testbench

module tb_classifier;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        reset;
  logic        hold;

  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic [7:0]  item_tile;
  logic        item_slot;
  logic        item_abort;
  logic        item_cut;
  logic        item_framing;
  logic [4:0]  item_row;
  logic [6:0]  item_col;
  logic [4:0]  item_dy;
  logic [4:0]  item_dx;
  logic [5:0]  item_label;
  logic [11:0] item_epe;

  logic [5:0]  tile_capture;
  logic [11:0] tile_outlier;
  logic [4:0]  tile_hit_ratio;
  logic        tile_point_records;
  logic        tile_feature_records;

  logic        count_copy;
  logic        copy_seed_slot;
  logic        copy_dist_slot;
  logic        count_read_slot;
  logic [5:0]  count_read_label;
  logic [11:0] count_read_value;

  logic        tile_release;
  logic        release_slot;
  logic        summary_event;
  logic [7:0]  summary_tile;
  logic [11:0] summary_points;
  logic        summary_abort;
  logic        summary_error;
  logic        idle;

  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_last;

  logic [63:0] m_res_tdata;
  logic        m_res_tlast;
  logic        m_res_tvalid;
  logic        m_res_tready;

  classifier u_classifier (.*);
  result_output u_result (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("  FAIL at %0t: %s", $time, message);
    end
  endtask

  // Rasterizer count tables, read one cycle after the address
  logic [11:0] raster_counts [2][64];
  always @(posedge clk)
    count_read_value <= raster_counts[count_read_slot][count_read_label];

  // Golden state
  logic [64:0] expected_records [$];
  logic [22:0] expected_summaries [$];
  int          expected_releases [$];
  logic [11:0] golden_table [2][64];
  bit          table_ready [2];
  int          copy_requests [$];
  int          count_override [64];
  bit          copy_running = 0;
  bit          checking = 1;
  bit          abandon = 0;
  int          records_seen = 0;
  int          type_seen [16];
  int          releases_seen = 0;
  int          kept_summaries_seen = 0;
  int          release_before_summary = 0;

  typedef struct {
    logic [4:0]  row;
    logic [6:0]  col;
    logic [4:0]  dy;
    logic [4:0]  dx;
    logic [5:0]  label;
    logic [11:0] epe;
  } point_t;

  function automatic int saturate(input int value);
    return (value > 4095) ? 4095 : value;
  endfunction

  function automatic int floor_quarter(input int value);
    int remainder;
    remainder = ((value % 4) + 4) % 4;
    return (value - remainder) / 4;
  endfunction

  // Expected records, events and release of one tile
  task automatic predict_tile(input logic [7:0] tile, input bit abort, input bit cut, input bit framing,
                              input bit slot, input point_t points [$]);
    int hits [64];
    int histogram [16];
    int point_count = 0;
    int flagged = 0;
    int broken = 0;
    int hit_total = 0;
    int capture = int'(tile_capture);
    int outlier = int'(tile_outlier);
    logic [63:0] record;
    foreach (hits[i]) hits[i] = 0;
    foreach (histogram[i]) histogram[i] = 0;
    foreach (points[i]) begin
      int epe;
      int magnitude;
      bit is_outlier;
      bit is_bridge;
      bit is_deep;
      int bin;
      point_count = saturate(point_count + 1);
      if (abort)
        continue;
      epe = int'($signed(points[i].epe));
      magnitude = (epe < 0) ? -epe : epe;
      is_outlier = magnitude > outlier;
      is_bridge = epe > capture;
      is_deep = epe < -capture;
      if (is_outlier || is_bridge || is_deep) begin
        flagged = saturate(flagged + 1);
        if (tile_point_records) begin
          record = '0;
          record[63:60] = 4'd1;
          record[59:52] = tile;
          record[51:47] = points[i].row;
          record[46:40] = points[i].col;
          record[39:35] = points[i].dy;
          record[34:30] = points[i].dx;
          record[29:24] = points[i].label;
          record[23:12] = points[i].epe;
          record[2] = is_deep;
          record[1] = is_bridge;
          record[0] = is_outlier;
          expected_records.push_back({1'b0, record});
        end
      end
      if (magnitude <= capture) begin
        hits[points[i].label] = saturate(hits[points[i].label] + 1);
        hit_total = saturate(hit_total + 1);
      end
      bin = floor_quarter(epe) + 8;
      if (bin < 0)
        bin = 0;
      if (bin > 15)
        bin = 15;
      histogram[bin] = saturate(histogram[bin] + 1);
    end
    if (!abort) begin
      for (int label = 0; label < 64; label++) begin
        int edges;
        edges = int'(golden_table[slot][label]);
        if ((edges >= 1) && (16 * hits[label] < int'(tile_hit_ratio) * edges)) begin
          broken = saturate(broken + 1);
          if (tile_feature_records) begin
            record = '0;
            record[63:60] = 4'd2;
            record[59:52] = tile;
            record[51:46] = 6'(label);
            record[45:34] = 12'(edges);
            record[33:22] = 12'(hits[label]);
            expected_records.push_back({1'b0, record});
          end
        end
      end
      expected_releases.push_back(int'(slot));
    end
    record = '0;
    record[63:60] = 4'd3;
    record[59:52] = tile;
    record[51] = abort;
    record[50] = framing;
    record[49] = cut;
    record[47:36] = 12'(point_count);
    record[35:24] = 12'(flagged);
    record[23:12] = 12'(broken);
    record[11:0] = 12'(hit_total);
    expected_records.push_back({1'b0, record});
    for (int k = 0; k < 4; k++) begin
      record = '0;
      record[63:60] = 4'd4;
      record[59:52] = tile;
      record[49:48] = 2'(k);
      record[11:0] = 12'(histogram[4 * k]);
      record[23:12] = 12'(histogram[4 * k + 1]);
      record[35:24] = 12'(histogram[4 * k + 2]);
      record[47:36] = 12'(histogram[4 * k + 3]);
      expected_records.push_back({k == 3, record});
    end
    expected_summaries.push_back({tile, 12'(point_count), abort, framing || cut, 1'b0});
  endtask

  // Item driver
  int gap_percent = 30;

  task automatic send_item(input logic [1:0] kind, input logic [7:0] tile, input bit slot, input bit abort,
                           input bit cut, input bit framing, input point_t point);
    while (($urandom % 100) < gap_percent)
      @(posedge clk) #1;
    item_kind    = kind;
    item_tile    = tile;
    item_slot    = slot;
    item_abort   = abort;
    item_cut     = cut;
    item_framing = framing;
    item_row     = point.row;
    item_col     = point.col;
    item_dy      = point.dy;
    item_dx      = point.dx;
    item_label   = point.label;
    item_epe     = point.epe;
    item_valid   = 1'b1;
    do begin
      @(negedge clk);
    end while (!item_ready && !abandon);
    @(posedge clk) #1;
    item_valid = 1'b0;
    item_kind  = 2'($urandom);
    item_tile  = 8'($urandom);
    item_abort = 1'($urandom);
    item_epe   = 12'($urandom);
  endtask

  point_t no_point;

  task automatic send_tile(input logic [7:0] tile, input bit abort, input bit cut, input bit framing,
                           input bit slot, input point_t points [$]);
    send_item(2'd1, tile, slot, abort, cut, framing, no_point);
    foreach (points[i]) begin
      if (abandon)
        return;
      send_item(2'd0, 8'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), points[i]);
    end
    if (!abandon)
      send_item(2'd2, 8'($urandom), 1'($urandom), 1'($urandom), 1'($urandom), framing, no_point);
  endtask

  // Copies into the classifier's tables, one at a time
  initial begin
    count_copy = 1'b0;
    copy_seed_slot = 1'b0;
    copy_dist_slot = 1'b0;
    forever begin
      wait (copy_requests.size() != 0);
      begin
        int target;
        int source;
        copy_running = 1;
        target = copy_requests.pop_front();
        source = int'($urandom % 2);
        for (int label = 0; label < 64; label++) begin
          if (count_override[label] >= 0)
            raster_counts[source][label] = 12'(count_override[label]);
          else case ($urandom % 8)
            0: raster_counts[source][label] = 12'd0;
            1: raster_counts[source][label] = 12'd4095;
            2: raster_counts[source][label] = 12'($urandom);
            default: raster_counts[source][label] = 12'($urandom % 24);
          endcase
        end
        @(posedge clk) #1;
        count_copy = 1'b1;
        copy_seed_slot = 1'(source);
        copy_dist_slot = 1'(target);
        @(posedge clk) #1;
        count_copy = 1'b0;
        copy_seed_slot = 1'($urandom);
        copy_dist_slot = 1'($urandom);
        repeat (66) @(posedge clk);
        #1;
        for (int label = 0; label < 64; label++)
          golden_table[target][label] = raster_counts[source][label];
        for (int label = 0; label < 64; label++)
          raster_counts[source][label] = 12'($urandom);
        table_ready[target] = 1;
        copy_running = 0;
      end
    end
  end

  task automatic request_copy(input int slot);
    table_ready[slot] = 0;
    copy_requests.push_back(slot);
  endtask

  // Refill a table as soon as the classifier frees it
  always @(negedge clk) begin
    if (checking && !reset && tile_release)
      request_copy(int'(release_slot));
  end

  // Result port backpressure
  int ready_percent = 70;
  always @(posedge clk) begin
    #1;
    m_res_tready = (($urandom % 100) < ready_percent);
  end

  // Result stream, events and FIFO monitor
  logic expect_open = 1'b0;
  always @(negedge clk) begin
    if (checking && !reset && !hold) begin
      if (m_res_tvalid && m_res_tready) begin
        records_seen++;
        type_seen[m_res_tdata[63:60]]++;
        if (expected_records.size() == 0) begin
          check(0, $sformatf("unexpected record %h", m_res_tdata));
        end else begin
          logic [64:0] expected;
          expected = expected_records.pop_front();
          check({m_res_tlast, m_res_tdata} == expected,
                $sformatf("record %0d got %b %h expected %b %h", records_seen, m_res_tlast, m_res_tdata,
                          expected[64], expected[63:0]));
        end
      end
      if (summary_event) begin
        if (expected_summaries.size() == 0) begin
          check(0, "unexpected summary event");
        end else begin
          logic [22:0] expected;
          expected = expected_summaries.pop_front();
          check({summary_tile, summary_points, summary_abort, summary_error} == expected[22:1],
                $sformatf("summary event %h %h %b %b", summary_tile, summary_points, summary_abort, summary_error));
          if (!summary_abort) begin
            kept_summaries_seen++;
            check(releases_seen == kept_summaries_seen, "release before the summary of a kept tile");
          end
        end
      end
      if (tile_release) begin
        releases_seen++;
        if (expected_releases.size() == 0) begin
          check(0, "unexpected release");
        end else begin
          check(int'(release_slot) == expected_releases.pop_front(), "release slot");
        end
      end
      check(idle == !expect_open, $sformatf("idle %b with a tile open %b", idle, expect_open));
      check(!$isunknown({item_ready, record_valid, record_ready, idle, tile_release, release_slot, summary_event,
                         count_read_slot, count_read_label, m_res_tvalid, m_res_tlast}), "control output unknown");
      if (item_valid && item_ready && (item_kind == 2'd1))
        expect_open = 1'b1;
      if (record_valid && record_last)
        expect_open = 1'b0;
      if (record_valid && (u_result.count == 4'd8) && !u_result.pop)
        check(0, "record FIFO overflow");
    end
  end

  // Random points
  function automatic point_t random_point(input int epe);
    point_t point;
    point.row = 5'($urandom);
    point.col = 7'($urandom);
    point.dy = 5'($urandom);
    point.dx = 5'($urandom);
    point.label = 6'($urandom);
    point.epe = 12'(epe);
    return point;
  endfunction

  function automatic int random_epe();
    int choice;
    int capture;
    choice = int'($urandom % 10);
    capture = int'(tile_capture);
    case (choice)
      0: return int'($urandom % 4096) - 2048;
      1: return int'($urandom % 2727) - 1363;
      2: return capture + int'($urandom % 3) - 1;
      3: return -capture + int'($urandom % 3) - 1;
      4: return int'(tile_outlier) + int'($urandom % 3) - 1;
      5: return -int'(tile_outlier) + int'($urandom % 3) - 1;
      6: return int'($urandom % 160) - 80;
      default: return int'($urandom % (2 * capture + 1)) - capture;
    endcase
  endfunction

  task automatic make_points(output point_t points [$], input int count);
    points = {};
    for (int i = 0; i < count; i++) begin
      point_t point;
      point = random_point(random_epe());
      if (($urandom % 2) == 0)
        point.label = 6'($urandom % 8);
      points.push_back(point);
    end
  endtask

  task automatic random_settings();
    tile_capture = 6'($urandom % 33);
    case ($urandom % 4)
      0: tile_outlier = 12'($urandom);
      1: tile_outlier = 12'd0;
      default: tile_outlier = 12'($urandom % 120);
    endcase
    tile_hit_ratio = 5'($urandom % 17);
    tile_point_records = ($urandom % 4) != 0;
    tile_feature_records = ($urandom % 4) != 0;
  endtask

  // One tile: wait for the classifier and the table, then send it
  int  next_slot = 0;
  int  tile_counter = 0;

  task automatic run_tile(input bit abort, input point_t points [$], input bit new_settings);
    bit slot;
    bit cut;
    bit framing;
    logic [7:0] tile;
    slot = abort ? 1'($urandom) : 1'(next_slot);
    cut = (($urandom % 4) == 0);
    framing = (($urandom % 4) == 0);
    tile = 8'(tile_counter);
    tile_counter++;
    if (!abort) begin
      wait (table_ready[slot]);
      next_slot = 1 - next_slot;
    end
    if (new_settings) begin
      wait (idle);
      @(posedge clk) #1;
      random_settings();
    end
    predict_tile(tile, abort, cut, framing, slot, points);
    send_tile(tile, abort, cut, framing, slot, points);
  endtask

  task automatic drain(input int limit);
    int cycles;
    cycles = 0;
    while (((expected_records.size() != 0) || !idle) && (cycles < limit)) begin
      @(posedge clk);
      cycles++;
    end
    repeat (4) @(posedge clk);
    #1;
    check(expected_records.size() == 0, $sformatf("%0d records missing", expected_records.size()));
    check(expected_summaries.size() == 0, "summary events missing");
    check(expected_releases.size() == 0, "releases missing");
  endtask

  task automatic reset_all();
    reset = 1'b1;
    hold = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    hold = 1'b0;
    expected_records = {};
    expected_summaries = {};
    expected_releases = {};
    expect_open = 1'b0;
    releases_seen = 0;
    kept_summaries_seen = 0;
    next_slot = 0;
    request_copy(0);
    request_copy(1);
  endtask

  int takes;
  int first_take;
  int last_take;

  task automatic count_point_takes(input int total);
    int cycle;
    cycle = 0;
    while (takes < total) begin
      @(negedge clk);
      cycle++;
      if (item_valid && item_ready && (item_kind == 2'd0)) begin
        if (takes == 0)
          first_take = cycle;
        last_take = cycle;
        takes++;
      end
    end
  endtask

  task automatic test_throughput();
    point_t tile_points [$];
    wait (idle);
    tile_capture = 6'd4;
    tile_outlier = 12'd0;
    ready_percent = 100;
    gap_percent = 0;
    for (int i = 0; i < 300; i++)
      tile_points.push_back(random_point(int'($urandom % 200) - 100));
    takes = 0;
    fork
      run_tile(0, tile_points, 0);
      count_point_takes(300);
    join
    check(last_take - first_take == 299, $sformatf("300 points took %0d cycles", last_take - first_take + 1));
    drain(100000);
  endtask

  task automatic watch_stall();
    int stalled;
    repeat (200) @(posedge clk);
    stalled = 0;
    repeat (20) begin
      @(negedge clk);
      if (item_valid && !item_ready)
        stalled++;
    end
    check((u_result.count >= 4'd6) && (u_result.count <= 4'd8),
          $sformatf("FIFO holds %0d records while stalled", u_result.count));
    check(stalled == 20, "item_ready low while the FIFO is full");
    ready_percent = 50;
  endtask

  task automatic test_stall();
    point_t tile_points [$];
    wait (idle);
    tile_outlier = 12'd0;
    tile_point_records = 1'b1;
    ready_percent = 0;
    make_points(tile_points, 100);
    fork
      run_tile(0, tile_points, 0);
      watch_stall();
    join
    drain(100000);
  endtask

  task automatic apply_hold();
    int low_cycles;
    wait ((u_result.count >= 4'd3) && m_res_tvalid);
    @(posedge clk) #1;
    hold = 1'b1;
    ready_percent = 100;
    @(negedge clk);
    check(m_res_tvalid, "m_res_tvalid high in the cycle of hold");
    @(negedge clk);
    check(!m_res_tvalid, "m_res_tvalid low the edge after hold");
    @(posedge clk) #1;
    reset = 1'b1;
    abandon = 1;
    low_cycles = 0;
    repeat (6) begin
      @(negedge clk);
      if (!m_res_tvalid)
        low_cycles++;
    end
    check(low_cycles == 6, "m_res_tvalid low during reset");
  endtask

  task automatic test_hold();
    point_t tile_points [$];
    wait (!copy_running && (copy_requests.size() == 0));
    wait (idle);
    ready_percent = 0;
    tile_outlier = 12'd0;
    make_points(tile_points, 200);
    fork
      run_tile(0, tile_points, 0);
      apply_hold();
    join
    checking = 0;
    wait (!copy_running);
    copy_requests = {};
    abandon = 0;
    checking = 1;
    reset_all();
    gap_percent = 20;
    ready_percent = 60;
    for (int t = 0; t < 4; t++) begin
      make_points(tile_points, 100);
      run_tile(t == 1, tile_points, 1);
    end
    drain(100000);
  endtask

  point_t points [$];

  initial begin
    item_valid = 1'b0;
    foreach (count_override[i]) count_override[i] = -1;
    no_point = random_point(0);
    m_res_tready = 1'b1;
    tile_capture = 6'd24;
    tile_outlier = 12'd8;
    tile_hit_ratio = 5'd8;
    tile_point_records = 1'b1;
    tile_feature_records = 1'b1;
    reset_all();

    $display("classifier: random tiles with backpressure");
    for (int t = 0; t < 24; t++) begin
      ready_percent = 30 + int'($urandom % 71);
      gap_percent = int'($urandom % 40);
      make_points(points, int'($urandom % 300));
      run_tile(($urandom % 5) == 0, points, 1);
    end
    drain(100000);
    $display("  %0d records checked", records_seen);

    $display("classifier: back-to-back tiles, start items waiting behind the summary");
    gap_percent = 0;
    ready_percent = 90;
    for (int t = 0; t < 4; t++) begin
      make_points(points, 40);
      run_tile(t == 2, points, 0);
    end
    drain(100000);

    $display("classifier: records disabled");
    wait (idle);
    tile_point_records = 1'b0;
    tile_feature_records = 1'b0;
    tile_outlier = 12'd0;
    tile_hit_ratio = 5'd16;
    make_points(points, 200);
    run_tile(0, points, 0);
    drain(100000);

    $display("classifier: abort tile");
    tile_point_records = 1'b1;
    tile_feature_records = 1'b1;
    make_points(points, 150);
    run_tile(1, points, 0);
    drain(100000);

    $display("classifier: saturation at 4095");
    wait (idle);
    tile_capture = 6'd32;
    tile_outlier = 12'd0;
    tile_hit_ratio = 5'd16;
    tile_point_records = 1'b1;
    tile_feature_records = 1'b1;
    ready_percent = 100;
    gap_percent = 0;
    wait (table_ready[next_slot]);
    count_override[5] = 4095;
    count_override[6] = 4095;
    count_override[7] = 4095;
    request_copy(next_slot);
    wait (table_ready[next_slot]);
    foreach (count_override[i]) count_override[i] = -1;
    points = {};
    for (int i = 0; i < 4300; i++)
      points.push_back(random_point(5));
    foreach (points[i]) points[i].label = 6'd5;
    for (int i = 0; i < 4094; i++)
      points.push_back(random_point(-3));
    foreach (points[i]) if (i >= 4300) points[i].label = 6'd6;
    run_tile(0, points, 0);
    drain(200000);

    $display("classifier: one point a cycle with every point recorded");
    test_throughput();

    $display("classifier: stalled result port fills the FIFO");
    test_stall();

    $display("classifier: hold drops m_res_tvalid at the next edge");
    test_hold();

    $display("  records checked: %0d point, %0d feature, %0d summary, %0d histogram",
             type_seen[1], type_seen[2], type_seen[3], type_seen[4]);
    $display("classifier: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "classifier unit test failed");
    $finish(0);
  end

  initial begin
    #20ms;
    $display("classifier: time-out");
    $display("classifier: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "classifier unit test timed out");
  end

endmodule
