#!/usr/bin/env python3
"""Power of a sign-off run's layout by group, from the power check's table of instances.

The table holds every cell of the level with its internal, switching and leakage power on
the workload. Hardened blocks have no row of their own; their share is the run's power less
the rows' sum. The power check adds a configuration's [power] macro_mw to each instance of
the macro named, outside the table; --config reads those entries and puts them into the
macros' groups, so that they are not taken for the tiles' share.
"""

import argparse
import csv
import json
import re
import sys
import tomllib

GROUPS = [
    ("SRAMs", lambda name, cell: cell.startswith("RM_")),
    ("tiles", lambda name, cell: cell == "tof3_tile"),
    ("clock network", lambda name, cell: re.match(r"(clkbuf|clkload|cts|sram_clock)", name)
     or cell.startswith(("sg13g2_slgcp", "sg13g2_lgcp"))),
    ("spare cells", lambda name, cell: name.startswith("spare_")),
    ("registers", lambda name, cell: re.match(r"sg13g2_(s?df|dll|dlh)", cell)),
    ("scan enable tree", lambda name, cell: name.startswith("scan_enable")),
    ("repair buffers", lambda name, cell: re.match(
        r"(rebuffer|split|hold|load_slew|max_cap|fanout|max_length|wire)\d", name)),
    ("port buffers", lambda name, cell: re.fullmatch(r"(input|output)\d+", name)),
    ("fill, ties and diodes", lambda name, cell: re.match(r"sg13g2_(fill|decap|tie|antenna)", cell)),
    ("combinational logic", lambda name, cell: cell.startswith("sg13g2_")),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="folder of a sign-off run (report.json, power/instances.tsv)")
    parser.add_argument("--registers", type=int, default=0, metavar="N",
                        help="also list the N register groups that take most power, by RTL name")
    parser.add_argument("--config", help="the run's configuration, for its [power] macro_mw entries")
    options = parser.parse_args()
    macro_mw = {}
    if options.config:
        macro_mw = tomllib.load(open(options.config, "rb")).get("power", {}).get("macro_mw", {})

    report = json.load(open(f"{options.run}/report.json"))
    total_mw = report["figures"]["power_mw"]
    sums = {name: [0, 0.0, 0.0, 0.0] for name, _ in GROUPS}
    registers = {}
    unknown = []
    for row in csv.DictReader(open(f"{options.run}/power/instances.tsv"), delimiter="\t"):
        for name, test in GROUPS:
            if test(row["instance"], row["cell"]):
                entry = sums[name]
                entry[0] += 1
                entry[1] += float(row["internal_w"]) * 1e3
                entry[2] += float(row["switching_w"]) * 1e3
                entry[3] += float(row["leakage_w"]) * 1e3
                # added power, counted with the internal power
                entry[1] += macro_mw.get(row["cell"], 0.0)
                if name == "registers":
                    stem = re.sub(r"\[\d+\]", "", row["instance"].split("$")[0])
                    kind = "enabled" if "$_DFFE" in row["instance"] else "plain"
                    group = registers.setdefault(stem, [kind, 0, 0.0])
                    group[1] += 1
                    group[2] += float(row["total_w"]) * 1e3
                break
        else:
            unknown.append(row["cell"])
    if unknown:
        print(f"FAIL {len(unknown)} instances of no group, such as {unknown[0]}")
        return 1

    listed = sum(sum(entry[1:]) for entry in sums.values())
    sums["tiles"][1] = total_mw - listed
    print(f"{'group':24s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total mW':>9s}")
    for name, (count, internal, switching, leakage) in sums.items():
        print(f"{name:24s} {count:7d} {internal:9.2f} {switching:9.2f} {leakage:8.3f} {internal + switching + leakage:9.2f}")
    print(f"{'macro':24s} {'':7s} {'':9s} {'':9s} {'':8s} {total_mw:9.2f}")
    print("tiles: the run's power less the listed cells")
    if options.registers:
        print(f"\n{'registers':44s} {'kind':>8s} {'flops':>6s} {'mW':>7s} {'uW/flop':>8s}")
        for stem, (kind, count, power) in sorted(registers.items(), key=lambda item: -item[1][2])[:options.registers]:
            print(f"{stem:44s} {kind:>8s} {count:6d} {power:7.3f} {1e3 * power / count:8.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
