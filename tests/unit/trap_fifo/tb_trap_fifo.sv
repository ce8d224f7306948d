// Trapezoid input and FIFO unit testbench

`timescale 1ps / 1ps

module tb_trap_fifo;

  logic        mask_clk = 1'b0;
  logic        core_clk = 1'b0;
  logic        mask_hold = 1'b1;
  logic        mask_reset = 1'b1;
  logic        read_reset = 1'b1;
  logic [63:0] s_trap_tdata = '0;
  logic        s_trap_tlast = 1'b0;
  logic        s_trap_tvalid = 1'b0;
  logic        s_trap_tready;
  logic        push_valid;
  logic        push_ready;
  logic [45:0] push_word;
  logic        write_side_ready;
  logic        fifo_valid;
  logic        fifo_ready = 1'b0;
  logic [45:0] fifo_word;
  logic        fifo_empty;

  int mask_half = 625;
  int core_half = 455;
  int jitter = 1;

  // unrelated clocks with jitter
  initial forever begin
    #(mask_half + (jitter ? $urandom_range(120) - 60 : 0));
    mask_clk = ~mask_clk;
  end

  initial forever begin
    #(core_half + (jitter ? $urandom_range(80) - 40 : 0));
    core_clk = ~core_clk;
  end

  trap_input u_input (
    .clk              (mask_clk),
    .hold             (mask_hold),
    .reset            (mask_reset),
    .s_trap_tdata     (s_trap_tdata),
    .s_trap_tlast     (s_trap_tlast),
    .s_trap_tvalid    (s_trap_tvalid),
    .s_trap_tready    (s_trap_tready),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_word        (push_word),
    .fifo_write_ready (write_side_ready)
  );

  trap_fifo dut (
    .write_clk        (mask_clk),
    .write_reset      (mask_reset),
    .push_valid       (push_valid),
    .push_ready       (push_ready),
    .push_word        (push_word),
    .write_side_ready (write_side_ready),
    .read_clk         (core_clk),
    .read_reset       (read_reset),
    .fifo_valid       (fifo_valid),
    .fifo_ready       (fifo_ready),
    .fifo_word        (fifo_word),
    .fifo_empty       (fifo_empty)
  );

  int  passed = 0;
  int  failed = 0;
  int  sent = 0;
  int  received = 0;
  int  last_received = -1;
  int  accepted_total = 0;
  int  duplicate_or_order = 0;
  int  corrupt = 0;
  int  ready_in_reset = 0;
  int  stale = 0;
  int  epoch_first = -1;
  logic epoch_open = 1'b0;
  int  lost = 0;
  int  send_rate = 3;
  int  take_rate = 3;
  time read_reset_since = 0;
  logic traffic = 1'b0;
  logic [45:0] sent_word [int];

  task automatic check(input string what, input logic ok);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", what);
    end
  endtask

  // beat content follows its sequence number
  function automatic logic [63:0] beat_data(input int number);
    logic [31:0] mix = 32'(number) * 32'h9e3779b1;
    return {mix[0], mix[31:13], 20'(number), 24'(mix)};
  endfunction

  function automatic logic [45:0] beat_word(input int number);
    logic [63:0] data = beat_data(number);
    return {data[1], data[63], data[43:0]};
  endfunction

  // host on mask_clk, holding each beat until it is taken
  int   next_number = 0;
  int   last_accepted = -1;
  logic accepted = 1'b0;

  always @(posedge mask_clk) begin
    accepted = s_trap_tvalid && s_trap_tready;
    if (accepted) begin
      last_accepted = int'(s_trap_tdata[43:24]);
      if (epoch_open) begin
        epoch_first = last_accepted;
        epoch_open = 1'b0;
      end
      sent_word[last_accepted] = {s_trap_tlast, s_trap_tdata[63], s_trap_tdata[43:0]};
      accepted_total++;
      sent++;
    end
    // a read reset alone leaves up to two beats in the input buffer, which follow the flush
    if (mask_reset)
      epoch_open = 1'b1;
    if ((mask_reset || (read_reset && ($time - read_reset_since > 7000))) && s_trap_tready) begin
      if (ready_in_reset < 3)
        $display("  tready high at %0t ps, mask reset %0b, read reset %0b since %0t ps", $time, mask_reset,
                 read_reset, read_reset_since);
      ready_in_reset++;
    end
  end

  always @(negedge mask_clk) begin
    if (!s_trap_tvalid || accepted) begin
      if (traffic && ($urandom_range(send_rate) != 0)) begin
        s_trap_tvalid <= 1'b1;
        s_trap_tdata  <= beat_data(next_number);
        s_trap_tlast  <= beat_data(next_number)[1];
        next_number++;
      end else begin
        s_trap_tvalid <= 1'b0;
      end
    end
  end


  // consumer on core_clk
  always @(posedge core_clk) begin
    if (fifo_valid && fifo_ready) begin
      automatic int number = int'(fifo_word[43:24]);
      received++;
      if (number < epoch_first) begin
        if (stale < 3)
          $display("  beat %0d read at %0t ps after beat %0d was taken following a reset", number, $time, epoch_first);
        stale++;
      end
      if (number <= last_received && last_received >= 0 && (last_received - number) < 500000)
        duplicate_or_order++;
      else if (!sent_word.exists(number) || sent_word[number] !== fifo_word)
        corrupt++;
      else
        lost += number - last_received - 1;
      last_received = number;
    end
  end

  always @(negedge core_clk) begin
    fifo_ready <= ($urandom_range(take_rate) != 0);
  end

  // drive a domain reset, hold first as reset_control does
  task automatic pulse_mask_reset(input int cycles);
    @(negedge mask_clk);
    mask_hold = 1'b1;
    @(negedge mask_clk);
    mask_reset = 1'b1;
    repeat (cycles) @(negedge mask_clk);
    mask_reset = 1'b0;
    mask_hold = 1'b0;
  endtask

  task automatic pulse_read_reset(input int cycles);
    @(negedge core_clk);
    read_reset_since = $time;
    read_reset = 1'b1;
    repeat (cycles) @(negedge core_clk);
    read_reset = 1'b0;
  endtask

  // wait for the sides to drain and check that nothing was lost since the last reset
  task automatic drain_and_check(input string what, input int first_after_reset);
    traffic = 1'b0;
    repeat (400) @(posedge core_clk);
    check($sformatf("%s: every beat accepted after the last reset delivered (last %0d, sent %0d)",
                    what, last_received, sent),
          (sent == first_after_reset) || (last_received == last_accepted));
    check($sformatf("%s: FIFO empty after drain", what), fifo_empty && !fifo_valid);
  endtask

  initial begin
    automatic int seed = 1;
    int mark;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("trap_fifo: seed %0d", seed);

    $display("trap_fifo: reset of both sides, then steady traffic");
    repeat (6) @(posedge mask_clk);
    fork
      begin
        @(negedge mask_clk);
        mask_reset = 1'b0;
        mask_hold = 1'b0;
      end
      begin
        repeat (3) @(negedge core_clk);
        read_reset = 1'b0;
      end
    join
    repeat (40) @(posedge core_clk);
    check("handshakes known after reset",
          !$isunknown({s_trap_tready, write_side_ready, push_valid, push_ready, fifo_valid, fifo_empty}));
    check("tready stays low until both sides are out of reset", ready_in_reset == 0);
    mark = sent;
    traffic = 1'b1;
    repeat (3000) @(posedge core_clk);
    drain_and_check("steady traffic", mark);
    check($sformatf("steady traffic moved %0d beats", received), received > 1000);

    $display("trap_fifo: fast reader, slow reader");
    take_rate = 20;
    send_rate = 1;
    traffic = 1'b1;
    repeat (2000) @(posedge core_clk);
    drain_and_check("slow reader", mark);
    take_rate = 3;

    for (int round = 0; round < 300; round++) begin
      automatic int kind = $urandom_range(4);
      send_rate = $urandom_range(1, 4);
      take_rate = $urandom_range(1, 6);
      traffic = 1'b1;
      repeat ($urandom_range(10, 300)) @(posedge core_clk);
      case (kind)
        0: pulse_mask_reset($urandom_range(4, 30));
        1: pulse_read_reset($urandom_range(4, 30));
        2: fork
             pulse_mask_reset($urandom_range(4, 12));
             begin
               repeat ($urandom_range(0, 6)) @(posedge core_clk);
               pulse_read_reset($urandom_range(4, 12));
             end
           join
        3: fork
             pulse_read_reset($urandom_range(4, 12));
             begin
               repeat ($urandom_range(2, 12)) @(posedge mask_clk);
               pulse_mask_reset($urandom_range(4, 12));
             end
           join
        default: begin
          // back-to-back resets on either side
          pulse_read_reset($urandom_range(4, 6));
          repeat ($urandom_range(0, 3)) @(posedge core_clk);
          pulse_read_reset($urandom_range(4, 6));
          pulse_mask_reset($urandom_range(4, 6));
        end
      endcase
      mark = sent;
      repeat ($urandom_range(0, 200)) @(posedge core_clk);
      if (round % 50 == 49) begin
        drain_and_check($sformatf("round %0d", round), mark);
        $display("trap_fifo: round %0d, %0d beats sent, %0d received", round + 1, sent, received);
      end
    end

    traffic = 1'b1;
    repeat (2000) @(posedge core_clk);
    mark = sent;
    drain_and_check("final", 0);
    check($sformatf("no beat read twice or out of order (%0d)", duplicate_or_order), duplicate_or_order == 0);
    check($sformatf("no corrupt or unknown beat (%0d)", corrupt), corrupt == 0);
    check($sformatf("no beat from before a mask reset read after it (%0d)", stale), stale == 0);
    check($sformatf("tready low while a side is in reset (%0d violations)", ready_in_reset), ready_in_reset == 0);
    $display("trap_fifo: %0d beats sent, %0d received, %0d lost to resets", sent, received, lost);
    $display("trap_fifo: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "trap_fifo: failures");
    $finish;
  end

endmodule
