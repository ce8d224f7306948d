#!/usr/bin/env python3
# Stonewall-EPE test case generator

import argparse
import dataclasses
import math
import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import epe_model as model
from epe_model import COLUMNS, ROWS, TILE_BEATS, Trapezoid

SEED = 0x5EA1
BACKGROUND = 40
FEATURE = 200
NOISE = 2
SUBROWS = 32
DEFAULT_REGISTERS = (0x3, 16, 24, 8, 8)


# Random numbers

# A small generator of its own keeps the cases identical on every Python.
class Random:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D) & (2 ** 64 - 1) or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & (2 ** 64 - 1)
        x ^= x >> 7
        x ^= (x << 17) & (2 ** 64 - 1)
        self.state = x
        return x

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / 2 ** 53

    def choice(self, items):
        return items[self.integer(0, len(items) - 1)]


# Printed shapes

@dataclass(frozen=True)
class Quad:
    top: float
    bottom: float
    left_top: float
    left_bottom: float
    right_top: float
    right_bottom: float

    def span(self, y):
        share = (y - self.top) / (self.bottom - self.top)
        return (self.left_top + share * (self.left_bottom - self.left_top),
                self.right_top + share * (self.right_bottom - self.right_top))


# Pixel c covers c - 0.5 to c + 0.5, so a design edge lies half a pixel
# outside the centres of its outer pixels.
def design_quad(trapezoid):
    t = trapezoid
    if t.y1 < t.y0:
        return None
    h = t.y1 - t.y0
    left_slope = (t.xl1 - t.xl0) / h if h else 0.0
    right_slope = (t.xr1 - t.xr0) / h if h else 0.0
    return Quad(t.y0 - 0.5, t.y1 + 0.5,
                t.xl0 - 0.5 - 0.5 * left_slope, t.xl0 - 0.5 + (h + 0.5) * left_slope,
                t.xr0 + 0.5 - 0.5 * right_slope, t.xr0 + 0.5 + (h + 0.5) * right_slope)


def moved(quad, bias=0.0, shift_x=0.0, shift_y=0.0):
    return Quad(quad.top - bias + shift_y, quad.bottom + bias + shift_y,
                quad.left_top - bias + shift_x, quad.left_bottom - bias + shift_x,
                quad.right_top + bias + shift_x, quad.right_bottom + bias + shift_x)


def clipped_rows(quad, top, bottom):
    top, bottom = max(top, quad.top), min(bottom, quad.bottom)
    if bottom <= top:
        return None
    (left_top, right_top), (left_bottom, right_bottom) = quad.span(top), quad.span(bottom)
    return Quad(top, bottom, left_top, left_bottom, right_top, right_bottom)


def trimmed(quad, left=0.0, right=0.0):
    return Quad(quad.top, quad.bottom, quad.left_top + left, quad.left_bottom + left,
                quad.right_top - right, quad.right_bottom - right)


def rectangle(top, bottom, left, right):
    return Quad(top, bottom, left, left, right, right)


# Image synthesis

def coverage(quads):
    cover = [[0.0] * COLUMNS for _ in range(ROWS)]
    for r in range(ROWS):
        full = [0.0] * (COLUMNS + 1)
        for k in range(SUBROWS):
            y = r - 0.5 + (k + 0.5) / SUBROWS

            # merge the spans of this subrow
            spans = sorted(quad.span(y) for quad in quads if quad.top <= y < quad.bottom)
            merged = []
            for left, right in spans:
                if right <= left:
                    continue
                if merged and left <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], right)
                else:
                    merged.append([left, right])

            # add the covered share of each pixel
            for left, right in merged:
                u = min(max(left + 0.5, 0.0), float(COLUMNS))
                v = min(max(right + 0.5, 0.0), float(COLUMNS))
                if v <= u:
                    continue
                first, last = int(math.floor(u)), int(math.floor(v))
                if first == last:
                    cover[r][first] += (v - u) / SUBROWS
                    continue
                cover[r][first] += (first + 1 - u) / SUBROWS
                full[first + 1] += 1.0 / SUBROWS
                full[last] -= 1.0 / SUBROWS
                if last < COLUMNS:
                    cover[r][last] += (v - last) / SUBROWS
        running = 0.0
        for c in range(COLUMNS):
            running += full[c]
            cover[r][c] += running
    return cover


def blur(image):
    def smooth(line):
        n = len(line)
        return [(line[max(i - 1, 0)] + 2 * line[i] + line[min(i + 1, n - 1)]) / 4 for i in range(n)]
    rows = [smooth(row) for row in image]
    columns = [smooth([rows[r][c] for r in range(ROWS)]) for c in range(COLUMNS)]
    return [[columns[c][r] for c in range(COLUMNS)] for r in range(ROWS)]


def render(quads, rng):
    cover = coverage(quads)
    level = [[BACKGROUND + (FEATURE - BACKGROUND) * min(value, 1.0) for value in row] for row in cover]
    smooth = blur(level)
    return [[min(255, max(0, int(math.floor(smooth[r][c] + rng.integer(-NOISE, NOISE) + 0.5))))
             for c in range(COLUMNS)] for r in range(ROWS)]


# Streams

def pixel_beats(number, pixels, beats=TILE_BEATS, last_on=None, start_on=0, rng=None):
    stream = []
    for k in range(beats):
        row, column = k // 32, 4 * (k % 32)
        data = sum(pixels[row][column + byte] << (8 * byte) for byte in range(4))
        user = 0x100 | number if k == start_on else 0
        if rng is not None and k != start_on:
            user = rng.integer(0, 255)
        last = int(k == (beats - 1 if last_on is None else last_on))
        stream.append((last, user, data))
    return stream


def junk_pixel_beats(rng, count, last_on=()):
    return [(int(k in last_on), rng.integer(0, 255), rng.integer(0, 2 ** 32 - 1)) for k in range(count)]


def trap_beats(number, trapezoids, last=True, rng=None):
    ignored = (lambda bits: rng.integer(0, 2 ** bits - 1)) if rng else (lambda bits: 0)
    stream = [(0, model.header_word(number, ignored(55)))]
    stream.extend((0, trapezoid.encode(ignored(19))) for trapezoid in trapezoids)
    if last:
        stream[-1] = (1, stream[-1][1])
    return stream


# Tiles and cases

@dataclass
class Feature:
    trapezoids: list
    bias: float = 0.0
    shift_x: float = 0.0
    shift_y: float = 0.0
    printed: list = None

    def quads(self):
        if self.printed is not None:
            return self.printed
        quads = [design_quad(trapezoid) for trapezoid in self.trapezoids]
        return [moved(quad, self.bias, self.shift_x, self.shift_y) for quad in quads if quad]


@dataclass
class TileSpec:
    number: int
    features: list
    extra: list = field(default_factory=list)

    def trapezoids(self):
        return [trapezoid for feature in self.features for trapezoid in feature.trapezoids]

    def image(self, rng):
        quads = [quad for feature in self.features for quad in feature.quads()]
        return render(quads + self.extra, rng)


@dataclass
class Entry:
    pixels: list
    traps: list
    note: str = ""
    registers: tuple = None


@dataclass
class CaseSpec:
    name: str
    entries: list = field(default_factory=list)
    registers: tuple = DEFAULT_REGISTERS
    notes: bool = False
    revision: str = "A"

    def add(self, tile, rng, note="", traps=True, pixels=True, ignored_bits=False, registers=None):
        entry = Entry(pixel_beats(tile.number, tile.image(rng)) if pixels else [],
                      trap_beats(tile.number, tile.trapezoids(), rng=rng if ignored_bits else None)
                      if traps else [], note, registers)
        self.entries.append(entry)
        return entry


def rect(top, bottom, left, right, label):
    return Trapezoid(top, bottom, left, right, left, right, label)


# Realistic pattern

def vertical_lines(rng, left, right, labels):
    width, space = rng.choice([2, 3, 4, 6]), rng.choice([3, 4, 5, 6])
    features = []
    x = left
    while x + width - 1 <= right and labels:
        top = rng.choice([0, 0, rng.integer(1, 10)])
        bottom = rng.choice([31, 31, rng.integer(20, 30)])
        features.append(Feature([rect(top, bottom, x, x + width - 1, labels.pop(0))]))
        x += width + space
    return features


def horizontal_lines(rng, left, right, labels):
    height, space = rng.choice([3, 4, 5]), rng.choice([3, 4, 6])
    features = []
    y = rng.integer(0, 3)
    while y + height - 1 <= 31 and labels:
        start = left + rng.choice([0, rng.integer(0, 6)])
        features.append(Feature([rect(y, y + height - 1, start, right, labels.pop(0))]))
        y += height + space
    return features


def contacts(rng, left, right, labels):
    size = rng.choice([3, 4, 5])
    pitch = size + rng.choice([3, 4, 5])
    features = []
    for y in range(rng.integer(1, 4), 32 - size, pitch):
        for x in range(left, right - size + 2, pitch):
            if labels:
                features.append(Feature([rect(y, y + size - 1, x, x + size - 1, labels.pop(0))]))
    return features


def diagonal_lines(rng, left, right, labels):
    width, space = rng.choice([3, 4, 5]), rng.choice([4, 5, 6])
    rise = rng.choice([1, 2])
    height = rng.choice([15, 20, 31])
    top = rng.integer(0, 31 - height)
    drift = height // rise
    features = []
    x = left
    while x + width - 1 + drift <= right and labels:
        features.append(Feature([Trapezoid(top, top + height, x, x + width - 1,
                                           x + drift, x + width - 1 + drift, labels.pop(0))]))
        x += width + space
    return features


def l_shapes(rng, left, right, labels):
    width = rng.choice([3, 4])
    features = []
    x = left
    while x + 14 <= right and labels:
        top = rng.integer(0, 6)
        bottom = rng.integer(top + 14, 31)
        arm = rng.integer(x + 8, min(x + 18, right))
        label = labels.pop(0)
        features.append(Feature([rect(top, bottom, x, x + width - 1, label),
                                 rect(bottom - width + 1, bottom, x, arm, label)]))
        x = arm + 5
    return features


PATTERNS = (vertical_lines, horizontal_lines, contacts, diagonal_lines, l_shapes)


def realistic_tile(rng, number, bias=0.3, shift=0.25):
    while True:
        labels = list(range(1, 64))
        features = []
        edges = [0] + sorted(rng.integer(24, 104) for _ in range(2)) + [128]
        for band in range(3):
            left = edges[band] + (0 if band == 0 else 2)
            right = edges[band + 1] - 2
            if right - left < 10:
                continue
            features.extend(rng.choice(PATTERNS)(rng, left, right, labels))
        for feature in features:
            feature.bias = rng.uniform(-bias, bias)
            feature.shift_x = rng.uniform(-shift, shift)
            feature.shift_y = rng.uniform(-shift, shift)
        tile = TileSpec(number, features)
        if 300 <= model.seed_words(tile.trapezoids()) <= 1000:
            return tile


# Cases

def case_workload(rng):
    case = CaseSpec("workload")
    for number in range(0x40, 0x4A):
        case.add(realistic_tile(rng, number), rng)
    return case


def edge_features(bias=0.0, shift=0.0):
    features = [Feature([rect(6, 25, 14, 25, 1)]),
                Feature([rect(11, 18, 36, 70, 2)]),
                Feature([Trapezoid(5, 26, 78, 87, 99, 108, 3)]),
                Feature([Trapezoid(4, 27, 108, 113, 118, 123, 4)])]
    for feature in features:
        feature.bias, feature.shift_x, feature.shift_y = bias, shift, shift
    return features


def case_edges(rng):
    case = CaseSpec("edges")
    for number, bias, shift in ((0x60, 0.0, 0.0), (0x61, 0.5, 0.0), (0x62, -0.5, 0.0), (0x63, 0.0, 1.0)):
        case.add(TileSpec(number, edge_features(bias, shift)), rng)
    return case


def case_empty(rng):
    case = CaseSpec("empty")
    case.add(realistic_tile(rng, 0x70), rng)
    case.add(TileSpec(0x71, []), rng)
    case.add(realistic_tile(rng, 0x72), rng)
    bridge = [rectangle(9.5, 21.5, 19.5, 29.5), rectangle(13.5, 17.5, 49.5, 99.5)]
    case.add(TileSpec(0x73, [], extra=bridge), rng)
    case.add(realistic_tile(rng, 0x74), rng)
    return case


def case_border(rng):
    case = CaseSpec("border")
    first = [Feature([rect(0, 12, 20, 27, 1)]), Feature([rect(19, 31, 40, 45, 2)]),
             Feature([rect(14, 18, 0, 30, 3)]), Feature([rect(6, 10, 97, 127, 4)]),
             Feature([rect(0, 4, 0, 4, 5)]), Feature([rect(27, 31, 123, 127, 6)]),
             Feature([rect(0, 31, 60, 65, 7)]), Feature([rect(22, 31, 80, 127, 8)])]
    case.add(TileSpec(0x80, first), rng)
    second = [Feature([rect(0, 31, 10, 15, 1)]), Feature([rect(0, 31, 104, 109, 2)]),
              Feature([rect(0, 5, 30, 100, 3)]), Feature([rect(26, 31, 30, 100, 4)]),
              Feature([rect(12, 19, 0, 6, 5)]), Feature([rect(12, 19, 121, 127, 6)]),
              Feature([Trapezoid(8, 23, 40, 50, 60, 70, 7)])]
    case.add(TileSpec(0x81, second), rng)
    return case


def case_open(rng):
    case = CaseSpec("open")
    line = Feature([rect(0, 31, 40, 47, 1)])
    quad = design_quad(line.trapezoids[0])
    line.printed = [clipped_rows(quad, -1, 14.5), clipped_rows(quad, 16.5, 33)]
    narrow = Feature([rect(2, 29, 90, 92, 2)])
    quad = design_quad(narrow.trapezoids[0])
    narrow.printed = [clipped_rows(quad, -1, 13.5), clipped_rows(quad, 15.5, 33)]
    long_open = Feature([rect(22, 25, 60, 119, 3)])
    long_open.printed = [trimmed(design_quad(long_open.trapezoids[0]), right=40)]
    whole = Feature([rect(4, 12, 60, 80, 4)])
    case.add(TileSpec(0x90, [line, narrow, long_open, whole]), rng)
    case.add(realistic_tile(rng, 0x91), rng)
    return case


def case_dense(rng):
    case = CaseSpec("dense")
    case.add(realistic_tile(rng, 0xA0), rng)
    lines = [Feature([rect(0, 31, 2 * k, 2 * k, k)]) for k in range(64)]
    case.add(TileSpec(0xA1, lines), rng)
    case.add(realistic_tile(rng, 0xA2), rng)
    return case


def case_extremes(rng):
    case = CaseSpec("extremes")
    first = [Feature([rect(0, 31, 0, 2, 0)]),
             Feature([rect(0, 31, 125, 127, 63)]),
             Feature([Trapezoid(20, 10, 30, 40, 30, 40, 5)]),
             Feature([Trapezoid(5, 25, 60, 50, 60, 50, 6)]),
             Feature([rect(15, 15, 64, 64, 7)]),
             Feature([Trapezoid(2, 29, 30, 30, 10, 50, 8)]),
             Feature([Trapezoid(5, 25, 70, 90, 90, 70, 9)]),
             Feature([rect(8, 20, 95, 110, 10)]),
             Feature([rect(14, 26, 102, 118, 11)]),
             Feature([Trapezoid(28, 28, 40, 60, 0, 127, 13)]),
             Feature([rect(0, 0, 10, 20, 14)]),
             Feature([rect(31, 31, 70, 90, 15)]),
             Feature([rect(0, 0, 127, 127, 16)])]
    first.insert(9, Feature([rect(6, 12, 6, 20, 12), rect(10, 24, 14, 22, 12)]))
    case.add(TileSpec(0xB0, first), rng, ignored_bits=True)

    grid = []
    for label in range(64):
        y, x = 2 + 8 * (label // 16), 2 + 8 * (label % 16)
        grid.append(Feature([rect(y, y + 3, x, x + 3, label)]))
    case.add(TileSpec(0xB1, grid), rng, ignored_bits=True)

    # print a hole into a feature that covers the whole tile
    whole = Feature([rect(0, 31, 0, 127, 63)])
    corner = Feature([rect(31, 31, 127, 127, 0)])
    tile = TileSpec(0xB2, [whole, corner])
    image = tile.image(rng)
    hole = render([rectangle(10.5, 20.5, 40.5, 70.5)], rng)
    pixels = [[min(255, max(0, image[r][c] - hole[r][c] + BACKGROUND)) for c in range(COLUMNS)]
              for r in range(ROWS)]
    case.entries.append(Entry(pixel_beats(0xB2, pixels), trap_beats(0xB2, tile.trapezoids(), rng=rng)))
    case.add(realistic_tile(rng, 0xB3), rng)
    return case


def case_overlap(rng):
    case = CaseSpec("overlap")
    right = Feature([rect(8, 20, 60, 122, 1)])
    right.printed = [trimmed(design_quad(right.trapezoids[0]), right=3)]
    bottom = Feature([rect(5, 26, 14, 27, 2)])
    quad = design_quad(bottom.trapezoids[0])
    bottom.printed = [clipped_rows(quad, quad.top, quad.bottom - 3)]
    case.add(TileSpec(0xC0, [right, bottom, Feature([rect(24, 29, 40, 100, 3)])]), rng)
    case.add(realistic_tile(rng, 0xC1), rng)
    return case


def case_framing(rng):
    case = CaseSpec("framing", notes=True)

    # junk before the first start bit, orphan trapezoid beats before a header
    tile = realistic_tile(rng, 0x20)
    orphans = [(0, rect(3, 9, 10, 20, 1).encode()), (1, rect(3, 9, 30, 40, 2).encode()),
               (0, rect(3, 9, 50, 60, 3).encode())]
    case.entries.append(Entry(junk_pixel_beats(rng, 5, last_on=(2,)) + pixel_beats(0x20, tile.image(rng)),
                              orphans + trap_beats(0x20, tile.trapezoids()),
                              "tile 20: 5 pixel beats without a start bit before the tile (one with "
                              "tlast) are discarded; 3 trapezoid beats before the header (one with "
                              "tlast) are discarded. The summary has no error bit."))

    # early tlast in the middle of a row
    tile = TileSpec(0x21, [Feature([rect(0, 31, 20 + 12 * k, 25 + 12 * k, k + 1)], shift_x=-0.3)
                           for k in range(8)])
    case.entries.append(Entry(pixel_beats(0x21, tile.image(rng), beats=601),
                              trap_beats(0x21, tile.trapezoids()),
                              "tile 21: tlast on beat 600 (row 18, columns 96 to 99). The tile "
                              "ends there with FRAMING. A point at pixel (r, c) is kept only if "
                              "pixel (r + 2, c + 2) was received, so row 16 keeps columns up to 97 "
                              "(its points at 91 and 97) and rows 17 on give none."))

    # missing tlast, junk after it, and a trapezoid tile cut by the next header
    tile = realistic_tile(rng, 0x22)
    beats = pixel_beats(0x22, tile.image(rng))
    beats[-1] = (0, 0, beats[-1][2])
    traps = trap_beats(0x22, tile.trapezoids(), last=False)
    case.entries.append(Entry(beats + junk_pixel_beats(rng, 7, last_on=(3,)), traps,
                              "tile 22: beat 1023 without tlast ends the tile with FRAMING; 7 junk "
                              "beats follow and are discarded. Its trapezoid tile has no tlast and "
                              "is closed as cut by the header of tile 23, so the summary has CUT. "
                              "The trapezoid stream must not wait for this tile's results, because "
                              "only the next header closes it."))

    # start bit in the middle of a tile, orphan trapezoids after a tlast
    tile = realistic_tile(rng, 0x23)
    case.entries.append(Entry(pixel_beats(0x23, tile.image(rng), beats=650, last_on=-1),
                              trap_beats(0x23, tile.trapezoids())
                              + [(0, rect(1, 2, 3, 4, 5).encode()), (1, rect(5, 6, 7, 8, 9).encode())],
                              "tile 23: 650 beats, then the start bit of tile 24 ends it with "
                              "FRAMING (last beat 649, row 20). 2 trapezoid beats after its tlast "
                              "are discarded."))

    # the tile that starts mid-tile, with garbage in tuser on its other beats
    tile = realistic_tile(rng, 0x24)
    case.entries.append(Entry(pixel_beats(0x24, tile.image(rng), rng=rng), trap_beats(0x24, tile.trapezoids()),
                              "tile 24: starts on the beat that cut tile 23. tuser[7:0] carries "
                              "random values on every beat but the first, which are ignored. "
                              "The summary has no error bit."))

    # a cut trapezoid tile with no trapezoid before the next header
    tile = realistic_tile(rng, 0x25)
    case.entries.append(Entry(pixel_beats(0x25, tile.image(rng)), [(0, model.header_word(0x25))],
                              "tile 25: header only, without tlast, so the header of tile 26 cuts "
                              "it. The map is empty and every point is a BRIDGE, with CUT."))
    tile = realistic_tile(rng, 0x26)
    case.entries.append(Entry(pixel_beats(0x26, tile.image(rng)), trap_beats(0x26, tile.trapezoids()),
                              "tile 26: a normal tile."))
    return case


def case_pairing(rng):
    case = CaseSpec("pairing", notes=True)
    case.add(realistic_tile(rng, 0xFC), rng, "tile fc: normal.")
    case.add(realistic_tile(rng, 0xFD), rng, "tile fd: pixel tile without its trapezoid tile. "
             "Tile fe is newer and held (or still in the FIFO), so fd is processed with ABORT: "
             "points are counted, no point or feature record, empty histogram.", traps=False)
    case.add(realistic_tile(rng, 0xFE), rng, "tile fe: normal.")
    case.add(realistic_tile(rng, 0xFF), rng, "tile ff: trapezoid tile without its pixel tile. "
             "It is dropped when pixel tile 00 is judged, because ff is older than 00 across "
             "the wrap. No results.", pixels=False)
    case.add(realistic_tile(rng, 0x00), rng, "tile 00: normal, after the drop of ff.")
    case.add(realistic_tile(rng, 0x01), rng, "tile 01: pixel tile without its trapezoid tile, "
             "tile 02 is newer, so 01 has ABORT.", traps=False)
    case.add(realistic_tile(rng, 0x02), rng, "tile 02: trapezoid tile only, dropped when 04 is "
             "judged.", pixels=False)
    case.add(realistic_tile(rng, 0x03), rng, "tile 03: trapezoid tile only, dropped when 04 is "
             "judged (two drops in a row).", pixels=False)
    case.add(realistic_tile(rng, 0x04), rng, "tile 04: normal, after the drops of 02 and 03.")
    case.add(realistic_tile(rng, 0x05), rng, "tile 05: pixel tile without its trapezoid tile, "
             "with nothing left in the FIFO or the rasterizer, so 05 has ABORT.", traps=False)
    return case


def case_settings(rng):
    case = CaseSpec("settings", registers=(0x0, 0x3C, 0x20, 0x0, 0x10))
    for number in (0xD0, 0xD1, 0xD2):
        case.add(realistic_tile(rng, number, bias=0.6), rng)
    return case


def case_settings_clamp(rng):
    case = CaseSpec("settings_clamp", registers=(0x1, 0x30, 0x3F, 0x0, 0x1F))
    for number in (0xD8, 0xD9):
        case.add(realistic_tile(rng, number, bias=0.6), rng)
    return case


def case_ahead(rng):
    case = CaseSpec("ahead", notes=True)
    case.add(realistic_tile(rng, 0x30), rng,
             "tile 30: normal. The testbench sends trapezoid tiles 30 to 33 before the first pixel "
             "beat, so both distance slots and both seed slots fill.")
    case.add(realistic_tile(rng, 0x31), rng, "tile 31: normal.")

    # every label designed and none printed
    grid = []
    for label in range(64):
        y, x = 2 + 8 * (label // 16), 2 + 8 * (label % 16)
        grid.append(Feature([rect(y, y + 3, x, x + 3, label)], printed=[]))
    case.add(TileSpec(0x32, grid), rng,
             "tile 32: a grid of 64 contacts with labels 0 to 63, none printed, so every feature "
             "with edge pixels in the window is missing. Its seed slot waits for a free distance "
             "slot while tile 33 is rasterized into the other one, and each feature record must "
             "still carry tile 32's own edge pixels.")
    case.add(realistic_tile(rng, 0x33), rng, "tile 33: normal.")

    # printed edge ten pixels left of the design edge
    bar = Feature([rect(0, 31, 100, 110, 1)], printed=[rectangle(-0.5, 31.5, 89.5, 110.5)])
    case.add(TileSpec(0x34, [bar]), rng,
             "tile 34: one bar designed at columns 100 to 110 and printed from column 90. The "
             "distances read by the points of its left edge come from the right, through columns "
             "90 to 99 of the backward pass, in every row.")
    return case


# Revision B cases

# OUTLIER 0 gives a point record for every nonzero EPE, so that a change made by
# the guard shows in the records and not only in the histogram.
GUARDED = (0x7, 16, 24, 0, 8)
UNGUARDED = (0x3, 16, 24, 0, 8)
RESET_VALUES = (0x3, 16, 24, 8, 8)
REVISION_B_PREFIX = "revision_b_"


# Contacts printed off their design by up to shift pixels, so that many
# contours lie between two features, where the window mixes their labels.
def misaligned_contacts(rng, number, size, gap, shift, bias=0.3):
    features = []
    label = 0
    for y in range(2, 31 - size, size + gap):
        for x in range(2, 127 - size, size + gap):
            features.append(Feature([rect(y, y + size - 1, x, x + size - 1, label % 64)],
                                    bias=rng.uniform(-bias, bias),
                                    shift_x=rng.uniform(-shift, shift),
                                    shift_y=rng.uniform(-shift, shift)))
            label += 1
    return TileSpec(number, features)


# Label borders in the first and last rows and columns of the point window.
# Each border lies in a gap of odd width, whose middle pixel ties and takes the
# first label, so the two sides of the border hold different distances.
def window_edge_tile(number):
    features = [Feature([rect(0, 31, 0, 2, 1)]),
                Feature([rect(8, 31, 6, 9, 2)], shift_x=-1.5),
                Feature([rect(0, 2, 20, 100, 5)]),
                Feature([rect(6, 9, 20, 60, 6)], shift_y=-1.5),
                Feature([rect(0, 24, 112, 121, 4)], printed=[rectangle(-0.5, 24.5, 111.5, 120.5)]),
                Feature([rect(0, 31, 125, 127, 3)], printed=[rectangle(-0.5, 31.5, 123.2, 127.5)]),
                Feature([rect(20, 24, 64, 100, 8)]),
                Feature([rect(28, 31, 20, 100, 7)], printed=[rectangle(26.6, 31.5, 19.5, 100.5)])]
    return TileSpec(number, features)


# A bar printed where the distance from the only feature reaches 511, the
# border between its label and label 0 of the pixels that no seed reaches.
def saturation_tile(number):
    feature = Feature([rect(6, 25, 2, 9, 12)])
    bar = rectangle(3.5, 28.5, 94.8, 100.5)
    return TileSpec(number, [feature], extra=[bar])


def single_label_tile(rng, number, label):
    tile = realistic_tile(rng, number)
    for feature in tile.features:
        feature.trapezoids = [dataclasses.replace(trapezoid, label=label)
                              for trapezoid in feature.trapezoids]
    return tile


def case_revision_b_windows(rng):
    case = CaseSpec(REVISION_B_PREFIX + "windows", registers=GUARDED, notes=True, revision="B")
    case.add(misaligned_contacts(rng, 0xE0, 4, 3, 1.5), rng,
             "tile e0: contacts of 4 pixels at 3-pixel gaps, printed up to 1.5 pixels off.")
    case.add(misaligned_contacts(rng, 0xE1, 6, 3, 1.0), rng,
             "tile e1: contacts of 6 pixels at 3-pixel gaps, printed up to 1 pixel off.")
    case.add(window_edge_tile(0xE2), rng,
             "tile e2: label borders at rows 4 and 27 and columns 4 and 123, the edges of the "
             "point window.")
    case.add(single_label_tile(rng, 0xE3, 9), rng,
             "tile e3: a realistic tile whose features all carry label 9, so no window mixes "
             "labels and the guard changes nothing.")
    case.add(saturation_tile(0xE4), rng,
             "tile e4: one feature at columns 2 to 9 and an undesigned bar printed from column "
             "94.8, where the distance saturates at 511 and the label turns to 0.")
    return case


def case_revision_b_switch(rng):
    case = CaseSpec(REVISION_B_PREFIX + "switch", registers=UNGUARDED, notes=True, revision="B")
    plan = ((0xE8, UNGUARDED, "GUARD off"),
            (0xE9, GUARDED, "GUARD written to 1 while tile e8 runs"),
            (0xEA, GUARDED, "GUARD still 1"),
            (0xEB, UNGUARDED, "GUARD written to 0 while tile ea runs"),
            (0xEC, GUARDED, "GUARD written to 1 while tile eb runs"))
    for number, registers, what in plan:
        case.add(misaligned_contacts(rng, number, 4, 3, 1.5), rng,
                 f"tile {number:02x}: {what}. The running tile keeps the value it sampled at "
                 f"its first beat.", registers=registers)
    return case


def case_revision_b_reset(rng):
    case = CaseSpec(REVISION_B_PREFIX + "reset", registers=GUARDED, notes=True, revision="B")
    case.add(misaligned_contacts(rng, 0xF0, 4, 3, 1.5), rng,
             "tile f0: GUARD on. An AXI4-Lite reset falls while its pixels stream in, and the "
             "tile keeps the settings it sampled.", registers=GUARDED)
    case.add(misaligned_contacts(rng, 0xF1, 4, 3, 1.5), rng,
             "tile f1: starts after the reset and samples the reset values, GUARD 0 among them.",
             registers=RESET_VALUES)
    case.add(misaligned_contacts(rng, 0xF2, 4, 3, 1.5), rng,
             "tile f2: the settings of tile f0, written again while tile f1 runs.",
             registers=GUARDED)
    return case


# Columns 4k + 2 are bright and 4k dark, so every odd column holds the
# gradient peak of a vertical edge. The odd columns 8k + 5 and 8k + 7 are
# raised by a step that changes every 8 columns, which moves each point's
# subpixel offset towards the side of the stronger neighbour: the points of
# columns 3 mod 4 lean right and their windows straddle a map word. A row
# offset that flips every two rows turns the gradient diagonal, so that dy
# is not 0 either.
def straddle_pixels(steps):
    pixels = []
    for r in range(ROWS):
        offset = 40 if (r // 2) % 2 else 0
        row = []
        for c in range(COLUMNS):
            if c % 2 == 0:
                value = 80 + (40 if c % 4 == 2 else 0)
            else:
                value = 90 + (steps[(c // 8) % len(steps)] if c % 8 in (5, 7) else 0)
            row.append(value + offset)
        pixels.append(row)
    return pixels


# The window of a point at column X (sixteenths) covers columns X >> 4 and
# (X >> 4) + 1, which lie in different map words when X >> 4 is 3 mod 4.
def straddling_windows(points):
    return sum(1 for point in points if ((16 * point.column + point.dx) >> 4) % 4 == 3)


def case_straddle(rng):
    case = CaseSpec("straddle", registers=(0x3, 16, 24, 0, 8), notes=True)
    steps = [6, 14, 22, 30, 38]
    lines = [rect(0, 31, 4 * k + 1, 4 * k + 3, k + 1) for k in range(32)]
    for index, number in enumerate(range(0xE0, 0xE5)):
        pixels = straddle_pixels(steps[index:] + steps[:index])
        points = model.find_points(pixels, 16)
        note = (f"tile {number:02x}: {len(points)} points, {straddling_windows(points)} of them with a "
                f"window that straddles a map word. Each is flagged as an outlier, so each gives a "
                f"point record.")
        case.entries.append(Entry(pixel_beats(number, pixels), trap_beats(number, lines), note))
    return case


CASES = (case_workload, case_edges, case_empty, case_border, case_open, case_dense,
         case_extremes, case_overlap, case_framing, case_pairing, case_settings,
         case_settings_clamp, case_ahead, case_revision_b_windows, case_revision_b_switch,
         case_revision_b_reset, case_straddle)


# Guard statistics of one tile

NEAREST_NAMES = ("top left", "top right", "bottom left", "bottom right")
WINDOW_EDGES = ("row 4", "row 27", "column 4", "column 123")
CLASSES = (("one other label", "two other labels", "three other labels") + NEAREST_NAMES
           + ("straddling a map word", "fraction of exactly 8") + WINDOW_EDGES)


# Points whose window mixes labels, and those whose EPE the guard changes, by class
@dataclass
class GuardStatistics:
    points: int = 0
    uniform: int = 0
    guarded: dict = field(default_factory=lambda: dict.fromkeys(CLASSES, 0))
    changed: dict = field(default_factory=lambda: dict.fromkeys(CLASSES, 0))
    guarded_points: int = 0
    changed_points: int = 0
    records: int = 0

    def add(self, other):
        self.points += other.points
        self.uniform += other.uniform
        self.guarded_points += other.guarded_points
        self.changed_points += other.changed_points
        self.records += other.records
        for name in CLASSES:
            self.guarded[name] += other.guarded[name]
            self.changed[name] += other.changed[name]


def point_record_keys(result):
    return {(beat >> 30) & ((1 << 22) - 1): beat for beat in result.beats
            if beat >> 60 == model.RECORD_POINT}


def guard_statistics(pixel_tile, trap_tile, settings):
    statistics = GuardStatistics()
    if trap_tile is None:
        return statistics
    seeds = model.make_seeds(trap_tile.trapezoids)
    distance, label = model.distance_transform(seeds)
    points = model.find_points(pixel_tile.pixels, settings.edge_threshold, pixel_tile.last_beat)
    statistics.points = len(points)
    for point in points:
        y, x = 16 * point.row + point.dy, 16 * point.column + point.dx
        y0, fy, x0, fx = y >> 4, y & 15, x >> 4, x & 15
        nearest = label[y0 + (fy >= 8)][x0 + (fx >= 8)]
        window = (label[y0][x0], label[y0][x0 + 1], label[y0 + 1][x0], label[y0 + 1][x0 + 1])
        others = sum(1 for value in window if value != nearest)
        if not others:
            statistics.uniform += 1
            continue
        changed = (model.point_epe(point, distance, label)[0]
                   != model.point_epe(point, distance, label, guard=True)[0])
        classes = [CLASSES[others - 1], NEAREST_NAMES[2 * (fy >= 8) + (fx >= 8)]]
        classes += ["straddling a map word"] if x0 % 4 == 3 else []
        classes += ["fraction of exactly 8"] if fx == 8 or fy == 8 else []
        classes += [name for name, hit in zip(WINDOW_EDGES, (point.row == 4, point.row == 27,
                                                             point.column == 4, point.column == 123))
                    if hit]
        statistics.guarded_points += 1
        statistics.changed_points += changed
        for name in classes:
            statistics.guarded[name] += 1
            statistics.changed[name] += changed

    # point records that the guard changes, adds or removes
    on = point_record_keys(model.judge_tile(pixel_tile, trap_tile, dataclasses.replace(settings, guard=True)))
    off = point_record_keys(model.judge_tile(pixel_tile, trap_tile, dataclasses.replace(settings, guard=False)))
    statistics.records = sum(1 for key in set(on) | set(off) if on.get(key) != off.get(key))
    return statistics


def describe_guard(statistics, guard):
    s = statistics
    classes = ", ".join(f"{name} {s.guarded[name]} ({s.changed[name]})" for name in CLASSES)
    return (f"GUARD {int(guard)}. Of {s.points} points, {s.uniform} have four labels equal to the "
            f"nearest sample's and {s.guarded_points} have not. Those by class, with the number "
            f"whose EPE the guard changes in parentheses: {classes}. The guard changes "
            f"{s.changed_points} EPEs and {s.records} point records of this tile"
            f"{'' if guard else ', but it is off here'}.")


def check_guard_coverage(name, total):
    missing = [key for key in CLASSES if not total.changed[key]]
    if not total.uniform:
        missing.append("four equal labels")
    if missing:
        raise RuntimeError(f"{name}: no guarded point changes for {', '.join(missing)}")


# Output

def write_hex(path, values, digits, counted=True):
    with open(path, "w") as handle:
        handle.write(model.CASE_HEADER + "\n")
        if counted:
            handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def build_case(spec, folder):
    pixels = [beat for entry in spec.entries for beat in entry.pixels]
    traps = [beat for entry in spec.entries for beat in entry.traps]
    entries = [(len(entry.pixels), len(entry.traps), 0) for entry in spec.entries]
    settings = model.Settings.from_registers(*spec.registers)

    # take each tile's settings from its entry in revision B
    registers = [entry.registers or spec.registers for entry in spec.entries]
    if spec.revision == "B":
        if registers[0] != spec.registers:
            raise RuntimeError(f"{spec.name}: settings.hex must hold the first entry's registers")
        per_entry = [model.Settings.from_registers(*values, revision="B") for values in registers]
        settings = lambda first_beat: per_entry[model.entry_index(entries, first_beat)]

    run = model.run_engine(pixels, traps, settings)
    if run.pixel_framing.open_tile or run.trap_framing.open_tile or run.still_held:
        raise RuntimeError(f"{spec.name}: a tile is left open or held at the end of the case")
    counts = model.results_per_entry(run, entries)
    entries = [(p, t, r) for (p, t, _), r in zip(entries, counts)]
    results = run.stream()

    # write the case files
    os.makedirs(folder, exist_ok=True)
    write_hex(os.path.join(folder, "tiles.hex"), [(p << 32) | (t << 16) | r for p, t, r in entries], 12)
    write_hex(os.path.join(folder, "pixels.hex"),
              [(last << 41) | (user << 32) | data for last, user, data in pixels], 11)
    write_hex(os.path.join(folder, "traps.hex"), [(last << 64) | data for last, data in traps], 17)
    write_hex(os.path.join(folder, "results.hex"), [(last << 64) | data for last, data in results], 17)
    write_hex(os.path.join(folder, "settings.hex"), list(spec.registers), 8, counted=False)
    notes = [entry.note for entry in spec.entries]
    if spec.revision == "B":
        write_hex(os.path.join(folder, "tile_settings.hex"),
                  [model.pack_tile_settings(values) for values in registers], 40)
        notes = guard_notes(spec, run, entries, per_entry)
    if spec.notes:
        with open(os.path.join(folder, "notes.txt"), "w") as handle:
            handle.write(model.CASE_HEADER + "\n")
            for index, note in enumerate(notes):
                p, t, r = entries[index]
                handle.write(f"entry {index}: {p} pixel beats, {t} trapezoid beats, {r} result beats. "
                             f"{note}\n")
    return run, entries


# Add the guard statistics to the notes, and fail a case whose guarded tiles
# lose a class of window.
def guard_notes(spec, run, entries, per_entry):
    notes = [entry.note for entry in spec.entries]
    pairs = model.pair_tiles(run.pixel_framing.tiles, run.trap_framing.tiles)[0]
    total = GuardStatistics()
    for pixel_tile, trap_tile in pairs:
        index = model.entry_index(entries, pixel_tile.first_beat)
        settings = per_entry[index]
        statistics = guard_statistics(pixel_tile, trap_tile, settings)
        notes[index] += " " + describe_guard(statistics, settings.guard)
        if statistics.guarded_points and not statistics.records:
            raise RuntimeError(f"{spec.name}: the guard changes no record of tile {pixel_tile.number:02x}")
        if settings.guard:
            total.add(statistics)
    if spec.name == REVISION_B_PREFIX + "windows":
        check_guard_coverage(spec.name, total)
    return notes


def describe(spec, run, entries):
    print(f"{spec.name}: {len(entries)} tile entries, {len(run.results)} pixel tiles, "
          f"{len(run.dropped)} trapezoid tiles dropped")
    traps = {tile.first_beat: tile for tile in run.trap_framing.tiles}
    for result in run.results:
        points = len(result.points)
        records = len(result.beats) - 5
        epes = [point.epe for point in result.points]
        spread = f", EPE {min(epes)} to {max(epes)}" if epes and not result.abort else ""
        print(f"  tile {result.number:02x}: points {points}, flagged {result.flagged}, "
              f"records {records}, broken {len(result.broken)}, hits {sum(result.hits)}"
              f"{', ABORT' if result.abort else ''}{', FRAMING' if result.framing else ''}"
              f"{', CUT' if result.cut else ''}{spread}")
    for tile in run.trap_framing.tiles:
        print(f"  trapezoid tile {tile.number:02x}: {len(tile.trapezoids)} trapezoids, "
              f"{model.seed_words(tile.trapezoids)} seed words, "
              f"rasterizer about {model.raster_cycles(tile.trapezoids)} cycles")


def main():
    parser = argparse.ArgumentParser(description="Write the Stonewall-EPE test cases")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    for index, builder in enumerate(CASES):
        rng = Random(SEED + index)
        spec = builder(rng)
        if arguments.only and spec.name not in arguments.only:
            continue
        run, entries = build_case(spec, os.path.join(arguments.out, spec.name))
        describe(spec, run, entries)
    return 0


if __name__ == "__main__":
    sys.exit(main())
