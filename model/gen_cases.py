import argparse
import collections
import math
import pathlib
import random
import statistics
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import ste_model as model
from ste_model import Point, Tile

MARGIN = 24
DEFAULT_CONFIG = {"regularize": 1, "match_limit": 0xFFFF}


# SPECKLE TEXTURE

def gaussian_taps(sigma):
    radius = max(1, int(3 * sigma + 0.5))
    taps = [math.exp(-0.5 * (k / sigma) ** 2) for k in range(-radius, radius + 1)]
    total = sum(taps)
    return [tap / total for tap in taps]


def blur(image, row_sigma, column_sigma):
    rows = len(image)
    columns = len(image[0])
    taps = gaussian_taps(column_sigma)
    radius = len(taps) // 2
    across = []
    for line in image:
        across.append([sum(taps[k] * line[min(columns - 1, max(0, col + k - radius))]
                           for k in range(len(taps))) for col in range(columns)])
    taps = gaussian_taps(row_sigma)
    radius = len(taps) // 2
    return [[sum(taps[k] * across[min(rows - 1, max(0, row + k - radius))][col]
                 for k in range(len(taps))) for col in range(columns)] for row in range(rows)]


class Scene:
    # Frame n is log-compressed speckle on a canvas with a margin around the tile.
    # Frame n+1 samples it at p - u(p) with bilinear interpolation.

    def __init__(self, generator, field, noise=1.5, gain=1.0, dynamic_range=40.0, grain=(1.0, 1.6)):
        self.generator = generator
        self.field = field
        self.noise = noise
        rows = model.SEARCH_ROWS + 2 * MARGIN
        columns = model.COLUMNS + 2 * MARGIN
        real = blur([[generator.gauss(0, 1) for _ in range(columns)] for _ in range(rows)], *grain)
        imaginary = blur([[generator.gauss(0, 1) for _ in range(columns)] for _ in range(rows)], *grain)
        envelope = [[math.hypot(a, b) for a, b in zip(line_a, line_b)]
                    for line_a, line_b in zip(real, imaginary)]
        reference = 2.0 * math.sqrt(statistics.fmean(value * value for line in envelope for value in line))
        self.texture = [[255.0 * gain * (1.0 + 20.0 * math.log10(max(value, 1e-6) / reference) / dynamic_range)
                         for value in line] for line in envelope]

    def sample(self, row, col):
        row += MARGIN
        col += MARGIN
        top = math.floor(row)
        left = math.floor(col)
        down = row - top
        across = col - left
        texture = self.texture
        return ((1 - down) * ((1 - across) * texture[top][left] + across * texture[top][left + 1])
                + down * ((1 - across) * texture[top + 1][left] + across * texture[top + 1][left + 1]))

    def quantize(self, value, noise):
        return max(0, min(255, round(value + self.generator.gauss(0, noise))))

    def noise_at(self, col):
        return self.noise(col) if callable(self.noise) else self.noise

    def search_band(self):
        band = []
        for row in range(model.SEARCH_ROWS):
            line = []
            for col in range(model.COLUMNS):
                u, v = self.field(row, col)
                line.append(self.quantize(self.sample(row - v, col - u), self.noise_at(col)))
            band.append(line)
        return band

    def kernel_band(self):
        return [[self.quantize(self.texture[row + 16 + MARGIN][col + MARGIN], self.noise_at(col))
                 for col in range(model.COLUMNS)] for row in range(model.KERNEL_ROWS)]

    def truth(self, x, y):
        u, v = self.field(y, x)
        return self.field(y + v, x + u)

    def tile(self, points):
        return Tile(self.search_band(), self.kernel_band(), points)


def smooth_field(generator, amplitude, stretch):
    # offset, linear stretch and one slow wave in each component
    offset_x = generator.uniform(-amplitude, amplitude)
    offset_y = generator.uniform(-amplitude / 2, amplitude / 2)
    wave = generator.uniform(0.3, 0.8)
    phase = generator.uniform(0, 2 * math.pi)

    def field(row, col):
        u = offset_x + stretch * (col - 64) + wave * math.sin(2 * math.pi * col / 90 + phase)
        v = offset_y - 0.5 * stretch * (row - 32) + 0.5 * wave * math.cos(2 * math.pi * col / 70 + phase)
        return u, v

    return field


# POINT SETS

def contour(generator, count, columns, rows, step=(2.0, 3.5)):
    x = generator.uniform(*columns)
    y = generator.uniform(*rows)
    heading = generator.uniform(0, 2 * math.pi)
    points = []
    while len(points) < count:
        heading += generator.gauss(0, 0.5)
        length = generator.uniform(*step)
        next_x = x + length * math.cos(heading)
        next_y = y + length * math.sin(heading)
        if not (columns[0] <= next_x <= columns[1] and rows[0] <= next_y <= rows[1]):
            heading += math.pi
            continue
        x, y = next_x, next_y
        position = (round(x), round(y))
        if points and position == points[-1]:
            continue
        points.append(position)
    return points


def predict(generator, scene, positions, error=3, column_rule=None):
    points = []
    for x, y in positions:
        u, v = scene.truth(x, y)
        for _ in range(100):
            pdx = round(u) + generator.randint(-error, error)
            pdy = round(v) + generator.randint(-error, error)
            if column_rule:
                pdx = column_rule(generator, x, pdx)
            point = Point(x, y, pdx, pdy)
            if model.in_band(point):
                break
        else:
            raise RuntimeError("no searchable prediction for (%d, %d)" % (x, y))
        points.append(point)
    return points


def ignored_bits(generator, count):
    return generator.getrandbits(64), [generator.getrandbits(64) for _ in range(count)]


# CASES

def case_workload(generator):
    beats = []
    truth = []
    for _ in range(2):
        scene = Scene(generator, smooth_field(generator, 3.0, 0.02))
        positions = contour(generator, 256, (24, 104), (25, 39))
        points = predict(generator, scene, positions)
        truth.extend(scene.truth(x, y) for x, y in positions)
        header, records = ignored_bits(generator, len(points))
        beats += model.tile_beats(scene.tile(points), header, records)
    return beats, DEFAULT_CONFIG, {"truth": truth}


def grid_column(generator, x, pdx):
    aligned = [cx for cx in range(19, 111) if (cx - 16) % 8 in (0, 1)]
    nearest = sorted(aligned, key=lambda cx: abs(cx - x - pdx))[:2]
    return generator.choice(nearest) - x


def case_grid(generator):
    scene = Scene(generator, smooth_field(generator, 3.0, 0.02))
    positions = contour(generator, 64, (24, 104), (25, 39))
    points = predict(generator, scene, positions, error=2, column_rule=grid_column)
    return model.tile_beats(scene.tile(points)), DEFAULT_CONFIG, {}


def random_points(generator, count, columns=(19, 110)):
    positions = contour(generator, count, (columns[0] + 5, columns[1] - 5), (25, 39))
    points = []
    for x, y in positions:
        while True:
            point = Point(x, y, generator.randint(-5, 5), generator.randint(-6, 6))
            if model.in_band(point):
                break
        points.append(point)
    return points


def checkerboard(row, col, frame):
    if col < 64:
        return 255 if (row + col) % 2 else 0
    col -= frame
    return 200 if (row // 4 + col // 4) % 2 else 40


def case_flat(generator):
    beats = []

    # uniform in both frames
    uniform = [[128] * model.COLUMNS for _ in range(model.SEARCH_ROWS)]
    beats += model.tile_beats(Tile(uniform, [line[:] for line in uniform[:32]],
                                   random_points(generator, 16)))

    # saturated white and black regions around clipped speckle
    scene = Scene(generator, lambda row, col: (1.0, 0.0), gain=2.5)
    search_band = scene.search_band()
    kernel_band = scene.kernel_band()
    for band in (search_band, kernel_band):
        for line in band:
            line[:40] = [255] * 40
            line[72:] = [0] * (model.COLUMNS - 72)
    positions = [(20, 30), (21, 32), (22, 34), (30, 32), (40, 30), (50, 32), (60, 34), (70, 32),
                 (80, 30), (92, 32), (100, 34), (110, 36), (118, 32), (96, 28), (56, 26), (36, 38)]
    points = []
    for x, y in positions:
        pdx = min(110 - x, max(19 - x, generator.randint(-2, 2)))
        points.append(Point(x, y, pdx, generator.randint(-2, 2)))
    beats += model.tile_beats(Tile(search_band, kernel_band, points))

    # one-pixel and four-pixel checkerboards, the coarse one moved by a pixel
    search_band = [[checkerboard(row, col, 1) for col in range(model.COLUMNS)]
                   for row in range(model.SEARCH_ROWS)]
    kernel_band = [[checkerboard(row + 16, col, 0) for col in range(model.COLUMNS)]
                   for row in range(model.KERNEL_ROWS)]
    beats += model.tile_beats(Tile(search_band, kernel_band, random_points(generator, 16)))
    return beats, DEFAULT_CONFIG, {}


EDGE_POINTS = [
    # x and y limits
    (8, 32, 11, 0), (7, 32, 12, 0), (120, 32, -10, 0), (121, 32, -11, 0),
    (64, 24, 0, 0), (64, 23, 0, 1), (64, 40, 0, 0), (64, 41, 0, -1),
    # window centre limits
    (30, 32, -11, 0), (30, 32, -12, 0), (100, 32, 10, 0), (100, 32, 11, 0),
    (64, 24, 0, -6), (64, 24, 0, -7), (64, 40, 0, 6), (64, 40, 0, 7),
    # kernel corners
    (8, 24, 11, 0), (7, 23, 12, 1), (8, 40, 11, 0), (120, 24, -10, 0),
    (120, 40, -10, 0), (121, 41, -11, -1),
    # window corners
    (25, 26, -6, -8), (25, 26, -7, -9), (25, 38, -6, 8), (104, 26, 6, -8),
    (104, 38, 6, 8), (104, 38, 7, 9),
    # predictions that wrap a narrow range check
    (100, 32, 47, 0), (64, 32, -128, 0), (64, 32, 127, 0), (64, 32, 0, 64),
    (64, 32, 0, -128), (64, 32, 0, 127), (20, 32, 127, 0), (64, 40, 0, -72),
    # fields out of range
    (127, 32, -20, 0), (64, 63, 0, -20), (64, 0, 0, 20), (0, 32, 40, 0),
]


def case_edges(generator):
    scene = Scene(generator, smooth_field(generator, 1.0, 0.01))
    points = []
    for x, y, pdx, pdy in EDGE_POINTS:
        points.append(Point(x, y, pdx, pdy))
        # valid neighbours between the edge points
        if generator.random() < 0.6:
            points += random_points(generator, generator.randint(1, 2))
    # repeated position inside the contour
    points.insert(10, Point(points[9].x, points[9].y, points[9].pdx, points[9].pdy))
    # out-of-band points keep their predictions, which close the middle segment
    points += [Point(1, 32, 0, 0), Point(2, 32, 1, 0), Point(3, 32, 0, 0), Point(4, 32, 0, 0)]
    points += random_points(generator, 1)
    header, records = ignored_bits(generator, len(points))
    return model.tile_beats(scene.tile(points), header, records), DEFAULT_CONFIG, {}


def case_backpressure(generator):
    beats = []
    for _ in range(3):
        scene = Scene(generator, smooth_field(generator, 2.0, 0.02))
        points = predict(generator, scene, contour(generator, 40, (24, 104), (25, 39)))
        header, records = ignored_bits(generator, len(points))
        beats += model.tile_beats(scene.tile(points), header, records)
    return beats, DEFAULT_CONFIG, {}


def case_outside(generator):
    # Points in the rows above the kernel band are not searched, and the sequencer finishes
    # each of them in about one strain computation. Every 32nd point is searched.
    beats = []
    for _ in range(2):
        scene = Scene(generator, smooth_field(generator, 2.0, 0.02))
        points = []
        for x, y in contour(generator, 256, (8, 120), (2, 21)):
            u, v = scene.truth(x, y)
            points.append(Point(x, y, round(u), round(v)))
        for index in range(16, 256, 32):
            points[index] = random_points(generator, 1)[0]
        header, records = ignored_bits(generator, len(points))
        beats += model.tile_beats(scene.tile(points), header, records)
    return beats, DEFAULT_CONFIG, {}


def textured_tile(generator, count, noise=1.5):
    scene = Scene(generator, smooth_field(generator, 2.0, 0.02), noise=noise)
    points = predict(generator, scene, contour(generator, count, (24, 104), (25, 39)))
    return scene.tile(points)


def with_tlast(beat, tlast):
    return (tlast, beat[1])


def case_malformed(generator):
    beats = []

    # tlast in the search band
    tile = textured_tile(generator, 20)
    body = model.tile_beats(tile)[:301]
    body[-1] = with_tlast(body[-1], 1)
    beats += body

    # tlast in the kernel band
    tile = textured_tile(generator, 12)
    body = model.tile_beats(tile)[:1 + model.SEARCH_BEATS + 200]
    body[-1] = with_tlast(body[-1], 1)
    beats += body

    # tlast on record 5 of 10
    tile = textured_tile(generator, 10)
    body = model.tile_beats(tile)
    body = body[:model.SEARCH_BEATS + model.KERNEL_BEATS + 1 + 6]
    body[-1] = with_tlast(body[-1], 1)
    beats += body

    # no tlast on the last record, three extra records
    tile = textured_tile(generator, 6)
    body = model.tile_beats(tile)
    body[-1] = with_tlast(body[-1], 0)
    extra = [(0, model.encode_point(Point(64, 32, 0, 0))) for _ in range(3)]
    extra[-1] = with_tlast(extra[-1], 1)
    beats += body + extra

    # bad counts
    beats.append((0, generator.getrandbits(55) << 9))
    beats += [(0, generator.getrandbits(64)) for _ in range(19)] + [(1, generator.getrandbits(64))]
    beats.append((0, 300))
    beats += [(0, generator.getrandbits(64)) for _ in range(39)] + [(1, generator.getrandbits(64))]

    # header with tlast
    beats.append((1, 8))

    # good tile
    tile = textured_tile(generator, 8)
    header, records = ignored_bits(generator, 8)
    beats += model.tile_beats(tile, header, records)
    return beats, DEFAULT_CONFIG, {"err": True}


def noisy_tile(generator, count):
    return textured_tile(generator, count, noise=lambda col: 1.0 + 10.0 * col / 127)


def minsad_values(tile):
    _, details = model.process_tile(tile)
    return sorted(entry["search"].minsad for entry in details if entry["search"])


def case_config(generator):
    tile = noisy_tile(generator, 32)

    # an unsearched point must not take poor_match from a stale minimum
    point = tile.points[12]
    tile.points[12] = Point(point.x, point.y, 114 - point.x, point.pdy)

    values = minsad_values(tile)
    beats = model.tile_beats(tile)
    config_a = {"regularize": 0, "match_limit": values[len(values) // 2]}
    config_b = {"regularize": 1, "match_limit": values[2 * len(values) // 5]}
    return [("config_a", beats, config_a, {}), ("config_b", beats, config_b, {})]


def case_short(generator):
    tile = noisy_tile(generator, 8)
    values = minsad_values(tile)
    return model.tile_beats(tile), {"regularize": 1, "match_limit": values[5]}, {}


# X FIT

RAMP = ("ramp", 0, 0)


def crafted_window(search_band, kernel_band, generator, cx, cy, true_dx, rows):
    # Search rows carry a row level plus a ramp or a pulse, and the kernel is the
    # search window at (true_dx, 0), so the fine SADs near it are set by the pulses.
    left = cx - 19
    for row in range(cy - 18, cy + 18):
        level = generator.randint(0, 100)
        search_band[row][left:left + 37] = [level] * 37
    for r, (kind, height, width) in enumerate(rows):
        row = cy - 8 + r
        level = search_band[row][left]
        if kind == "ramp":
            search_band[row][left:left + 37] = [level + col for col in range(37)]
        else:
            # keep the pulse inside the kernel for every coarse dx, so the coarse SAD falls toward true_dx
            start = 5 if true_dx > 0 else 13 - width
            origin = cx - 8 + true_dx
            for col in range(origin + start, origin + start + width):
                search_band[row][col] = level + height
    x, y = cx, cy
    for r in range(16):
        kernel_band[y - 24 + r][x - 8:x + 8] = search_band[cy - 8 + r][cx - 8 + true_dx:cx + 8 + true_dx]


def interleave(even, odd):
    rows = []
    for first, second in zip(even, odd):
        rows += [first, second]
    return rows


def crafted_tile(generator):
    search_band = [[generator.randint(0, 100)] * model.COLUMNS for _ in range(model.SEARCH_ROWS)]
    kernel_band = [[generator.randint(0, 100)] * model.COLUMNS for _ in range(model.KERNEL_ROWS)]
    concave = interleave([RAMP] * 5 + [("pulse", 75, 1), ("pulse", 100, 2), ("pulse", 35, 3)],
                        [("pulse", 35, 3), ("pulse", 75, 1)] + [RAMP] * 5 + [("pulse", 100, 2)])
    linear = interleave([RAMP] * 5 + [("pulse", 100, 2), ("pulse", 100, 2), ("pulse", 40, 3)],
                        [("pulse", 40, 3), ("pulse", 100, 2)] + [RAMP] * 5 + [("pulse", 40, 3)])
    windows = [(19, 10, concave, (2000, 1700, 1000, 0)),
               (56, -11, concave, (2000, 1700, 1000, 0)),
               (93, 10, linear, (2400, 2000, 1000, 0))]
    for cx, true_dx, rows, _ in windows:
        crafted_window(search_band, kernel_band, generator, cx, 32, true_dx, rows)
    points = [Point(cx, 32, 0, 0) for cx, _, _, _ in windows]
    return Tile(search_band, kernel_band, points), windows


def block_field(shifts):
    def field(row, col):
        return shifts[min(2, col // 37)]
    return field


XFIT_BLOCKS = [
    [(10.0, 0.0), (-10.0, 0.0), (0.0, 10.0)],
    [(0.0, -10.0), (9.5, 9.5), (-10.4, -0.4)],
]

XFIT_PREDICTIONS = [(0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (1, 1)]


def case_xfit(generator):
    tile, windows = crafted_tile(generator)
    beats = model.tile_beats(tile)
    for shifts in XFIT_BLOCKS:
        # coarse grain, so that a match two or three pixels beyond the coarse range still pulls the coarse minimum
        scene = Scene(generator, block_field(shifts), noise=1.0, grain=(2.5, 3.0))
        points = []
        for block in range(3):
            cx = 37 * block + 19
            for pdx, pdy in XFIT_PREDICTIONS:
                for y in generator.sample(range(26, 39), 1):
                    point = Point(cx - pdx, y, pdx, pdy)
                    if model.in_band(point):
                        points.append(point)
        beats += model.tile_beats(scene.tile(points))
    return beats, {"regularize": 0, "match_limit": 0xFFFF}, {"crafted": windows}


# CHECKS AND SUMMARY

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def check_crafted(tile, windows):
    for point, (cx, true_dx, _, expected) in zip(tile.points, windows):
        found = model.search_point(tile.search_band, tile.kernel_band, point.x, point.y, cx, 32)
        step = 1 if true_dx > 0 else -1
        values = tuple(found.fine[(true_dx - step * k, 0)] for k in (3, 2, 1, 0))
        require(values == expected, "crafted window at cx=%d has fine SADs %s" % (cx, values))
        require((found.dxc, found.dyc) == (true_dx - 3 * step, 0),
                "crafted window at cx=%d has coarse minimum %d,%d" % (cx, found.dxc, found.dyc))
        require((found.dxf, found.dyf) == (true_dx - step, 0),
                "crafted window at cx=%d has fine minimum %d,%d" % (cx, found.dxf, found.dyf))
        require(found.fracx == 0 and found.flags & model.FLAG_EDGE_X,
                "crafted window at cx=%d has fracx %d flags %d" % (cx, found.fracx, found.flags))


def check_case(name, config, extra, results, parsed, details):
    flags = collections.Counter()
    entries = [entry for tile_details in details for entry in tile_details]
    for entry in entries:
        for bit, flag_name in model.FLAG_NAMES.items():
            if entry["flags"] & bit:
                flags[flag_name] += 1
    searched = [entry["search"] for entry in entries if entry["search"]]
    offsets = collections.Counter()
    for found in searched:
        if abs(found.dxf - found.dxc) == 2:
            offsets["dxf-dxc=%+d" % (found.dxf - found.dxc)] += 1
        if abs(found.dyf - found.dyc) == 2:
            offsets["dyf-dyc=%+d" % (found.dyf - found.dyc)] += 1
    notes = []

    require(parsed.trailing == 0, "stream ends inside a tile")
    require(len(results) == sum(len(tile.points) for tile in parsed.tiles), "result count")

    if name == "workload":
        require(len(parsed.tiles) == 2 and len(searched) == 512, "workload needs 512 searched points")
        errors = [math.hypot(entry["raw"][0] / 16 - u, entry["raw"][1] / 16 - v)
                  for entry, (u, v) in zip(entries, extra["truth"])]
        mean = statistics.fmean(errors)
        require(mean < 0.5, "tracking error %.3f px" % mean)
        require(flags["poor_match"] == 0 and flags["out_of_band"] == 0, "workload has flagged points")
        require(any(entry["strain"] < 0 for entry in entries) and any(entry["strain"] > 0 for entry in entries),
                "workload strains of one sign only")
        notes.append("tracking error mean %.3f px, max %.2f px" % (mean, max(errors)))

    if name == "grid":
        points = parsed.tiles[0].points
        require(len(points) == 64 and len(searched) == 64, "grid needs 64 searched points")
        require(all((p.x + p.pdx - 16) % 8 in (0, 1) for p in points), "grid point off the word grid")

    if name == "flat":
        uniform = [entry["search"] for entry in details[0]]
        require(all((found.dxf, found.dyf) == (0, 0) and found.flags & model.FLAG_NO_TEXTURE
                    for found in uniform), "uniform tile does not resolve to the centre")
        require(flags["no_texture"] > len(uniform), "no flat point in the saturated tile")

    if name == "edges":
        valid = [p for tile in parsed.tiles for p in tile.points if model.in_band(p)]
        for label, values, measure in (("x", (8, 120), lambda p: p.x), ("y", (24, 40), lambda p: p.y),
                                       ("cx", (19, 110), lambda p: p.x + p.pdx),
                                       ("cy", (18, 46), lambda p: p.y + p.pdy)):
            for limit in values:
                require(any(measure(p) == limit for p in valid), "no valid point at %s=%d" % (label, limit))
        require(flags["out_of_band"] >= 20, "too few out-of-band points")
        require(flags["strain_saturated"] > 0, "no saturated strain")
        require(any(entry["strain"] == -4096 for entry in entries), "no closed segment")
        require(any(entry["flags"] & model.FLAG_NO_SEGMENT for entry in entries[:-1]),
                "no repeated position")
        neighbours = sum(1 for i in range(1, len(entries))
                         if entries[i]["search"] and entries[i - 1]["flags"] & model.FLAG_OUT_OF_BAND)
        require(neighbours > 0, "no searched point beside an out-of-band point")
        notes.append("%d searched points follow an out-of-band point" % neighbours)

    if name == "backpressure":
        require([len(tile.points) for tile in parsed.tiles] == [40, 40, 40], "backpressure tiles")

    if name == "outside":
        require([len(tile.points) for tile in parsed.tiles] == [256, 256], "outside tiles")
        require(len(searched) == 16 and flags["out_of_band"] == 496, "outside needs 16 searched points")

    if name == "malformed":
        require(parsed.errors == 7 and parsed.dropped == 7 and parsed.completed == 1,
                "malformed errors %d dropped %d" % (parsed.errors, parsed.dropped))
        require([error for error, _ in parsed.error_events] == [1, 1, 1, 2, 4, 4, 1], "malformed order")
        require(len(results) == 8, "malformed results")

    if name.startswith("config") or name == "short":
        poor = flags["poor_match"]
        require(0 < poor < len(searched) - 1, "%d poor matches" % poor)
        require(any(found.minsad == config["match_limit"] for found in searched),
                "no point exactly at the match limit")

    if name.startswith("config"):
        require(flags["out_of_band"] == 1, "config needs one out-of-band point")

    if name == "xfit":
        check_crafted(parsed.tiles[0], extra["crafted"])
        for key in ("dxf-dxc=+2", "dxf-dxc=-2", "dyf-dyc=+2", "dyf-dyc=-2"):
            require(offsets[key] > 0, "no fine minimum at %s" % key)
        require(flags["edge_x"] >= 5 and flags["edge_y"] >= 2, "too few edge flags")
        notes.append("crafted fine SADs %s" % "; ".join(
            "/".join(str(value) for value in window[3]) for window in extra["crafted"]))
        notes.append(", ".join("%s %d" % item for item in sorted(offsets.items())))

    return flags, notes


def case_files(name, beats, config, parsed, results, error_file):
    files = {
        name + ".in.hex": "".join(model.format_beat(beat) + "\n" for beat in beats),
        name + ".out.hex": "".join(model.format_beat(beat) + "\n" for beat in results),
        name + ".cfg": "regularize=%d match_limit=%d beats=%d results=%d\n" % (
            config["regularize"], config["match_limit"], len(beats), len(results)),
    }
    if error_file:
        files[name + ".err"] = "errors=%d dropped=%d completed=%d\n" % (
            parsed.errors, parsed.dropped, parsed.completed)
    return files


BUILDERS = [("workload", case_workload), ("grid", case_grid), ("flat", case_flat),
            ("edges", case_edges), ("backpressure", case_backpressure), ("outside", case_outside),
            ("malformed", case_malformed), ("config", case_config), ("short", case_short),
            ("xfit", case_xfit)]


def main(arguments):
    parser = argparse.ArgumentParser(prog="gen_cases.py")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    options = parser.parse_args(arguments)
    folder = pathlib.Path(options.out)

    flag_columns = list(model.FLAG_NAMES.values())
    print("%-12s %5s %6s %7s %6s %7s " % ("case", "tiles", "points", "beats", "errors", "dropped")
          + " ".join("%6s" % name[:6] for name in flag_columns))
    files = {}
    all_notes = []
    for builder_name, builder in BUILDERS:
        generator = random.Random("kiwiberry-" + builder_name)
        built = builder(generator)
        cases = built if isinstance(built, list) else [(builder_name,) + built]
        for name, beats, config, extra in cases:
            results, parsed, details = model.run_stream(beats, config["regularize"], config["match_limit"])
            try:
                flags, notes = check_case(name, config, extra, results, parsed, details)
            except CaseError as error:
                sys.exit("case %s: %s" % (name, error))
            case = case_files(name, beats, config, parsed, results, extra.get("err"))
            if model.read_beats_text(case[name + ".in.hex"]) != beats:
                sys.exit("case %s: beats do not survive the file format" % name)
            files.update(case)
            print("%-12s %5d %6d %7d %6d %7d " % (name, parsed.completed, len(results), len(beats),
                                                  parsed.errors, parsed.dropped)
                  + " ".join("%6d" % flags[flag] for flag in flag_columns))
            all_notes += ["%s: %s" % (name, note) for note in notes]
    for note in all_notes:
        print(note)

    size = sum(len(text) for text in files.values())
    print("case files %d bytes" % size)
    if size >= 2_000_000:
        sys.exit("case files too large")

    if options.check:
        stale = [file_name for file_name, text in sorted(files.items())
                 if not (folder / file_name).exists() or (folder / file_name).read_text() != text]
        if stale:
            sys.exit("stale case files: " + " ".join(stale))
        print("case files match")
        return 0

    folder.mkdir(parents=True, exist_ok=True)
    for file_name, text in files.items():
        (folder / file_name).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
