import argparse
import math
import pathlib
import random
import sys
from dataclasses import dataclass, field

# TILE FORMAT

SEARCH_ROWS = 64
KERNEL_ROWS = 32
COLUMNS = 128
WORDS_PER_ROW = COLUMNS // 8
SEARCH_BEATS = SEARCH_ROWS * WORDS_PER_ROW
KERNEL_BEATS = KERNEL_ROWS * WORDS_PER_ROW
MAX_POINTS = 256

ERROR_EARLY_TLAST = 1
ERROR_MISSING_TLAST = 2
ERROR_BAD_COUNT = 4

FLAG_OUT_OF_BAND = 0x01
FLAG_NO_TEXTURE = 0x02
FLAG_EDGE_X = 0x04
FLAG_EDGE_Y = 0x08
FLAG_POOR_MATCH = 0x10
FLAG_NO_SEGMENT = 0x20
FLAG_STRAIN_SATURATED = 0x40

FLAG_NAMES = {
    FLAG_OUT_OF_BAND: "out_of_band",
    FLAG_NO_TEXTURE: "no_texture",
    FLAG_EDGE_X: "edge_x",
    FLAG_EDGE_Y: "edge_y",
    FLAG_POOR_MATCH: "poor_match",
    FLAG_NO_SEGMENT: "no_segment",
    FLAG_STRAIN_SATURATED: "strain_saturated",
}

EXCLUDED = FLAG_OUT_OF_BAND | FLAG_NO_TEXTURE | FLAG_POOR_MATCH


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_pixels(word):
    return [(word >> (8 * j)) & 0xFF for j in range(8)]


def pack_pixels(pixels):
    word = 0
    for j, pixel in enumerate(pixels):
        word |= (pixel & 0xFF) << (8 * j)
    return word


@dataclass
class Point:
    x: int
    y: int
    pdx: int
    pdy: int


@dataclass
class Tile:
    search_band: list  # 64 rows of 128 pixels, frame n+1
    kernel_band: list  # 32 rows of 128 pixels, frame n, band row r = search row r + 16
    points: list


@dataclass
class StreamResult:
    tiles: list = field(default_factory=list)
    errors: int = 0
    error_events: list = field(default_factory=list)
    dropped: int = 0
    completed: int = 0
    trailing: int = 0  # beats after the last complete tile or drop


def decode_point(word):
    return Point(x=word & 0x7F,
                 y=(word >> 8) & 0x3F,
                 pdx=signed(word >> 16, 8),
                 pdy=signed(word >> 24, 8))


def encode_point(point, ignored=0):
    word = ignored & ~0xFFFF3F7F
    word |= point.x & 0x7F
    word |= (point.y & 0x3F) << 8
    word |= (point.pdx & 0xFF) << 16
    word |= (point.pdy & 0xFF) << 24
    return word & (2**64 - 1)


def beats_to_rows(words, rows):
    band = []
    for row in range(rows):
        pixels = []
        for word in words[row * WORDS_PER_ROW:(row + 1) * WORDS_PER_ROW]:
            pixels.extend(unpack_pixels(word))
        band.append(pixels)
    return band


def rows_to_beats(band):
    words = []
    for pixels in band:
        for start in range(0, COLUMNS, 8):
            words.append(pack_pixels(pixels[start:start + 8]))
    return words


def tile_beats(tile, header_ignored=0, record_ignored=None):
    count = len(tile.points)
    beats = [(0, (header_ignored & ~0x1FF & (2**64 - 1)) | (count & 0x1FF))]
    beats += [(0, word) for word in rows_to_beats(tile.search_band)]
    beats += [(0, word) for word in rows_to_beats(tile.kernel_band)]
    for index, point in enumerate(tile.points):
        ignored = record_ignored[index] if record_ignored else 0
        beats.append((1 if index == count - 1 else 0, encode_point(point, ignored)))
    return beats


def parse_stream(beats):
    result = StreamResult()
    position = 0
    total = len(beats)

    def drop(error, at):
        result.errors |= error
        result.error_events.append((error, at))
        result.dropped += 1

    def skip_to_tlast(start):
        index = start
        while index < total and not beats[index][0]:
            index += 1
        return index + 1 if index < total else None

    while position < total:
        header_at = position
        tlast, word = beats[position]
        count = word & 0x1FF

        if tlast:
            drop(ERROR_EARLY_TLAST, header_at)
            position += 1
            continue

        if count == 0 or count > MAX_POINTS:
            after = skip_to_tlast(position + 1)
            if after is None:
                result.trailing = total - position
                break
            drop(ERROR_BAD_COUNT, header_at)
            position = after
            continue

        length = 1 + SEARCH_BEATS + KERNEL_BEATS + count
        if header_at + length > total:
            early = skip_to_tlast(position + 1)
            if early is not None:
                drop(ERROR_EARLY_TLAST, early - 1)
                position = early
                continue
            result.trailing = total - position
            break

        body = beats[header_at + 1:header_at + length]
        early = next((offset for offset, beat in enumerate(body[:-1]) if beat[0]), None)
        if early is not None:
            drop(ERROR_EARLY_TLAST, header_at + 1 + early)
            position = header_at + 2 + early
            continue

        if not body[-1][0]:
            after = skip_to_tlast(header_at + length)
            drop(ERROR_MISSING_TLAST, header_at + length - 1)
            if after is None:
                result.trailing = total - header_at - length
                break
            position = after
            continue

        words = [word for _, word in body]
        search_band = beats_to_rows(words[:SEARCH_BEATS], SEARCH_ROWS)
        kernel_band = beats_to_rows(words[SEARCH_BEATS:SEARCH_BEATS + KERNEL_BEATS], KERNEL_ROWS)
        points = [decode_point(word) for word in words[SEARCH_BEATS + KERNEL_BEATS:]]
        result.tiles.append(Tile(search_band, kernel_band, points))
        result.completed += 1
        position = header_at + length

    return result


# SEARCH

def in_band(point):
    cx = point.x + point.pdx
    cy = point.y + point.pdy
    return (8 <= point.x <= 120 and 24 <= point.y <= 40
            and 19 <= cx <= 110 and 18 <= cy <= 46)


@dataclass
class Search:
    dxc: int = 0
    dyc: int = 0
    dxf: int = 0
    dyf: int = 0
    fracx: int = 0
    fracy: int = 0
    minsad: int = 0
    flags: int = 0
    coarse: dict = field(default_factory=dict)
    fine: dict = field(default_factory=dict)


def fit(a, b, c):
    # returns (fraction, flag)
    if a < b or c < b:
        return 0, FLAG_EDGE_X
    den = a + c - 2 * b
    if den == 0:
        return 0, FLAG_NO_TEXTURE
    num = 8 * (a - c)
    magnitude = (2 * abs(num) + den) // (2 * den)
    return (magnitude if num >= 0 else -magnitude), 0


def search_point(search_band, kernel_band, x, y, cx, cy):
    # Python would wrap a negative index silently
    if not in_band(Point(x, y, cx - x, cy - y)):
        raise ValueError("window out of band at x=%d y=%d cx=%d cy=%d" % (x, y, cx, cy))
    kernel = [kernel_band[y - 24 + r][x - 8:x + 8] for r in range(16)]
    memo = {}

    def row_sad(r, dx, dy):
        key = (r, dx, dy)
        if key not in memo:
            row = search_band[cy - 8 + dy + r]
            start = cx - 8 + dx
            memo[key] = sum(abs(k - s) for k, s in zip(kernel[r], row[start:start + 16]))
        return memo[key]

    def sad(dx, dy, rows):
        return sum(row_sad(r, dx, dy) for r in rows)

    result = Search()

    # coarse pass
    for dy in range(-8, 9, 2):
        for dx in range(-8, 8):
            result.coarse[(dx, dy)] = sad(dx, dy, range(0, 16, 2))
    result.dxc, result.dyc = min(
        result.coarse,
        key=lambda d: (result.coarse[d], abs(d[0]) + abs(d[1]), d[1], d[0]))

    # fine pass
    for dy in range(result.dyc - 2, result.dyc + 3):
        for dx in range(result.dxc - 3, result.dxc + 4):
            result.fine[(dx, dy)] = sad(dx, dy, range(16))
    candidates = [(dx, dy) for dy in range(result.dyc - 2, result.dyc + 3)
                  for dx in range(result.dxc - 2, result.dxc + 3)]
    result.dxf, result.dyf = min(
        candidates,
        key=lambda d: (result.fine[d], abs(d[0] - result.dxc) + abs(d[1] - result.dyc), d[1], d[0]))
    fine = result.fine
    dxf, dyf = result.dxf, result.dyf
    result.minsad = fine[(dxf, dyf)]

    # x and y fits
    result.fracx, flag = fit(fine[(dxf - 1, dyf)], fine[(dxf, dyf)], fine[(dxf + 1, dyf)])
    result.flags |= flag
    if abs(dyf - result.dyc) == 2:
        result.fracy = 0
        result.flags |= FLAG_EDGE_Y
    else:
        result.fracy, flag = fit(fine[(dxf, dyf - 1)], fine[(dxf, dyf)], fine[(dxf, dyf + 1)])
        result.flags |= FLAG_EDGE_Y if flag == FLAG_EDGE_X else flag

    return result


# REGULARIZATION AND STRAIN

def divide_toward_zero(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator >= 0) == (denominator > 0) else -quotient


def process_tile(tile, regularize=1, match_limit=0xFFFF):
    count = len(tile.points)
    raw = []
    flags = []
    searches = []

    for point in tile.points:
        if not in_band(point):
            raw.append((16 * point.pdx, 16 * point.pdy))
            flags.append(FLAG_OUT_OF_BAND)
            searches.append(None)
            continue
        found = search_point(tile.search_band, tile.kernel_band, point.x, point.y,
                             point.x + point.pdx, point.y + point.pdy)
        point_flags = found.flags
        if found.minsad > match_limit:
            point_flags |= FLAG_POOR_MATCH
        raw.append((16 * (point.pdx + found.dxf) + found.fracx,
                    16 * (point.pdy + found.dyf) + found.fracy))
        flags.append(point_flags)
        searches.append(found)

    # regularization
    regularized = []
    for i in range(count):
        if not regularize:
            regularized.append(raw[i])
            continue
        previous = raw[i - 1] if i > 0 and not flags[i - 1] & EXCLUDED else raw[i]
        following = raw[i + 1] if i < count - 1 and not flags[i + 1] & EXCLUDED else raw[i]
        regularized.append(tuple((previous[k] + 2 * raw[i][k] + following[k] + 2) >> 2 for k in range(2)))

    # segment strain
    strains = []
    for i in range(count):
        if i == count - 1:
            strains.append(0)
            flags[i] |= FLAG_NO_SEGMENT
            continue
        ux = 16 * (tile.points[i + 1].x - tile.points[i].x)
        uy = 16 * (tile.points[i + 1].y - tile.points[i].y)
        vx = ux + regularized[i + 1][0] - regularized[i][0]
        vy = uy + regularized[i + 1][1] - regularized[i][1]
        length0 = math.isqrt(ux * ux + uy * uy)
        length1 = math.isqrt(vx * vx + vy * vy)
        if length0 == 0:
            strains.append(0)
            flags[i] |= FLAG_NO_SEGMENT
            continue
        quotient = divide_toward_zero((length1 - length0) * 4096, length0)
        if quotient > 32767 or quotient < -32768:
            flags[i] |= FLAG_STRAIN_SATURATED
            quotient = max(-32768, min(32767, quotient))
        strains.append(quotient)

    # result words
    words = []
    for i in range(count):
        word = regularized[i][0] & 0xFFFF
        word |= (regularized[i][1] & 0xFFFF) << 16
        word |= (strains[i] & 0xFFFF) << 32
        word |= (i & 0xFF) << 48
        word |= (flags[i] & 0x7F) << 56
        words.append((1 if i == count - 1 else 0, word))

    details = [dict(raw=raw[i], reg=regularized[i], strain=strains[i], flags=flags[i],
                    search=searches[i]) for i in range(count)]
    return words, details


# The model has no clocks, so one configuration holds for the whole stream, as if it had applied
# before the first header. When a written value applies in the core is checked by the testbench alone.
def run_stream(beats, regularize=1, match_limit=0xFFFF):
    parsed = parse_stream(beats)
    results = []
    details = []
    for tile in parsed.tiles:
        words, tile_details = process_tile(tile, regularize, match_limit)
        results.extend(words)
        details.append(tile_details)
    return results, parsed, details


# CASE FILES

def read_beats_text(text):
    beats = []
    for line in text.split():
        if len(line) != 17 or line[0] not in "01":
            raise ValueError("bad beat line %r" % line)
        value = int(line, 16)
        beats.append((value >> 64, value & (2**64 - 1)))
    return beats


def read_beats(path):
    return read_beats_text(pathlib.Path(path).read_text())


def format_beat(beat):
    return "%x%016x" % beat


def read_config(path):
    values = {}
    for item in pathlib.Path(path).read_text().split():
        name, _, number = item.partition("=")
        values[name] = int(number)
    return values


# CYCLE MODEL

COARSE_FETCHES = 72
FINE_FETCHES = 80
KERNEL_LATENCY = 4  # kernel bank read, pixel select and register write, then the launch


@dataclass
class Schedule:
    drain: int = 9         # last coarse fetch to the coarse minimum registered
    turn: int = 1          # coarse minimum to the first fine fetch
    kernel_load: int = 32
    dispatch: int = 7      # last record beat to the first command taken
    tail: int = 261        # last fine fetch to the last result beat taken
    skip: int = 2          # out-of-band point


def coarse_cycles(cx, lanes):
    if lanes < 16:
        return 2 * COARSE_FETCHES
    return 2 * COARSE_FETCHES if (cx - 16) % 8 >= 2 else COARSE_FETCHES


def point_cycles(cx, lanes, schedule):
    # The next command is taken one cycle after a coarse pass starts, so its kernel load hides behind the search.
    search = coarse_cycles(cx, lanes) + schedule.drain + schedule.turn + FINE_FETCHES
    return max(search, 1 + schedule.kernel_load + KERNEL_LATENCY)


def stream_cycles(parsed, lanes, schedule):
    # Only the first tile load is exposed. Later tiles load while the previous one is searched.
    if not parsed.tiles:
        return 0.0
    first = parsed.tiles[0]
    total = SEARCH_BEATS + KERNEL_BEATS + len(first.points)
    total += schedule.dispatch + schedule.kernel_load + KERNEL_LATENCY
    points = 0
    for tile in parsed.tiles:
        for point in tile.points:
            points += 1
            if in_band(point):
                total += point_cycles(point.x + point.pdx, lanes, schedule)
            else:
                total += schedule.skip
    return (total + schedule.tail) / points


def cycles_table(schedule, files):
    generator = random.Random(1)
    random_set = [generator.randint(19, 110) for _ in range(16384)]
    aligned_set = [column for column in range(19, 111) if (column - 16) % 8 in (0, 1)]
    parsed_files = [(pathlib.Path(name).name.split(".")[0], parse_stream(read_beats(name)))
                    for name in files]

    header = "%-6s %9s %9s %9s %10s %10s" % ("lanes", "random", "aligned", "limit",
                                                 "fps", "fps_limit")
    for name, _ in parsed_files:
        header += " %10s" % name
    print(header)
    for lanes in range(16, 11, -1):
        random_mean = sum(point_cycles(cx, lanes, schedule) for cx in random_set) / len(random_set)
        aligned_mean = sum(point_cycles(cx, lanes, schedule) for cx in aligned_set) / len(aligned_set)
        limit = 244 * 16 / lanes
        line = "%-6d %9.2f %9.2f %9.2f %10.1f %10.1f" % (
            lanes, random_mean, aligned_mean, limit,
            1.125e9 / (random_mean * 16384), 1.125e9 / (limit * 16384))
        for _, parsed in parsed_files:
            line += " %10.2f" % stream_cycles(parsed, lanes, schedule)
        print(line)


# COMMAND LINE

def print_trace(details, stream):
    names = ["tile", "i", "dxc", "dyc", "dxf", "dyf", "fracx", "fracy", "minsad",
             "raw_x", "raw_y", "reg_x", "reg_y", "strain", "flags"]
    stream.write(" ".join("%6s" % name for name in names) + "\n")
    for tile_index, tile_details in enumerate(details):
        for i, entry in enumerate(tile_details):
            found = entry["search"]
            search_fields = ([found.dxc, found.dyc, found.dxf, found.dyf, found.fracx,
                              found.fracy, found.minsad] if found else ["-"] * 7)
            flag_text = ",".join(name for bit, name in FLAG_NAMES.items() if entry["flags"] & bit)
            fields = [tile_index, i] + search_fields + list(entry["raw"]) + list(entry["reg"])
            fields += [entry["strain"]]
            stream.write(" ".join("%6s" % value for value in fields) + " " + flag_text + "\n")


def main(arguments):
    parser = argparse.ArgumentParser(prog="ste_model.py")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="print the expected result beats of a tile stream")
    run.add_argument("stream", help="NAME.in.hex")
    run.add_argument("--regularize", type=int,
                     help="CTRL.regularize (default: NAME.cfg beside the stream, else 1)")
    run.add_argument("--match-limit", type=int,
                     help="MATCH_LIMIT (default: NAME.cfg beside the stream, else 65535)")
    run.add_argument("--trace", action="store_true", help="per-point detail on stderr")

    cycles = commands.add_parser("cycles", help="cycles per point of the search schedule")
    cycles.add_argument("streams", nargs="*",
                        help="NAME.in.hex files to estimate as well (default: the workload and grid cases)")
    defaults = Schedule()
    cycles.add_argument("--drain", type=int, default=defaults.drain,
                        help="last coarse fetch to the coarse minimum registered")
    cycles.add_argument("--turn", type=int, default=defaults.turn,
                        help="coarse minimum to the first fine fetch")
    cycles.add_argument("--kernel-load", type=int, default=defaults.kernel_load,
                        help="kernel buffer load")
    cycles.add_argument("--dispatch", type=int, default=defaults.dispatch,
                        help="last record beat of the first tile to its first command")
    cycles.add_argument("--tail", type=int, default=defaults.tail,
                        help="last fine fetch to the last result beat")
    cycles.add_argument("--skip", type=int, default=defaults.skip, help="cycles for an out-of-band point")

    options = parser.parse_args(arguments)

    if options.command == "cycles":
        schedule = Schedule(options.drain, options.turn, options.kernel_load, options.dispatch,
                            options.tail, options.skip)
        streams = options.streams
        if not streams:
            cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
            streams = [str(cases / name) for name in ("workload.in.hex", "grid.in.hex")
                       if (cases / name).exists()]
        cycles_table(schedule, streams)
        return 0

    config = {"regularize": 1, "match_limit": 0xFFFF}
    config_path = pathlib.Path(options.stream.replace(".in.hex", ".cfg"))
    if options.stream.endswith(".in.hex") and config_path.exists():
        config.update(read_config(config_path))
    if options.regularize is not None:
        config["regularize"] = options.regularize
    if options.match_limit is not None:
        config["match_limit"] = options.match_limit

    results, parsed, details = run_stream(read_beats(options.stream), config["regularize"],
                                          config["match_limit"])
    for beat in results:
        print(format_beat(beat))
    sys.stderr.write("errors=%d dropped=%d completed=%d results=%d trailing=%d\n" % (
        parsed.errors, parsed.dropped, parsed.completed, len(results), parsed.trailing))
    if options.trace:
        print_trace(details, sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
