#!/usr/bin/env python3
"""Fill's effect on timing: the flat timing summaries without and with the fill's parasitics, group by group.

usage: fill_effect.py --level NAME --without SUMMARY --with SUMMARY

Each summary is the flat timing check's summary.txt: a line per corner and path group, then
"CORNER PASS" or "CORNER FAIL ...". Every line must parse, and both summaries must hold the same
groups; the table gives each group's setup and hold slack without and with fill and the change.
Exit 1 on an unparsed line, a missing group or a failing summary.
"""
import argparse
import re
import sys

SLACK = r"(?:([+-]\d+\.\d+) ns \d+ endpoints|none)"
GROUP = re.compile(r"^(\S+)\s+(\S+)\s+setup %s, hold %s$" % (SLACK, SLACK))
VERDICT = re.compile(r"^(\S+) (PASS|FAIL.*)$")


def read(path):
    groups, verdicts = {}, {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = GROUP.match(line)
            if match:
                corner, group, setup, hold = match.groups()
                groups[(corner, group)] = tuple(None if value is None else float(value) for value in (setup, hold))
                continue
            match = VERDICT.match(line)
            if match:
                verdicts[match.group(1)] = match.group(2)
                continue
            raise SystemExit("fill_effect: %s:%d: unparsed line: %s" % (path, number, line))
    if not groups:
        raise SystemExit("fill_effect: %s holds no group" % path)
    return groups, verdicts


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--level", required=True)
    parser.add_argument("--without", required=True)
    parser.add_argument("--with", dest="with_fill", required=True)
    args = parser.parse_args()
    before, _ = read(args.without)
    after, verdicts = read(args.with_fill)
    if set(before) != set(after):
        print("fill_effect: %s: the groups differ: %s" % (args.level, sorted(set(before) ^ set(after))))
        return 1
    print("%s: flat timing without and with the fill's parasitics (ns)" % args.level)
    print("%-6s %-17s %8s %8s %7s %8s %8s %7s" % ("corner", "group", "setup", "filled", "change", "hold", "filled", "change"))
    def cells(value, filled):
        if value is None or filled is None:
            if (value is None) != (filled is None):
                raise SystemExit("fill_effect: %s: %s %s has paths on one side only" % (args.level, *key))
            return "%8s %8s %7s" % ("none", "none", "")
        return "%+8.3f %+8.3f %+7.3f" % (value, filled, filled - value)
    for key in sorted(before):
        (setup, hold), (setup_fill, hold_fill) = before[key], after[key]
        print("%-6s %-17s %s %s" % (key[0], key[1], cells(setup, setup_fill), cells(hold, hold_fill)))
    failed = [corner for corner, verdict in verdicts.items() if verdict != "PASS"]
    for corner in sorted(verdicts):
        print("%s with fill: %s" % (corner, verdicts[corner]))
    return 1 if failed or not verdicts else 0


if __name__ == "__main__":
    sys.exit(main())
