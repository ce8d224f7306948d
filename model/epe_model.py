#!/usr/bin/env python3
# Stonewall-EPE reference model

import argparse
import os
import sys
from dataclasses import dataclass, field

ROWS = 32
COLUMNS = 128
BEATS_PER_ROW = COLUMNS // 4
TILE_BEATS = ROWS * BEATS_PER_ROW
WINDOW_ROWS = range(4, 28)
WINDOW_COLUMNS = range(4, 124)
LABELS = 64
COUNT_MAX = 4095

MAGNITUDE_MAX = 511
EDGE_MAGNITUDE = 3
STEP_STRAIGHT = 6
STEP_DIAGONAL = 8

RECORD_POINT = 1
RECORD_FEATURE = 2
RECORD_SUMMARY = 3
RECORD_HISTOGRAM = 4

FLAG_OUTLIER = 1
FLAG_BRIDGE = 2
FLAG_DEEP = 4

DIRECTION_STEPS = ((0, 1), (1, 1), (1, 0), (-1, 1))


def zeros():
    return [[0] * COLUMNS for _ in range(ROWS)]


def saturate(count):
    return min(count, COUNT_MAX)


def field_bits(value, bits):
    return value & ((1 << bits) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Settings

@dataclass(frozen=True)
class Settings:
    point_records: bool = True
    feature_records: bool = True
    guard: bool = False
    edge_threshold: int = 16
    capture: int = 24
    outlier: int = 8
    hit_ratio: int = 8

    # Store written values as the registers do. GUARD is reserved in
    # revision A and reads 0, so it has no effect there.
    @classmethod
    def from_registers(cls, control, edge_threshold, capture, outlier, hit_ratio, revision="A"):
        return cls(point_records=bool(control & 1),
                   feature_records=bool(control & 2),
                   guard=revision == "B" and bool(control & 4),
                   edge_threshold=edge_threshold & 0xFF,
                   capture=min(capture & 0x3F, 32),
                   outlier=outlier & 0xFFF,
                   hit_ratio=min(hit_ratio & 0x1F, 16))


# Tile numbers

def is_older(m, n):
    return 1 <= (n - m) % 256 <= 127


# Pixel framing

@dataclass
class PixelTile:
    number: int
    first_beat: int
    pixels: list
    last_beat: int = -1
    framing: bool = False


@dataclass
class PixelFraming:
    tiles: list
    discarded: int
    open_tile: object


def frame_pixel_stream(beats):
    tiles = []
    discarded = 0
    tile = None
    for index, (last, user, data) in enumerate(beats):
        start = (user >> 8) & 1

        # close a tile cut by a start bit
        if start and tile is not None:
            tile.framing = True
            tiles.append(tile)
            tile = None

        if start:
            tile = PixelTile(number=user & 0xFF, first_beat=index, pixels=zeros())
        elif tile is None:
            discarded += 1
            continue

        # store the four pixels of the beat
        beat = tile.last_beat + 1
        row, column = beat // BEATS_PER_ROW, 4 * (beat % BEATS_PER_ROW)
        for byte in range(4):
            tile.pixels[row][column + byte] = (data >> (8 * byte)) & 0xFF
        tile.last_beat = beat

        # close on tlast or after beat 1023
        if last or beat == TILE_BEATS - 1:
            tile.framing = tile.framing or not (last and beat == TILE_BEATS - 1)
            tiles.append(tile)
            tile = None
    return PixelFraming(tiles, discarded, tile)


# Trapezoid stream

@dataclass(frozen=True)
class Trapezoid:
    y0: int
    y1: int
    xl0: int
    xr0: int
    xl1: int
    xr1: int
    label: int

    def encode(self, ignored=0):
        return ((field_bits(ignored, 19) << 44) | (self.y0 << 39) | (self.y1 << 34)
                | (self.xl0 << 27) | (self.xr0 << 20) | (self.xl1 << 13)
                | (self.xr1 << 6) | self.label)

    @classmethod
    def decode(cls, word):
        return cls(y0=(word >> 39) & 31, y1=(word >> 34) & 31,
                   xl0=(word >> 27) & 127, xr0=(word >> 20) & 127,
                   xl1=(word >> 13) & 127, xr1=(word >> 6) & 127,
                   label=word & 63)


def header_word(number, ignored=0):
    return (1 << 63) | (field_bits(ignored, 55) << 8) | (number & 0xFF)


@dataclass
class TrapTile:
    number: int
    first_beat: int
    trapezoids: list = field(default_factory=list)
    cut: bool = False


@dataclass
class TrapFraming:
    tiles: list
    discarded: int
    open_tile: object


def frame_trap_stream(beats):
    tiles = []
    discarded = 0
    tile = None
    for index, (last, data) in enumerate(beats):
        if (data >> 63) & 1:
            if tile is not None:
                tile.cut = True
                tiles.append(tile)
            tile = TrapTile(number=data & 0xFF, first_beat=index)
        elif tile is None:
            discarded += 1
            continue
        else:
            tile.trapezoids.append(Trapezoid.decode(data))
        if last:
            tiles.append(tile)
            tile = None
    return TrapFraming(tiles, discarded, tile)


# Gradient

def sobel(pixels):
    gx, gy, magnitude = zeros(), zeros(), zeros()
    p = pixels
    for r in range(1, ROWS - 1):
        for c in range(1, COLUMNS - 1):
            x = (p[r - 1][c + 1] + 2 * p[r][c + 1] + p[r + 1][c + 1]
                 - p[r - 1][c - 1] - 2 * p[r][c - 1] - p[r + 1][c - 1])
            y = (p[r + 1][c - 1] + 2 * p[r + 1][c] + p[r + 1][c + 1]
                 - p[r - 1][c - 1] - 2 * p[r - 1][c] - p[r - 1][c + 1])
            gx[r][c] = x
            gy[r][c] = y
            magnitude[r][c] = (abs(x) + abs(y)) >> 3
            assert magnitude[r][c] <= 255
    return gx, gy, magnitude


def direction(gx, gy):
    ax, ay = abs(gx), abs(gy)
    if 5 * ay < 2 * ax:
        return 0
    if 5 * ax < 2 * ay:
        return 2
    if (gx < 0) == (gy < 0):
        return 1
    return 3


# Non-maximum suppression and subpixel offset

@dataclass(frozen=True)
class Point:
    row: int
    column: int
    dy: int
    dx: int


def subpixel_step(a, m, b):
    den = 2 * m - a - b
    n = b - a
    q = (16 * abs(n) + den) // (2 * den)
    assert den > 0 and 0 <= q <= 8
    return q if n > 0 else -q if n < 0 else 0


# A point uses the pixels of rows r - 2 to r + 2 and columns c - 2 to c + 2.
# It is produced only when the last of them, (r + 2, c + 2), was received.
def point_received(row, column, last_beat):
    return (row + 2) * BEATS_PER_ROW + ((column + 2) >> 2) <= last_beat


def find_points(pixels, edge_threshold, last_beat=TILE_BEATS - 1):
    gx, gy, magnitude = sobel(pixels)
    points = []
    for r in WINDOW_ROWS:
        for c in WINDOW_COLUMNS:
            if not point_received(r, c, last_beat):
                continue
            m = magnitude[r][c]
            dr, dc = DIRECTION_STEPS[direction(gx[r][c], gy[r][c])]
            a = magnitude[r - dr][c - dc]
            b = magnitude[r + dr][c + dc]
            if m >= edge_threshold and m > a and m >= b:
                s = subpixel_step(a, m, b)
                points.append(Point(r, c, s * dr, s * dc))
    return points


# Rasterization

def edge_column(start, end, t, h):
    if h == 0:
        return start
    delta = end - start
    step = (abs(delta) * t + h // 2) // h
    return start + step if delta >= 0 else start - step


def trapezoid_spans(trapezoid):
    spans = []
    if trapezoid.y1 < trapezoid.y0:
        return spans
    h = trapezoid.y1 - trapezoid.y0
    for y in range(trapezoid.y0, trapezoid.y1 + 1):
        t = y - trapezoid.y0
        left = edge_column(trapezoid.xl0, trapezoid.xl1, t, h)
        right = edge_column(trapezoid.xr0, trapezoid.xr1, t, h)
        if left <= right:
            spans.append((y, left, right))
    return spans


@dataclass
class Seeds:
    inside: list
    edge: list
    label: list

    def byte(self, r, c):
        return (self.inside[r][c] << 7) | (self.edge[r][c] << 6) | self.label[r][c]


def rasterize(trapezoids):
    inside, label = zeros(), zeros()
    for trapezoid in trapezoids:
        for y, left, right in trapezoid_spans(trapezoid):
            for c in range(left, right + 1):
                inside[y][c] = 1
                label[y][c] = trapezoid.label
    return inside, label


# Edge marking

def mark_edges(inside, label):
    edge = zeros()
    seed_label = [row[:] for row in label]
    for r in range(ROWS):
        for c in range(COLUMNS):
            neighbours = [(r + dr, c + dc) for dr, dc in ((-1, 0), (0, -1), (0, 1), (1, 0))
                          if 0 <= r + dr < ROWS and 0 <= c + dc < COLUMNS]
            differs = [(y, x) for y, x in neighbours
                       if inside[y][x] != inside[r][c]
                       or (inside[r][c] and label[y][x] != label[r][c])]
            if not differs:
                continue
            edge[r][c] = 1
            if not inside[r][c]:
                y, x = next((y, x) for y, x in neighbours if inside[y][x])
                seed_label[r][c] = label[y][x]
    return edge, seed_label


def make_seeds(trapezoids):
    inside, label = rasterize(trapezoids)
    edge, seed_label = mark_edges(inside, label)
    return Seeds(inside, edge, seed_label)


# Edge counts

def edge_counts(seeds):
    counts = [0] * LABELS
    for r in WINDOW_ROWS:
        for c in WINDOW_COLUMNS:
            if seeds.inside[r][c] and seeds.edge[r][c]:
                counts[seeds.label[r][c]] += 1
    return [saturate(count) for count in counts]


# Distance transform

def chamfer_pass(magnitude, label, rows, columns, candidates, side):
    for r in rows:
        for c in columns:
            best = None
            for dr, dc, step in candidates:
                y, x = r + dr, c + dc
                if 0 <= y < ROWS and 0 <= x < COLUMNS:
                    value = magnitude[y][x] + step
                    if best is None or value < best[0]:
                        best = (value, label[y][x])
            if best is not None and best[0] < magnitude[r][c]:
                magnitude[r][c], label[r][c] = best
            x = c + side
            if 0 <= x < COLUMNS and magnitude[r][x] + STEP_STRAIGHT < magnitude[r][c]:
                magnitude[r][c] = magnitude[r][x] + STEP_STRAIGHT
                label[r][c] = label[r][x]


def distance_transform(seeds):
    magnitude = [[EDGE_MAGNITUDE if seeds.edge[r][c] else MAGNITUDE_MAX for c in range(COLUMNS)]
                 for r in range(ROWS)]
    label = [[seeds.label[r][c] if seeds.edge[r][c] else 0 for c in range(COLUMNS)]
             for r in range(ROWS)]

    # forward pass: NW, N, NE, then W
    chamfer_pass(magnitude, label, range(ROWS), range(COLUMNS),
                 ((-1, -1, STEP_DIAGONAL), (-1, 0, STEP_STRAIGHT), (-1, 1, STEP_DIAGONAL)), -1)

    # backward pass: SE, S, SW, then E
    chamfer_pass(magnitude, label, range(ROWS - 1, -1, -1), range(COLUMNS - 1, -1, -1),
                 ((1, 1, STEP_DIAGONAL), (1, 0, STEP_STRAIGHT), (1, -1, STEP_DIAGONAL)), 1)

    distance = [[-magnitude[r][c] if seeds.inside[r][c] else magnitude[r][c]
                 for c in range(COLUMNS)] for r in range(ROWS)]
    return distance, label


def map_word(distance, label):
    return (field_bits(distance, 10) << 6) | label


# EPE of a point

def epe_from_sum(total):
    return (total + 48) // 96


def point_epe(point, distance, label, guard=False):
    y = 16 * point.row + point.dy
    x = 16 * point.column + point.dx
    y0, fy, x0, fx = y >> 4, y & 15, x >> 4, x & 15
    near_row = y0 + (fy >= 8)
    near_column = x0 + (fx >= 8)
    nearest = label[near_row][near_column]
    d00, d01 = distance[y0][x0], distance[y0][x0 + 1]
    d10, d11 = distance[y0 + 1][x0], distance[y0 + 1][x0 + 1]
    labels = (label[y0][x0], label[y0][x0 + 1], label[y0 + 1][x0], label[y0 + 1][x0 + 1])

    # apply the revision B label guard
    if guard and any(other != nearest for other in labels):
        d00 = d01 = d10 = d11 = distance[near_row][near_column]

    total = ((16 - fx) * (16 - fy) * d00 + fx * (16 - fy) * d01
             + (16 - fx) * fy * d10 + fx * fy * d11)
    return epe_from_sum(total), nearest


# Classification

def classify(epe, capture, outlier):
    flags = 0
    if abs(epe) > outlier:
        flags |= FLAG_OUTLIER
    if epe > capture:
        flags |= FLAG_BRIDGE
    if epe < -capture:
        flags |= FLAG_DEEP
    return flags, abs(epe) <= capture


def histogram_bin(epe):
    return min(15, max(0, (epe >> 2) + 8))


def feature_scan(edges, hits, hit_ratio):
    return [(label, edges[label], hits[label]) for label in range(LABELS)
            if edges[label] >= 1 and 16 * hits[label] < hit_ratio * edges[label]]


# Records

def point_record(tile, point, label, epe, flags):
    return ((RECORD_POINT << 60) | (tile << 52) | (point.row << 47) | (point.column << 40)
            | (field_bits(point.dy, 5) << 35) | (field_bits(point.dx, 5) << 30)
            | (label << 24) | (field_bits(epe, 12) << 12) | flags)


def feature_record(tile, label, edges, hits):
    return (RECORD_FEATURE << 60) | (tile << 52) | (label << 46) | (edges << 34) | (hits << 22)


def summary_records(tile, abort, framing, cut, points, flagged, broken, hits, histogram):
    header = ((RECORD_SUMMARY << 60) | (tile << 52) | (int(abort) << 51) | (int(framing) << 50)
              | (int(cut) << 49) | (saturate(points) << 36) | (saturate(flagged) << 24)
              | (saturate(broken) << 12) | saturate(hits))
    beats = [header]
    for k in range(4):
        bins = 0
        for i in range(4):
            bins |= saturate(histogram[4 * k + i]) << (12 * i)
        beats.append((RECORD_HISTOGRAM << 60) | (tile << 52) | (k << 48) | bins)
    return beats


# Contour queue entries

def queue_point_entry(point):
    return ((1 << 31) | (point.row << 25) | (point.column << 18)
            | (field_bits(point.dy, 5) << 13) | (field_bits(point.dx, 5) << 8))


def queue_marker_entry(end, tile=0, framing=False):
    if end:
        return (1 << 31) | (1 << 30) | (1 << 28) | (int(framing) << 8)
    return (1 << 31) | (1 << 30) | (tile & 0xFF)


# Tile pairing

# The trapezoid stream is taken to run ahead of the pixel stream, so every
# trapezoid tile that precedes pixel tile n in the stream is held by the time
# tile n is judged. Held tiles are searched in arrival order.
def pair_tiles(pixel_tiles, trap_tiles):
    pairs = []
    dropped = []
    position = 0
    for tile in pixel_tiles:
        while position < len(trap_tiles) and is_older(trap_tiles[position].number, tile.number):
            dropped.append(trap_tiles[position])
            position += 1
        if position < len(trap_tiles) and trap_tiles[position].number == tile.number:
            pairs.append((tile, trap_tiles[position]))
            position += 1
        else:
            pairs.append((tile, None))
    return pairs, dropped, trap_tiles[position:]


# Whole tile

@dataclass
class PointResult:
    point: Point
    label: int = 0
    epe: int = 0
    flags: int = 0


@dataclass
class TileResult:
    number: int
    abort: bool
    framing: bool
    cut: bool
    points: list
    edges: list
    hits: list
    broken: list
    histogram: list
    beats: list

    @property
    def flagged(self):
        return sum(1 for point in self.points if point.flags)


def judge_tile(pixel_tile, trap_tile, settings):
    points = [PointResult(point) for point in
              find_points(pixel_tile.pixels, settings.edge_threshold, pixel_tile.last_beat)]
    number = pixel_tile.number
    edges = [0] * LABELS
    hits = [0] * LABELS
    histogram = [0] * 16
    broken = []
    beats = []

    if trap_tile is not None:
        seeds = make_seeds(trap_tile.trapezoids)
        distance, label = distance_transform(seeds)
        edges = edge_counts(seeds)

        # classify the points
        for result in points:
            result.epe, result.label = point_epe(result.point, distance, label, settings.guard)
            result.flags, hit = classify(result.epe, settings.capture, settings.outlier)
            if hit:
                hits[result.label] = saturate(hits[result.label] + 1)
            histogram[histogram_bin(result.epe)] += 1
            if result.flags and settings.point_records:
                beats.append(point_record(number, result.point, result.label, result.epe,
                                          result.flags))

        # scan the features
        broken = feature_scan(edges, hits, settings.hit_ratio)
        if settings.feature_records:
            beats.extend(feature_record(number, *feature) for feature in broken)

    result = TileResult(number=number, abort=trap_tile is None, framing=pixel_tile.framing,
                        cut=trap_tile is not None and trap_tile.cut, points=points, edges=edges,
                        hits=hits, broken=broken, histogram=histogram, beats=beats)
    result.beats.extend(summary_records(number, result.abort, result.framing, result.cut,
                                        len(points), result.flagged, len(broken),
                                        sum(hits), histogram))
    return result


# Whole engine

@dataclass
class EngineRun:
    results: list
    pixel_framing: PixelFraming
    trap_framing: TrapFraming
    dropped: list
    still_held: list

    def stream(self):
        beats = []
        for result in self.results:
            last = len(result.beats) - 1
            beats.extend((int(index == last), data) for index, data in enumerate(result.beats))
        return beats


# Settings are one set for every tile, or a function that gives the set that a
# tile samples from the stream index of its first pixel beat.
def run_engine(pixel_beats, trap_beats, settings):
    pixel_framing = frame_pixel_stream(pixel_beats)
    trap_framing = frame_trap_stream(trap_beats)
    pairs, dropped, still_held = pair_tiles(pixel_framing.tiles, trap_framing.tiles)
    sampled = settings if callable(settings) else (lambda first_beat: settings)
    results = [judge_tile(pixel_tile, trap_tile, sampled(pixel_tile.first_beat))
               for pixel_tile, trap_tile in pairs]
    return EngineRun(results, pixel_framing, trap_framing, dropped, still_held)


# Case files

CASE_HEADER = "// generated by model/gen_cases.py, do not edit"


def read_hex(path, counted=True):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    if not counted:
        return values
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count line does not match {len(values) - 1} data lines")
    return values[1:]


TILE_SETTINGS_FIELDS = 5


def pack_tile_settings(registers):
    value = 0
    for register in registers:
        value = (value << 32) | (register & 0xFFFFFFFF)
    return value


def unpack_tile_settings(value):
    return [(value >> (32 * (TILE_SETTINGS_FIELDS - 1 - index))) & 0xFFFFFFFF
            for index in range(TILE_SETTINGS_FIELDS)]


@dataclass
class Case:
    entries: list
    pixel_beats: list
    trap_beats: list
    result_beats: list
    registers: list
    tile_registers: list = None

    # A case with tile_settings.hex changes its registers between tiles, and
    # each tile uses the set of the entry that holds its first pixel beat.
    def settings(self, revision="A"):
        if self.tile_registers is None:
            return Settings.from_registers(*self.registers, revision=revision)
        per_entry = [Settings.from_registers(*registers, revision=revision)
                     for registers in self.tile_registers]
        return lambda first_beat: per_entry[entry_index(self.entries, first_beat)]


def read_case(folder):
    entries = [((value >> 32) & 0xFFFF, (value >> 16) & 0xFFFF, value & 0xFFFF)
               for value in read_hex(os.path.join(folder, "tiles.hex"))]
    pixels = [((value >> 41) & 1, (value >> 32) & 0x1FF, value & 0xFFFFFFFF)
              for value in read_hex(os.path.join(folder, "pixels.hex"))]
    traps = [((value >> 64) & 1, value & ((1 << 64) - 1))
             for value in read_hex(os.path.join(folder, "traps.hex"))]
    results = [((value >> 64) & 1, value & ((1 << 64) - 1))
               for value in read_hex(os.path.join(folder, "results.hex"))]
    registers = read_hex(os.path.join(folder, "settings.hex"), counted=False)
    if len(registers) != 5:
        raise ValueError(f"{folder}: settings.hex holds {len(registers)} values, not 5")
    for index, total in ((0, len(pixels)), (1, len(traps)), (2, len(results))):
        if sum(entry[index] for entry in entries) != total:
            raise ValueError(f"{folder}: tile entries do not add up to the stream lengths")

    # read the settings of each entry, where the case has them
    tile_registers = None
    path = os.path.join(folder, "tile_settings.hex")
    if os.path.exists(path):
        tile_registers = [unpack_tile_settings(value) for value in read_hex(path)]
        if len(tile_registers) != len(entries):
            raise ValueError(f"{folder}: tile_settings.hex holds {len(tile_registers)} sets "
                             f"for {len(entries)} tile entries")
    return Case(entries, pixels, traps, results, registers, tile_registers)


# Entry whose pixel beats hold a tile's first beat
def entry_index(entries, first_beat):
    start = 0
    index = 0
    for position, entry in enumerate(entries):
        if start <= first_beat and entry[0] > 0:
            index = position
        start += entry[0]
    return index


# Result beats that belong to each tile entry, from the first pixel beat of each tile
def results_per_entry(run, entries):
    counts = [0] * len(entries)
    for result, tile in zip(run.results, run.pixel_framing.tiles):
        counts[entry_index(entries, tile.first_beat)] += len(result.beats)
    return counts


# Rasterizer load

RASTER_CLEAR_CYCLES = 256
RASTER_EDGE_CYCLES = 512
RASTER_CYCLES_PER_WORD = 2
RASTER_TRAPEZOID_OVERHEAD = 2


def seed_words(trapezoids):
    return sum((right >> 3) - (left >> 3) + 1
               for trapezoid in trapezoids for _, left, right in trapezoid_spans(trapezoid))


# Both banks fill at once, an even row in bank 0 and an odd row in bank 1, so
# a row pair costs the longer of its two rows.
def raster_cycles(trapezoids):
    fill = 0
    for trapezoid in trapezoids:
        pairs = {}
        for y, left, right in trapezoid_spans(trapezoid):
            words = pairs.setdefault(y >> 1, [0, 0])
            words[y & 1] = (right >> 3) - (left >> 3) + 1
        fill += RASTER_TRAPEZOID_OVERHEAD
        fill += sum(RASTER_CYCLES_PER_WORD * max(words) for words in pairs.values())
    return RASTER_CLEAR_CYCLES + fill + RASTER_EDGE_CYCLES


# Distance transform bank schedule

# Assumptions of the schedule:
# - A bank takes one access a cycle. A read issued in cycle t returns in t + 3.
# - Lane k computes pixel j of its row in cycle t only if lane k - 1 computed
#   pixel j + 1 of the row next to it in cycle t - 2 or earlier (one cycle to
#   pass the result, one to precompute the candidate from that row), so lanes
#   settle 3 columns apart.
# - Lane 0 takes the row next to it from the distance bank. The word must have
#   been written in an earlier cycle and returned one cycle before use.
# - A lane's own word (8 seeds forward, 4 forward results backward) must have
#   returned by the cycle of use. Each lane reads up to 2 words ahead, across
#   rows too, and holds up to 2 finished words waiting for their write. A
#   word can be written from the cycle after its last pixel.
# - The forward pass stores signed distances, so the backward pass does not
#   read the seed banks.
# - Requests start 1 cycle after dt_start. The backward pass starts 2 cycles
#   after the last forward write, and dt_done follows the last backward write
#   by 1 cycle. The next dt_start follows dt_done by 4 cycles.
# - Each bank grants writes first, then lane 0's row reads, then own reads,
#   lower lanes first.
READ_LATENCY = 3
LANE_LAG = 2
PREFETCH_WORDS = 2
WRITE_QUEUE_DEPTH = 2
START_LATENCY = 1
PASS_HANDOVER = 2
DONE_LATENCY = 1
TILE_HANDOVER = 4
TILE_BUDGET = 2200


@dataclass
class PassSchedule:
    start: int
    end: int
    stalls: list
    worst_window: dict
    mean_window: dict


@dataclass
class LaneState:
    rows: list
    round: int = 0
    pixel: int = 0
    own_issued: int = 0
    own_return: dict = field(default_factory=dict)
    row_issued: int = 0
    row_return: dict = field(default_factory=dict)
    writes: list = field(default_factory=list)

    @property
    def finished(self):
        return self.round >= len(self.rows)


def schedule_pass(lanes, forward, start):
    rounds = ROWS // lanes
    lane_rows = [[(i * lanes + k) if forward else ROWS - 1 - (i * lanes + k) for i in range(rounds)]
                 for k in range(lanes)]
    state = [LaneState(rows) for rows in lane_rows]
    own_pixels = 8 if forward else 4
    own_words = COLUMNS // own_pixels
    row_words = COLUMNS // 4
    neighbour = -1 if forward else 1
    computed = {}
    written = {}
    log = {}
    stalls = [0] * lanes
    t = start
    last_write = start

    def own_bank(row):
        return ("seed", row % 2) if forward else ("distance", row % 4)

    while True:
        if all(lane.finished and not lane.writes for lane in state):
            break
        if t > start + 100000:
            raise RuntimeError("bank schedule does not finish")

        # collect the bank requests
        requests = []
        for k, lane in enumerate(state):
            if lane.writes and lane.writes[0][2] <= t:
                row, word, _ = lane.writes[0]
                requests.append(((0, k), ("distance", row % 4), ("write", k)))
            if lane.finished:
                continue
            used = lane.round * own_words + lane.pixel // own_pixels
            if lane.own_issued < len(lane.rows) * own_words and lane.own_issued <= used + PREFETCH_WORDS:
                row = lane.rows[lane.own_issued // own_words]
                requests.append(((2, k), own_bank(row), ("own", k)))
            if k == 0 and lane.row_issued < len(lane.rows) * row_words:
                round_index = lane.row_issued // row_words
                word = lane.row_issued % row_words
                needed = lane.round * row_words + min(lane.pixel + 1, COLUMNS - 1) // 4
                row = lane.rows[round_index] + neighbour
                if round_index == 0:
                    lane.row_issued = row_words
                elif (lane.row_issued <= needed + PREFETCH_WORDS
                      and written.get((row, word), t) < t):
                    requests.append(((1, k), ("distance", row % 4), ("row", k)))

        # grant one request a bank
        granted = {}
        for priority, bank, request in sorted(requests, key=lambda item: item[0]):
            if bank not in granted:
                granted[bank] = request
        for bank, (kind, k) in granted.items():
            lane = state[k]
            log.setdefault(bank, []).append(t)
            if kind == "write":
                row, word, _ = lane.writes.pop(0)
                written[(row, word)] = t
                last_write = t
            elif kind == "own":
                lane.own_return[lane.own_issued] = t + READ_LATENCY
                lane.own_issued += 1
            else:
                lane.row_return[lane.row_issued] = t + READ_LATENCY
                lane.row_issued += 1

        # compute one pixel a lane
        for k, lane in enumerate(state):
            if lane.finished:
                continue
            j = lane.pixel
            row = lane.rows[lane.round]
            ready = lane.own_return.get(lane.round * own_words + j // own_pixels, t + 1) <= t
            if k > 0:
                ready = ready and computed.get((row + neighbour, min(j + 1, COLUMNS - 1)), t) <= t - LANE_LAG
            elif lane.round > 0:
                needed = lane.round * row_words + min(j + 1, COLUMNS - 1) // 4
                ready = ready and lane.row_return.get(needed, t + 1) <= t - 1
            if j % 4 == 3 and len(lane.writes) >= WRITE_QUEUE_DEPTH:
                ready = False
            if not ready:
                stalls[k] += 1
                continue
            computed[(row, j)] = t
            if j % 4 == 3:
                lane.writes.append((row, j // 4, t + 1))
            lane.pixel += 1
            if lane.pixel == COLUMNS:
                lane.pixel = 0
                lane.round += 1
        t += 1

    # find the busiest four cycles of each bank, leaving out the pass's fill
    # and drain, where the lanes read ahead in bursts
    worst = {}
    mean = {}
    span = last_write - 64 - start
    for bank, cycles in log.items():
        steady = [cycle for cycle in cycles if start + 32 <= cycle < last_write - 32]
        worst[bank] = max((sum(1 for other in steady if cycle <= other < cycle + 4)
                           for cycle in steady), default=0)
        mean[bank] = 4 * len(steady) / span
    return PassSchedule(start, last_write, stalls, worst, mean)


@dataclass
class TileSchedule:
    lanes: int
    forward: PassSchedule
    backward: PassSchedule
    done: int

    @property
    def interval(self):
        return self.done + TILE_HANDOVER


def schedule_tile(lanes):
    forward = schedule_pass(lanes, True, START_LATENCY)
    backward = schedule_pass(lanes, False, forward.end + PASS_HANDOVER)
    return TileSchedule(lanes, forward, backward, backward.end + DONE_LATENCY)


def print_schedule(schedule):
    print(f"LANES = {schedule.lanes}")
    for name, run in (("forward", schedule.forward), ("backward", schedule.backward)):
        banks = ", ".join(f"{kind} {index}: {count}"
                          for (kind, index), count in sorted(run.worst_window.items()))
        print(f"  {name} pass: cycles {run.start} to {run.end} ({run.end - run.start + 1}), "
              f"lane stalls {run.stalls}")
        print(f"  {name} pass, accesses in the busiest 4 steady cycles: {banks}")
        banks = ", ".join(f"{kind} {index}: {count:.2f}"
                          for (kind, index), count in sorted(run.mean_window.items()))
        print(f"  {name} pass, mean accesses in 4 steady cycles: {banks}")
    print(f"  distance transform: {schedule.done} cycles, tile interval {schedule.interval} cycles")


def main():
    parser = argparse.ArgumentParser(description="Stonewall-EPE reference model")
    parser.add_argument("--case", help="run the model on a case folder and compare its results")
    parser.add_argument("--revision", choices=("A", "B"), default="A",
                        help="register revision of the case (B has CONTROL.GUARD)")
    arguments = parser.parse_args()

    if arguments.case:
        case = read_case(arguments.case)
        run = run_engine(case.pixel_beats, case.trap_beats, case.settings(arguments.revision))
        for result in run.results:
            print(f"tile {result.number:02x}: points {len(result.points)}, flagged {result.flagged}, "
                  f"records {len(result.beats) - 5}, abort {int(result.abort)}, "
                  f"framing {int(result.framing)}, cut {int(result.cut)}")
        match = run.stream() == case.result_beats
        print("results.hex matches the model" if match else "results.hex DIFFERS from the model")
        return 0 if match else 1

    # schedule the distance transform
    fits = True
    for lanes in (4, 8):
        schedule = schedule_tile(lanes)
        print_schedule(schedule)
        if lanes == 4:
            fits = schedule.interval <= TILE_BUDGET
            verdict = "fits in" if fits else "does NOT fit in"
            print(f"  LANES = 4 tile {verdict} {TILE_BUDGET:,} cycles ({schedule.interval} cycles)")
    return 0 if fits else 1


if __name__ == "__main__":
    sys.exit(main())
