#!/usr/bin/env python3
"""Pin order of a routed block, from the PINS section of its DEF."""

import argparse
import re
import sys

EDGE_REACH_UM = 1.0
EDGES = ("west", "east", "north", "south")


def statements(text, section):
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    for statement in match.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if tokens and tokens[0] == "-":
            yield tokens


def points(tokens, start):
    """Numbers of the parenthesized points that begin at tokens[start]."""
    values = []
    index = start
    while index < len(tokens) and tokens[index] == "(":
        close = tokens.index(")", index)
        values.extend(int(float(value)) for value in tokens[index + 1:close])
        index = close + 1
    return values, index


# DEF orientations as (x, y) -> new (x, y)
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def parse_pin(tokens):
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "shapes": [], "place": None}
    index = 2
    layer = None
    while index < len(tokens):
        word = tokens[index]
        if word != "+":
            index += 1
            continue
        key = tokens[index + 1]
        if key == "DIRECTION":
            pin["direction"] = tokens[index + 2]
            index += 3
        elif key == "USE":
            pin["use"] = tokens[index + 2]
            index += 3
        elif key == "LAYER":
            layer = tokens[index + 2]
            cursor = index + 3
            while tokens[cursor] != "(":
                cursor += 2
            corners, index = points(tokens, cursor)
            pin["shapes"].append((layer, corners))
        elif key in ("PLACED", "FIXED", "COVER"):
            location, cursor = points(tokens, index + 2)
            pin["place"] = (location[0], location[1], tokens[cursor])
            index = cursor + 1
        else:
            index += 2
    return pin


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M).groups()]
    left, bottom, right, top = die
    reach = EDGE_REACH_UM * dbu

    rows = []
    faults = []
    for tokens in statements(text, "PINS"):
        pin = parse_pin(tokens)
        # The supply pins are the ring and mesh over the whole block, not edge pins.
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or len(pin["shapes"]) != 1:
            faults.append(f"{pin['name']}: {len(pin['shapes'])} shapes, placed {pin['place'] is not None}")
            continue
        layer, corners = pin["shapes"][0]
        x, y, orient = pin["place"]
        turned = [ORIENT[orient](corners[0], corners[1]), ORIENT[orient](corners[2], corners[3])]
        x_low = x + min(point[0] for point in turned)
        x_high = x + max(point[0] for point in turned)
        y_low = y + min(point[1] for point in turned)
        y_high = y + max(point[1] for point in turned)
        gaps = {"west": x_low - left, "east": right - x_high, "north": top - y_high, "south": y_low - bottom}
        near = [edge for edge in EDGES if gaps[edge] <= reach]
        if len(near) != 1:
            faults.append(f"{pin['name']}: {layer} shape ({x_low / dbu:.3f} {y_low / dbu:.3f}) ({x_high / dbu:.3f} {y_high / dbu:.3f}) "
                          f"lies within {EDGE_REACH_UM} um of {len(near)} edges")
            continue
        centre = ((x_low + x_high) / 2 / dbu, (y_low + y_high) / 2 / dbu)
        rows.append({"name": pin["name"], "edge": near[0], "layer": layer, "x": centre[0], "y": centre[1],
                     "direction": (pin["direction"] or "INOUT").lower()})

    if faults:
        for fault in faults:
            print(f"pin_order: {fault}", file=sys.stderr)
        sys.exit(1)

    # west and east from south to north, north and south from west to east
    with open(args.output, "w") as handle:
        handle.write(f"# {'pin':<16} {'edge':<6} {'order':>5} {'layer':<7} {'x_um':>10} {'y_um':>10} direction\n")
        for edge in EDGES:
            along = "y" if edge in ("west", "east") else "x"
            pins = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["layer"], row["name"]))
            for order, row in enumerate(pins):
                handle.write(f"{row['name']:<18} {edge:<6} {order:>5} {row['layer']:<7} "
                             f"{row['x']:>10.3f} {row['y']:>10.3f} {row['direction']}\n")
    counts = {edge: sum(row["edge"] == edge for row in rows) for edge in EDGES}
    print("pin_order: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f", {len(rows)} pins")


if __name__ == "__main__":
    main()
