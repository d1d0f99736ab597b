#!/usr/bin/env python3
"""Pins of the nets that break an antenna rule, from OpenROAD's check_antennas report."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report of check_antennas -report_file")
    parser.add_argument("-o", "--output", required=True, help="one line per pin: net, instance, pin")
    parser.add_argument("--none", action="store_true", help="fail on any violation")
    options = parser.parse_args()

    net = pin = None
    found = []
    for number, line in enumerate(open(options.report), 1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("Net:"):
            net, pin = text.split()[1], None
        elif text.startswith("Pin:"):
            match = re.match(r"Pin:\s+(\S+)/(\S+)\s+\((\S+)\)$", text)
            if not match or net is None:
                print(f"FAIL line {number} of {options.report} not read: {text}")
                return 1
            pin = (match.group(1), match.group(2))
        elif text.startswith(("Layer:", "Partial area ratio:", "Cumulative area ratio:", "Required ratio:")):
            if "(VIOLATED)" in text:
                if pin is None:
                    print(f"FAIL line {number} of {options.report}: a violation outside a pin")
                    return 1
                if (net, *pin) not in found:
                    found.append((net, *pin))
        else:
            print(f"FAIL line {number} of {options.report} not read: {text}")
            return 1

    with open(options.output, "w") as output:
        for entry in found:
            output.write(" ".join(entry) + "\n")
    nets = sorted({entry[0] for entry in found})
    print(f"{len(nets)} nets break an antenna rule, at {len(found)} pins")
    for entry in found:
        print("  " + " ".join(entry))
    if options.none and found:
        print("FAIL antenna violations remain")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
