#!/usr/bin/env python3
"""Lanes that the tile's TopMetal fill leaves for the top's supply straps.

The top runs its TopMetal1 (upright) and TopMetal2 (level) supply straps over the four tiles
and drops to each tile's Metal5 straps where they cross. The tile fills TopMetal1 and
TopMetal2 itself, so its fill has to keep out of every strap that the top lays over any of its
instances. This script reads the top's DEF (its grid stage or any later one), maps each strap
that crosses a tile into that tile's own coordinates, and merges the pieces of all instances
into lanes: for TopMetal1 the x ranges, for TopMetal2 the y ranges, each over the tile's whole
other side.

    fill_lanes.py TOP.def --tile tof3_tile -o flow/tile_fill_lanes.tcl   writes the lanes file
    fill_lanes.py TOP.def --tile tof3_tile --check flow/tile_fill_lanes.tcl
        exits 1 if a strap over a tile is not inside a lane of the committed file
"""
import argparse
import re
import sys

LAYERS = {"TopMetal1": "x", "TopMetal2": "y"}


def read_def(path, tile):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    instances = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+%s\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % re.escape(tile),
                             components):
        name, x, y, orient = match.groups()
        instances.append((name, int(x) / units, int(y) / units, orient))
    straps = []
    if "\nSPECIALNETS" in text:
        special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(TopMetal[12])\s+(\d+)\s+\+\s+SHAPE\s+(?:STRIPE|RING)"
                                 r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", special):
            layer, width, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            half = int(width) / 2
            if x1 == x2:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            else:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            straps.append((layer, tuple(v / units for v in box)))
    return instances, straps


def tile_size(path, tile):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(tile), text, re.S)
    if not match:
        raise SystemExit("fill_lanes: no SIZE of %s in %s" % (tile, path))
    return float(match.group(1)), float(match.group(2))


def to_local(box, origin_x, origin_y, orient, width, height):
    x1, y1, x2, y2 = box[0] - origin_x, box[1] - origin_y, box[2] - origin_x, box[3] - origin_y
    if orient == "N":
        return (x1, y1, x2, y2)
    if orient == "FS":
        return (x1, height - y2, x2, height - y1)
    if orient == "FN":
        return (width - x2, y1, width - x1, y2)
    if orient == "S":
        return (width - x2, height - y2, width - x1, height - y1)
    raise SystemExit("fill_lanes: orientation %s is not handled" % orient)


# The tile's TopMetal fill comes to 1.6 um of its outline and keeps 3.05 um from other TopMetal,
# so a strap that passes within 3.05 um outside a tile counts too.
REACH = 3.05


def pieces(instances, straps, width, height):
    """Each strap piece over a tile or within REACH of it, in that tile's coordinates, by layer."""
    found = {layer: [] for layer in LAYERS}
    for name, x, y, orient in instances:
        x1, y1, x2, y2 = x - REACH, y - REACH, x + width + REACH, y + height + REACH
        for layer, box in straps:
            if box[2] <= x1 or box[0] >= x2 or box[3] <= y1 or box[1] >= y2:
                continue
            clipped = (max(box[0], x1), max(box[1], y1), min(box[2], x2), min(box[3], y2))
            found[layer].append((name, to_local(clipped, x, y, orient, width, height)))
    return found


def merge(ranges):
    merged = []
    for low, high in sorted(ranges):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def lanes(found):
    result = {}
    for layer, axis in LAYERS.items():
        index = (0, 2) if axis == "x" else (1, 3)
        result[layer] = merge([(box[index[0]], box[index[1]]) for _, box in found[layer]])
    return result


def read_lanes(path):
    text = open(path).read()
    result = {}
    for layer in LAYERS:
        match = re.search(r"dict set tile_fill_lanes %s \{(.*?)\}\s*$" % layer, text, re.M)
        if not match:
            raise SystemExit("fill_lanes: no lanes of %s in %s" % (layer, path))
        result[layer] = [tuple(map(float, pair)) for pair in re.findall(r"\{(-?[\d.]+) (-?[\d.]+)\}", match.group(1) + "}")]
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("top_def")
    parser.add_argument("--tile", default="tof3_tile")
    parser.add_argument("--tile-lef", required=True, help="the tile's LEF, for its size")
    parser.add_argument("-o", "--output")
    parser.add_argument("--check", help="a lanes file to hold the top's straps to")
    args = parser.parse_args()

    width, height = tile_size(args.tile_lef, args.tile)
    instances, straps = read_def(args.top_def, args.tile)
    if not instances:
        raise SystemExit("fill_lanes: no instance of %s in %s" % (args.tile, args.top_def))
    if not any(layer in LAYERS for layer, _ in straps):
        raise SystemExit("fill_lanes: no TopMetal strap in %s" % args.top_def)
    found = pieces(instances, straps, width, height)
    for layer in LAYERS:
        if not found[layer]:
            raise SystemExit("fill_lanes: no %s strap crosses a tile in %s" % (layer, args.top_def))

    if args.check:
        committed = read_lanes(args.check)
        outside = []
        for layer, axis in LAYERS.items():
            index = (0, 2) if axis == "x" else (1, 3)
            for name, box in found[layer]:
                low, high = box[index[0]], box[index[1]]
                if not any(a - 1e-6 <= low and high <= b + 1e-6 for a, b in committed[layer]):
                    outside.append("%s %s %.3f..%.3f" % (name, layer, low, high))
        count = sum(len(found[layer]) for layer in LAYERS)
        if outside:
            print("fill_lanes: %d of %d strap pieces over the tiles are outside the tile's fill lanes:" % (len(outside), count))
            for line in outside[:20]:
                print("  " + line)
            return 1
        print("fill_lanes: all %d strap pieces over the %d tiles lie in the tile's fill lanes" % (count, len(instances)))
        return 0

    result = lanes(found)
    lines = [
        "# Generated by scripts/fill_lanes.py from the top's grid (%s); do not edit." % args.top_def.split("/")[-1],
        "# Lanes in the tile's own coordinates (um) where the top lays its TopMetal supply straps over,",
        "# or within 3.05 um of, one or more of its tile instances: x ranges for the upright TopMetal1",
        "# straps, y ranges for the level TopMetal2 straps. The tile's TopMetal fill keeps out of them.",
        "set tile_fill_lanes {}",
    ]
    for layer in LAYERS:
        lines.append("dict set tile_fill_lanes %s {%s}" % (layer, " ".join("{%.3f %.3f}" % (a, b) for a, b in result[layer])))
    text = "\n".join(lines) + "\n"
    if args.output:
        open(args.output, "w").write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
