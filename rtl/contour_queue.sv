// Contour point queue

module contour_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        queue_write,
  input  logic [63:0] queue_word,
  output logic        queue_space,
  output logic        queue_valid,
  input  logic        queue_read,
  output logic [63:0] queue_data,
  output logic        queue_empty
);

  localparam int PREFETCH = 4;

  logic [6:0]  write_pointer;
  logic        write_request;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  logic [6:0]  read_pointer;
  logic        read_request;
  logic [6:0]  read_address;
  logic        read_returning;
  logic [63:0] read_word;

  logic [7:0]  stored;
  logic [7:0]  stored_next;
  logic        issue;

  logic [63:0] prefetch [PREFETCH];
  logic [1:0]  prefetch_head;
  logic [1:0]  prefetch_tail;
  logic [2:0]  prefetch_count;
  logic [2:0]  prefetch_count_next;
  logic [1:0]  in_flight;
  logic [1:0]  in_flight_next;
  logic        take;

  regfile_128x64 u_queue_ram (
    .write_clk     (clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (clk),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_word)
  );

  // register the write request
  always_ff @(posedge clk) begin
    write_address <= write_pointer;
    write_data    <= queue_word;
  end

  // A word becomes readable one cycle after its write was requested, so its
  // read reaches the macro one cycle after the write does.
  assign issue               = (stored != 8'd0) & ({1'b0, in_flight} + prefetch_count < 3'(PREFETCH));
  assign take                = queue_read & queue_valid;
  assign stored_next         = stored + {7'd0, queue_write} - {7'd0, issue};
  assign in_flight_next      = in_flight + {1'b0, issue} - {1'b0, read_returning};
  assign prefetch_count_next = prefetch_count + {2'b00, read_returning} - {2'b00, take};

  // track words in the macro and reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      write_request  <= 1'b0;
      read_pointer   <= '0;
      read_request   <= 1'b0;
      read_returning <= 1'b0;
      stored         <= '0;
      in_flight      <= '0;
      queue_space    <= 1'b0;
      queue_empty    <= 1'b1;
    end else begin
      write_request  <= queue_write;
      read_request   <= issue;
      read_returning <= read_request;
      if (queue_write)
        write_pointer <= write_pointer + 7'd1;
      if (issue)
        read_pointer <= read_pointer + 7'd1;
      stored      <= stored_next;
      in_flight   <= in_flight_next;
      queue_space <= stored_next <= 8'd126;
      queue_empty <= (stored_next == 8'd0) & (in_flight_next == 2'd0) & (prefetch_count_next == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_pointer;
  end

  // catch returning words in the prefetch buffer
  always_ff @(posedge clk) begin
    if (read_returning)
      prefetch[prefetch_tail] <= read_word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
      queue_valid    <= 1'b0;
    end else begin
      if (read_returning)
        prefetch_tail <= prefetch_tail + 2'd1;
      if (take)
        prefetch_head <= prefetch_head + 2'd1;
      prefetch_count <= prefetch_count_next;
      queue_valid    <= prefetch_count_next != 3'd0;
    end
  end

  assign queue_data = prefetch[prefetch_head];

endmodule
