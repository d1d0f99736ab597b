"""Picture of a change over its level: the macros grey, the change's touched nets in colour.

The nets are those that the ECO stage lists as touched. Spare tie nets are drawn in blue, every
other touched net in yellow, and the spares that the change uses as red squares."""
import argparse
import re
import sys

sys.path.insert(0, "flow/top")
from congestion import read_die, read_macros, write_png  # noqa: E402

TIE = (80, 140, 255)
NET = (255, 220, 0)
SPARE = (255, 60, 60)
MACRO = (90, 90, 90)
EDGE = (200, 200, 200)


def touched_nets(path):
    with open(path) as channel:
        names = [match.group(1) for match in re.finditer(r"^touched (\S+)$", channel.read(), re.M)]
    if not names:
        raise SystemExit(f"{path}: no touched nets")
    return names


def net_segments(path, names, dbu):
    """Wire segments of each named net, in microns, from the NETS section of a DEF."""
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    wanted = set(names)
    segments = {}
    for statement in section.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1] not in wanted:
            continue
        found = []
        for part in re.split(r"\b(?:ROUTED|NEW)\b", statement)[1:]:
            points, last = [], None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                last = (x, y)
                points.append((x / dbu, y / dbu))
            found.extend(zip(points, points[1:]))
        segments[words[1]] = found
    missing = wanted - set(segments)
    if missing:
        raise SystemExit(f"{path}: no net {sorted(missing)[0]}")
    return segments


def spare_places(path, names, dbu):
    text = open(path).read()
    places = []
    for name in names:
        match = re.search(rf"^\s*- {re.escape(name)} \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not match:
            raise SystemExit(f"{path}: no placed spare {name}")
        places.append((int(match.group(1)) / dbu, int(match.group(2)) / dbu))
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--summary", required=True, help="the ECO stage's eco_summary.txt")
    parser.add_argument("--floorplan", required=True, help="the level's floorplan report, for the macros")
    parser.add_argument("--edits", required=True, help="the change's edit script, for the spares it uses")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    (x0, y0, x1, y1), dbu = read_die(options.def_file)
    scale = options.width / (x1 - x0)
    width, height = options.width, int((y1 - y0) * scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def plot(x, y, colour, size=0):
        column, row = int((x - x0) * scale), height - 1 - int((y - y0) * scale)
        for r in range(row - size, row + size + 1):
            for c in range(column - size, column + size + 1):
                if 0 <= r < height and 0 <= c < width:
                    pixels[r][c] = colour

    for left, bottom, right, top in read_macros(options.floorplan):
        for row in range(height - 1 - int((top - y0) * scale), height - int((bottom - y0) * scale)):
            for column in range(int((left - x0) * scale), int((right - x0) * scale) + 1):
                if 0 <= row < height and 0 <= column < width:
                    pixels[row][column] = MACRO
    for column in range(width):
        pixels[0][column] = pixels[height - 1][column] = EDGE
    for row in range(height):
        pixels[row][0] = pixels[row][width - 1] = EDGE

    names = touched_nets(options.summary)
    for name, segments in net_segments(options.def_file, names, dbu).items():
        colour = TIE if name.startswith("spare_tie_") else NET
        for (ax, ay), (bx, by) in segments:
            steps = max(1, int(max(abs(bx - ax), abs(by - ay)) * scale * 2))
            for step in range(steps + 1):
                plot(ax + (bx - ax) * step / steps, ay + (by - ay) * step / steps, colour, 1)

    spares = re.findall(r"^\s*eco_spare\s+(\S+)", open(options.edits).read(), re.M)
    for x, y in spare_places(options.def_file, spares, dbu):
        plot(x, y, SPARE, 3)

    write_png(options.output, pixels, width, height)
    print(f"{options.output}: {len(names)} nets, {len(spares)} spares")


if __name__ == "__main__":
    main()
