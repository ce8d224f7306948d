// Trapezoid clock-crossing FIFO

module trap_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [45:0] push_word,
  output logic        write_side_ready,
  input  logic        read_clk,
  input  logic        read_reset,
  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [45:0] fifo_word,
  output logic        fifo_empty,
  output logic        fifo_full
);

  // Both pointers restart from 0 after a reset of either side. The read
  // side owns a four-phase Gray cycle (RUN, FLUSH, ZEROED, GO) and the write
  // side echoes each phase. On FLUSH the write side stops, clears its pointer
  // and echoes a cycle later. On that echo the read side clears its pointer
  // and, once out of reset, moves to ZEROED a cycle later. GO restarts the
  // write side and RUN the read side. A pointer is only cleared while the
  // other side is stopped and has to see one more phase before it restarts,
  // so the clear always crosses first and is never taken for data. A read
  // reset forces FLUSH. A write reset raises write_need, which starts a cycle
  // and keeps the write side stopped until it has seen a FLUSH after it.
  localparam logic [1:0] PHASE_RUN    = 2'b00;
  localparam logic [1:0] PHASE_FLUSH  = 2'b01;
  localparam logic [1:0] PHASE_ZEROED = 2'b11;
  localparam logic [1:0] PHASE_GO     = 2'b10;

  // read side state
  logic [1:0]  phase;
  logic        read_zeroed;
  logic [1:0]  echo_seen;
  logic        need_seen;
  logic [5:0]  write_pointer_seen;
  logic [5:0]  read_pointer;
  logic [5:0]  read_pointer_gray;
  logic        read_request;
  logic [4:0]  read_address;
  logic        read_capture;
  logic [45:0] read_data;
  logic [45:0] entry [2];
  logic [1:0]  entry_count;
  logic        entry_head;
  logic        words_waiting;
  logic        read_issue;
  logic        read_pop;
  logic [1:0]  read_load;

  // write side state
  logic [1:0]  phase_seen;
  logic [5:0]  read_pointer_seen;
  logic        flush_seen;
  logic        go_seen;
  logic        zero_done;
  logic [1:0]  echo;
  logic        write_need;
  logic        running;
  logic [5:0]  write_pointer;
  logic [5:0]  write_pointer_lead;
  logic [5:0]  write_pointer_gray;
  logic        write_request;
  logic [4:0]  write_address;
  logic [45:0] write_data;
  logic        full;
  logic        push;
  logic [5:0]  write_pointer_next;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  // storage
  regfile_32x46 u_fifo_ram (
    .write_clk     (write_clk),
    .write         (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read          (read_request),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // crossings into the write side
  synchronizer #(
    .WIDTH (2)
  ) u_phase_sync (
    .clk (write_clk),
    .d   (phase),
    .q   (phase_seen)
  );

  synchronizer #(
    .WIDTH (6)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_pointer_gray),
    .q   (read_pointer_seen)
  );

  // crossings into the read side
  synchronizer #(
    .WIDTH (3)
  ) u_echo_sync (
    .clk (read_clk),
    .d   ({write_need, echo}),
    .q   ({need_seen, echo_seen})
  );

  synchronizer #(
    .WIDTH (6)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_pointer_gray),
    .q   (write_pointer_seen)
  );

  // write side: phase view
  assign flush_seen = (phase_seen == PHASE_FLUSH);
  assign go_seen    = (phase_seen == PHASE_GO) | (phase_seen == PHASE_RUN);

  // echo each phase, FLUSH only after the pointer is cleared
  always_ff @(posedge write_clk) begin
    zero_done <= flush_seen;
    if (zero_done)
      echo <= PHASE_FLUSH;
    else if (!flush_seen)
      echo <= phase_seen;
  end

  // hold the write side until a flush follows its reset
  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_need <= 1'b1;
      running    <= 1'b0;
    end else begin
      write_need <= write_need & ~flush_seen;
      running    <= ~write_need & go_seen;
    end
  end

  assign write_side_ready = running;

  // write side: pointer and push
  assign full = (write_pointer_lead == {~read_pointer_seen[5:4], read_pointer_seen[3:0]});
  assign push_ready = running & go_seen & ~full;
  assign push = push_valid & push_ready;
  assign write_pointer_next = write_pointer + 6'd1;

  always_ff @(posedge write_clk) begin
    if (flush_seen) begin
      write_pointer      <= '0;
      write_pointer_lead <= '0;
      write_pointer_gray <= '0;
      write_request      <= 1'b0;
    end else begin
      write_request      <= push;
      write_pointer_gray <= write_pointer_lead;
      if (push) begin
        write_pointer      <= write_pointer_next;
        write_pointer_lead <= to_gray(write_pointer_next);
      end
    end
  end

  // register the write request in front of the macro
  always_ff @(posedge write_clk) begin
    if (push) begin
      write_address <= write_pointer[4:0];
      write_data    <= push_word;
    end
  end

  // read side: phase cycle
  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      phase       <= PHASE_FLUSH;
      read_zeroed <= 1'b0;
    end else begin
      case (phase)
        PHASE_RUN: begin
          read_zeroed <= 1'b0;
          if (need_seen)
            phase <= PHASE_FLUSH;
        end
        PHASE_FLUSH: begin
          if (echo_seen == PHASE_FLUSH)
            read_zeroed <= 1'b1;
          if (read_zeroed)
            phase <= PHASE_ZEROED;
        end
        PHASE_ZEROED: begin
          if (echo_seen == PHASE_ZEROED)
            phase <= PHASE_GO;
        end
        default: begin
          if (echo_seen == PHASE_GO)
            phase <= PHASE_RUN;
        end
      endcase
    end
  end

  // read side: pointer and requests
  assign words_waiting = (to_gray(read_pointer) != write_pointer_seen);
  assign read_issue = (phase == PHASE_RUN) & words_waiting
                    & ({1'b0, entry_count} + {2'b0, read_request} + {2'b0, read_capture} < 3'd2);

  always_ff @(posedge read_clk) begin
    if ((phase == PHASE_FLUSH) && (echo_seen == PHASE_FLUSH)) begin
      read_pointer      <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer_gray <= to_gray(read_pointer);
      if (read_issue)
        read_pointer <= read_pointer + 6'd1;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_issue)
      read_address <= read_pointer[4:0];
  end

  // keep at most two words in flight or held
  assign read_pop = fifo_valid & fifo_ready;

  always_ff @(posedge read_clk) begin
    if (read_reset || (phase != PHASE_RUN)) begin
      read_request <= 1'b0;
      read_capture <= 1'b0;
      entry_count  <= '0;
      entry_head   <= 1'b0;
    end else begin
      read_request <= read_issue;
      read_capture <= read_request;
      entry_count  <= entry_count + {1'b0, read_capture} - {1'b0, read_pop};
      entry_head   <= entry_head ^ read_pop;
    end
  end

  // register the macro output behind its pins
  always_comb begin
    read_load = 2'b00;
    if (read_capture)
      read_load[entry_head ^ entry_count[0]] = 1'b1;
  end

  always_ff @(posedge read_clk) begin
    if (read_load[0])
      entry[0] <= read_data;
    if (read_load[1])
      entry[1] <= read_data;
  end

  assign fifo_valid = (entry_count != 2'd0);
  assign fifo_word  = entry[entry_head];
  assign fifo_empty = (phase != PHASE_RUN)
                    | (~fifo_valid & ~read_request & ~read_capture & ~words_waiting);

  // The write pointer is seen late, so a full view here is never false
  logic [5:0] read_pointer_now;

  assign read_pointer_now = to_gray(read_pointer);
  assign fifo_full = (phase == PHASE_RUN)
                   & (write_pointer_seen == {~read_pointer_now[5:4], read_pointer_now[3:0]});

endmodule
