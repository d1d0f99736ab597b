#!/usr/bin/env python3
"""Verdict of the current-density check against its list of accepted pieces.

The check (scripts/check_em.py) fails a net when any piece of its grid carries more than its
limit. This script passes such a report only when every net was checked without errors, every
piece over its limit is printed in the report (the count in each net's verdict line equals the
pieces printed with a negative margin), and each of them matches an entry of the list: net,
layer, the two ends as the report prints them, and the reason. A report without a verdict line
for a net fails.
"""

import argparse
import re
import sys

VERDICT = re.compile(r"^EM (\S+) (PASS|FAIL): (\d+) segments and vias, (\d+) over limit, (\d+) errors")
HEADER = re.compile(r"^(\S+) (\S+): \d+ (?:segments|vias),")
PIECE = re.compile(r"^\s+([\d.]+) mA\s+limit\s+([\d.]+) mA \(.*?\)\s+margin\s+(-?[\d.]+)%\s+(.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of scripts/check_em.py")
    parser.add_argument("accepted", help="list: NET LAYER WHERE | REASON, one a line, # comments")
    options = parser.parse_args()

    entries = []
    for line in open(options.accepted):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        head, _, reason = line.partition("|")
        net, layer, where = head.strip().split(None, 2)
        if not reason.strip():
            print(f"EM ACCEPT FAIL: entry without a reason: {line}")
            return 1
        entries.append((net, layer, where.strip(), reason.strip()))

    shown = {}
    verdicts = {}
    net = layer = None
    for line in open(options.report):
        line = line.rstrip("\n")
        if line.startswith("error:") or re.match(r"^EM \S+ FAIL: not checked", line):
            print(f"EM ACCEPT FAIL: {line}")
            return 1
        match = VERDICT.match(line)
        if match:
            verdicts[match.group(1)] = (int(match.group(4)), int(match.group(5)))
            continue
        match = HEADER.match(line)
        if match:
            net, layer = match.group(1), match.group(2)
            continue
        match = PIECE.match(line)
        if match and net and float(match.group(3)) < 0:
            shown.setdefault(net, []).append((layer, match.group(4).strip(), match.group(3)))

    if not verdicts:
        print("EM ACCEPT FAIL: no verdict line in the report")
        return 1
    failed = False
    listed = 0
    for net, (over, errors) in sorted(verdicts.items()):
        pieces = shown.get(net, [])
        if errors:
            print(f"EM ACCEPT FAIL: {net} has {errors} errors")
            failed = True
        if len(pieces) != over:
            print(f"EM ACCEPT FAIL: {net} has {over} pieces over limit, the report shows {len(pieces)}")
            failed = True
        for layer, where, margin in pieces:
            match = [entry for entry in entries if entry[:3] == (net, layer, where)]
            if match:
                listed += 1
                print(f"accepted: {net} {layer} {where} margin {margin}%: {match[0][3]}")
            else:
                print(f"not on the list: {net} {layer} {where} margin {margin}%")
                failed = True
    if failed:
        print("EM ACCEPT FAIL")
        return 1
    print(f"EM ACCEPT PASS: {listed} pieces over limit, each on the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
