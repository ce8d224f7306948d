// Tile slot control

module tile_control (
  input  logic       clk,
  input  logic       reset,

  output logic       seed_free,
  output logic       seed_free_slot,
  input  logic       raster_begin,
  input  logic [7:0] raster_tile,
  input  logic       raster_end,
  input  logic       raster_cut,
  input  logic       raster_discard,
  input  logic       raster_active,

  input  logic       fifo_empty,
  input  logic       fifo_full,

  output logic       dt_start,
  output logic       dt_seed_slot,
  output logic       dt_dist_slot,
  input  logic       dt_done,
  output logic       dt_busy,

  input  logic [7:0] probe_tile,
  input  logic       first_waiting,
  input  logic       tile_start,
  output logic       map_ready,
  input  logic       lookup,
  input  logic [7:0] lookup_tile,
  output logic       lookup_found,
  output logic       lookup_abort,
  output logic       lookup_slot,
  output logic       lookup_cut,

  input  logic       tile_release,
  input  logic       release_slot,

  output logic       count_copy,
  output logic       copy_seed_slot,
  output logic       copy_dist_slot,

  output logic       drop_event
);

  // A distance slot handed to the EPE unit is OWNED, so that a lookup neither
  // finds nor drops it again before the classifier releases it.
  localparam logic [1:0] EMPTY   = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL    = 2'd2;
  localparam logic [1:0] OWNED   = 2'd3;

  logic [1:0] seed_state [2];
  logic [7:0] seed_tile  [2];
  logic       seed_cut   [2];
  logic       seed_older;
  logic       fill_slot;

  logic [1:0] dist_state [2];
  logic [7:0] dist_tile  [2];
  logic       dist_cut   [2];
  logic       dist_older;

  // Tile m is older than tile n when (n - m) mod 256 lies in 1 to 127
  function automatic logic is_older(input logic [7:0] tile, input logic [7:0] reference);
    logic [7:0] distance;
    distance = reference - tile;
    return (distance != 8'd0) && !distance[7];
  endfunction

  // Every other tile but n itself is newer, 128 apart included
  function automatic logic is_newer(input logic [7:0] tile, input logic [7:0] reference);
    return (tile != reference) && !is_older(tile, reference);
  endfunction

  // Offer an empty seed slot
  logic seed_offer;

  assign seed_free      = (seed_state[0] == EMPTY) || (seed_state[1] == EMPTY);
  assign seed_free_slot = seed_offer;

  // Pick the older full seed slot and an empty distance slot
  logic seed_full_0;
  logic seed_full_1;
  logic pick_seed;
  logic pick_dist;
  logic start_now;

  assign seed_full_0 = seed_state[0] == FULL;
  assign seed_full_1 = seed_state[1] == FULL;
  assign pick_seed   = (seed_full_0 && seed_full_1) ? seed_older : seed_full_1;
  assign pick_dist   = dist_state[0] != EMPTY;
  assign start_now   = (seed_full_0 || seed_full_1) && ((dist_state[0] == EMPTY) || (dist_state[1] == EMPTY)) && !dt_busy;

  // Match the looked-up tile against every holder
  logic       looking;
  logic [1:0] drop_match;
  logic [1:0] found_match;
  logic       held;
  logic       drawn;
  logic       blocked;
  logic       newer_held;
  logic       drop_now;
  logic       drop_slot;
  logic       found_now;
  logic       found_slot;
  logic       abort_now;

  // A tile that is still drawn or waits in a seed slot cannot get a map
  // while both distance slots hold newer tiles, because only their own
  // lookups free them and those queue behind this one. It is then missing.
  always_comb begin
    held = 1'b0;
    drawn = raster_active && (raster_tile == lookup_tile);
    blocked = 1'b1;
    newer_held = raster_active && is_newer(raster_tile, lookup_tile);
    for (int i = 0; i < 2; i++) begin
      drop_match[i] = (dist_state[i] == FULL) && is_older(dist_tile[i], lookup_tile);
      found_match[i] = (dist_state[i] == FULL) && (dist_tile[i] == lookup_tile);
      if (((seed_state[i] == FILLING) || (seed_state[i] == FULL)) && (seed_tile[i] == lookup_tile))
        drawn = 1'b1;
      if ((dist_state[i] == FILLING) && (dist_tile[i] == lookup_tile))
        held = 1'b1;
      if (!(((dist_state[i] == FILLING) || (dist_state[i] == FULL)) && is_newer(dist_tile[i], lookup_tile)))
        blocked = 1'b0;
      if (((seed_state[i] == FILLING) || (seed_state[i] == FULL)) && is_newer(seed_tile[i], lookup_tile))
        newer_held = 1'b1;
      if (((dist_state[i] == FILLING) || (dist_state[i] == FULL)) && is_newer(dist_tile[i], lookup_tile))
        newer_held = 1'b1;
    end
    if (drawn && !blocked)
      held = 1'b1;
  end

  // Tell the extractor when the map of its next tile is ready, or when the
  // lookup will not wait for it: the tile is missing or an older map is due
  // to be dropped first.
  logic probe_found;
  logic probe_older;
  logic probe_held;
  logic probe_drawn;
  logic probe_blocked;
  logic probe_newer;

  always_comb begin
    probe_found   = 1'b0;
    probe_older   = 1'b0;
    probe_held    = 1'b0;
    probe_drawn   = raster_active && (raster_tile == probe_tile);
    probe_blocked = 1'b1;
    probe_newer   = raster_active && is_newer(raster_tile, probe_tile);
    for (int i = 0; i < 2; i++) begin
      if ((dist_state[i] == FULL) && (dist_tile[i] == probe_tile))
        probe_found = 1'b1;
      if ((dist_state[i] == FULL) && is_older(dist_tile[i], probe_tile))
        probe_older = 1'b1;
      if (((seed_state[i] == FILLING) || (seed_state[i] == FULL)) && (seed_tile[i] == probe_tile))
        probe_drawn = 1'b1;
      if ((dist_state[i] == FILLING) && (dist_tile[i] == probe_tile))
        probe_held = 1'b1;
      if (!(((dist_state[i] == FILLING) || (dist_state[i] == FULL)) && is_newer(dist_tile[i], probe_tile)))
        probe_blocked = 1'b0;
      if (((seed_state[i] == FILLING) || (seed_state[i] == FULL)) && is_newer(seed_tile[i], probe_tile))
        probe_newer = 1'b1;
      if (((dist_state[i] == FILLING) || (dist_state[i] == FULL)) && is_newer(dist_tile[i], probe_tile))
        probe_newer = 1'b1;
    end
    if (probe_drawn && !probe_blocked)
      probe_held = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      map_ready <= 1'b0;
    else
      map_ready <= probe_found | probe_older | (!probe_held && ((fifo_empty && !raster_active) || probe_newer));
  end

  // Answer at most once, one step a cycle: drop, find, wait or abort
  assign looking    = lookup && !lookup_found && !lookup_abort;
  assign drop_now   = looking && (drop_match != 2'b00);
  assign drop_slot  = (drop_match == 2'b11) ? dist_older : drop_match[1];
  assign found_now  = looking && !drop_now && (found_match != 2'b00);
  assign found_slot = (found_match == 2'b11) ? dist_older : found_match[1];
  assign abort_now  = looking && !drop_now && !found_now && !held && ((fifo_empty && !raster_active) || newer_held);

  // Free the older map when every store is full and no pixel tile waits
  // for a map. Tiles that no pixel tile asks for would otherwise fill both
  // maps, both seed slots and the FIFO, and block the trapezoid port for
  // good, since the host sends a pixel tile only after its header is in.
  logic pending;
  logic spill_now;

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else if (tile_start)
      pending <= 1'b1;
    else if (found_now || abort_now)
      pending <= 1'b0;
  end

  assign spill_now = fifo_full && seed_full_0 && seed_full_1 && (dist_state[0] == FULL) && (dist_state[1] == FULL)
                   && !lookup && !pending && !first_waiting;

  // Seed slots
  logic [1:0] seed_next [2];

  always_comb begin
    seed_next[0] = seed_state[0];
    seed_next[1] = seed_state[1];
    if (raster_begin)
      seed_next[seed_free_slot] = FILLING;
    if (raster_end)
      seed_next[fill_slot] = FULL;
    if (raster_discard && (seed_state[fill_slot] == FILLING))
      seed_next[fill_slot] = EMPTY;
    if (dt_done)
      seed_next[dt_seed_slot] = EMPTY;
  end

  // The offer moves only when its slot is taken, because the rasterizer
  // registers seed_free_slot the cycle before it raises raster_begin.
  always_ff @(posedge clk) begin
    if (reset) begin
      seed_state[0] <= EMPTY;
      seed_state[1] <= EMPTY;
      seed_offer    <= 1'b0;
      seed_older    <= 1'b0;
      fill_slot     <= 1'b0;
    end else begin
      seed_state[0] <= seed_next[0];
      seed_state[1] <= seed_next[1];
      if ((seed_next[seed_offer] != EMPTY) && (seed_next[!seed_offer] == EMPTY))
        seed_offer <= !seed_offer;
      if (raster_begin)
        fill_slot <= seed_free_slot;
      if (raster_end)
        seed_older <= (seed_state[!fill_slot] == FULL) ? !fill_slot : fill_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (raster_begin)
      seed_tile[seed_free_slot] <= raster_tile;
    if (raster_end)
      seed_cut[fill_slot] <= raster_cut;
  end

  // Distance slots
  always_ff @(posedge clk) begin
    if (reset) begin
      dist_state[0] <= EMPTY;
      dist_state[1] <= EMPTY;
    end else begin
      if (start_now)
        dist_state[pick_dist] <= FILLING;
      if (dt_done)
        dist_state[dt_dist_slot] <= FULL;
      if (drop_now)
        dist_state[drop_slot] <= EMPTY;
      if (spill_now)
        dist_state[dist_older] <= EMPTY;
      if (found_now)
        dist_state[found_slot] <= OWNED;
      if (tile_release)
        dist_state[release_slot] <= EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      dist_tile[pick_dist] <= seed_tile[pick_seed];
      dist_cut[pick_dist]  <= seed_cut[pick_seed];
    end
  end

  // Keep the arrival order of the two maps. Transforms start in arrival
  // order, so the slot that was not empty at a start arrived first.
  always_ff @(posedge clk) begin
    if (reset)
      dist_older <= 1'b0;
    else if (start_now)
      dist_older <= (dist_state[!pick_dist] == EMPTY) ? pick_dist : !pick_dist;
  end

  // Transform start and copy of the edge counts
  always_ff @(posedge clk) begin
    if (reset) begin
      dt_start     <= 1'b0;
      dt_busy      <= 1'b0;
      dt_seed_slot <= 1'b0;
      dt_dist_slot <= 1'b0;
    end else begin
      dt_start <= start_now;
      if (start_now) begin
        dt_busy      <= 1'b1;
        dt_seed_slot <= pick_seed;
        dt_dist_slot <= pick_dist;
      end else if (dt_done) begin
        dt_busy <= 1'b0;
      end
    end
  end

  assign count_copy     = dt_start;
  assign copy_seed_slot = dt_seed_slot;
  assign copy_dist_slot = dt_dist_slot;

  // Lookup answers
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_found <= 1'b0;
      lookup_abort <= 1'b0;
      lookup_slot  <= 1'b0;
      lookup_cut   <= 1'b0;
      drop_event   <= 1'b0;
    end else begin
      lookup_found <= found_now;
      lookup_abort <= abort_now;
      drop_event   <= drop_now || spill_now;
      if (found_now) begin
        lookup_slot <= found_slot;
        lookup_cut  <= dist_cut[found_slot];
      end else if (abort_now) begin
        lookup_cut  <= 1'b0;
      end
    end
  end

endmodule
