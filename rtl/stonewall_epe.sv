// Stonewall-EPE edge placement error engine

module stonewall_epe #(
  parameter int LANES = 4
) (
  input  logic        core_clk,
  input  logic        axil_clk,
  input  logic        mask_clk,
  input  logic        core_rst_n,
  input  logic        axil_rst_n,
  input  logic        mask_rst_n,

  input  logic [31:0] s_pix_tdata,
  input  logic [8:0]  s_pix_tuser,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tvalid,
  output logic        s_pix_tready,

  input  logic [63:0] s_trap_tdata,
  input  logic        s_trap_tlast,
  input  logic        s_trap_tvalid,
  output logic        s_trap_tready,

  output logic [63:0] m_res_tdata,
  output logic        m_res_tlast,
  output logic        m_res_tvalid,
  input  logic        m_res_tready,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // resets
  logic core_hold;
  logic core_reset;
  logic core_trap_reset;
  logic mask_hold;
  logic mask_reset;
  logic axil_hold;
  logic axil_reset;

  // register settings and requests
  logic        point_records;
  logic        feature_records;
  logic [7:0]  edge_threshold;
  logic [5:0]  capture;
  logic [11:0] outlier;
  logic [4:0]  hit_ratio;
  logic        clear_counts_request;
  logic        errors_clear_request;
  logic [3:0]  errors_clear_mask;
  logic [4:0]  status;
  logic [3:0]  errors;
  logic [31:0] tiles;
  logic [31:0] aborts;
  logic [31:0] drops;
  logic [31:0] framing;
  logic [19:0] last_tile;

  // tile settings
  logic        tile_start;
  logic        first_waiting;
  logic        drained;
  logic        map_ready;
  logic [7:0]  probe_tile;
  logic        tile_point_records;
  logic        tile_feature_records;
  logic [7:0]  tile_edge_threshold;
  logic [5:0]  tile_capture;
  logic [11:0] tile_outlier;
  logic [4:0]  tile_hit_ratio;

  // trapezoid path
  logic        push_valid;
  logic        push_ready;
  logic [45:0] push_word;
  logic        fifo_write_ready;
  logic        fifo_valid;
  logic        fifo_ready;
  logic [45:0] fifo_word;
  logic        fifo_empty;
  logic        fifo_full;

  // rasterizer and seed buffer
  logic             seed_free;
  logic             seed_free_slot;
  logic             raster_begin;
  logic [7:0]       raster_tile;
  logic             raster_end;
  logic             raster_cut;
  logic             raster_discard;
  logic             raster_active;
  logic             raster_slot;
  logic             trap_framing_event;
  logic [1:0]       raster_enable;
  logic [1:0]       raster_write;
  logic [1:0][7:0]  raster_address;
  logic [1:0][63:0] raster_write_data;
  logic [1:0][63:0] raster_read_data;
  logic             count_read_slot;
  logic [5:0]       count_read_label;
  logic [11:0]      count_read_value;

  // distance transform and its buffers
  logic             dt_start;
  logic             dt_seed_slot;
  logic             dt_dist_slot;
  logic             dt_done;
  logic             dt_busy;
  logic [1:0]       seed_read;
  logic [1:0][7:0]  seed_address;
  logic [1:0][63:0] seed_data;
  logic [3:0]       dt_map_enable;
  logic [3:0]       dt_map_write;
  logic [3:0][7:0]  dt_map_address;
  logic [3:0][63:0] dt_map_write_data;
  logic [3:0][63:0] dt_map_read_data;

  // extractor and queue
  logic        tile_open;
  logic        pixel_framing_event;
  logic        queue_write;
  logic [63:0] queue_word;
  logic        queue_space;
  logic        queue_valid;
  logic        queue_read;
  logic [63:0] queue_data;

  // EPE unit
  logic             lookup;
  logic [7:0]       lookup_tile;
  logic             lookup_found;
  logic             lookup_abort;
  logic             lookup_slot;
  logic             lookup_cut;
  logic             epe_slot;
  logic [3:0]       epe_map_read;
  logic [3:0][7:0]  epe_map_address;
  logic [3:0][63:0] epe_map_data;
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
  logic             epe_busy;

  // classifier and result stream
  logic        count_copy;
  logic        copy_seed_slot;
  logic        copy_dist_slot;
  logic        tile_release;
  logic        release_slot;
  logic        drop_event;
  logic        summary_event;
  logic [7:0]  summary_tile;
  logic [11:0] summary_points;
  logic        summary_abort;
  logic        summary_error;
  logic        classifier_idle;
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_data;
  logic        record_last;

  reset_control u_reset (
    .core_clk        (core_clk),
    .axil_clk        (axil_clk),
    .mask_clk        (mask_clk),
    .core_rst_n      (core_rst_n),
    .axil_rst_n      (axil_rst_n),
    .mask_rst_n      (mask_rst_n),
    .scan_mode       (scan_mode),
    .core_hold       (core_hold),
    .core_reset      (core_reset),
    .core_trap_reset (core_trap_reset),
    .mask_hold       (mask_hold),
    .mask_reset      (mask_reset),
    .axil_hold       (axil_hold),
    .axil_reset      (axil_reset)
  );

  axil_registers u_registers (
    .clk                  (axil_clk),
    .reset                (axil_reset),
    .hold                 (axil_hold),
    .s_axil_awaddr        (s_axil_awaddr),
    .s_axil_awvalid       (s_axil_awvalid),
    .s_axil_awready       (s_axil_awready),
    .s_axil_wdata         (s_axil_wdata),
    .s_axil_wstrb         (s_axil_wstrb),
    .s_axil_wvalid        (s_axil_wvalid),
    .s_axil_wready        (s_axil_wready),
    .s_axil_bresp         (s_axil_bresp),
    .s_axil_bvalid        (s_axil_bvalid),
    .s_axil_bready        (s_axil_bready),
    .s_axil_araddr        (s_axil_araddr),
    .s_axil_arvalid       (s_axil_arvalid),
    .s_axil_arready       (s_axil_arready),
    .s_axil_rdata         (s_axil_rdata),
    .s_axil_rresp         (s_axil_rresp),
    .s_axil_rvalid        (s_axil_rvalid),
    .s_axil_rready        (s_axil_rready),
    .point_records        (point_records),
    .feature_records      (feature_records),
    .edge_threshold       (edge_threshold),
    .capture              (capture),
    .outlier              (outlier),
    .hit_ratio            (hit_ratio),
    .clear_counts_request (clear_counts_request),
    .errors_clear_request (errors_clear_request),
    .errors_clear_mask    (errors_clear_mask),
    .status               (status),
    .errors               (errors),
    .tiles                (tiles),
    .aborts               (aborts),
    .drops                (drops),
    .framing              (framing),
    .last_tile            (last_tile)
  );

  core_status u_status (
    .clk                  (core_clk),
    .reset                (core_reset),
    .point_records        (point_records),
    .feature_records      (feature_records),
    .edge_threshold       (edge_threshold),
    .capture              (capture),
    .outlier              (outlier),
    .hit_ratio            (hit_ratio),
    .tile_start           (tile_start),
    .tile_point_records   (tile_point_records),
    .tile_feature_records (tile_feature_records),
    .tile_edge_threshold  (tile_edge_threshold),
    .tile_capture         (tile_capture),
    .tile_outlier         (tile_outlier),
    .tile_hit_ratio       (tile_hit_ratio),
    .drained              (drained),
    .pixel_framing_event  (pixel_framing_event),
    .trap_framing_event   (trap_framing_event),
    .drop_event           (drop_event),
    .summary_event        (summary_event),
    .summary_abort        (summary_abort),
    .summary_error        (summary_error),
    .summary_tile         (summary_tile),
    .summary_points       (summary_points),
    .clear_counts_request (clear_counts_request),
    .errors_clear_request (errors_clear_request),
    .errors_clear_mask    (errors_clear_mask),
    .errors               (errors),
    .tiles                (tiles),
    .aborts               (aborts),
    .drops                (drops),
    .framing              (framing),
    .last_tile            (last_tile)
  );

  assign status = {fifo_empty, raster_active, dt_busy, epe_busy | ~classifier_idle, tile_open};

  trap_input u_trap_input (
    .clk              (mask_clk),
    .hold             (mask_hold),
    .reset            (mask_reset),
    .s_trap_tdata     (s_trap_tdata),
    .s_trap_tlast     (s_trap_tlast),
    .s_trap_tvalid    (s_trap_tvalid),
    .s_trap_tready    (s_trap_tready),
    .fifo_write_ready (fifo_write_ready),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_word        (push_word)
  );

  trap_fifo u_trap_fifo (
    .write_clk        (mask_clk),
    .write_reset      (mask_reset),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_word        (push_word),
    .write_side_ready (fifo_write_ready),
    .read_clk         (core_clk),
    .read_reset       (core_reset | core_trap_reset),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .fifo_word        (fifo_word),
    .fifo_empty       (fifo_empty),
    .fifo_full        (fifo_full)
  );

  rasterizer u_rasterizer (
    .clk              (core_clk),
    .reset            (core_reset),
    .trap_reset       (core_trap_reset),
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
    .framing_event    (trap_framing_event),
    .seed_enable      (raster_enable),
    .seed_write       (raster_write),
    .seed_address     (raster_address),
    .seed_write_data  (raster_write_data),
    .seed_read_data   (raster_read_data),
    .count_read_slot  (count_read_slot),
    .count_read_label (count_read_label),
    .count_read_value (count_read_value)
  );

  seed_buffer u_seed_buffer (
    .clk               (core_clk),
    .raster_slot       (raster_slot),
    .raster_enable     (raster_enable),
    .raster_write      (raster_write),
    .raster_address    (raster_address),
    .raster_write_data (raster_write_data),
    .raster_read_data  (raster_read_data),
    .dt_slot           (dt_seed_slot),
    .dt_read           (seed_read),
    .dt_address        (seed_address),
    .dt_read_data      (seed_data)
  );

  tile_control u_tile_control (
    .clk            (core_clk),
    .reset          (core_reset),
    .seed_free      (seed_free),
    .seed_free_slot (seed_free_slot),
    .raster_begin   (raster_begin),
    .raster_tile    (raster_tile),
    .raster_end     (raster_end),
    .raster_cut     (raster_cut),
    .raster_discard (raster_discard),
    .raster_active  (raster_active),
    .fifo_empty     (fifo_empty),
    .fifo_full      (fifo_full),
    .probe_tile     (probe_tile),
    .first_waiting  (first_waiting),
    .tile_start     (tile_start),
    .map_ready      (map_ready),
    .dt_start       (dt_start),
    .dt_seed_slot   (dt_seed_slot),
    .dt_dist_slot   (dt_dist_slot),
    .dt_done        (dt_done),
    .dt_busy        (dt_busy),
    .lookup         (lookup),
    .lookup_tile    (lookup_tile),
    .lookup_found   (lookup_found),
    .lookup_abort   (lookup_abort),
    .lookup_slot    (lookup_slot),
    .lookup_cut     (lookup_cut),
    .tile_release   (tile_release),
    .release_slot   (release_slot),
    .count_copy     (count_copy),
    .copy_seed_slot (copy_seed_slot),
    .copy_dist_slot (copy_dist_slot),
    .drop_event     (drop_event)
  );

  distance_transform #(
    .LANES (LANES)
  ) u_distance (
    .clk            (core_clk),
    .reset          (core_reset),
    .test_enable    (scan_en),
    .dt_start       (dt_start),
    .dt_done        (dt_done),
    .busy           (),
    .seed_read      (seed_read),
    .seed_address   (seed_address),
    .seed_data      (seed_data),
    .map_enable     (dt_map_enable),
    .map_write      (dt_map_write),
    .map_address    (dt_map_address),
    .map_write_data (dt_map_write_data),
    .map_read_data  (dt_map_read_data)
  );

  distance_buffer u_distance_buffer (
    .clk           (core_clk),
    .dt_slot       (dt_dist_slot),
    .dt_enable     (dt_map_enable),
    .dt_write      (dt_map_write),
    .dt_address    (dt_map_address),
    .dt_write_data (dt_map_write_data),
    .dt_read_data  (dt_map_read_data),
    .epe_slot      (epe_slot),
    .epe_read      (epe_map_read),
    .epe_address   (epe_map_address),
    .epe_read_data (epe_map_data)
  );

  edge_extractor u_extractor (
    .clk                 (core_clk),
    .reset               (core_reset),
    .hold                (core_hold),
    .test_enable         (scan_en),
    .s_pix_tdata         (s_pix_tdata),
    .s_pix_tuser         (s_pix_tuser),
    .s_pix_tlast         (s_pix_tlast),
    .s_pix_tvalid        (s_pix_tvalid),
    .s_pix_tready        (s_pix_tready),
    .drained             (drained),
    .map_ready           (map_ready),
    .probe_tile          (probe_tile),
    .first_waiting       (first_waiting),
    .tile_start          (tile_start),
    .tile_edge_threshold (tile_edge_threshold),
    .tile_open           (tile_open),
    .framing_event       (pixel_framing_event),
    .queue_write         (queue_write),
    .queue_word          (queue_word),
    .queue_space         (queue_space)
  );

  contour_queue u_queue (
    .clk         (core_clk),
    .reset       (core_reset),
    .queue_write (queue_write),
    .queue_word  (queue_word),
    .queue_space (queue_space),
    .queue_valid (queue_valid),
    .queue_read  (queue_read),
    .queue_data  (queue_data),
    .queue_empty ()
  );

  epe_unit u_epe (
    .clk          (core_clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .queue_valid  (queue_valid),
    .queue_data   (queue_data),
    .queue_read   (queue_read),
    .lookup       (lookup),
    .lookup_tile  (lookup_tile),
    .lookup_found (lookup_found),
    .lookup_abort (lookup_abort),
    .lookup_slot  (lookup_slot),
    .lookup_cut   (lookup_cut),
    .epe_slot     (epe_slot),
    .map_read     (epe_map_read),
    .map_address  (epe_map_address),
    .map_data     (epe_map_data),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item_kind    (item_kind),
    .item_tile    (item_tile),
    .item_slot    (item_slot),
    .item_abort   (item_abort),
    .item_cut     (item_cut),
    .item_framing (item_framing),
    .item_row     (item_row),
    .item_col     (item_col),
    .item_dy      (item_dy),
    .item_dx      (item_dx),
    .item_label   (item_label),
    .item_epe     (item_epe),
    .busy         (epe_busy)
  );

  classifier u_classifier (
    .clk                  (core_clk),
    .reset                (core_reset),
    .item_valid           (item_valid),
    .item_ready           (item_ready),
    .item_kind            (item_kind),
    .item_tile            (item_tile),
    .item_slot            (item_slot),
    .item_abort           (item_abort),
    .item_cut             (item_cut),
    .item_framing         (item_framing),
    .item_row             (item_row),
    .item_col             (item_col),
    .item_dy              (item_dy),
    .item_dx              (item_dx),
    .item_label           (item_label),
    .item_epe             (item_epe),
    .tile_capture         (tile_capture),
    .tile_outlier         (tile_outlier),
    .tile_hit_ratio       (tile_hit_ratio),
    .tile_point_records   (tile_point_records),
    .tile_feature_records (tile_feature_records),
    .count_copy           (count_copy),
    .copy_seed_slot       (copy_seed_slot),
    .copy_dist_slot       (copy_dist_slot),
    .count_read_slot      (count_read_slot),
    .count_read_label     (count_read_label),
    .count_read_value     (count_read_value),
    .tile_release         (tile_release),
    .release_slot         (release_slot),
    .summary_event        (summary_event),
    .summary_tile         (summary_tile),
    .summary_points       (summary_points),
    .summary_abort        (summary_abort),
    .summary_error        (summary_error),
    .idle                 (classifier_idle),
    .record_valid         (record_valid),
    .record_ready         (record_ready),
    .record_data          (record_data),
    .record_last          (record_last)
  );

  result_output u_result (
    .clk          (core_clk),
    .reset        (core_reset),
    .hold         (core_hold),
    .record_valid (record_valid),
    .record_ready (record_ready),
    .record_data  (record_data),
    .record_last  (record_last),
    .m_res_tdata  (m_res_tdata),
    .m_res_tlast  (m_res_tlast),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tready (m_res_tready)
  );

  // Scan chains are stitched in the layout. The outputs stay low until then.
  assign scan_out = '0;

endmodule
