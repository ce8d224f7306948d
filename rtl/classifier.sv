// Point classifier and tile records

module classifier (
  input  logic        clk,
  input  logic        reset,

  input  logic        item_valid,
  output logic        item_ready,
  input  logic [1:0]  item_kind,
  input  logic [7:0]  item_tile,
  input  logic        item_slot,
  input  logic        item_abort,
  input  logic        item_cut,
  input  logic        item_framing,
  input  logic [4:0]  item_row,
  input  logic [6:0]  item_col,
  input  logic [4:0]  item_dy,
  input  logic [4:0]  item_dx,
  input  logic [5:0]  item_label,
  input  logic [11:0] item_epe,

  input  logic [5:0]  tile_capture,
  input  logic [11:0] tile_outlier,
  input  logic [4:0]  tile_hit_ratio,
  input  logic        tile_point_records,
  input  logic        tile_feature_records,

  input  logic        count_copy,
  input  logic        copy_seed_slot,
  input  logic        copy_dist_slot,
  output logic        count_read_slot,
  output logic [5:0]  count_read_label,
  input  logic [11:0] count_read_value,

  output logic        tile_release,
  output logic        release_slot,

  output logic        summary_event,
  output logic [7:0]  summary_tile,
  output logic [11:0] summary_points,
  output logic        summary_abort,
  output logic        summary_error,
  output logic        idle,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [63:0] record_data,
  output logic        record_last
);

  localparam logic [1:0] KIND_POINT = 2'd0;
  localparam logic [1:0] KIND_START = 2'd1;
  localparam logic [1:0] KIND_END   = 2'd2;

  localparam logic [1:0] PHASE_POINTS  = 2'd0;
  localparam logic [1:0] PHASE_SCAN    = 2'd1;
  localparam logic [1:0] PHASE_DRAIN   = 2'd2;
  localparam logic [1:0] PHASE_SUMMARY = 2'd3;

  function automatic logic [11:0] saturating_increment(input logic [11:0] value);
    return value + {11'd0, ~&value};
  endfunction

  logic [1:0]  phase;
  logic        item_gate;
  logic        take;
  logic        take_start;
  logic        take_end;

  logic        tile_open;
  logic [7:0]  tile_number;
  logic        tile_slot;
  logic        tile_abort;
  logic        tile_cut;
  logic        tile_framing;

  // Record stream room is reserved ahead, so items and labels are issued only
  // while record_ready is high and their records are never refused later.
  assign item_ready = item_gate && record_ready;
  assign take       = item_valid && item_ready;
  assign take_start = take && (item_kind == KIND_START);
  assign take_end   = take && (item_kind == KIND_END);

  // Latch the tile on its start and end items
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_slot    <= 1'b0;
      tile_abort   <= 1'b0;
      tile_cut     <= 1'b0;
      tile_framing <= 1'b0;
    end else begin
      if (take_start) begin
        tile_slot  <= item_slot;
        tile_abort <= item_abort;
        tile_cut   <= item_cut;
      end
      if (take_end)
        tile_framing <= item_framing;
    end
  end

  always_ff @(posedge clk) begin
    if (take_start)
      tile_number <= item_tile;
  end

  // Stage 1: point fields
  logic        p1_point;
  logic        p1_end;
  logic [4:0]  p1_row;
  logic [6:0]  p1_col;
  logic [4:0]  p1_dy;
  logic [4:0]  p1_dx;
  logic [5:0]  p1_label;
  logic [11:0] p1_epe;

  always_ff @(posedge clk) begin
    if (reset) begin
      p1_point <= 1'b0;
      p1_end   <= 1'b0;
    end else begin
      p1_point <= take && (item_kind == KIND_POINT);
      p1_end   <= take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      p1_row   <= item_row;
      p1_col   <= item_col;
      p1_dy    <= item_dy;
      p1_dx    <= item_dx;
      p1_label <= item_label;
      p1_epe   <= item_epe;
    end
  end

  // Classify against the tile's capture and outlier settings
  logic [11:0] epe_magnitude;
  logic [9:0]  epe_quarter;
  logic        outlier;
  logic        bridge;
  logic        deep;
  logic [3:0]  bin;

  assign epe_magnitude = p1_epe[11] ? (12'd0 - p1_epe) : p1_epe;
  assign outlier       = epe_magnitude > tile_outlier;
  assign bridge        = $signed(p1_epe) > $signed({6'd0, tile_capture});
  assign deep          = $signed(p1_epe) < -$signed({6'd0, tile_capture});
  assign epe_quarter   = p1_epe[11:2];

  // Bin (EPE >>> 2) + 8, clamped to 0 and 15
  always_comb begin
    if ($signed(epe_quarter) < -10'sd8)
      bin = 4'd0;
    else if ($signed(epe_quarter) > 10'sd7)
      bin = 4'd15;
    else
      bin = {~epe_quarter[3], epe_quarter[2:0]};
  end

  // Stage 2: counts and point records
  logic        p2_point;
  logic        p2_end;
  logic [4:0]  p2_row;
  logic [6:0]  p2_col;
  logic [4:0]  p2_dy;
  logic [4:0]  p2_dx;
  logic [5:0]  p2_label;
  logic [11:0] p2_epe;
  logic [2:0]  p2_flags;
  logic        p2_hit;
  logic [3:0]  p2_bin;

  always_ff @(posedge clk) begin
    if (reset) begin
      p2_point <= 1'b0;
      p2_end   <= 1'b0;
    end else begin
      p2_point <= p1_point;
      p2_end   <= p1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (p1_point) begin
      p2_row   <= p1_row;
      p2_col   <= p1_col;
      p2_dy    <= p1_dy;
      p2_dx    <= p1_dx;
      p2_label <= p1_label;
      p2_epe   <= p1_epe;
      p2_flags <= {deep, bridge, outlier};
      p2_hit   <= !bridge && !deep;
      p2_bin   <= bin;
    end
  end

  logic judged;
  logic hit_count;
  logic point_push;

  assign judged     = p2_point && !tile_abort;
  assign hit_count  = judged && p2_hit;
  assign point_push = judged && (p2_flags != 3'd0) && tile_point_records;

  // Hit counters, one read-modify-write a cycle
  logic [11:0] hits [64];
  logic [5:0]  hits_address;
  logic [11:0] hits_read;
  logic [11:0] hits_next;
  logic        scan_issue;

  assign hits_read = hits[hits_address];
  assign hits_next = saturating_increment(hits_read);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (reset || take_start)
        hits[i] <= 12'd0;
      else if (hit_count && (hits_address == 6'(i)))
        hits[i] <= hits_next;
    end
  end

  // The address follows the point into stage 2, then steps through the scan
  always_ff @(posedge clk) begin
    if (reset)
      hits_address <= 6'd0;
    else if (p1_point)
      hits_address <= p1_label;
    else if (p2_end)
      hits_address <= 6'd0;
    else if (scan_issue)
      hits_address <= hits_address + 6'd1;
  end

  // Histogram
  logic [11:0] histogram [16];
  logic [11:0] histogram_next;

  assign histogram_next = saturating_increment(histogram[p2_bin]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (reset || take_start)
        histogram[i] <= 12'd0;
      else if (judged && (p2_bin == 4'(i)))
        histogram[i] <= histogram_next;
    end
  end

  // Tile counts
  logic [11:0] points_count;
  logic [11:0] flagged_count;
  logic [11:0] hits_total;
  logic [11:0] broken_count;
  logic        broken;

  always_ff @(posedge clk) begin
    if (reset || take_start) begin
      points_count  <= 12'd0;
      flagged_count <= 12'd0;
      hits_total    <= 12'd0;
      broken_count  <= 12'd0;
    end else begin
      if (p2_point)
        points_count <= saturating_increment(points_count);
      if (judged && (p2_flags != 3'd0))
        flagged_count <= saturating_increment(flagged_count);
      if (hit_count)
        hits_total <= saturating_increment(hits_total);
      if (broken)
        broken_count <= saturating_increment(broken_count);
    end
  end

  // Edge count copy from the rasterizer's table
  logic       copy_active;
  logic       copy_write;
  logic       copy_target;

  always_ff @(posedge clk) begin
    if (reset) begin
      copy_active      <= 1'b0;
      copy_write       <= 1'b0;
      count_read_label <= 6'd0;
      count_read_slot  <= 1'b0;
      copy_target      <= 1'b0;
    end else begin
      copy_write <= copy_active;
      if (count_copy) begin
        copy_active      <= 1'b1;
        count_read_label <= 6'd0;
        count_read_slot  <= copy_seed_slot;
        copy_target      <= copy_dist_slot;
      end else if (copy_active) begin
        count_read_label <= count_read_label + 6'd1;
        if (count_read_label == 6'd63)
          copy_active <= 1'b0;
      end
    end
  end

  // Edge count tables, one per distance slot. The copy and the scan both run
  // through labels 0 to 63 in order, so each table is a 64-word shift register
  // read at word 0 instead of an addressed array. The scan empties it, which is
  // safe because every tile's table is copied anew before its one scan.
  logic [11:0] edge_table [2][64];
  logic [1:0]  table_shift;

  always_comb begin
    for (int d = 0; d < 2; d++)
      table_shift[d] = (copy_write && (copy_target == 1'(d))) || (scan_issue && (tile_slot == 1'(d)));
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (table_shift[d]) begin
        for (int k = 0; k < 63; k++)
          edge_table[d][k] <= edge_table[d][k + 1];
        edge_table[d][63] <= count_read_value;
      end
    end
  end

  // Feature scan, stage 1: read the counts of one label
  logic        s1_valid;
  logic [5:0]  s1_label;
  logic [11:0] s1_hits;
  logic [11:0] s1_edges;
  logic [11:0] edges_read;
  logic [13:0] s1_needed_low;
  logic [14:0] s1_needed_high;

  assign scan_issue = (phase == PHASE_SCAN) && record_ready;

  always_ff @(posedge clk) begin
    if (reset)
      s1_valid <= 1'b0;
    else
      s1_valid <= scan_issue;
  end

  // Split the product ratio E over two stages to keep each short
  assign edges_read = edge_table[tile_slot][0];

  always_ff @(posedge clk) begin
    if (scan_issue) begin
      s1_label       <= hits_address;
      s1_hits        <= hits_read;
      s1_edges       <= edges_read;
      s1_needed_low  <= edges_read * tile_hit_ratio[1:0];
      s1_needed_high <= edges_read * tile_hit_ratio[4:2];
    end
  end

  // Feature scan, stage 2: the edge count scaled by the hit ratio
  logic        s2_valid;
  logic [5:0]  s2_label;
  logic [11:0] s2_hits;
  logic [11:0] s2_edges;
  logic [16:0] s2_needed;
  logic        feature_push;

  always_ff @(posedge clk) begin
    if (reset)
      s2_valid <= 1'b0;
    else
      s2_valid <= s1_valid;
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_label  <= s1_label;
      s2_hits   <= s1_hits;
      s2_edges  <= s1_edges;
      s2_needed <= {3'd0, s1_needed_low} + {s1_needed_high, 2'd0};
    end
  end

  // Judge the feature. The test E >= 1 is left out, because ratio E is 0 for
  // E = 0 and 16 H < 0 never holds.
  assign broken       = s2_valid && ({1'b0, s2_hits, 4'd0} < s2_needed);
  assign feature_push = broken && tile_feature_records;

  // Tile phases
  logic [2:0] beat;
  logic       summary_push;
  logic       summary_done;

  assign summary_push = (phase == PHASE_SUMMARY) && record_ready;
  assign summary_done = summary_push && (beat == 3'd4);

  always_ff @(posedge clk) begin
    if (reset) begin
      phase        <= PHASE_POINTS;
      item_gate    <= 1'b1;
      tile_open    <= 1'b0;
      beat         <= 3'd0;
      tile_release <= 1'b0;
      release_slot <= 1'b0;
    end else begin
      tile_release <= 1'b0;
      if (take_start)
        tile_open <= 1'b1;
      if (take_end)
        item_gate <= 1'b0;
      case (phase)
        PHASE_POINTS: begin
          beat <= 3'd0;
          if (p2_end)
            phase <= tile_abort ? PHASE_SUMMARY : PHASE_SCAN;
        end
        PHASE_SCAN: begin
          if (scan_issue && (hits_address == 6'd63))
            phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (!s1_valid && !s2_valid) begin
            phase        <= PHASE_SUMMARY;
            tile_release <= 1'b1;
            release_slot <= tile_slot;
          end
        end
        default: begin
          if (summary_push)
            beat <= beat + 3'd1;
          if (summary_done) begin
            phase     <= PHASE_POINTS;
            item_gate <= 1'b1;
            tile_open <= 1'b0;
          end
        end
      endcase
    end
  end

  assign idle = !tile_open;

  // Summary events
  always_ff @(posedge clk) begin
    if (reset)
      summary_event <= 1'b0;
    else
      summary_event <= summary_push && (beat == 3'd0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      summary_tile   <= 8'd0;
      summary_points <= 12'd0;
      summary_abort  <= 1'b0;
      summary_error  <= 1'b0;
    end else if (summary_push && (beat == 3'd0)) begin
      summary_tile   <= tile_number;
      summary_points <= points_count;
      summary_abort  <= tile_abort;
      summary_error  <= tile_framing || tile_cut;
    end
  end

  // Record select by phase
  logic [63:0] point_record;
  logic [63:0] feature_record;
  logic [63:0] summary_record;
  logic [1:0]  histogram_beat;

  assign histogram_beat = 2'(beat - 3'd1);

  assign point_record   = {4'd1, tile_number, p2_row, p2_col, p2_dy, p2_dx, p2_label, p2_epe, 9'd0, p2_flags};
  assign feature_record = {4'd2, tile_number, s2_label, s2_edges, s2_hits, 22'd0};

  always_comb begin
    if (beat == 3'd0)
      summary_record = {4'd3, tile_number, tile_abort, tile_framing, tile_cut, 1'b0,
                        points_count, flagged_count, broken_count, hits_total};
    else
      summary_record = {4'd4, tile_number, 2'b00, histogram_beat,
                        histogram[{histogram_beat, 2'd3}], histogram[{histogram_beat, 2'd2}],
                        histogram[{histogram_beat, 2'd1}], histogram[{histogram_beat, 2'd0}]};
  end

  always_comb begin
    case (phase)
      PHASE_POINTS: begin
        record_valid = point_push;
        record_data  = point_record;
      end
      PHASE_SUMMARY: begin
        record_valid = summary_push;
        record_data  = summary_record;
      end
      default: begin
        record_valid = feature_push;
        record_data  = feature_record;
      end
    endcase
  end

  assign record_last = summary_done;

endmodule
