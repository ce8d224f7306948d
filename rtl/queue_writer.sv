// Contour queue word writer

module queue_writer #(
  parameter int DEPTH = 13
) (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        reset,

  input  logic        push,
  input  logic        start,
  input  logic        finish,
  input  logic [4:0]  row,
  input  logic [4:0]  group,
  input  logic [3:0]  point,
  input  logic [3:0]  negative,
  input  logic [15:0] quotient,
  input  logic [7:0]  direction,

  input  logic [7:0]  tile_number,
  input  logic        end_framing,

  input  logic        queue_space,
  output logic        queue_write,
  output logic [63:0] queue_word,
  output logic        pop,
  output logic        start_written
);

  localparam int WIDTH        = 44;
  localparam int STORE        = DEPTH - 1;
  localparam int POINTER_BITS = $clog2(STORE);

  localparam logic [1:0] WRITE_START  = 2'd0;
  localparam logic [1:0] WRITE_FIRST  = 2'd1;
  localparam logic [1:0] WRITE_SECOND = 2'd2;
  localparam logic [1:0] WRITE_END    = 2'd3;

  logic [WIDTH-1:0]        storage [STORE];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    head_valid;
  logic [WIDTH-1:0]        head;
  logic [WIDTH-1:0]        incoming;
  logic                    head_free;
  logic                    bypass;
  logic                    refill;
  logic                    store;
  logic [1:0]              step;

  logic        head_start;
  logic        head_finish;
  logic [4:0]  head_row;
  logic [4:0]  head_group;
  logic [3:0]  head_point;
  logic [3:0]  head_negative;
  logic [15:0] head_quotient;
  logic [7:0]  head_direction;

  logic [31:0] entry [4];
  logic [31:0] slot [4];
  logic [2:0]  points;
  logic [1:0]  action;
  logic        last;
  logic        write_now;
  logic [63:0] word;

  // keep the oldest entry in the head register and the rest in storage
  // An entry goes straight to the head when storage is empty and the head is free.
  assign incoming  = {start, finish, row, group, point, negative, quotient, direction};
  assign head_free = ~head_valid | pop;
  assign bypass    = push & head_free & (count == '0);
  assign refill    = head_free & (count != '0);
  assign store     = push & ~bypass;

  always_ff @(posedge gated_clk) begin
    if (store)
      storage[write_pointer] <= incoming;
    if (bypass)
      head <= incoming;
    else if (refill)
      head <= storage[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      head_valid    <= 1'b0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == POINTER_BITS'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      if (refill)
        read_pointer <= (read_pointer == POINTER_BITS'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      count      <= count + {{POINTER_BITS{1'b0}}, store} - {{POINTER_BITS{1'b0}}, refill};
      head_valid <= bypass | refill | (head_valid & ~pop);
    end
  end

  assign {head_start, head_finish, head_row, head_group, head_point, head_negative, head_quotient, head_direction} = head;

  // format the four point entries of the head
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [4:0] shift;
      logic [4:0] row_offset;
      logic [4:0] column_offset;
      logic [6:0] column;
      shift  = head_negative[i] ? -{1'b0, head_quotient[4*i +: 4]} : {1'b0, head_quotient[4*i +: 4]};
      column = 7'({head_group, 2'b00} + 7'(i) - 7'd2);
      case (head_direction[2*i +: 2])
        2'd0: begin
          row_offset    = 5'd0;
          column_offset = shift;
        end
        2'd1: begin
          row_offset    = shift;
          column_offset = shift;
        end
        2'd2: begin
          row_offset    = shift;
          column_offset = 5'd0;
        end
        default: begin
          row_offset    = -shift;
          column_offset = shift;
        end
      endcase
      entry[i] = {1'b1, 1'b0, head_row, column, row_offset, column_offset, 8'd0};
    end
  end

  // pack the valid points in column order
  always_comb begin
    points = 3'd0;
    for (int k = 0; k < 4; k++)
      slot[k] = 32'd0;
    for (int i = 0; i < 4; i++) begin
      if (head_point[i]) begin
        slot[points[1:0]] = entry[i];
        points = points + 3'd1;
      end
    end
  end

  // choose the next word of the head
  always_comb begin
    if (head_start && step == WRITE_START) begin
      action = WRITE_START;
      last   = (points == 3'd0) && !head_finish;
    end else if (points != 3'd0 && step <= WRITE_FIRST) begin
      action = WRITE_FIRST;
      last   = (points <= 3'd2) && !head_finish;
    end else if (points > 3'd2 && step <= WRITE_SECOND) begin
      action = WRITE_SECOND;
      last   = !head_finish;
    end else begin
      action = WRITE_END;
      last   = 1'b1;
    end
  end

  always_comb begin
    case (action)
      WRITE_START:  word = {32'd0, 2'b11, 2'd0, 20'd0, tile_number};
      WRITE_FIRST:  word = {slot[1], slot[0]};
      WRITE_SECOND: word = {slot[3], slot[2]};
      default:      word = {32'd0, 2'b11, 2'd1, 19'd0, end_framing, 8'd0};
    endcase
  end

  // write one word a cycle while the queue has room
  // The write lands one cycle after queue_space is seen, which the queue's
  // margin of two free words allows.
  assign write_now     = head_valid & queue_space;
  assign pop           = write_now & last;
  assign start_written = write_now & (action == WRITE_START);

  always_ff @(posedge clk) begin
    if (reset) begin
      step        <= WRITE_START;
      queue_write <= 1'b0;
    end else begin
      if (pop)
        step <= WRITE_START;
      else if (write_now)
        step <= action + 2'd1;
      queue_write <= write_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    queue_word <= word;
  end

endmodule
