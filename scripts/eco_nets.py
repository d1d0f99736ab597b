#!/usr/bin/env python3
"""Nets whose wiring an ECO changed: the DEF's NETS section against its start's, with the
nets that the change touched on purpose marked, so that the router's own reroutes show."""
import argparse
import re


def nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not match:
        raise SystemExit(f"{path}: no NETS section")
    found = {}
    for statement in match.group(1).split(";"):
        words = statement.split()
        if len(words) > 1 and words[0] == "-":
            found[words[1]] = " ".join(words)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--summary", required=True, help="the ECO stage's eco_summary.txt")
    options = parser.parse_args()

    with open(options.summary) as handle:
        touched = set(re.findall(r"^touched (\S+)$", handle.read(), re.M))
    before, after = nets(options.start), nets(options.final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    changed = sorted(name for name in set(before) & set(after) if before[name] != after[name])
    others = [name for name in changed if name not in touched]
    print(f"nets added {len(added)}, removed {len(removed)}, rewired or rerouted {len(changed)}, "
          f"of which not touched by the change {len(others)}")
    for name in added:
        print(f"added {name}")
    for name in removed:
        print(f"removed {name}")
    for name in changed:
        print(f"{'touched' if name in touched else 'rerouted only'} {name}")


if __name__ == "__main__":
    main()
