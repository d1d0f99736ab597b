"""Congestion map of tof3_top's global routes: guide demand over nominal tracks in each routing cell.

The guides are wider than the routes, so the map shows where wires crowd, not the router's own
overflow count. Macros are drawn grey."""
import argparse
import re
import struct
import zlib

# Routing cells, pitches and the share of tracks held back, as the global route has them
GCELL = 7.2
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HELD = {"Metal2": 0.5, "Metal3": 0.3, "Metal4": 0.15, "Metal5": 0.15}
HORIZONTAL = {"Metal3", "Metal5"}
BLOCKED = {"Metal2", "Metal3", "Metal4"}  # over every macro


def read_die(path):
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS"):
                dbu = float(line.split()[3])
            match = re.match(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match:
                return [int(value) / dbu for value in match.groups()], dbu


def read_macros(path):
    boxes = []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields and fields[0] == "macro":
                boxes.append([float(value) for value in fields[3:7]])
    return boxes


# Each net's guide boxes, one list a net
def read_guides(path, dbu):
    with open(path) as channel:
        text = channel.read()
    for body in re.findall(r"\(\n(.*?)\n\)", text, re.S):
        boxes = []
        for line in body.splitlines():
            x1, y1, x2, y2, layer = line.split()
            if layer in PITCH:
                boxes.append(([int(value) / dbu for value in (x1, y1, x2, y2)], layer))
        yield boxes


def colour(ratio):
    # blue through green and yellow to red at full, magenta above
    if ratio > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (20, 20, 80)), (0.5, (0, 160, 0)), (0.8, (240, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            t = (ratio - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as channel:
        channel.write(b"\x89PNG\r\n\x1a\n")
        channel.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        channel.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        channel.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--floorplan", required=True, help="the floorplan stage's figures")
    parser.add_argument("--die", required=True, help="a DEF of the design")
    parser.add_argument("--scale", type=int, default=3, help="pixels per routing cell")
    parser.add_argument("--cut", type=float, action="append", default=[], metavar="X",
                        help="also give the spine's horizontal demand and tracks across the cut at X um")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    (x0, y0, x1, y1), dbu = read_die(options.die)
    columns = int((x1 - x0) / GCELL) + 1
    rows = int((y1 - y0) / GCELL) + 1
    macros = read_macros(options.floorplan)
    demand = {direction: [[0] * columns for _ in range(rows)] for direction in "HV"}
    # A net counts once in a routing cell and direction, since its guide also names the layers
    # beside the one it runs on. A box of one routing cell is pin access and does not count.
    for boxes in read_guides(options.guides, dbu):
        used = set()
        for (gx1, gy1, gx2, gy2), layer in boxes:
            direction = "H" if layer in HORIZONTAL else "V"
            length = gx2 - gx1 if direction == "H" else gy2 - gy1
            if length < 1.5 * GCELL:
                continue
            for row in range(int(gy1 / GCELL), min(rows, int(gy2 / GCELL + 0.999))):
                for column in range(int(gx1 / GCELL), min(columns, int(gx2 / GCELL + 0.999))):
                    used.add((direction, row, column))
        for direction, row, column in used:
            demand[direction][row][column] += 1

    worst = 0.0
    over = 0
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            x = (column + 0.5) * GCELL
            y = (row + 0.5) * GCELL
            covered = any(a <= x <= c and b <= y <= d for a, b, c, d in macros)
            capacity = {"H": 0.0, "V": 0.0}
            for layer, pitch in PITCH.items():
                if covered and layer in BLOCKED:
                    continue
                capacity["H" if layer in HORIZONTAL else "V"] += GCELL / pitch * (1.0 - HELD[layer])
            ratio = max(demand[d][row][column] / capacity[d] if capacity[d] else 0.0 for d in "HV")
            if not covered:
                worst = max(worst, ratio)
                over += ratio > 1.0
            rgb = (90, 90, 90) if covered else colour(ratio)
            line.extend([rgb] * options.scale)
        pixels.extend([line] * options.scale)
    write_png(options.output, pixels, columns * options.scale, rows * options.scale)
    print("routing cells %d x %d, highest guide demand %.0f%% of nominal tracks outside the macros, %d cells above them"
          % (columns, rows, 100 * worst, over))

    # wires across the spine at a cut, against its horizontal tracks
    spine = [line.split()[1:3] for line in open(options.floorplan) if line.startswith("spine_um ")]
    if options.cut and not spine:
        raise SystemExit("congestion: the floorplan figures give no spine")
    for cut in options.cut:
        bottom, top = (float(value) - y0 / dbu for value in spine[0])
        column = int((cut - x0 / dbu) / GCELL)
        band = range(int(bottom / GCELL), min(rows, int(top / GCELL)))
        wires = sum(demand["H"][row][column] for row in band)
        tracks = sum(GCELL / pitch * (1.0 - HELD[layer]) for layer, pitch in PITCH.items() if layer in HORIZONTAL) * len(band)
        print("spine cut at x %.0f um: %d wires on %.0f horizontal tracks, %.0f%%" % (cut, wires, tracks, 100 * wires / tracks))


if __name__ == "__main__":
    main()
