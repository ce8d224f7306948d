#!/usr/bin/env python3
# Tables of the tile time and pairing measurements

import argparse
import os
import re
import sys

LIMIT = 2200
FIRST_INTERVAL = 2
# the bank phase at the slot claim moves the rasterizer's end by a cycle
FORMULA_TOLERANCE = 1
TILE_BEATS = 1024
# a first beat this many mask cycles after its header must wait for the map
REQUIRED_MASK_GAP = 4

# Rasterizer cycles from raster_begin to raster_end: a fixed part for the
# clear (256) and the edge pass with its pipeline and end (556), then for
# each trapezoid two cycles a word of the longer row of each row pair it
# covers plus 2. A trapezoid's setup starts only when the one before it
# loads into the fill, and takes 8 cycles, so each trapezoid but the last
# costs at least 8.
RASTER_FIXED = 812
TRAPEZOID_EXTRA = 2
SETUP_CYCLES = 8


class Failure(Exception):
    pass


def parse_fields(text):
    fields = {}
    for item in text.split():
        if "=" not in item:
            raise Failure(f"unparsed field {item!r}")
        key, value = item.split("=", 1)
        fields[key] = value
    return fields


def read_tiles(folder):
    path = os.path.join(folder, "tiles.txt")
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    tiles = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = parse_fields(line)
            for key in ("trapezoids", "seed_words", "pair_cycles", "pairs", "single_rows", "points", "gap",
                        "phase_ps"):
                fields[key] = int(fields[key])
            tiles.append(fields)
    if not tiles:
        raise Failure(f"{path} lists no tiles")
    return tiles


def trapezoid_fills(folder, count):
    # the fill cycles of each trapezoid, from the trapezoid beats themselves
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
    import epe_model as model
    path = os.path.join(folder, "traps.hex")
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("//"):
                continue
            words.append(int(line, 16))
    beats = words[1:]
    if len(beats) != words[0]:
        raise Failure(f"{path} holds {len(beats)} beats, {words[0]} counted")
    tiles = []
    for beat in beats:
        data = beat & (2 ** 64 - 1)
        if data >> 63:
            tiles.append([])
            continue
        trapezoid = model.Trapezoid.decode(data)
        rows = {}
        for y, left, right in model.trapezoid_spans(trapezoid):
            rows.setdefault(y >> 1, [0, 0])[y & 1] = (right >> 3) - (left >> 3) + 1
        if not tiles:
            raise Failure(f"{path} starts without a header")
        tiles[-1].append(sum(2 * max(pair) for pair in rows.values()))
    if len(tiles) != count:
        raise Failure(f"{path} holds {len(tiles)} tiles, {count} expected")
    return tiles


def predicted_raster(fills):
    cycles = RASTER_FIXED
    for index, fill in enumerate(fills):
        own = TRAPEZOID_EXTRA + fill
        cycles += own if index == len(fills) - 1 else max(SETUP_CYCLES, own)
    return cycles


def read_log(path, kind):
    if not os.path.isfile(path):
        raise Failure(f"{path} is missing")
    records = []
    done = False
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("MEASURE FAIL"):
                raise Failure(line.strip())
            if line.startswith("MEASURE DONE"):
                done = True
                continue
            match = re.match(r"MEASURE (\w+) (.*)$", line.strip())
            if not match:
                if line.startswith("MEASURE"):
                    raise Failure(f"unparsed line {line.strip()!r}")
                continue
            fields = parse_fields(match.group(2))
            fields["kind"] = match.group(1)
            records.append(fields)
    if not done:
        raise Failure(f"{path} has no MEASURE DONE line")
    return [record for record in records if record["kind"] == kind], records


# Sustained runs

def sustained(folder, log):
    tiles = read_tiles(folder)
    fills = trapezoid_fills(folder, len(tiles))
    lines, records = read_log(log, "tile")
    if len(lines) != len(tiles):
        raise Failure(f"{len(lines)} tile lines for {len(tiles)} tiles")
    holds = [record for record in records if record["kind"] == "hold"]
    result = []
    for index, (tile, line) in enumerate(zip(tiles, lines)):
        if line["tile"] != tile["tile"]:
            raise Failure(f"tile line {index} is tile {line['tile']}, {tile['tile']} expected")
        entry = dict(tile)
        for key in ("interval", "raster", "raster_wait", "transform", "transform_wait", "first_to_end",
                    "start_to_end", "beats_cycles"):
            entry[key] = int(line[key])
        entry["summary_points"] = int(line["points"])
        entry["predicted"] = predicted_raster(fills[index])
        entry["holds"] = [(int(hold["row"]), int(hold["low"]), int(hold["queued_points"]))
                          for hold in holds if int(hold["index"]) == index]
        result.append(entry)
    return result


def measured(result):
    return result[FIRST_INTERVAL:]


def run_line(name, result):
    steady = measured(result)
    intervals = [entry["interval"] for entry in steady]
    rasters = [entry["raster"] for entry in result]
    deviation = max(abs(entry["raster"] - entry["predicted"]) for entry in result)
    words = [entry["seed_words"] for entry in steady]
    return (f"{name:<18} {len(result):>2} tiles, seed words {min(words)} to {max(words)}, "
            f"rasterizer {min(rasters)} to {max(rasters)} (formula within {deviation}), "
            f"interval worst {max(intervals)} mean {sum(intervals) / len(intervals):.1f}"), deviation


def fit(points):
    count = len(points)
    mean_x = sum(x for x, _ in points) / count
    mean_y = sum(y for _, y in points) / count
    spread = sum((x - mean_x) ** 2 for x, _ in points)
    slope = sum((x - mean_x) * (y - mean_y) for x, y in points) / spread
    return slope, mean_y - slope * mean_x


def tile_time_tables(results):
    print()
    print("Tile time, sustained (intervals between summary ends from the third summary on)")
    print()
    header = (f"{'run':<18} {'traps':>7} {'words':>11} {'fill':>11} {'raster':>11} {'formula':>11} "
              f"{'transform':>9} {'worst':>6} {'mean':>7} {'>2200':>5}")
    print(header)
    print("-" * len(header))
    for name, result in results:
        steady = measured(result)

        def span(key):
            values = [entry[key] for entry in steady]
            low, high = min(values), max(values)
            return f"{low}" if low == high else f"{low}-{high}"

        intervals = [entry["interval"] for entry in steady]
        over = sum(1 for value in intervals if value > LIMIT)
        print(f"{name:<18} {span('trapezoids'):>7} {span('seed_words'):>11} {span('pair_cycles'):>11} "
              f"{span('raster'):>11} {span('predicted'):>11} {span('transform'):>9} {max(intervals):>6} "
              f"{sum(intervals) / len(intervals):>7.1f} {over:>2}/{len(intervals)}")
    print()
    print(f"Rasterizer formula: {RASTER_FIXED} + sum over trapezoids of max({SETUP_CYCLES}, "
          f"{TRAPEZOID_EXTRA} + 2 x sum over row pairs of the longer row's words), the last trapezoid "
          f"without the {SETUP_CYCLES}-cycle floor")
    print(f"  {RASTER_FIXED} = 256 clear + 556 edge pass with pipeline and end; "
          "a row pair costs 2 cycles a word, a single row as much as a full pair")
    print("  tile interval when the rasterizer paces = rasterizer + 2 (header to slot claim)")
    print()
    for prefix, title in (("rows_", "rectangles of 5 to 12 rows"), ("pairs_", "rectangles on row pairs")):
        group = [(name, result) for name, result in results if name.startswith(prefix)]
        points = [(entry["seed_words"], entry["raster"] + 2) for _, result in group for entry in result]
        if len(points) < 2:
            continue
        slope, offset = fit(points)
        words = (LIMIT - offset) / slope
        print(f"  {title}: rasterizer + 2 = {offset:.0f} + {slope:.3f} x seed words, "
              f"{LIMIT} at {words:.0f} seed words")
        worst = sorted((sum(e["seed_words"] for e in measured(r)) / len(measured(r)),
                        max(e["raster"] + 2 for e in measured(r))) for _, r in group)
        for (low_words, low), (high_words, high) in zip(worst, worst[1:]):
            if low <= LIMIT < high:
                crossing = low_words + (LIMIT - low) * (high_words - low_words) / (high - low)
                print(f"    worst rasterizer + 2: {low} at {low_words:.0f} words, {high} at {high_words:.0f} words, "
                      f"{LIMIT} near {crossing:.0f} seed words")


# Pixel input holds

def holds_tables(name, result):
    print()
    print("Pixel input holds (s_pix_tready low while the tile's beats 3 to 1023 are offered)")
    print()
    header = (f"{'tile':>4} {'image':<6} {'points':>6} {'held beat rows (low cycles, peak points queued)':<60} "
              f"{'low':>4} {'beats':>5} {'end':>5}")
    print(header)
    print("-" * len(header))
    # the first tile meets an engine fresh from reset and is left out
    for entry in result[1:]:
        rows = ", ".join(f"{row}: {low} ({queued})" for row, low, queued in entry["holds"]) or "none"
        low = sum(low for _, low, _ in entry["holds"])
        print(f"{entry['tile']:>4} {entry.get('note', ''):<6} {entry['summary_points']:>6} {rows:<60} {low:>4} "
              f"{entry['beats_cycles']:>5} {entry['start_to_end']:>5}")
    print()
    print("  beats: cycles from the engine taking the first beat to the last beat's handshake")
    print("  end: cycles from the engine taking the first beat to the end of the summary")
    print("  a beat of row r completes the points of row r - 2")
    edges = [entry for entry in result[1:] if entry.get("note") == "edges"]
    flats = [entry for entry in result[1:] if entry.get("note") == "flat"]
    if edges and flats:
        print(f"  end with the points {max(e['start_to_end'] for e in edges)} cycles against "
              f"{max(f['start_to_end'] for f in flats)} without them")


# Pairing runs

def pairing(folder, log):
    tiles = read_tiles(folder)
    period = read_period(folder)
    lines, _ = read_log(log, "trial")
    if len(lines) != len(tiles):
        raise Failure(f"{len(lines)} trial lines for {len(tiles)} trials")
    trials = []
    for tile, line in zip(tiles, lines):
        if line["tile"] != tile["tile"] or int(line["gap"]) != tile["gap"]:
            raise Failure(f"trial line {line['index']} does not match tile {tile['tile']}")
        trial = {key: float(line[key]) for key in ("phase_ns", "sample_ns", "nonempty_ns", "open_ns",
                                                    "lookup_ns", "map_ns")}
        trial["gap"] = int(line["gap"])
        trial["beats"] = int(line["start_to_last"])
        trial["period"] = period
        trial["unit"] = line["unit"]
        trial["abort"] = line["abort"] == "1"
        if trial["nonempty_ns"] < 0 or trial["open_ns"] < 0 or trial["lookup_ns"] < 0:
            raise Failure(f"trial {line['index']}: an engine event was not seen")
        if not trial["abort"] and trial["map_ns"] < 0:
            raise Failure(f"trial {line['index']}: no map finished for a tile that was not aborted")
        trial["early"] = not trial["abort"] and trial["open_ns"] < trial["map_ns"]
        trial["margin"] = trial["lookup_ns"] - trial["nonempty_ns"]
        trials.append(trial)
    return trials


def read_period(folder):
    with open(os.path.join(os.path.dirname(folder), "runs.txt")) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 2 and words[1] == os.path.basename(folder):
                for word in words[2:]:
                    if word.startswith("+mask_ns="):
                        return float(word.split("=", 1)[1])
    raise Failure(f"no mask period for {folder} in runs.txt")


def pairing_line(name, trials):
    aborts = sum(trial["abort"] for trial in trials)
    early = sum(trial["early"] for trial in trials)
    return (f"{name:<18} {len(trials):>2} trials, {aborts} aborted, {early} opened before their map, "
            f"least lookup - header margin {min(t['margin'] for t in trials):.3f} ns")


def gaps_of(trials, key):
    gaps = sorted({trial["gap"] for trial in trials if trial[key]})
    return ",".join(str(gap) for gap in gaps) if gaps else "-"


def pairing_tables(periods):
    if periods:
        print()
        print("mask_clk against the pairing, first beat 0 to 8 core cycles after the header's handshake")
        print()
        header = (f"{'mask_clk':>8} {'trials':>6} {'aborts':>6} {'abort gaps':>18} {'early':>5} "
                  f"{'early gaps':>18} {'beats':>5} {'header seen':>12} {'lookup-header':>13}")
        print(header)
        print("-" * len(header))
        largest = None
        for name, trials in periods:
            period = name[len("mask_"):-len("ns")].replace("p", ".")
            aborts = sum(trial["abort"] for trial in trials)
            early = sum(trial["early"] for trial in trials)
            seen = [trial["nonempty_ns"] for trial in trials]
            margin = min(trial["margin"] for trial in trials)
            beats = max(trial["beats"] for trial in trials)
            print(f"{period + ' ns':>8} {len(trials):>6} {aborts:>6} {gaps_of(trials, 'abort'):>18} {early:>5} "
                  f"{gaps_of(trials, 'early'):>18} {beats:>5} {min(seen):>5.1f}-{max(seen):<5.1f}  "
                  f"{margin:>10.3f} ns")
            if aborts == 0 and (largest is None or float(period) > largest[0]):
                largest = (float(period), margin)
        every = [trial for _, trials in periods for trial in trials]
        follow = [trial["lookup_ns"] - trial["sample_ns"] for trial in every if trial["lookup_ns"] < trial["map_ns"]
                  or trial["abort"]]
        seen_after = [trial["nonempty_ns"] - 2 * trial["period"] for trial in every]
        early_slack = [trial["sample_ns"] - trial["nonempty_ns"] for trial in every if trial["early"]]
        waited_slack = [trial["sample_ns"] - trial["nonempty_ns"] for trial in every
                        if not trial["early"] and not trial["abort"]]
        print()
        print("  beats: most cycles from the engine taking the first beat to the last beat's handshake")
        print("  header seen: ns from the handshake to the first core edge at which the FIFO is not empty")
        print("    or the rasterizer holds the header")
        print("  lookup-header: least ns by which that edge precedes the EPE unit's lookup (negative aborts)")
        print("  early: tile opened before its map was finished, so its pixels run ahead of the map")
        print(f"  the header is seen {min(seen_after):.3f} to {max(seen_after):.3f} ns after two mask periods")
        if follow:
            print(f"  a tile that opens at once looks its map up {min(follow):.3f} to {max(follow):.3f} ns "
                  "after its first beat is sampled")
        if early_slack and waited_slack:
            print(f"  first beat sampled - header seen: up to {max(early_slack):.3f} ns opened early, "
                  f"from {min(waited_slack):.3f} ns waited for the map")
        if largest:
            print(f"  largest period without an abort: {largest[0]:g} ns, margin {largest[1]:.3f} ns")


# First beat a few mask cycles after the header

def least_gap(trials, keys):
    # least gap from which on no trial shows any of the keys
    gaps = sorted({trial["gap"] for trial in trials})
    for gap in gaps:
        if not any(trial[key] for trial in trials if trial["gap"] >= gap for key in keys):
            return gap
    return None


def late_misses(trials):
    if any(trial["unit"] != "mask" for trial in trials):
        raise Failure("a trial's gap is not counted in mask cycles")
    if max(trial["gap"] for trial in trials) < REQUIRED_MASK_GAP:
        raise Failure(f"no trial at {REQUIRED_MASK_GAP} mask cycles or more")
    return [trial for trial in trials if trial["gap"] >= REQUIRED_MASK_GAP and (trial["abort"] or trial["early"])]


def late_miss_text(misses):
    aborts = sum(trial["abort"] for trial in misses)
    gaps = ",".join(str(gap) for gap in sorted({trial["gap"] for trial in misses}))
    return (f"{aborts} aborted and {len(misses) - aborts} opened before their map at "
            f"{REQUIRED_MASK_GAP} mask cycles or more (gaps {gaps})")


def mask_cycles_tables(results):
    largest = max(trial["gap"] for _, trials in results for trial in trials)
    print()
    print(f"mask_clk periods against the pairing, first beat 0 to {largest} mask cycles after the header's handshake")
    print()
    header = (f"{'mask_clk':>8} {'mask cycles':>11} {'trials':>6} {'aborts':>6} {'early':>5} {'waited':>6} "
              f"{'phase ns':>11} {'sample ns':>15}")
    print(header)
    print("-" * len(header))
    for name, trials in results:
        period = f"{trials[0]['period']:g} ns"
        for gap in sorted({trial["gap"] for trial in trials}):
            group = [trial for trial in trials if trial["gap"] == gap]
            aborts = sum(trial["abort"] for trial in group)
            early = sum(trial["early"] for trial in group)
            samples = [trial["sample_ns"] for trial in group]
            phases = [trial["phase_ns"] for trial in group]
            print(f"{period:>8} {gap:>11} {len(group):>6} {aborts:>6} {early:>5} {len(group) - aborts - early:>6} "
                  f"{min(phases):>5.2f}-{max(phases):<5.2f} {min(samples):>7.1f}-{max(samples):<7.1f}")
    print()
    print("  phase ns: ns from the last core edge to the header's handshake")
    print("  sample ns: ns from the header's handshake to the core edge that samples the first beat")
    overall = 0
    failures = []
    for name, trials in results:
        period = trials[0]["period"]
        safe = least_gap(trials, ("abort",))
        waited = least_gap(trials, ("abort", "early"))
        if waited is None or overall is None:
            overall = None
        else:
            overall = max(overall, waited)
        print(f"  {period:>5g} ns: least mask cycles without an abort "
              f"{'none in the sweep' if safe is None else safe}, with the map waited for "
              f"{'none in the sweep' if waited is None else f'{waited} ({waited * period:g} ns)'}")
        misses = late_misses(trials)
        if misses:
            failures.append(f"{name}: {late_miss_text(misses)}")
    print(f"  every period: least mask cycles with the map waited for "
          f"{'none in the sweep' if overall is None else overall}")
    for failure in failures:
        print(f"summarize: FAIL, {failure}")
    if not failures:
        print(f"  no tile aborted or opened before its map at {REQUIRED_MASK_GAP} mask cycles or more")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description="Summarize the measurement logs")
    parser.add_argument("--data", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--line", help="print one line for this run and check it")
    parser.add_argument("--sweep", nargs="*", default=["tile_time", "mask_clk", "mask_cycles", "holds"])
    arguments = parser.parse_args()

    index = os.path.join(arguments.data, "runs.txt")
    if not os.path.isfile(index):
        print(f"summarize: FAIL, {index} is missing")
        return 1
    runs = []
    with open(index) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            sweep, name = line.split()[:2]
            runs.append((sweep, name))

    failures = 0
    if arguments.line:
        sweep = dict((name, sweep) for sweep, name in runs).get(arguments.line)
        folder = os.path.join(arguments.data, arguments.line)
        log = os.path.join(arguments.logs, arguments.line + ".log")
        try:
            if sweep is None:
                raise Failure(f"{arguments.line} is not in {index}")
            if sweep in ("mask_clk", "mask_cycles"):
                trials = pairing(folder, log)
                misses = late_misses(trials) if sweep == "mask_cycles" else []
                if misses:
                    print(f"FAIL  {arguments.line}: {late_miss_text(misses)}")
                    return 1
                print("PASS  " + pairing_line(arguments.line, trials))
            else:
                text, deviation = run_line(arguments.line, sustained(folder, log))
                if deviation > FORMULA_TOLERANCE:
                    print(f"FAIL  {text}: the rasterizer formula is off by {deviation} cycles")
                    return 1
                print("PASS  " + text)
        except Failure as failure:
            print(f"FAIL  {arguments.line}: {failure}")
            return 1
        return 0

    tile_time = []
    holds = []
    pairs = []
    cycles = []
    for sweep, name in runs:
        if sweep not in arguments.sweep:
            continue
        folder = os.path.join(arguments.data, name)
        log = os.path.join(arguments.logs, name + ".log")
        try:
            if sweep == "mask_clk":
                pairs.append((name, pairing(folder, log)))
            elif sweep == "mask_cycles":
                trials = pairing(folder, log)
                late_misses(trials)
                cycles.append((name, trials))
            elif sweep == "holds":
                holds.append((name, sustained(folder, log)))
            else:
                result = sustained(folder, log)
                if run_line(name, result)[1] > FORMULA_TOLERANCE:
                    print(f"summarize: FAIL, {name}: the rasterizer formula is off by more than "
                          f"{FORMULA_TOLERANCE} cycle")
                    failures += 1
                tile_time.append((name, result))
        except Failure as failure:
            print(f"summarize: FAIL, {name}: {failure}")
            failures += 1
    if tile_time:
        tile_time_tables(tile_time)
    for name, result in holds:
        holds_tables(name, result)
    if pairs:
        pairing_tables(pairs)
    if cycles:
        failures += mask_cycles_tables(cycles)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
