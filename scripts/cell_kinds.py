#!/usr/bin/env python3
"""Placed cells of a routed DEF by kind, with fill and macros apart."""

import argparse
import re
import sys

# kind, then a test on instance name and master, first match wins
KINDS = [
    ("fill and decap", lambda name, master: re.match(r"sg13g2_(fill|decap)", master)),
    ("macros", lambda name, master: master.startswith("RM_") or master == "tof3_tile"),
    ("spares and their ties", lambda name, master: name.startswith("spare_")),
    ("antenna diodes", lambda name, master: master == "sg13g2_antennanp"),
    ("clock tree", lambda name, master: re.match(r"(clkbuf|clkload|cts)", name)),
    ("scan enable tree", lambda name, master: name.startswith("scan_enable")),
    ("port buffers", lambda name, master: re.fullmatch(r"(input|output)\d+", name)),
    ("repair and hold buffers", lambda name, master: re.match(
        r"(rebuffer|hold|fanout|load_slew|max_length|max_cap|wire|split|buffer)\d", name)),
    ("tie cells", lambda name, master: master in ("sg13g2_tielo", "sg13g2_tiehi")),
    ("flops and latches", lambda name, master: re.match(r"sg13g2_(s?df|dl)", master)),
    ("logic", lambda name, master: master.startswith("sg13g2_")),
]


def components(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            yield words[1], words[2]


def netlist_cells(path):
    """Cell instances of a flat synthesized netlist, macros included."""
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|tof3_tile)\s+\S+\s*\(", re.M)
    return len(pattern.findall(open(path).read()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--max", type=int, metavar="N", help="fail if the placed cells, fill apart, exceed N")
    parser.add_argument("--synthesized", metavar="NETLIST", help="synthesized netlist of the same level")
    parser.add_argument("--max-ratio", type=float, metavar="R",
                        help="fail if the placed cells, fill apart, exceed R times the synthesized cells")
    parser.add_argument("--max-added", nargs=3, metavar=("PLACED", "SYNTHESIZED", "R"),
                        help="fail if the placed cells exceed a base's PLACED cells plus R times the cells that "
                             "the synthesized netlist adds to the base's SYNTHESIZED cells")
    options = parser.parse_args()
    if (options.max_ratio is not None or options.max_added) and not options.synthesized:
        parser.error("--max-ratio and --max-added need --synthesized")

    counts = {kind: 0 for kind, _ in KINDS}
    unknown = []
    for name, master in components(options.def_file):
        for kind, test in KINDS:
            if test(name, master):
                counts[kind] += 1
                break
        else:
            unknown.append(f"{name} ({master})")
    if unknown:
        print(f"FAIL {len(unknown)} cells of no kind, such as {unknown[0]}")
        return 1
    placed = sum(count for kind, count in counts.items() if kind not in ("fill and decap", "macros"))
    for kind, count in counts.items():
        print(f"{kind:26s} {count:8d}")
    print(f"{'placed cells, fill apart':26s} {placed:8d}")
    if options.synthesized:
        synthesized = netlist_cells(options.synthesized)
        if synthesized == 0:
            print(f"FAIL no cells in the synthesized netlist {options.synthesized}")
            return 1
        print(f"{'synthesized cells':26s} {synthesized:8d}")
        print(f"{'placed over synthesized':26s} {placed / synthesized:8.3f}")
        if options.max_ratio is not None:
            bound = int(options.max_ratio * synthesized)
            if placed > bound:
                print(f"FAIL {placed} placed cells, over {options.max_ratio} times the {synthesized} synthesized ({bound})")
                return 1
            print(f"PASS {placed} placed cells, within {options.max_ratio} times the {synthesized} synthesized ({bound})")
        if options.max_added:
            base_placed, base_synthesized, ratio = int(options.max_added[0]), int(options.max_added[1]), \
                float(options.max_added[2])
            added = synthesized - base_synthesized
            bound = base_placed + int(ratio * max(added, 0))
            if placed > bound:
                print(f"FAIL {placed} placed cells, over the base's {base_placed} plus {ratio} times the {added} "
                      f"cells added to its {base_synthesized} synthesized ({bound})")
                return 1
            print(f"PASS {placed} placed cells, within the base's {base_placed} plus {ratio} times the {added} "
                  f"cells added to its {base_synthesized} synthesized ({bound})")
    if options.max is not None:
        if placed > options.max:
            print(f"FAIL {placed} placed cells, over the bound of {options.max}")
            return 1
        print(f"PASS {placed} placed cells, within the bound of {options.max}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
