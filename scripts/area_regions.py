#!/usr/bin/env python3
"""Area of the top's die by region, from the floorplan figures and a placed DEF."""

import argparse
import re
import sys

from cell_kinds import components


def floorplan_figures(path):
    figures, macros = {}, []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "macro":
            name, orientation = words[1].replace("\\", ""), words[2]
            box = tuple(float(value) for value in words[3:7])
            macros.append((name, orientation, box))
        else:
            figures[words[0]] = tuple(float(value) for value in words[1:])
    return figures, macros


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="floorplan figures of the top (reports/floorplan.txt)")
    parser.add_argument("def_file", help="placed or routed DEF of the top")
    parser.add_argument("--lef", action="append", default=[], help="cell abstracts, for the top's logic area")
    parser.add_argument("--max-empty", type=float, metavar="SHARE", help="fail if the empty share of the die exceeds SHARE")
    options = parser.parse_args()

    figures, macros = floorplan_figures(options.floorplan)
    needed = ("die_um", "core_um", "quad_um", "spine_um", "channel_um", "empty_below_um", "empty_above_um")
    missing = [key for key in needed if key not in figures]
    if missing or not macros:
        print(f"FAIL the floorplan figures lack {' '.join(missing) or 'the macros'}")
        return 1

    die_width, die_height = figures["die_um"]
    core_width, core_height = figures["core_um"]
    core_left = core_bottom = (die_height - core_height) / 2
    core_right = core_left + core_width
    core_top = core_bottom + core_height
    spine_bottom, spine_top = figures["spine_um"]
    column_right, quad_left = figures["channel_um"]
    quad_right = figures["quad_um"][1]
    lower_bottom = figures["empty_below_um"][1]
    upper_top = figures["empty_above_um"][0]
    srams = [box for name, _, box in macros if "u_lane_mem" in name]
    tiles = sorted((box for name, _, box in macros if name.startswith("u_tile")), key=lambda box: box[0])
    column_left = min(box[0] for box in srams)
    column_width = column_right - column_left
    spine_height = spine_top - spine_bottom
    side_height = core_height - spine_height
    tile_gap = min((other[0] - box[2] for box in tiles for other in tiles if other[0] > box[2]), default=0.0)

    regions = [
        ("SRAMs", sum(area(box) for box in srams)),
        ("tiles", sum(area(box) for box in tiles)),
        ("lane strips and input section", column_width * (upper_top - lower_bottom) - sum(area(box) for box in srams)),
        ("spine", (core_right - column_right) * spine_height),
        ("channels", (column_left - core_left) * core_height
         + (quad_left - column_right + tile_gap + core_right - quad_right) * side_height),
        ("empty column above and below the lanes", column_width * (lower_bottom - core_bottom + core_top - upper_top)),
        ("margins", die_width * die_height - core_width * core_height),
    ]
    die = die_width * die_height
    counted = sum(value for _, value in regions)
    if abs(counted - die) > 1e-3 * die:
        print(f"FAIL the regions add up to {counted:.0f} um2, not the die's {die:.0f} um2")
        return 1

    print(f"die {die_width:.2f} x {die_height:.2f} um, {die / 1e6:.3f} mm2")
    for name, value in regions:
        print(f"{name:40s} {value / 1e6:7.3f} mm2 {value / die:7.1%}")

    # the top's own cells, wherever they are placed
    sizes = lef_sizes(options.lef)
    logic, unknown = 0.0, set()
    for name, master in components(options.def_file):
        if master.startswith("RM_") or master.startswith("tof3_tile") or re.match(r"sg13g2_(fill|decap)", master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        logic += sizes[master]
    if unknown:
        print(f"FAIL no size for the cells {' '.join(sorted(unknown))}")
        return 1
    print(f"{'top logic (cell area, fill apart)':40s} {logic / 1e6:7.3f} mm2 {logic / die:7.1%}")

    empty = regions[5][1] / die
    if options.max_empty is not None and empty > options.max_empty:
        print(f"FAIL empty share {empty:.1%}, over {options.max_empty:.1%}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
