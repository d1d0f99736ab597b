#!/usr/bin/env python3
"""SHA-256 of the built hand-off views that stay out of the repository, for the release notes."""

import argparse
import hashlib
import sys
from pathlib import Path

VIEWS = ("{name}.gds", "{name}.v", "{name}_physical.v", "{name}.spef")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/handoff", help="folder of the top's views")
    parser.add_argument("--tile", default="build/handoff/tof3_tile", help="folder of the tile's views")
    args = parser.parse_args()

    files = [Path(folder) / view.format(name=name)
             for name, folder in (("tof3_tile", args.tile), ("tof3_top", args.top))
             for view in VIEWS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        for path in missing:
            print(f"view_checksums: missing {path}", file=sys.stderr)
        sys.exit(1)

    # the format of sha256sum, so that sha256sum -c can check a copy
    for path in files:
        print(f"{digest(path)}  {path}")


if __name__ == "__main__":
    main()
