// Trapezoid edge setup

module raster_setup (
  input  logic                clk,
  input  logic                reset,
  input  logic                start,
  input  logic [43:0]         trapezoid,
  output logic                ready,
  output logic                result_valid,
  input  logic                result_take,
  output logic [4:0]          first_row,
  output logic [4:0]          last_row,
  output logic [5:0]          label,
  output logic [4:0]          height,
  output logic [1:0]          decreasing,
  output logic [1:0][6:0]     quotient_step,
  output logic [1:0][4:0]     remainder_step,
  output logic [1:0][1:0][6:0] start_column,
  output logic [1:0][1:0][4:0] start_remainder
);

  // edge index 0 is the left edge and 1 the right edge
  typedef enum logic [1:0] {
    SETUP_IDLE,
    SETUP_DECODE,
    SETUP_DIVIDE
  } setup_state_t;

  setup_state_t          state;
  logic [43:0]           held;
  logic [1:0][6:0]       top_column;
  logic [1:0][6:0]       bottom_column;
  logic [4:0]            span_height;
  logic [1:0][6:0]       distance;
  logic [1:0]            falling;
  logic [1:0]            divider_done;
  logic [1:0][6:0]       quotient;
  logic [1:0][4:0]       remainder;
  logic [1:0][6:0]       held_top;
  logic [4:0]            half;
  logic [1:0][5:0]       twice_remainder;
  logic [1:0]            twice_wraps;
  logic [1:0][5:0]       next_sum;
  logic [1:0]            next_wraps;
  logic [1:0][7:0]       next_quotient;
  logic [1:0][6:0]       next_column;
  logic [1:0][4:0]       next_remainder;

  // field decode
  assign top_column[0]    = held[33:27];
  assign top_column[1]    = held[26:20];
  assign bottom_column[0] = held[19:13];
  assign bottom_column[1] = held[12:6];
  assign span_height      = 5'(held[38:34] - held[43:39]);

  always_comb begin
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      falling[edge_index]  = (bottom_column[edge_index] < top_column[edge_index]);
      distance[edge_index] = falling[edge_index]
                           ? 7'(top_column[edge_index] - bottom_column[edge_index])
                           : 7'(bottom_column[edge_index] - top_column[edge_index]);
    end
  end

  // slope of each edge
  for (genvar edge_index = 0; edge_index < 2; edge_index++) begin : g_divider
    raster_divider u_divider (
      .clk       (clk),
      .reset     (reset),
      .start     (state == SETUP_DECODE),
      .dividend  (distance[edge_index]),
      .divisor   (span_height),
      .done      (divider_done[edge_index]),
      .quotient  (quotient[edge_index]),
      .remainder (remainder[edge_index])
    );
  end

  // sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= SETUP_IDLE;
      result_valid <= 1'b0;
    end else begin
      if (result_take)
        result_valid <= 1'b0;
      case (state)
        SETUP_IDLE: begin
          if (start)
            state <= SETUP_DECODE;
        end
        SETUP_DECODE: begin
          state <= SETUP_DIVIDE;
        end
        default: begin
          if (&divider_done) begin
            state        <= SETUP_IDLE;
            result_valid <= 1'b1;
          end
        end
      endcase
    end
  end

  assign ready = (state == SETUP_IDLE) & ~result_valid;

  always_ff @(posedge clk) begin
    if (start)
      held <= trapezoid;
  end

  always_ff @(posedge clk) begin
    if (state == SETUP_DECODE) begin
      height     <= span_height;
      decreasing <= falling;
      held_top   <= top_column;
      first_row  <= held[43:39];
      last_row   <= held[38:34];
      label      <= held[5:0];
    end
  end

  // two-row step and the second row of each edge
  assign half = height >> 1;

  always_comb begin
    for (int edge_index = 0; edge_index < 2; edge_index++) begin
      twice_remainder[edge_index] = {remainder[edge_index], 1'b0};
      twice_wraps[edge_index]     = (twice_remainder[edge_index] >= {1'b0, height});
      next_sum[edge_index]        = {1'b0, remainder[edge_index]} + {1'b0, half};
      next_wraps[edge_index]      = (next_sum[edge_index] >= {1'b0, height});
      next_quotient[edge_index]   = {1'b0, quotient[edge_index]} + {7'b0, next_wraps[edge_index]};
      next_column[edge_index]     = decreasing[edge_index]
                                  ? 7'(held_top[edge_index] - next_quotient[edge_index][6:0])
                                  : 7'(held_top[edge_index] + next_quotient[edge_index][6:0]);
      next_remainder[edge_index]  = next_wraps[edge_index]
                                  ? 5'(next_sum[edge_index] - {1'b0, height})
                                  : next_sum[edge_index][4:0];
    end
  end

  // bank 0 starts on the first even row, bank 1 on the first odd row
  always_ff @(posedge clk) begin
    if ((state == SETUP_DIVIDE) && (&divider_done)) begin
      for (int edge_index = 0; edge_index < 2; edge_index++) begin
        // a two-row step only wraps past 127 when height is 1, where no step is taken
        quotient_step[edge_index]  <= {quotient[edge_index][5:0], 1'b0} + {6'b0, twice_wraps[edge_index]};
        remainder_step[edge_index] <= twice_wraps[edge_index]
                                    ? 5'(twice_remainder[edge_index] - {1'b0, height})
                                    : twice_remainder[edge_index][4:0];
        for (int bank = 0; bank < 2; bank++) begin
          if (first_row[0] == bank[0]) begin
            start_column[bank][edge_index]    <= held_top[edge_index];
            start_remainder[bank][edge_index] <= half;
          end else begin
            start_column[bank][edge_index]    <= next_column[edge_index];
            start_remainder[bank][edge_index] <= next_remainder[edge_index];
          end
        end
      end
    end
  end

endmodule
