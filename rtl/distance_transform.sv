// Distance transform

module distance_transform #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             dt_start,
  output logic             dt_done,
  output logic             busy,
  output logic [1:0]       seed_read,
  output logic [1:0][7:0]  seed_address,
  input  logic [1:0][63:0] seed_data,
  output logic [3:0]       map_enable,
  output logic [3:0]       map_write,
  output logic [3:0][7:0]  map_address,
  output logic [3:0][63:0] map_write_data,
  input  logic [3:0][63:0] map_read_data
);

  // Count each pass in frames of four lane steps, one map word a lane a frame
  localparam int ROUNDS         = 32 / LANES;
  localparam int WORDS          = 32 * ROUNDS;
  localparam int SEED_WORDS     = 16 * ROUNDS;
  localparam int BACKWARD_FRAME = LANES + WORDS;
  localparam int LAST_FRAME     = 2 * BACKWARD_FRAME;
  localparam int LAST_SLOT      = (LANES - 1) / 4;
  localparam int FEEDER_SLOT    = (LANES > 4) ? 4 : 1;
  localparam int GROUPS         = LANES / 4;

  if (LANES != 4 && LANES != 8) begin : lanes_unsupported
    $error("distance_transform supports LANES = 4 or 8 only");
  end

  logic                          start_accept;
  logic                          planning;
  logic                          plan_active;
  logic                          plan_end;
  logic signed [11:0]            plan_frame;
  logic [2:0]                    plan_slot;
  logic [2:0]                    frame_last_slot;
  logic signed [11:0]            plan_backward_frame;

  logic [3:0]                    request_enable;
  logic [3:0]                    request_write;
  logic [3:0][7:0]               request_address;
  logic [3:0][2*GROUPS-1:0]      request_source;
  logic [1:0]                    request_seed_read;
  logic [1:0][7:0]               request_seed_address;
  logic [LANES-1:0]              request_seed;
  logic [LANES-1:0]              request_own;
  logic                          request_feeder;
  logic                          request_feeder_backward;

  logic [3:0][2*GROUPS-1:0]      write_source;
  logic [3:0][LANES-1:0]         seed_pending;
  logic [3:0][LANES-1:0]         own_pending;
  logic [3:0]                    feeder_pending;
  logic [3:0]                    feeder_pending_backward;
  logic                          last_request;

  logic                          advance;
  logic                          backward;
  logic [LANES-1:0]              lane_backward;
  logic                          bypass;
  logic                          feeder_load;
  logic                          feeder_blank;
  logic [LANES-1:0][6:0]         column;

  logic [14:0]                   row_bus [LANES+1];
  logic [63:0]                   lane_word [LANES];
  logic [63:0]                   lane_word_next [LANES];
  logic [63:0]                   lane_capture_data [LANES];
  logic [63:0]                   feeder_capture_data;

  // Step the plan one cycle ahead of the lanes. The idle plan is frame -2
  // slot 3, so the first seed read leaves on the cycle after dt_start. With
  // eight lanes bank 0 needs five slots a frame in the backward pass, so those
  // frames get a fifth slot in which the lanes hold.
  assign start_accept    = dt_start & ~busy;
  assign plan_active     = start_accept | planning;
  assign plan_end        = (plan_frame == 12'(LAST_FRAME)) && (plan_slot == 3'(LAST_SLOT));
  assign frame_last_slot = (LANES > 4 && plan_frame >= 12'(BACKWARD_FRAME)) ? 3'd4 : 3'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      planning   <= 1'b0;
      plan_frame <= -12'sd2;
      plan_slot  <= 3'd3;
    end else if (plan_active) begin
      planning <= ~plan_end;
      if (plan_end) begin
        plan_frame <= -12'sd2;
        plan_slot  <= 3'd3;
      end else if (plan_slot == frame_last_slot) begin
        plan_frame <= plan_frame + 12'sd1;
        plan_slot  <= 3'd0;
      end else begin
        plan_slot <= plan_slot + 3'd1;
      end
    end
  end

  // Schedule every bank access of the planned cycle. Each kind of access has
  // its own slot in the frame (writes k / 4, own-row reads 2 + k / 4, first
  // lane row reads 2 forward and FEEDER_SLOT backward), so that no bank gets
  // two requests in one cycle, also where the passes overlap.
  assign plan_backward_frame = plan_frame - 12'(BACKWARD_FRAME);

  always_comb begin
    logic signed [11:0] lane_frame;
    logic signed [11:0] word_index;
    logic [2:0]         row_group;
    logic [3:0]         seed_row;
    int                 bank;

    request_enable          = '0;
    request_write           = '0;
    request_address         = '0;
    request_source          = '0;
    request_seed_read       = '0;
    request_seed_address    = '0;
    request_seed            = '0;
    request_own             = '0;
    request_feeder          = 1'b0;
    request_feeder_backward = 1'b0;

    for (int k = 0; k < LANES; k++) begin
      // read the seed word two frames ahead, sharing lanes take separate slots
      lane_frame = plan_frame - 12'(k);
      word_index = (lane_frame >>> 1) + 12'sd1;
      seed_row   = 4'((LANES * int'(word_index[7:4]) + k) / 2);
      if (!lane_frame[0] && plan_slot == 3'(3 - k / 2) && word_index >= 12'sd0 && word_index < 12'(SEED_WORDS)) begin
        request_seed[k]               = 1'b1;
        request_seed_read[k % 2]      = 1'b1;
        request_seed_address[k % 2]   = {seed_row, word_index[3:0]};
      end

      // write the forward word gathered two frames ago
      bank       = k % 4;
      word_index = plan_frame - 12'sd2 - 12'(k);
      row_group  = 3'((LANES * int'(word_index[7:5]) + k) >> 2);
      if (plan_slot == 3'(k / 4) && word_index >= 12'sd0 && word_index < 12'(WORDS)) begin
        request_enable[bank]        = 1'b1;
        request_write[bank]         = 1'b1;
        request_address[bank]       = {row_group, word_index[4:0]};
        request_source[bank][k / 4] = 1'b1;
      end

      // write the backward word, rows from the bottom and columns from the right
      bank       = 3 - k % 4;
      word_index = plan_backward_frame - 12'sd2 - 12'(k);
      row_group  = 3'((31 - LANES * int'(word_index[7:5]) - k) >> 2);
      if (plan_slot == 3'(k / 4) && word_index >= 12'sd0 && word_index < 12'(WORDS)) begin
        request_enable[bank]                 = 1'b1;
        request_write[bank]                  = 1'b1;
        request_address[bank]                = {row_group, ~word_index[4:0]};
        request_source[bank][GROUPS + k / 4] = 1'b1;
      end

      // read the forward result of the own row two frames ahead, except the
      // first lane's first word, which comes from the last lane's gather
      word_index = plan_backward_frame + 12'sd2 - 12'(k);
      row_group  = 3'((31 - LANES * int'(word_index[7:5]) - k) >> 2);
      if (plan_slot == 3'(2 + k / 4) && word_index >= 12'sd0 && word_index < 12'(WORDS) && !(k == 0 && word_index == 12'sd0)) begin
        request_enable[bank]  = 1'b1;
        request_address[bank] = {row_group, ~word_index[4:0]};
        request_own[k]        = 1'b1;
      end
    end

    // read the row above for the first lane
    word_index = plan_frame + 12'sd2;
    row_group  = 3'((LANES * int'(word_index[7:5]) - 1) >> 2);
    if (plan_slot == 3'd2 && word_index >= 12'sd32 && word_index < 12'(WORDS)) begin
      request_enable[3]  = 1'b1;
      request_address[3] = {row_group, word_index[4:0]};
      request_feeder     = 1'b1;
    end

    // read the row below for the first lane
    word_index = plan_backward_frame + 12'sd2;
    row_group  = 3'((32 - LANES * int'(word_index[7:5])) >> 2);
    if (plan_slot == 3'(FEEDER_SLOT) && word_index >= 12'sd32 && word_index < 12'(WORDS)) begin
      request_enable[0]       = 1'b1;
      request_address[0]      = {row_group, ~word_index[4:0]};
      request_feeder          = 1'b1;
      request_feeder_backward = 1'b1;
    end
  end

  // Register the requests and the lane controls
  always_ff @(posedge clk) begin
    if (reset) begin
      map_enable     <= '0;
      map_write      <= '0;
      write_source   <= '0;
      seed_read      <= '0;
      seed_pending   <= '0;
      own_pending    <= '0;
      feeder_pending <= '0;
      last_request   <= 1'b0;
      dt_done        <= 1'b0;
      busy           <= 1'b0;
      advance        <= 1'b0;
      backward       <= 1'b0;
      lane_backward  <= '0;
      bypass         <= 1'b0;
      feeder_load    <= 1'b0;
      feeder_blank   <= 1'b0;
      column         <= '0;
    end else begin
      map_enable        <= plan_active ? request_enable : 4'd0;
      map_write         <= plan_active ? request_write : 4'd0;
      write_source      <= plan_active ? request_source : '0;
      seed_read         <= plan_active ? request_seed_read : 2'd0;
      seed_pending[0]   <= plan_active ? request_seed : '0;
      own_pending[0]    <= plan_active ? request_own : '0;
      feeder_pending[0] <= plan_active & request_feeder;
      for (int stage = 1; stage < 4; stage++) begin
        seed_pending[stage]   <= seed_pending[stage-1];
        own_pending[stage]    <= own_pending[stage-1];
        feeder_pending[stage] <= feeder_pending[stage-1];
      end

      last_request <= plan_active & plan_end;
      dt_done      <= last_request;
      if (start_accept)
        busy <= 1'b1;
      else if (dt_done)
        busy <= 1'b0;

      // step the lanes, each with its own copy of the direction to keep the load small
      advance       <= plan_active && (plan_slot != 3'd4);
      backward      <= plan_frame >= 12'(BACKWARD_FRAME);
      lane_backward <= {LANES{plan_frame >= 12'(BACKWARD_FRAME)}};
      bypass        <= plan_frame == 12'(BACKWARD_FRAME - 1);

      // blank the row before the first lane in the first round of each pass
      feeder_load   <= plan_slot == 3'd3;
      feeder_blank  <= (plan_frame < 12'sd31) || (plan_frame >= 12'(BACKWARD_FRAME - 1) && plan_frame < 12'(BACKWARD_FRAME + 31));

      // count the column at each lane's first stage from the start of its pass
      for (int k = 0; k < LANES; k++) begin
        if (plan_frame >= 12'(BACKWARD_FRAME))
          column[k] <= {5'(plan_backward_frame - 12'(k)), plan_slot[1:0]};
        else
          column[k] <= {5'(plan_frame - 12'(k)), plan_slot[1:0]};
      end
    end
  end

  // Register the addresses and the feeder's tag, qualified by their enables
  always_ff @(posedge clk) begin
    map_address             <= request_address;
    seed_address            <= request_seed_address;
    feeder_pending_backward <= {feeder_pending_backward[2:0], request_feeder_backward};
  end

  // Drive the write data of each bank from its lane, forward lanes b + 4g and
  // backward lanes 3 - b + 4g
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      map_write_data[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        map_write_data[b] = map_write_data[b] | (write_source[b][g] ? lane_word[b + 4 * g] : 64'd0);
        map_write_data[b] = map_write_data[b] | (write_source[b][GROUPS + g] ? lane_word[3 - b + 4 * g] : 64'd0);
      end
    end
  end

  // Route the returning words to the lanes and the feeder
  always_comb begin
    for (int k = 0; k < LANES; k++)
      lane_capture_data[k] = seed_pending[3][k] ? seed_data[k % 2] : map_read_data[3 - k % 4];
  end

  assign feeder_capture_data = feeder_pending_backward[3] ? map_read_data[0] : map_read_data[3];

  chamfer_feeder u_feeder (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .advance      (advance),
    .backward     (backward),
    .load         (feeder_load),
    .blank        (feeder_blank),
    .capture      (feeder_pending[3]),
    .capture_data (feeder_capture_data),
    .previous_row (row_bus[0])
  );

  // Chain the lanes, each taking the row before from the lane ahead of it
  for (genvar k = 0; k < LANES; k++) begin : lanes
    chamfer_lane u_lane (
      .clk          (clk),
      .reset        (reset),
      .test_enable  (test_enable),
      .advance      (advance),
      .backward     (lane_backward[k]),
      .column       (column[k]),
      .capture      (seed_pending[3][k] | own_pending[3][k]),
      .capture_data (lane_capture_data[k]),
      .bypass       ((k == 0) && bypass),
      .bypass_word  (lane_word_next[LANES-1]),
      .previous_row (row_bus[k]),
      .row_out      (row_bus[k+1]),
      .word_next    (lane_word_next[k]),
      .word         (lane_word[k])
    );
  end

endmodule
