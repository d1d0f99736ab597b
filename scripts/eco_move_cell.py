#!/usr/bin/env python3
"""Move one placed instance of a DEF sideways, in place: a deliberate fault for the [frozen] check."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("instance")
    parser.add_argument("--dx", type=float, default=0.48, help="microns")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    pattern = re.compile(r"^(\s*- %s \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))" % re.escape(args.instance), re.M)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"{args.def_file}: no placed instance {args.instance}")
    x = int(match.group(2)) + round(args.dx * units)
    text = text[:match.start()] + f"{match.group(1)}{x} {match.group(3)}{match.group(4)}" + text[match.end():]
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"moved {args.instance} by {args.dx} um to x {x / units}")


if __name__ == "__main__":
    main()
