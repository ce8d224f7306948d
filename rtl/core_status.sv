// Core counters, errors and tile settings

module core_status (
  input  logic        clk,
  input  logic        reset,

  input  logic        point_records,
  input  logic        feature_records,
  input  logic [7:0]  edge_threshold,
  input  logic [5:0]  capture,
  input  logic [11:0] outlier,
  input  logic [4:0]  hit_ratio,

  input  logic        tile_start,
  output logic        tile_point_records,
  output logic        tile_feature_records,
  output logic [7:0]  tile_edge_threshold,
  output logic [5:0]  tile_capture,
  output logic [11:0] tile_outlier,
  output logic [4:0]  tile_hit_ratio,
  output logic        drained,

  input  logic        pixel_framing_event,
  input  logic        trap_framing_event,
  input  logic        drop_event,
  input  logic        summary_event,
  input  logic        summary_abort,
  input  logic        summary_error,
  input  logic [7:0]  summary_tile,
  input  logic [11:0] summary_points,

  input  logic        clear_counts_request,
  input  logic        errors_clear_request,
  input  logic [3:0]  errors_clear_mask,

  output logic [3:0]  errors,
  output logic [31:0] tiles,
  output logic [31:0] aborts,
  output logic [31:0] drops,
  output logic [31:0] framing,
  output logic [19:0] last_tile
);

  logic       tile_in_flight;
  logic       clear_counts_seen;
  logic       errors_clear_seen;
  logic       clear_counts;
  logic       clear_errors;
  logic [3:0] error_events;

  // sample the settings once a tile
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_point_records   <= 1'b1;
      tile_feature_records <= 1'b1;
      tile_edge_threshold  <= 8'd16;
      tile_capture         <= 6'd24;
      tile_outlier         <= 12'd8;
      tile_hit_ratio       <= 5'd8;
    end else if (tile_start) begin
      tile_point_records   <= point_records;
      tile_feature_records <= feature_records;
      tile_edge_threshold  <= edge_threshold;
      tile_capture         <= capture;
      tile_outlier         <= outlier;
      tile_hit_ratio       <= hit_ratio;
    end
  end

  // admit the next tile once the last summary is queued
  always_ff @(posedge clk) begin
    if (reset)
      tile_in_flight <= 1'b0;
    else if (tile_start)
      tile_in_flight <= 1'b1;
    else if (summary_event)
      tile_in_flight <= 1'b0;
  end

  assign drained = ~tile_in_flight;

  // take the rising edge of each register request
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_counts_seen <= 1'b0;
      errors_clear_seen <= 1'b0;
    end else begin
      clear_counts_seen <= clear_counts_request;
      errors_clear_seen <= errors_clear_request;
    end
  end

  assign clear_counts = clear_counts_request & ~clear_counts_seen;
  assign clear_errors = errors_clear_request & ~errors_clear_seen;

  // keep the sticky errors, an event wins over a clear
  assign error_events = {drop_event, summary_event & summary_abort, trap_framing_event, pixel_framing_event};

  always_ff @(posedge clk) begin
    if (reset)
      errors <= '0;
    else
      errors <= (errors & ~({4{clear_errors}} & errors_clear_mask)) | error_events;
  end

  // count events, a clear keeps the event of its own cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      tiles   <= '0;
      aborts  <= '0;
      drops   <= '0;
      framing <= '0;
    end else begin
      tiles   <= (clear_counts ? 32'd0 : tiles) + {31'd0, summary_event};
      aborts  <= (clear_counts ? 32'd0 : aborts) + {31'd0, summary_event & summary_abort};
      drops   <= (clear_counts ? 32'd0 : drops) + {31'd0, drop_event};
      framing <= (clear_counts ? 32'd0 : framing) + {31'd0, summary_event & summary_error};
    end
  end

  // remember the last summary
  always_ff @(posedge clk) begin
    if (reset)
      last_tile <= '0;
    else if (summary_event)
      last_tile <= {summary_points, summary_tile};
  end

endmodule
