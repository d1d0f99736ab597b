#!/usr/bin/env python3
"""Count the markers of a KLayout antenna report by rule, and fail on any."""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report database (.lyrdb) of the antenna deck")
    options = parser.parse_args()

    root = ElementTree.parse(options.report).getroot()
    rules = [category.findtext("name") for category in root.iter("category") if category.find("name") is not None]
    if not rules:
        print(f"FAIL {options.report} names no rule, so the deck did not run to its end")
        return 1
    counts = {rule: 0 for rule in rules}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in counts:
            print(f"FAIL a marker of an unknown rule {rule!r}")
            return 1
        counts[rule] += 1
    total = sum(counts.values())
    print(f"{len(rules)} rules run, {total} markers")
    for rule, count in counts.items():
        if count:
            print(f"FAIL {rule}: {count} markers")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
