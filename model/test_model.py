#!/usr/bin/env python3
# Stonewall-EPE model self-test

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import epe_model as model
from epe_model import COLUMNS, ROWS, Point, Seeds, Trapezoid

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CASE_NAMES = ("workload", "edges", "empty", "border", "open", "dense", "extremes", "overlap",
              "framing", "pairing", "settings", "settings_clamp", "ahead", "straddle")
REVISION_B_CASE_NAMES = ("revision_b_windows", "revision_b_switch", "revision_b_reset")

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
        print(f"PASS {name}")
    else:
        failed += 1
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def step_image(column, low=40, high=200):
    return [[high if c >= column else low for c in range(COLUMNS)] for _ in range(ROWS)]


def beats_of(pixels, number, count=model.TILE_BEATS, last_on=None):
    beats = []
    for k in range(count):
        row, column = k // 32, 4 * (k % 32)
        data = sum(pixels[row][column + byte] << (8 * byte) for byte in range(4))
        last = int(k == (count - 1 if last_on is None else last_on))
        beats.append((last, (0x100 | number) if k == 0 else 0, data))
    return beats


def empty_seeds():
    return Seeds(model.zeros(), model.zeros(), model.zeros())


def test_gradient():
    print("gradient")
    gx, gy, magnitude = model.sobel(step_image(60))
    check("step Gx at column 59", gx[10][59], 640)
    check("step M at columns 58 to 61", magnitude[10][58:62], [0, 80, 80, 0])
    check("border M is 0", (magnitude[0][59], magnitude[10][0], magnitude[31][60]), (0, 0, 0))
    check("direction 0", model.direction(10, 3), 0)
    check("direction 2", model.direction(3, -10), 2)
    check("direction 1", model.direction(-10, -9), 1)
    check("direction 3", model.direction(10, -9), 3)
    check("direction at 5 ay = 2 ax", model.direction(5, 2), 1)


def test_suppression():
    print("non-maximum suppression and subpixel offset")
    check("offset a=10 M=20 b=15", model.subpixel_step(10, 20, 15), 3)
    check("offset a=15 M=20 b=10", model.subpixel_step(15, 20, 10), -3)
    check("offset a=0 M=80 b=80", model.subpixel_step(0, 80, 80), 8)
    check("offset a=5 M=20 b=5", model.subpixel_step(5, 20, 5), 0)
    check("offset a=0 M=9 b=1 rounds down", model.subpixel_step(0, 9, 1), 0)
    check("offset a=0 M=9 b=2", model.subpixel_step(0, 9, 2), 1)
    check("offset a=0 M=17 b=2, a half rounds up", model.subpixel_step(0, 17, 2), 1)
    points = model.find_points(step_image(60), 16)
    check("step gives one point a row", len(points), 24)
    check("step point on the pixel edge", points[0], Point(4, 59, 0, 8))
    check("threshold above M gives none", model.find_points(step_image(60), 81), [])
    check("threshold equal to M keeps them", len(model.find_points(step_image(60), 80)), 24)
    check("received rule, last beat of (r+2, c+2)", model.point_received(16, 97, 600), True)
    check("received rule, one column later", model.point_received(16, 98, 600), False)
    truncated = model.find_points(step_image(60), 16, last_beat=20 * 32 + 15)
    check("early end at beat 655 keeps rows 4 to 18",
          (len(truncated), truncated[-1]), (15, Point(18, 59, 0, 8)))


def test_rasterization():
    print("rasterization")
    spans = model.trapezoid_spans(Trapezoid(0, 4, 10, 20, 13, 20, 1))
    check("slanted left edge 10 to 13 over 4 rows", [left for _, left, _ in spans], [10, 11, 12, 12, 13])
    spans = model.trapezoid_spans(Trapezoid(0, 4, 13, 20, 10, 20, 1))
    check("slanted left edge 13 to 10 over 4 rows", [left for _, left, _ in spans], [13, 12, 11, 11, 10])
    spans = model.trapezoid_spans(Trapezoid(3, 4, 10, 12, 11, 12, 1))
    check("two rows, half rounds up", [left for _, left, _ in spans], [10, 11])
    check("y1 below y0 covers nothing", model.trapezoid_spans(Trapezoid(9, 8, 0, 127, 0, 127, 1)), [])
    check("xl above xr covers nothing", model.trapezoid_spans(Trapezoid(1, 2, 9, 8, 9, 8, 1)), [])
    check("single row ignores the row-y1 columns",
          model.trapezoid_spans(Trapezoid(5, 5, 7, 9, 0, 127, 1)), [(5, 7, 9)])
    inside, label = model.rasterize([model.Trapezoid(0, 3, 0, 9, 0, 9, 1),
                                     model.Trapezoid(2, 5, 5, 12, 5, 12, 2)])
    check("later trapezoid overwrites", (label[2][6], label[1][6], label[2][11]), (2, 1, 2))


def test_edges():
    print("edge marking and edge counts")
    seeds = model.make_seeds([Trapezoid(10, 10, 10, 10, 10, 10, 7)])
    around = [(seeds.edge[r][c], seeds.label[r][c]) for r, c in ((9, 10), (10, 9), (10, 11), (11, 10))]
    check("single pixel marks its four neighbours", around, [(1, 7)] * 4)
    check("diagonal neighbour is no edge", seeds.edge[9][9], 0)
    check("seed byte of the pixel", seeds.byte(10, 10), 0xC7)
    seeds = model.make_seeds([Trapezoid(4, 8, 4, 9, 4, 9, 3), Trapezoid(4, 8, 10, 15, 10, 15, 3)])
    check("seam of one label is no edge", (seeds.edge[6][9], seeds.edge[6][10]), (0, 0))
    seeds = model.make_seeds([Trapezoid(4, 8, 4, 9, 4, 9, 3), Trapezoid(4, 8, 10, 15, 10, 15, 4)])
    check("seam of two labels is an edge", (seeds.edge[6][9], seeds.edge[6][10]), (1, 1))
    seeds = model.make_seeds([Trapezoid(5, 5, 4, 4, 4, 4, 1), Trapezoid(5, 5, 6, 6, 6, 6, 2)])
    check("space edge takes west before east", seeds.label[5][5], 1)
    seeds = model.make_seeds([Trapezoid(5, 5, 4, 4, 4, 4, 1), Trapezoid(5, 5, 6, 6, 6, 6, 2),
                              Trapezoid(4, 4, 5, 5, 5, 5, 3)])
    check("space edge takes north first", seeds.label[5][5], 3)
    seeds = model.make_seeds([Trapezoid(0, 31, 0, 127, 0, 127, 9)])
    check("tile border is never an edge", sum(map(sum, seeds.edge)), 0)
    seeds = model.make_seeds([Trapezoid(0, 5, 0, 5, 0, 5, 1)])
    counts = model.edge_counts(seeds)
    check("edge count of a corner square in the window", counts[1], 3)


def test_distance():
    print("distance transform")
    seeds = model.make_seeds([Trapezoid(10, 10, 10, 10, 10, 10, 5)])
    distance, label = model.distance_transform(seeds)
    window = [distance[r][9:12] for r in (9, 10, 11)]
    check("chamfer values of a 3x3 neighbourhood", window, [[9, 3, 9], [3, -3, 3], [9, 3, 9]])
    check("two pixels along a row", distance[10][12], 9)
    check("three pixels along a row", distance[10][13], 15)
    check("labels spread", (label[8][8], label[20][30]), (5, 5))
    check("saturated pixel keeps label 0", (distance[20][100], label[20][100]), (511, 0))
    check("far pixel saturates at 511", max(max(row) for row in distance), 511)

    seeds = empty_seeds()
    for r, c, value in ((0, 0, 1), (0, 2, 2)):
        seeds.edge[r][c], seeds.label[r][c] = 1, value
    distance, label = model.distance_transform(seeds)
    check("forward tie goes to NW before NE", (distance[1][1], label[1][1]), (11, 1))
    seeds = empty_seeds()
    for r, c, value in ((31, 127, 3), (31, 125, 4)):
        seeds.edge[r][c], seeds.label[r][c] = 1, value
    distance, label = model.distance_transform(seeds)
    check("backward tie goes to SE before SW", (distance[30][126], label[30][126]), (11, 3))
    check("row tie keeps the first label", label[31][126], 4)

    seeds = model.make_seeds([])
    distance, label = model.distance_transform(seeds)
    check("empty design is 511 everywhere", {value for row in distance for value in row}, {511})
    check("map word of -3 label 5", model.map_word(-3, 5), 0xFF45)


def test_epe():
    print("EPE of a point")
    check("S = -48", model.epe_from_sum(-48), 0)
    check("S = 47", model.epe_from_sum(47), 0)
    check("S = 48", model.epe_from_sum(48), 1)
    check("S = -49", model.epe_from_sum(-49), -1)
    check("S = -145", model.epe_from_sum(-145), -2)
    seeds = model.make_seeds([Trapezoid(0, 31, 60, 90, 60, 90, 1)])
    distance, label = model.distance_transform(seeds)
    check("vertical edge on the design edge", model.point_epe(Point(10, 59, 0, 8), distance, label), (0, 1))
    check("half a pixel into space", model.point_epe(Point(10, 59, 0, 0), distance, label), (8, 1))
    check("half a pixel inside", model.point_epe(Point(10, 60, 0, 0), distance, label), (-8, 1))
    check("one pixel inside", model.point_epe(Point(10, 60, 0, 8), distance, label), (-16, 1))
    points = model.find_points(step_image(60), 16)
    check("step image on the design edge reads 0 everywhere",
          {model.point_epe(point, distance, label)[0] for point in points}, {0})
    top = model.make_seeds([Trapezoid(12, 31, 0, 127, 0, 127, 2)])
    distance, label = model.distance_transform(top)
    check("horizontal edge on the design edge", model.point_epe(Point(11, 40, 8, 0), distance, label), (0, 2))

    # guard on a window that mixes two labels
    distance = [[0] * COLUMNS for _ in range(ROWS)]
    label = [[0] * COLUMNS for _ in range(ROWS)]
    distance[10][10], distance[10][11], distance[11][10], distance[11][11] = 12, 24, 36, 48
    label[10][10], label[10][11], label[11][10], label[11][11] = 1, 2, 1, 1
    point = Point(10, 10, 4, 4)
    check("interpolation without the guard", model.point_epe(point, distance, label), (56, 1))
    check("guard takes the nearest sample", model.point_epe(point, distance, label, guard=True), (32, 1))
    point = Point(10, 10, 0, 8)
    check("a fraction of exactly 8 takes the far sample", model.point_epe(point, distance, label),
          (48, 2))
    check("guard at a fraction of exactly 8", model.point_epe(point, distance, label, guard=True),
          (64, 2))
    label[10][11] = 1
    check("guard leaves a window of one label alone",
          model.point_epe(Point(10, 10, 4, 4), distance, label, guard=True), (56, 1))


def test_classification():
    print("classification, histogram and feature scan")
    expectations = ((8, (0, True)), (9, (1, True)), (-9, (1, True)), (24, (1, True)),
                    (25, (3, False)), (-25, (5, False)), (1363, (3, False)))
    for epe, expected in expectations:
        check(f"classify EPE {epe}", model.classify(epe, 24, 8), expected)
    check("outlier 0 flags every nonzero EPE", model.classify(-1, 24, 0), (1, True))
    bins = {epe: model.histogram_bin(epe) for epe in (-1363, -33, -32, -29, -1, 0, 3, 4, 27, 28, 31, 32, 1363)}
    check("histogram bin edges", bins, {-1363: 0, -33: 0, -32: 0, -29: 0, -1: 7, 0: 8, 3: 8, 4: 9,
                                        27: 14, 28: 15, 31: 15, 32: 15, 1363: 15})
    edges = [0] * 64
    hits = [0] * 64
    edges[1], hits[1] = 10, 5
    edges[2], hits[2] = 10, 4
    hits[3] = 7
    edges[63], hits[63] = 1, 0
    check("feature scan", model.feature_scan(edges, hits, 8), [(2, 10, 4), (63, 1, 0)])
    check("hit ratio 16 needs every edge pixel", model.feature_scan(edges, hits, 16),
          [(1, 10, 5), (2, 10, 4), (63, 1, 0)])
    check("hit ratio 0 never flags", model.feature_scan(edges, hits, 0), [])


def test_records():
    print("records and settings")
    record = model.point_record(0xAB, Point(27, 123, -8, 5), 63, -1363, 5)
    check("point record", record, 0x1ABDFBC17FAAD005)
    check("feature record", model.feature_record(0x01, 63, 4095, 1), 0x201FFFFC00400000)
    beats = model.summary_records(0xFF, True, False, True, 2880, 3, 2, 1, list(range(16)))
    check("summary header", beats[0], 0x3FFAB40003002001)
    check("histogram beat 3", beats[4], 0x4FF300F00E00D00C)
    check("queue point entry", model.queue_point_entry(Point(4, 5, -1, 1)), 0x8817E100)
    check("queue end marker with framing", model.queue_marker_entry(True, framing=True), 0xD0000100)
    settings = model.Settings.from_registers(0x7, 0x1FF, 0x3F, 0x1FFF, 0x1F)
    check("register values as stored",
          (settings.guard, settings.edge_threshold, settings.capture, settings.outlier, settings.hit_ratio),
          (False, 0xFF, 32, 0xFFF, 16))
    check("guard in revision B", model.Settings.from_registers(0x4, 16, 24, 8, 8, revision="B").guard, True)
    registers = [0x7, 0x10, 0x18, 0x0, 0xFFFFFFFF]
    check("tile settings packed and unpacked",
          model.unpack_tile_settings(model.pack_tile_settings(registers)), registers)
    entries = [(1029, 27, 12), (0, 5, 0), (601, 9, 5)]
    check("entry of a first beat", [model.entry_index(entries, beat) for beat in (0, 5, 1028, 1029, 1600)],
          [0, 0, 0, 2, 2])


def test_framing():
    print("pixel and trapezoid framing")
    pixels = step_image(60)
    junk = [(0, 0x12, 1), (1, 0x34, 2)]
    unterminated = beats_of(pixels, 2)
    unterminated[-1] = (0, 0, unterminated[-1][2])
    stream = (junk + beats_of(pixels, 1, count=601) + unterminated
              + [(0, 0, 7)] * 3 + beats_of(pixels, 3, count=10, last_on=-1) + beats_of(pixels, 4))
    framing = model.frame_pixel_stream(stream)
    summary = [(tile.number, tile.last_beat, tile.framing) for tile in framing.tiles]
    check("pixel tiles", summary, [(1, 600, True), (2, 1023, True), (3, 9, True), (4, 1023, False)])
    check("discarded pixel beats", framing.discarded, 5)
    check("no pixel tile left open", framing.open_tile, None)

    header = model.header_word
    trap = Trapezoid(1, 2, 3, 4, 5, 6, 7).encode(ignored=0x7FFFF)
    stream = [(0, trap), (1, trap), (0, header(5, ignored=123)), (0, trap), (0, header(6)),
              (1, trap), (1, header(7)), (0, trap), (0, header(8)), (1, trap)]
    framing = model.frame_trap_stream(stream)
    summary = [(tile.number, len(tile.trapezoids), tile.cut) for tile in framing.tiles]
    check("trapezoid tiles", summary, [(5, 1, True), (6, 1, False), (7, 0, False), (8, 1, False)])
    check("discarded trapezoid beats", framing.discarded, 3)
    check("ignored bits dropped", framing.tiles[0].trapezoids[0], Trapezoid(1, 2, 3, 4, 5, 6, 7))


def test_pairing():
    print("tile pairing")
    check("255 is older than 0", model.is_older(255, 0), True)
    check("0 is not older than 255", model.is_older(0, 255), False)
    check("0 is older than 127", model.is_older(0, 127), True)
    check("0 is not older than 128", model.is_older(0, 128), False)
    check("a tile is not older than itself", model.is_older(5, 5), False)

    def tiles(kind, numbers):
        return [kind(number=number, first_beat=0, **({"pixels": None} if kind is model.PixelTile else {}))
                for number in numbers]

    pixel = tiles(model.PixelTile, [0xFC, 0xFD, 0xFE, 0x00, 0x01, 0x04, 0x05])
    trap = tiles(model.TrapTile, [0xFC, 0xFE, 0xFF, 0x00, 0x02, 0x03, 0x04])
    pairs, dropped, held = model.pair_tiles(pixel, trap)
    check("pairs", [(p.number, t.number if t else None) for p, t in pairs],
          [(0xFC, 0xFC), (0xFD, None), (0xFE, 0xFE), (0x00, 0x00), (0x01, None), (0x04, 0x04), (0x05, None)])
    check("dropped", [tile.number for tile in dropped], [0xFF, 0x02, 0x03])
    check("nothing held", held, [])
    pairs, dropped, held = model.pair_tiles(tiles(model.PixelTile, [10]), tiles(model.TrapTile, [10 + 128]))
    check("a tile 128 ahead is newer", (pairs[0][1], [tile.number for tile in held]), (None, [138]))


def test_engine():
    print("whole engine")
    design = [Trapezoid(0, 31, 60, 90, 60, 90, 1)]
    traps = [(0, model.header_word(9))] + [(1, trapezoid.encode()) for trapezoid in design]
    run = model.run_engine(beats_of(step_image(60), 9), traps, model.Settings())
    beats = run.results[0].beats
    check("perfect edge gives only the summary", len(beats), 5)
    check("summary counts", beats[0] & ((1 << 52) - 1), (24 << 36) | 24)
    check("all points in bin 8", (beats[3] >> 0) & 0xFFF, 24)
    run = model.run_engine(beats_of(step_image(60), 9), [(1, model.header_word(9))], model.Settings())
    beats = run.results[0].beats
    check("empty design flags every point as a bridge", (len(beats), beats[0] & 7), (29, 3))
    check("empty design summary", (beats[-5] >> 24) & 0xFFF, 24)
    run = model.run_engine(beats_of(step_image(60), 9), [(1, model.header_word(8))], model.Settings())
    beats = run.results[0].beats
    check("missing trapezoid tile aborts", (len(beats), (beats[0] >> 51) & 1, (beats[0] >> 36) & 0xFFF),
          (5, 1, 24))


def test_schedule():
    print("distance transform bank schedule")
    four = model.schedule_tile(4)
    eight = model.schedule_tile(8)
    check("LANES = 4 tile fits in 2,200 cycles", four.interval <= model.TILE_BUDGET, True)
    check("LANES = 4 has no stall after the fill", max(four.backward.stalls) <= 3 * 4, True)
    check("LANES = 8 stalls on bank 0 in the backward pass",
          eight.backward.end - eight.backward.start > eight.forward.end - eight.forward.start + 64, True)


def test_cases():
    print("generated cases")
    for name in CASE_NAMES + REVISION_B_CASE_NAMES:
        folder = os.path.join(CASES, name)
        revision = "B" if name in REVISION_B_CASE_NAMES else "A"
        try:
            case = model.read_case(folder)
        except (OSError, ValueError) as error:
            check(f"case {name} readable", str(error), "")
            continue
        run = model.run_engine(case.pixel_beats, case.trap_beats, case.settings(revision))
        check(f"case {name} results.hex equals the model", run.stream() == case.result_beats, True)
        if revision == "B":
            check(f"case {name} has settings for each entry",
                  case.tile_registers is not None and len(case.tile_registers), len(case.entries))
            unguarded = model.run_engine(case.pixel_beats, case.trap_beats, case.settings("A"))
            check(f"case {name} differs from revision A", unguarded.stream() != case.result_beats, True)
        counts = model.results_per_entry(run, case.entries)
        check(f"case {name} result beats per entry", counts, [entry[2] for entry in case.entries])
        with open(os.path.join(folder, "pixels.hex")) as handle:
            check(f"case {name} header line", handle.readline().rstrip("\n"), model.CASE_HEADER)
        if name == "straddle":
            test_straddle_load(run)


# The bench holds the straddle case to the workload's interval limit on the
# strength of these counts.
def test_straddle_load(run):
    for result in run.results:
        straddling = sum(1 for point in result.points
                         if ((16 * point.point.column + point.point.dx) >> 4) % 4 == 3)
        check(f"case straddle tile {result.number:02x} points and straddling windows",
              (len(result.points), straddling), (1440, 720))


def main():
    parser = argparse.ArgumentParser(description="Stonewall-EPE model self-test")
    parser.add_argument("--self-check-fails", action="store_true",
                        help="add one wrong expectation to show that the checker fails")
    parser.add_argument("--no-cases", action="store_true", help="leave out the generated cases")
    arguments = parser.parse_args()

    for test in (test_gradient, test_suppression, test_rasterization, test_edges, test_distance,
                 test_epe, test_classification, test_records, test_framing, test_pairing,
                 test_engine, test_schedule):
        test()
    if not arguments.no_cases:
        test_cases()
    if arguments.self_check_fails:
        print("deliberately wrong expectation")
        check("S = 47 rounds to 1 (wrong on purpose)", model.epe_from_sum(47), 1)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
