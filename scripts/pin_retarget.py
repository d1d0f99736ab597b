#!/usr/bin/env python3
"""Move a pin assignment to a new outline, keeping every pin's name, edge, layer and order.

Each edge's pins lie in a region that the floorplan's rule gives them. Where the pins' span
fits the new region, they keep their spacing and the free room on either side shrinks or
grows in proportion. Where it does not fit, the region is scaled. Positions are then put on
the layer's track pitch, and each pin keeps at least the smallest spacing that pins of its
layer had on that edge, so the order along every edge stays as it was."""

import argparse
import hashlib
import math
import shlex
import sys

EDGES = ("west", "east", "north", "south")
COLUMNS = ("pin", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um", "status")
PITCH = {"Metal2": 0.48, "Metal4": 0.48, "Metal3": 0.42, "Metal5": 0.42}


def read_assignment(path):
    rows = []
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != len(COLUMNS):
            raise ValueError(f"cannot read the line '{line.rstrip()}' of {path}")
        row = dict(zip(COLUMNS, fields))
        for key in ("x_um", "y_um", "width_um", "height_um"):
            row[key] = float(row[key])
        row["order"] = int(row["order"])
        if row["edge"] not in EDGES:
            raise ValueError(f"{row['pin']} has no edge of {', '.join(EDGES)}")
        rows.append(row)
    return rows


def along(row):
    return "y_um" if row["edge"] in ("west", "east") else "x_um"


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)


def retarget_edge(rows, old_region, new_region):
    """New positions along one edge, by pin name."""
    key = along(rows[0])
    old_start, old_end = old_region
    new_start, new_end = new_region
    positions = sorted({row[key] for row in rows})
    span_start, span_end = positions[0], positions[-1]
    span = span_end - span_start
    if span_start < old_start - 1e-6 or span_end > old_end + 1e-6:
        raise ValueError(f"{rows[0]['edge']} pins span {span_start}-{span_end}, outside the old region")

    if span <= new_end - new_start:
        old_room = (old_end - old_start) - span
        new_room = (new_end - new_start) - span
        offset = new_start + ((span_start - old_start) * new_room / old_room if old_room > 0 else 0.0)

        def place(value):
            return offset + value - span_start
    else:
        scale = (new_end - new_start) / (old_end - old_start)

        def place(value):
            return new_start + (value - old_start) * scale

    # smallest spacing of each layer's pins on this edge
    gaps = {}
    for layer in {row["layer"] for row in rows}:
        values = sorted(row[key] for row in rows if row["layer"] == layer)
        steps = [b - a for a, b in zip(values, values[1:]) if b - a > 1e-6]
        gaps[layer] = min(steps) if steps else 0.0

    # forward from the start, then back from the end where the pins ran past it
    groups = [[row for row in rows if abs(row[key] - value) < 1e-6] for value in positions]
    pitches = [max(PITCH[row["layer"]] for row in group) for group in groups]
    targets, last, previous = [], {}, -math.inf
    for value, group, pitch in zip(positions, groups, pitches):
        target = snap(place(value), pitch)
        if target <= previous + 1e-6:
            target = snap(previous + pitch, pitch)
        for row in group:
            while target < last.get(row["layer"], -math.inf) + gaps[row["layer"]] - 1e-6:
                target = round(target + pitch, 3)
        for row in group:
            last[row["layer"]] = target
        targets.append(target)
        previous = target
    if targets[-1] > new_end + 1e-6:
        following, limit = {}, math.inf
        for index in reversed(range(len(groups))):
            group, pitch = groups[index], pitches[index]
            target = min(targets[index], snap(math.floor(new_end / pitch + 1e-9) * pitch, pitch))
            if target >= limit - 1e-6:
                target = snap(math.floor((limit - pitch) / pitch + 1e-9) * pitch, pitch)
            for row in group:
                while target > following.get(row["layer"], math.inf) - gaps[row["layer"]] + 1e-6:
                    target = round(target - pitch, 3)
            for row in group:
                following[row["layer"]] = target
            targets[index] = target
            limit = target
    if targets[0] < new_start - 1e-6 or targets[-1] > new_end + 1e-6:
        raise ValueError(f"{rows[0]['edge']} pins need {targets[0]}-{targets[-1]}, "
                         f"more than the new region {new_start}-{new_end}")
    return {row["pin"]: target for group, target in zip(groups, targets) for row in group}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("assignment", help="the pin assignment to move")
    parser.add_argument("--old-die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--new-die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--region", nargs=5, action="append", required=True,
                        metavar=("EDGE", "OLD_START", "OLD_END", "NEW_START", "NEW_END"),
                        help="the rule's region of an edge's pins, along the edge, in um")
    parser.add_argument("--source", default=None, help="what the assignment is, for the header")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        rows = read_assignment(options.assignment)
        regions = {}
        for edge, *values in options.region:
            if edge not in EDGES:
                raise ValueError(f"no edge {edge}")
            regions[edge] = tuple(float(value) for value in values)
        edges = sorted({row["edge"] for row in rows})
        missing = [edge for edge in edges if edge not in regions]
        if missing:
            raise ValueError(f"no region for the {' '.join(missing)} pins")
        old_width, old_height = options.old_die
        new_width, new_height = options.new_die
        for edge in edges:
            old_region, new_region = regions[edge][:2], regions[edge][2:]
            on_edge = [row for row in rows if row["edge"] == edge]
            moved = retarget_edge(on_edge, old_region, new_region)
            for row in on_edge:
                row[along(row)] = moved[row["pin"]]
                if edge == "east":
                    row["x_um"] = round(row["x_um"] - old_width + new_width, 3)
                elif edge == "north":
                    row["y_um"] = round(row["y_um"] - old_height + new_height, 3)
    except ValueError as error:
        print(f"FAIL pin_retarget: {error}", file=sys.stderr)
        return 1

    # the order column is checked against the new positions, as the layout will give it
    for edge in edges:
        on_edge = sorted((row for row in rows if row["edge"] == edge),
                         key=lambda row: (row[along(row)], row["layer"], row["pin"]))
        for order, row in enumerate(on_edge):
            if row["order"] != order:
                print(f"FAIL pin_retarget: {row['pin']} would move from place {row['order']} to {order} on the "
                      f"{edge} edge", file=sys.stderr)
                return 1

    digest = hashlib.sha256(open(options.assignment, "rb").read()).hexdigest()
    command = " ".join(shlex.quote(word) for word in ["python3", "scripts/pin_retarget.py"] + sys.argv[1:])
    with open(options.output, "w") as handle:
        handle.write(f"# Generated by `{command}` from {options.source or options.assignment} "
                     f"(sha256 {digest}); names, edges, layers and order kept\n")
        handle.write(f"# {COLUMNS[0]:<16} " + " ".join(f"{column:>10}" for column in COLUMNS[1:]) + "\n")
        for edge in EDGES:
            for row in sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["order"]):
                numbers = " ".join(f"{row[key]:>10.3f}" for key in ("x_um", "y_um", "width_um", "height_um"))
                handle.write(f"{row['pin']:<18} {edge:>10} {row['order']:>10} {row['layer']:>10} {numbers} "
                             f"{row['status']:>10}\n")
    print(f"pin_retarget: {len(rows)} pins on {', '.join(edges)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
