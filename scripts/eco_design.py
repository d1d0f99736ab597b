#!/usr/bin/env python3
"""Design description of an ECO: the level's own, with its sources taken from the patched copy."""
import json
import sys

COPIED = ("rtl/", "tb/", "tests/")


def moved(path, source):
    return f"{source}/{path}" if path.startswith(COPIED) else path


def main():
    design_file, source = sys.argv[1:3]
    with open(design_file) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, source) for path in design["files"]]
    bench = design.get("bench", {})
    for key in ("files", "data"):
        if key in bench:
            bench[key] = [moved(path, source) for path in bench[key]]
    json.dump(design, sys.stdout, indent=2)
    print()


if __name__ == "__main__":
    main()
