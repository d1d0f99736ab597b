#!/usr/bin/env python3
"""Cell area of a synthesized netlist by register group, lanes and bits folded together."""

import argparse
import re
import sys

from area_regions import lef_sizes


def group_of(name):
    """Register group of an instance, or None for an unnamed gate."""
    if "." not in name:
        return None
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", type=int, default=25, help="groups to list")
    options = parser.parse_args()

    sizes = lef_sizes(options.lef)
    groups, gates, unknown = {}, [0, 0.0], set()
    text = open(options.netlist).read()
    for master, name in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\(", text, re.M):
        if master not in sizes:
            unknown.add(master)
            continue
        group = group_of(name.lstrip("\\"))
        if group is None:
            gates[0] += 1
            gates[1] += sizes[master]
            continue
        count, area = groups.get(group, (0, 0.0))
        groups[group] = (count + 1, area + sizes[master])
    if unknown:
        print(f"FAIL no size for the cells {' '.join(sorted(unknown))}")
        return 1

    total = gates[1] + sum(area for _, area in groups.values())
    if total == 0:
        print("FAIL no cells read")
        return 1
    print(f"{'group':58s} {'cells':>6s} {'area um2':>10s} {'share':>6s}")
    print(f"{'gates without a register name':58s} {gates[0]:6d} {gates[1]:10.0f} {gates[1] / total:6.1%}")
    for group, (count, area) in sorted(groups.items(), key=lambda item: -item[1][1])[:options.top]:
        print(f"{group:58s} {count:6d} {area:10.0f} {area / total:6.1%}")
    print(f"{'total':58s} {gates[0] + sum(c for c, _ in groups.values()):6d} {total:10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
