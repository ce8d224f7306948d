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
        cut = lookup_cut;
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

  // Fill a seed slot and run its transform to the end
  task automatic transform_tile(input logic [7:0] tile, input bit cut, output bit dist_slot);
    bit seed_slot;
    bit fill_slot;
    raster_fill(tile, cut, fill_slot);
    expect_start(seed_slot, dist_slot, $sformatf("tile %0d", tile));
    check(seed_slot == fill_slot, $sformatf("tile %0d transformed from its seed slot", tile));
    finish_transform(2);
  endtask

  // Registered answer to probe_tile, two edges after the probe is set
  task automatic expect_map_ready(input logic [7:0] tile, input bit ready, input string message);
    probe_tile = tile;
    step(2);
    check(map_ready == ready, message);
  endtask

  // Spill checks against a mark of the drop and start counters
  int drops_mark;
  int starts_mark;

  task automatic mark_store();
    drops_mark = drops;
    starts_mark = dt_starts;
  endtask

  task automatic hold_store(input int cycles, input string message);
    step(cycles);
    check((drops == drops_mark) && !drop_event, {"no drop: ", message});
    check((dt_starts == starts_mark) && !dt_start, {"no transform start: ", message});
  endtask

  task automatic expect_spill(input bit first_slot, input string message);
    int wait_cycles;
    int drops_before;
    bit seed_slot;
    bit dist_slot;
    drops_before = drops;
    wait_cycles = 0;
    while (!drop_event && wait_cycles < 5) begin
      step();
      wait_cycles++;
    end
    check(drop_event, {"drop_event: ", message});
    step();
    check(!drop_event, {"drop_event is one cycle: ", message});
    expect_start(seed_slot, dist_slot, message);
    check(dist_slot == first_slot, $sformatf("slot %0d of the first map taken by the next start: %s", first_slot, message));
    check(drops == drops_before + 1, $sformatf("one drop, %0d seen: %s", drops - drops_before, message));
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
    fifo_full = 1'b0;
    first_waiting = 1'b0;
    tile_start = 1'b0;
    probe_tile = 8'd0;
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

    $display("tile_control: a tile in a seed slot behind two newer maps is missing");
    reset_all();
    fifo_empty = 1'b0;
    transform_tile(8'd21, 1'b0, dist_slot);
    raster_fill(8'd22, 1'b0, slot_a);
    expect_start(seed_slot, dist_slot, "tile 22");
    raster_fill(8'd20, 1'b0, slot_b);
    check(!seed_free, "tiles 22 and 20 in the seed slots");
    expect_map_ready(8'd20, 1'b1, "map_ready for tile 20 behind tile 21 finished and tile 22 in transform");
    do_lookup(8'd20, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 20 aborted behind tile 21 finished and tile 22 in transform");
    finish_transform(2);
    expect_map_ready(8'd20, 1'b1, "map_ready for tile 20 behind two finished newer maps");
    do_lookup(8'd20, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 20 aborted behind two finished newer maps");

    $display("tile_control: a drawn tile behind two newer maps is missing");
    raster_active = 1'b1;
    raster_tile = 8'd19;
    expect_map_ready(8'd19, 1'b1, "map_ready for tile 19 drawn behind two newer maps");
    do_lookup(8'd19, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 19 aborted while drawn behind two newer maps");
    check(seed_free, "a seed slot free for tile 19");
    raster_begin = 1'b1;
    step();
    raster_begin = 1'b0;
    expect_map_ready(8'd19, 1'b1, "map_ready for tile 19 filling a seed slot behind two newer maps");
    do_lookup(8'd19, 10, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 19 aborted while it fills a seed slot behind two newer maps");
    raster_end = 1'b1;
    step();
    raster_end = 1'b0;
    raster_active = 1'b0;
    step(3);
    check(!dt_start && !dt_busy, "no transform start without an empty distance slot");

    $display("tile_control: a tile in a seed slot behind one newer map waits for a free slot");
    reset_all();
    fifo_empty = 1'b0;
    transform_tile(8'd19, 1'b0, dist_slot);
    do_lookup(8'd19, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0, "tile 19 found in slot 0 and owned");
    transform_tile(8'd21, 1'b0, dist_slot);
    check(dist_slot == 1'b1, "tile 21 to distance slot 1");
    raster_fill(8'd20, 1'b0, slot_a);
    expect_map_ready(8'd20, 1'b0, "no map_ready for tile 20 behind one newer map and an owned slot");
    fork
      do_lookup(8'd20, 40, outcome, slot, cut, dropped);
      begin
        step(8);
        check(!map_ready, "no map_ready for tile 20 while slot 0 is owned");
        release_tile(1'b0);
        expect_start(seed_slot, dist_slot, "tile 20 after the release");
        check(dist_slot == 1'b0, "tile 20 to the released slot 0");
        finish_transform(3);
      end
    join
    check(outcome == FOUND && slot == 1'b0 && dropped == 0, "tile 20 waited and was found in slot 0");
    release_tile(1'b0);

    $display("tile_control: a drawn tile behind one newer map waits for its map");
    reset_all();
    fifo_empty = 1'b0;
    transform_tile(8'd21, 1'b0, dist_slot);
    raster_active = 1'b1;
    raster_tile = 8'd20;
    expect_map_ready(8'd20, 1'b0, "no map_ready for tile 20 drawn behind one newer map");
    fork
      do_lookup(8'd20, 40, outcome, slot, cut, dropped);
      begin
        step(6);
        raster_begin = 1'b1;
        step();
        raster_begin = 1'b0;
        step(4);
        raster_end = 1'b1;
        step();
        raster_end = 1'b0;
        raster_active = 1'b0;
        expect_start(seed_slot, dist_slot, "tile 20 after its fill");
        check(dist_slot == 1'b1, "tile 20 to distance slot 1");
        finish_transform(3);
      end
    join
    check(outcome == FOUND && slot == 1'b1 && dropped == 0, "tile 20 waited and was found in slot 1");
    release_tile(1'b1);

    $display("tile_control: of two maps of one tile the first to arrive is found first");
    reset_all();
    transform_tile(8'd30, 1'b1, dist_slot);
    check(dist_slot == 1'b0, "first tile 30 to slot 0");
    transform_tile(8'd30, 1'b0, dist_slot);
    check(dist_slot == 1'b1, "second tile 30 to slot 1");
    do_lookup(8'd30, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0 && cut, "first lookup of tile 30 finds slot 0 with its cut flag");
    do_lookup(8'd30, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b1 && !cut, "second lookup of tile 30 finds slot 1");
    check(dropped == 0, "nothing dropped");
    release_tile(1'b0);
    release_tile(1'b1);

    $display("tile_control: of two maps of one tile the first to arrive is found first from slot 1");
    reset_all();
    transform_tile(8'd29, 1'b0, dist_slot);
    do_lookup(8'd29, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0, "tile 29 found in slot 0 and owned");
    transform_tile(8'd30, 1'b1, dist_slot);
    check(dist_slot == 1'b1, "first tile 30 to slot 1");
    release_tile(1'b0);
    transform_tile(8'd30, 1'b0, dist_slot);
    check(dist_slot == 1'b0, "second tile 30 to slot 0");
    do_lookup(8'd30, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b1 && cut, "first lookup of tile 30 finds slot 1 with its cut flag");
    do_lookup(8'd30, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0 && !cut, "second lookup of tile 30 finds slot 0");
    check(dropped == 0, "nothing dropped");
    release_tile(1'b1);
    release_tile(1'b0);

    $display("tile_control: two older maps are dropped in arrival order");
    reset_all();
    transform_tile(8'd40, 1'b0, dist_slot);
    check(dist_slot == 1'b0, "tile 40 to slot 0");
    transform_tile(8'd41, 1'b0, dist_slot);
    check(dist_slot == 1'b1, "tile 41 to slot 1");
    raster_fill(8'd42, 1'b0, slot_a);
    fork
      do_lookup(8'd42, 30, outcome, slot, cut, dropped);
      begin
        expect_start(seed_slot, dist_slot, "tile 42 after the first drop");
        check(dist_slot == 1'b0, "tile 40 in slot 0 dropped first");
        finish_transform(3);
      end
    join
    check(outcome == FOUND && slot == 1'b0 && dropped == 2, $sformatf("tiles 40 and 41 dropped, tile 42 found, %0d drops", dropped));
    release_tile(1'b0);

    $display("tile_control: two older maps are dropped in arrival order from slot 1");
    reset_all();
    transform_tile(8'd39, 1'b0, dist_slot);
    do_lookup(8'd39, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0, "tile 39 found in slot 0 and owned");
    transform_tile(8'd40, 1'b0, dist_slot);
    check(dist_slot == 1'b1, "tile 40 to slot 1");
    release_tile(1'b0);
    transform_tile(8'd41, 1'b0, dist_slot);
    check(dist_slot == 1'b0, "tile 41 to slot 0");
    raster_fill(8'd42, 1'b0, slot_a);
    fork
      do_lookup(8'd42, 30, outcome, slot, cut, dropped);
      begin
        expect_start(seed_slot, dist_slot, "tile 42 after the first drop");
        check(dist_slot == 1'b1, "tile 40 in slot 1 dropped first");
        finish_transform(3);
      end
    join
    check(outcome == FOUND && slot == 1'b1 && dropped == 2, $sformatf("tiles 40 and 41 dropped, tile 42 found, %0d drops", dropped));
    release_tile(1'b1);

    $display("tile_control: no spill while the FIFO is not full");
    reset_all();
    fifo_empty = 1'b0;
    mark_store();
    transform_tile(8'd50, 1'b0, dist_slot);
    check(dist_slot == 1'b0, "tile 50 to slot 0");
    transform_tile(8'd51, 1'b0, dist_slot);
    check(dist_slot == 1'b1, "tile 51 to slot 1");
    raster_fill(8'd52, 1'b0, slot_a);
    raster_fill(8'd53, 1'b0, slot_b);
    check(!seed_free, "tiles 52 and 53 in the seed slots");
    mark_store();
    hold_store(8, "every store full but the FIFO");

    $display("tile_control: spill of the first map once the FIFO is full");
    fifo_full = 1'b1;
    expect_spill(1'b0, "tile 50 spilled with the FIFO full");
    finish_transform(2);

    $display("tile_control: no spill while a seed slot is empty or filling");
    mark_store();
    hold_store(8, "a seed slot empty");
    raster_active = 1'b1;
    raster_tile = 8'd54;
    step();
    raster_begin = 1'b1;
    step();
    raster_begin = 1'b0;
    hold_store(6, "a seed slot filling");
    raster_end = 1'b1;
    step();
    raster_end = 1'b0;
    raster_active = 1'b0;
    expect_spill(1'b1, "tile 51 in slot 1 spilled once both seed slots are full");

    $display("tile_control: no spill while a transform runs, nor with seed slot 1 empty");
    mark_store();
    hold_store(8, "a distance slot filling");
    finish_transform(2);
    check(seed_free && (seed_free_slot == 1'b1), "seed slot 1 free after the transform of tile 53");
    hold_store(8, "seed slot 1 empty");
    first_waiting = 1'b1;

    $display("tile_control: no spill while a first pixel beat waits");
    raster_fill(8'd55, 1'b0, slot_a);
    hold_store(8, "a first beat waiting");
    first_waiting = 1'b0;
    expect_spill(1'b0, "tile 52 in slot 0 spilled once the first beat is taken");
    finish_transform(2);

    $display("tile_control: no spill in the cycles of a lookup");
    first_waiting = 1'b1;
    raster_fill(8'd56, 1'b0, slot_a);
    mark_store();
    first_waiting = 1'b0;
    do_lookup(8'd45, 5, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 45 aborted and nothing spilled while its lookup is raised");
    expect_spill(1'b1, "tile 53 in slot 1 spilled after the lookup falls");
    finish_transform(2);

    $display("tile_control: no spill of a found map, nor with a slot owned");
    first_waiting = 1'b1;
    raster_fill(8'd57, 1'b0, slot_a);
    mark_store();
    first_waiting = 1'b0;
    do_lookup(8'd54, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && slot == 1'b0 && dropped == 0, "tile 54 found in slot 0 and nothing spilled");
    hold_store(8, "a distance slot owned");
    release_tile(1'b0);
    expect_start(seed_slot, dist_slot, "tile 56 after the release");
    check(dist_slot == 1'b0 && drops == drops_mark, "tile 56 to the released slot 0, nothing dropped");
    finish_transform(2);

    $display("tile_control: no spill between tile_start and the lookup's answer");
    first_waiting = 1'b1;
    raster_fill(8'd58, 1'b0, slot_a);
    mark_store();

    // The extractor raises tile_start while the first beat still waits, and
    // first_waiting falls in the next cycle.
    tile_start = 1'b1;
    step();
    tile_start = 1'b0;
    first_waiting = 1'b0;
    hold_store(10, "an opened tile waiting for its lookup");
    do_lookup(8'd46, 5, outcome, slot, cut, dropped);
    check(outcome == ABORTED && dropped == 0, "tile 46 aborted and nothing spilled while its lookup is raised");
    expect_spill(1'b1, "tile 55 in slot 1 spilled after the answer");
    finish_transform(2);
    fifo_full = 1'b0;

    $display("tile_control: an aborted tile reports CUT 0");
    reset_all();
    transform_tile(8'd60, 1'b1, dist_slot);
    do_lookup(8'd60, 5, outcome, slot, cut, dropped);
    check(outcome == FOUND && cut, "tile 60 found with its cut flag");
    do_lookup(8'd58, 5, outcome, slot_a, cut, dropped);
    check(outcome == ABORTED && !cut, "lookup_cut clear with the abort of tile 58");
    release_tile(slot);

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
