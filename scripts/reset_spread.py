#!/usr/bin/env python3
"""Spread of the core reset's clear over the flops that form the lanes' table accesses.

Reads the arrivals that scripts/reset_spread.tcl writes for each corner, each taken against
the clock arrival at its own register or gate. The latest less the earliest must stay under
the period less the margin, so that at the edge after the first one that sees any clear,
every flag reads cleared. An endpoint that the clear does not reach cannot change at that
edge and is only counted.
"""
import argparse
import math
import re
import sys

# endpoint groups and their counts in the three-lane top
GROUPS = {
    "table_men": 3, "table_wen": 3, "table_ren": 3, "table_addr": 27, "table_din": 192,
    "table_write_addr": 27, "access_pending": 3, "pending_copy": 3, "scrub_word_addr": 27, "u_table_gate": 3,
    "tbl_op": 2, "tbl_addr": 9, "tbl_wdata": 64, "u_stage_gate": 1, "port_phase": 1,
}


def group_of(name):
    for part in reversed(name.split(".")):
        base = re.split(r"[\[$]", part)[0]
        if base in GROUPS:
            return base
    return None


def read(path):
    corner = period = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"# corner (\w+), period ([\d.]+)", line)
            if header:
                corner, period = header.group(1), float(header.group(2))
                continue
            fields = line.split("\t")
            if len(fields) != 5 or group_of(fields[0]) is None:
                raise ValueError(f"{path}:{number}: unparsed line: {line}")
            name, pin, early, late, clock = fields
            if (early == "unreached") != (late == "unreached"):
                raise ValueError(f"{path}:{number}: one arrival without the other: {line}")
            values = [None, None] if early == "unreached" else [float(early), float(late)]
            rows.append((name, pin, values[0], values[1], float(clock)))
    if corner is None:
        raise ValueError(f"{path}: no corner line")
    return corner, period, rows


def judge(path, margin):
    corner, period, rows = read(path)
    counts = {group: 0 for group in GROUPS}
    for name, *_ in rows:
        counts[group_of(name)] += 1
    wrong = [f"{group} {counts[group]} of {expected}" for group, expected in GROUPS.items()
             if counts[group] != expected]
    reached = [row for row in rows if row[2] is not None]
    if any(not math.isfinite(value) for row in reached for value in row[2:]):
        raise ValueError(f"{path}: an arrival is not a number")
    lines = [f"{corner}: {len(rows)} endpoints, {len(reached)} reached by the clear"]
    if wrong:
        lines.append(f"{corner} FAIL endpoint counts: {', '.join(wrong)}")
        return False, lines
    if not reached:
        lines.append(f"{corner} FAIL no endpoint reached")
        return False, lines
    earliest = min(reached, key=lambda row: row[2] - row[4])
    latest = max(reached, key=lambda row: row[3] - row[4])
    spread = (latest[3] - latest[4]) - (earliest[2] - earliest[4])
    bound = period - margin
    lines.append(f"{corner}: earliest {earliest[2] - earliest[4]:+.3f} ns at {earliest[0]}/{earliest[1]}")
    lines.append(f"{corner}: latest {latest[3] - latest[4]:+.3f} ns at {latest[0]}/{latest[1]}")
    verdict = "PASS" if spread < bound else "FAIL"
    lines.append(f"{corner} {verdict} spread {spread:.3f} ns against {bound:.3f} ns (period {period:.3f} less {margin:.3f})")
    return verdict == "PASS", lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("arrivals", nargs="+", help="one file of scripts/reset_spread.tcl a corner")
    parser.add_argument("--margin", type=float, required=True, help="ns kept from the period")
    options = parser.parse_args()
    passed = True
    for path in options.arrivals:
        try:
            good, lines = judge(path, options.margin)
        except (OSError, ValueError) as error:
            good, lines = False, [f"FAIL {error}"]
        passed &= good
        print("\n".join(lines))
    print(f"lane-reset-spread: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
