#!/usr/bin/env python3
"""Power of the top's own cells by region and by kind, from a sign-off run's table of instances.

Registers and other named cells go to the unit that their name starts with. Cells that
synthesis or the router named (_123_, rebuffer45) go to the part of the floorplan that
holds them. The tiles and the SRAMs' added access power are not in the table.
"""

import argparse
import csv
import re
import sys

from area_regions import floorplan_figures

UNITS = [
    ("input section", r"u_in_stage\.|u_merge\."),
    ("lane strips", r"g_lane\[\d\]\.u_lane_mem\."),
    ("schedule", r"u_xing_ctrl\."),
    ("broadcast", r"u_bcast\."),
    ("reduction", r"u_reduce\."),
    ("output stage", r"u_out_stage\."),
    ("register port", r"u_reg_bridge\.|u_reg_file\.|u_cfg_reset\."),
    ("self-test", r"u_mbist\."),
    ("reset", r"u_core_reset\."),
]


def kind(name, cell):
    if re.match(r"(clkbuf|clkload|cts|sram_clock)", name) or cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
        return "clock network"
    if name.startswith("spare_"):
        return "spare cells"
    if re.match(r"sg13g2_(s?df|dlh|dll)", cell):
        return "registers"
    if re.match(r"sg13g2_(fill|decap|tie|antenna)", cell):
        return "fill, ties and diodes"
    return "logic and buffers"


def placements(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    places = {}
    for statement in text[start:end].split(";")[1:]:
        found = re.search(r"-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement, re.S)
        if found:
            places[found.group(1).replace("\\", "")] = (int(found.group(2)), int(found.group(3)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def region(point, figures):
    x, y = point
    column_right, quad_left = figures["channel_um"]
    spine_bottom, spine_top = figures["spine_um"]
    input_bottom, input_top = figures["input_section_um"]
    if x < column_right:
        return "west column, input section" if input_bottom <= y <= input_top else "west column, lane strips"
    if x < quad_left:
        return "channel beside the column"
    if spine_bottom <= y <= spine_top:
        return "spine"
    return "between and beside the tiles"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run of the top (power/instances.tsv)")
    parser.add_argument("floorplan", help="floorplan figures of the top (reports/floorplan.txt)")
    parser.add_argument("def_file", help="the run's routed DEF")
    options = parser.parse_args()

    figures, _ = floorplan_figures(options.floorplan)
    places, units = placements(options.def_file)
    by_region = {}
    by_kind = {}
    unplaced = []
    for row in csv.DictReader(open(f"{options.run}/power/instances.tsv"), delimiter="\t"):
        name, cell = row["instance"], row["cell"]
        if cell.startswith("RM_") or cell == "tof3_tile":
            continue
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        cell_kind = kind(name, cell)
        if cell_kind == "clock network":
            place = "clock network"
        else:
            place = next((unit for unit, pattern in UNITS if re.match(pattern, name)), None)
            if place is None:
                if name not in places:
                    unplaced.append(name)
                    continue
                x, y = places[name]
                place = "unnamed cells, " + region((x / units, y / units), figures)
        for table, key in ((by_region, place), (by_kind, cell_kind)):
            entry = table.setdefault(key, [0, 0.0, 0.0, 0.0])
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value
    if unplaced:
        print(f"FAIL {len(unplaced)} instances not in the DEF, such as {unplaced[0]}")
        return 1

    for title, table in (("region", by_region), ("kind", by_kind)):
        print(f"{title:44s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
        total = [0, 0.0, 0.0, 0.0]
        for key, entry in sorted(table.items(), key=lambda item: -sum(item[1][1:])):
            print(f"{key:44s} {entry[0]:7d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:8.4f} {sum(entry[1:]):9.3f}")
            total = [a + b for a, b in zip(total, entry)]
        print(f"{'top cells':44s} {total[0]:7d} {total[1]:9.3f} {total[2]:9.3f} {total[3]:8.4f} {sum(total[1:]):9.3f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
