// Tile control unit testbench

module tb_tile_control;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic       reset;
  logic       seed_free;
  logic       seed_free_slot;
  logic       raster_begin;
  logic [7:0] raster_tile;
  logic       raster_end;
  logic       raster_cut;
  logic       raster_discard;
  logic       raster_active;
  logic       fifo_empty;
  logic       dt_start;
  logic       dt_seed_slot;
  logic       dt_dist_slot;
  logic       dt_done;
  logic       dt_busy;
  logic       lookup;
  logic [7:0] lookup_tile;
  logic       lookup_found;
  logic       lookup_abort;
  logic       lookup_slot;
  logic       lookup_cut;
  logic       tile_release;
  logic       release_slot;
  logic       count_copy;
  logic       copy_seed_slot;
  logic       copy_dist_slot;
  logic       drop_event;
  logic [7:0] probe_tile = 8'd0;
  logic       fifo_full = 1'b0;
  logic       first_waiting = 1'b0;
  logic       tile_start = 1'b0;
  logic       map_ready;

  tile_control u_tile_control (.*);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("  FAIL at %0t: %s", $time, message);
    end
  endtask

  // Pulse counters, sampled mid-cycle
  int dt_starts = 0;
  int copies = 0;
  int drops = 0;
  int answers = 0;
  always @(negedge clk) begin
    if (!reset) begin
      if (dt_start)
        dt_starts++;
      if (count_copy)
        copies++;
      if (drop_event)
        drops++;
      if (lookup_found || lookup_abort)
        answers++;
      check(!(lookup_found && lookup_abort), "found and abort together");
      check(!$isunknown({seed_free, seed_free_slot, dt_start, dt_seed_slot, dt_dist_slot, dt_busy, lookup_found,
                         lookup_abort, lookup_slot, lookup_cut, count_copy, drop_event}), "control output unknown");
      check(count_copy == dt_start, "count_copy with dt_start");
      if (count_copy)
        check((copy_seed_slot == dt_seed_slot) && (copy_dist_slot == dt_dist_slot), "copy slots");
    end
  end

  task automatic step(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // Rasterizer side
  task automatic raster_fill(input logic [7:0] tile, input bit cut, output bit slot);
    raster_active = 1'b1;
    raster_tile = tile;
    step();
    check(seed_free, $sformatf("seed slot free for tile %0d", tile));
    slot = seed_free_slot;
    raster_begin = 1'b1;
    step();
    raster_begin = 1'b0;
    step(5);
    raster_end = 1'b1;
    raster_cut = cut;
    step();
    raster_end = 1'b0;
    raster_cut = 1'b0;
    raster_active = 1'b0;
    raster_tile = 8'hxx;
    step();
  endtask

  // Distance transform side: expect a start, return its slots
  task automatic expect_start(output bit seed_slot, output bit dist_slot, input string message);
    int wait_cycles;
    wait_cycles = 0;
    while (!dt_start && wait_cycles < 10) begin
      step();
      wait_cycles++;
    end
    check(dt_start, {"dt_start: ", message});
    check(dt_busy, {"dt_busy with dt_start: ", message});
    seed_slot = dt_seed_slot;
    dist_slot = dt_dist_slot;
    step();
    check(!dt_start, "dt_start is one cycle");
  endtask

  task automatic finish_transform(input int cycles);
    bit seed_slot;
    bit dist_slot;
    seed_slot = dt_seed_slot;
    dist_slot = dt_dist_slot;
    repeat (cycles) begin
      step();
      check(dt_busy && (dt_seed_slot == seed_slot) && (dt_dist_slot == dist_slot), "slots held while busy");
    end
    dt_done = 1'b1;
    step();
    dt_done = 1'b0;
    check(!dt_busy, "dt_busy clear after dt_done");
  endtask

  // EPE side: hold lookup until answered, one cycle longer like a registered requester
  typedef enum {FOUND, ABORTED, WAITING} outcome_t;

  task automatic do_lookup(input logic [7:0] tile, input int limit, output outcome_t outcome,
                           output bit slot, output bit cut, output int dropped);
    int cycles;
    int drops_before;
    drops_before = drops;
    lookup = 1'b1;
    lookup_tile = tile;
    outcome = WAITING;
    cycles = 0;
    while ((outcome == WAITING) && (cycles < limit)) begin
      @(negedge clk);
      if (lookup_found) begin
        outcome = FOUND;
        slot = lookup_slot;
        cut = lookup_cut;
      end else if (lookup_abort) begin
        outcome = ABORTED;
      end
      @(posedge clk) #1;
      cycles++;
    end
    lookup = 1'b0;
    if (outcome != WAITING) begin
      @(negedge clk);
      check(!lookup_found && !lookup_abort, "one answer per lookup");
      @(posedge clk) #1;
    end
    dropped = drops - drops_before;
  endtask

  task automatic release_tile(input bit slot);
    tile_release = 1'b1;
    release_slot = slot;
    step();
    tile_release = 1'b0;
    step();
  endtask

  task automatic reset_all();
    reset = 1'b1;
    raster_begin = 1'b0;
    raster_tile = 8'd0;
    raster_end = 1'b0;
    raster_cut = 1'b0;
    raster_discard = 1'b0;
    raster_active = 1'b0;
    fifo_empty = 1'b1;
    dt_done = 1'b0;
    lookup = 1'b0;
    lookup_tile = 8'd0;
    tile_release = 1'b0;
    release_slot = 1'b0;
    step(3);
    reset = 1'b0;
    step();
  endtask

  outcome_t outcome;
  bit       slot;
  bit       slot_a;
  bit       slot_b;
  bit       seed_slot;
  bit       dist_slot;
  bit       cut;
  int       dropped;
  int       starts_before;

  initial begin
    reset_all();

    $display("tile_control: seed slot offer");
    check(seed_free && (seed_free_slot == 1'b0), "both free, slot 0 offered");
    check(!dt_busy && !dt_start, "transform idle after reset");

    $display("tile_control: fill, transform and find a tile");
    raster_fill(8'd10, 1'b1, slot_a);
    check(slot_a == 1'b0, "first tile in seed slot 0");
    expect_start(seed_slot, dist_slot, "tile 10");
    check((seed_slot == 1'b0) && (dist_slot == 1'b0), "tile 10 to distance slot 0");
    check(seed_free && (seed_free_slot == 1'b1), "slot 1 offered while slot 0 is transformed");
    do_lookup(8'd10, 20, outcome, slot, cut, dropped);
    check(outcome == WAITING, "lookup waits while its tile is transformed");
    finish_transform(20);
    check(seed_free && (seed_free_slot == 1'b1), "offer stays on slot 1 when slot 0 frees");
    do_lookup(8'd10, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND, "tile 10 found");
    check((slot == 1'b0) && cut, "tile 10 in slot 0 with its cut flag");
    check(dropped == 0, "nothing dropped");

    $display("tile_control: found slot stays owned until release");
    raster_fill(8'd11, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 11");
    check(dist_slot == 1'b1, "tile 11 to distance slot 1 while slot 0 is owned");
    finish_transform(4);
    raster_fill(8'd12, 1'b0, slot_a);
    step(4);
    check(!dt_start && !dt_busy, "no start without an empty distance slot");
    fifo_empty = 1'b1;
    do_lookup(8'd11, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b1 && !cut, "tile 11 found in slot 1, not cut");
    check(dropped == 0, "owned slot of tile 10 is not dropped");
    release_tile(1'b0);
    expect_start(seed_slot, dist_slot, "tile 12 after release");
    check(dist_slot == 1'b0, "tile 12 to the released slot 0");
    finish_transform(3);
    release_tile(1'b1);

    $display("tile_control: drop of older slots, then abort on an empty FIFO");
    raster_fill(8'd13, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 13");
    check(dist_slot == 1'b1, "tile 13 to slot 1");
    finish_transform(3);
    fifo_empty = 1'b1;
    do_lookup(8'd20, 10, outcome, slot, cut, dropped);
    check(dropped == 2, $sformatf("tiles 12 and 13 dropped, %0d drops", dropped));
    check(outcome == ABORTED, "tile 20 aborted with the FIFO empty");
    step(2);
    check(dt_starts == 4, "four transforms so far");

    $display("tile_control: drops come one a cycle before the find");
    raster_fill(8'd30, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 30");
    finish_transform(2);
    raster_fill(8'd31, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 31");
    finish_transform(2);
    do_lookup(8'd31, 10, outcome, slot, cut, dropped);
    check(outcome == FOUND && dropped == 1, "tile 30 dropped, tile 31 found");
    check(slot == dist_slot, "found in the slot of tile 31");
    release_tile(slot);

    $display("tile_control: wait on a tile held by the rasterizer");
    raster_active = 1'b1;
    raster_tile = 8'd40;
    fifo_empty = 1'b1;
    do_lookup(8'd40, 10, outcome, slot, cut, dropped);
    check(outcome == WAITING, "wait while the rasterizer reads tile 40");
    raster_tile = 8'd39;
    do_lookup(8'd40, 10, outcome, slot, cut, dropped);
    check(outcome == WAITING, "wait while the rasterizer holds an older tile");
    raster_tile = 8'd41;
    do_lookup(8'd40, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED, "abort while the rasterizer holds a newer tile");
    raster_active = 1'b0;

    $display("tile_control: wait on a filling seed slot, then discard");
    raster_active = 1'b1;
    raster_tile = 8'd42;
    step();
    slot_a = seed_free_slot;
    raster_begin = 1'b1;
    step();
    raster_begin = 1'b0;
    raster_active = 1'b0;
    do_lookup(8'd42, 10, outcome, slot, cut, dropped);
    check(outcome == WAITING, "wait on a filling seed slot");
    check(seed_free && (seed_free_slot != slot_a), "other seed slot offered while filling");
    raster_discard = 1'b1;
    step();
    raster_discard = 1'b0;
    check(seed_free && (seed_free_slot != slot_a), "offer stays on the other slot after the discard");
    check(u_tile_control.seed_state[slot_a] == 2'd0, "discarded slot empty again");
    do_lookup(8'd42, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED, "abort after the discard with the FIFO empty");
    step(3);
    check(!dt_busy, "a discarded tile is not transformed");

    $display("tile_control: a discard without a filling slot frees nothing");
    fifo_empty = 1'b0;
    raster_fill(8'd44, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 44");
    raster_fill(8'd45, 1'b0, slot_b);
    raster_active = 1'b1;
    raster_tile = 8'd46;
    step();
    check(!seed_free, "both seed slots held");
    raster_discard = 1'b1;
    step();
    raster_discard = 1'b0;
    raster_active = 1'b0;
    check(!seed_free, "full seed slots kept after the discard");
    finish_transform(2);
    check(seed_free && (seed_free_slot == slot_a), "seed slot of tile 44 free after its transform");
    expect_start(seed_slot, dist_slot, "tile 45");
    check(seed_slot == slot_b, "tile 45 transformed from its own seed slot");
    finish_transform(2);
    do_lookup(8'd45, 10, outcome, slot, cut, dropped);
    check(outcome == FOUND && dropped == 1, "tile 45 kept and found after tile 44 is dropped");
    release_tile(slot);
    fifo_empty = 1'b1;

    $display("tile_control: wait while the FIFO holds words");
    fifo_empty = 1'b0;
    do_lookup(8'd50, 10, outcome, slot, cut, dropped);
    check(outcome == WAITING, "wait with words in the FIFO");
    fifo_empty = 1'b1;
    do_lookup(8'd50, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED, "abort once the FIFO is empty");

    $display("tile_control: abort on a newer tile held");
    fifo_empty = 1'b0;
    raster_fill(8'd60, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 60");
    do_lookup(8'd58, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED, "abort with tile 60 in transform");
    finish_transform(2);
    do_lookup(8'd59, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "abort with tile 60 full, nothing dropped");
    raster_fill(8'd61, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 61");
    do_lookup(8'd60, 10, outcome, slot, cut, dropped);
    check(outcome == FOUND, "tile 60 found while tile 61 is transformed");
    finish_transform(2);
    release_tile(slot);
    do_lookup(8'd61, 10, outcome, slot, cut, dropped);
    check(outcome == FOUND, "tile 61 found");
    release_tile(slot);

    $display("tile_control: tile numbers wrap");
    fifo_empty = 1'b1;
    raster_fill(8'd250, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 250");
    finish_transform(2);
    do_lookup(8'd3, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 1, "tile 250 older than 3 across the wrap");
    raster_fill(8'd4, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 4");
    finish_transform(2);
    do_lookup(8'd200, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 4 newer than 200 across the wrap");
    do_lookup(8'd132, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 4 neither older nor newer than 132");
    do_lookup(8'd131, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 1, "tile 4 older than 131");

    $display("tile_control: a slot sampled the cycle before raster_begin is the one filled");
    reset_all();
    raster_fill(8'd80, 1'b0, slot_a);
    check(slot_a == 1'b0, "tile 80 in seed slot 0");
    expect_start(seed_slot, dist_slot, "tile 80");
    step(3);
    raster_active = 1'b1;
    raster_tile = 8'd81;
    dt_done = 1'b1;
    slot_b = seed_free_slot;
    check(seed_free && (slot_b == 1'b1), "slot 1 offered while slot 0 is transformed");
    step();
    dt_done = 1'b0;
    check(seed_free_slot == slot_b, "offer unchanged by dt_done of the other slot");
    raster_begin = 1'b1;
    step();
    raster_begin = 1'b0;
    check(u_tile_control.seed_state[slot_b] == 2'd1, "the sampled slot is filling");
    check(u_tile_control.seed_state[!slot_b] == 2'd0, "the other slot stays empty");
    check(seed_free && (seed_free_slot == !slot_b), "offer moves to the empty slot");
    raster_end = 1'b1;
    step();
    raster_end = 1'b0;
    raster_active = 1'b0;
    expect_start(seed_slot, dist_slot, "tile 81");
    check(seed_slot == slot_b, "tile 81 transformed from the slot it was written to");
    finish_transform(2);

    $display("tile_control: the transform takes the older full seed slot");
    reset_all();
    dt_starts = 0;
    copies = 0;
    fifo_empty = 1'b0;
    raster_fill(8'd70, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 70");
    finish_transform(2);
    raster_fill(8'd71, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 71");
    finish_transform(2);
    raster_fill(8'd72, 1'b0, slot_a);
    check(slot_a == 1'b0, "tile 72 in seed slot 0");
    raster_fill(8'd73, 1'b1, slot_b);
    check(slot_b == 1'b1, "tile 73 in seed slot 1");
    check(!seed_free, "no seed slot free");
    do_lookup(8'd70, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0, "tile 70 found in slot 0");
    release_tile(1'b0);
    expect_start(seed_slot, dist_slot, "tile 72");
    check(seed_slot == 1'b0 && dist_slot == 1'b0, "tile 72 from seed slot 0 first");
    finish_transform(2);
    raster_fill(8'd74, 1'b0, slot_a);
    check(slot_a == 1'b0, "tile 74 in seed slot 0, now newer than tile 73");
    do_lookup(8'd71, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b1, "tile 71 found in slot 1");
    release_tile(1'b1);
    expect_start(seed_slot, dist_slot, "tile 73");
    check(seed_slot == 1'b1 && dist_slot == 1'b1, "older seed slot 1 taken before slot 0");
    finish_transform(2);
    do_lookup(8'd72, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0 && !cut, "tile 72 in slot 0");
    release_tile(1'b0);
    expect_start(seed_slot, dist_slot, "tile 74");
    check(seed_slot == 1'b0 && dist_slot == 1'b0, "tile 74 last");
    do_lookup(8'd73, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b1 && cut, "tile 73 in slot 1 with its cut flag");
    finish_transform(2);
    release_tile(1'b1);
    do_lookup(8'd74, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0, "tile 74 in slot 0");
    release_tile(1'b0);
    check(dt_starts == 5 && copies == 5, $sformatf("%0d starts, %0d copies", dt_starts, copies));

    $display("tile_control: %0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "tile_control unit test failed");
    $finish(0);
  end

  initial begin
    #1ms;
    $display("tile_control: time-out");
    $display("tile_control: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tile_control unit test timed out");
  end

endmodule
