#!/usr/bin/env python3
"""Pin assignment of a block, from the PINS section of its routed DEF."""

import argparse
import hashlib
import re
import shlex
import sys

from pin_order import EDGE_REACH_UM, EDGES, parse_pin, statements

COLUMNS = ("pin", "edge", "order", "layer", "x_um", "y_um", "width_um", "height_um", "status")
STATUSES = ("placed", "fixed")


def decimals(dbu):
    """Decimal places that give every database unit exactly."""
    places = 0
    while 10 ** places % dbu:
        places += 1
    return places


def layout_pins(path):
    """Signal pins of a DEF by name, and by name the faults that keep a pin from being reproduced."""
    with open(path, "rb") as handle:
        data = handle.read()
    text = data.decode()
    dbu = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    left, bottom, right, top = (int(value) for value in die.groups())
    reach = EDGE_REACH_UM * dbu

    pins, faults = {}, {}
    for tokens in statements(text, "PINS"):
        pin = parse_pin(tokens)
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        status = next((word.lower() for word in tokens if word in ("PLACED", "FIXED", "COVER")), None)
        if pin["place"] is None or len(pin["shapes"]) != 1 or status not in STATUSES:
            faults[name] = f"{len(pin['shapes'])} shapes, status {status or 'unplaced'}"
            continue
        layer, corners = pin["shapes"][0]
        x, y, orient = pin["place"]
        x_low, x_high = sorted(corners[0::2])
        y_low, y_high = sorted(corners[1::2])

        # place_pin draws one shape centred on its location, unrotated
        if orient != "N" or x_low + x_high != 0 or y_low + y_high != 0:
            faults[name] = f"{layer} shape ({x_low} {y_low}) ({x_high} {y_high}) in {orient} is not centred on its location"
            continue

        gaps = {"west": x + x_low - left, "east": right - x - x_high,
                "north": top - y - y_high, "south": y + y_low - bottom}
        near = [edge for edge in EDGES if gaps[edge] <= reach]
        if len(near) != 1:
            faults[name] = f"lies within {EDGE_REACH_UM} um of {len(near)} edges"
            continue
        pins[name] = {"edge": near[0], "layer": layer, "x": x / dbu, "y": y / dbu,
                      "width": (x_high - x_low) / dbu, "height": (y_high - y_low) / dbu, "status": status}

    # west and east from south to north, north and south from west to east, as in the pin order view
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        ranked = sorted((name for name in pins if pins[name]["edge"] == edge),
                        key=lambda name: (pins[name][along], pins[name]["layer"], name))
        for order, name in enumerate(ranked):
            pins[name]["order"] = order
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    return {"design": design, "dbu": dbu, "pins": pins, "faults": faults, "sha256": hashlib.sha256(data).hexdigest()}


def read_assignment(path):
    """Entries of an assignment file by pin name."""
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != len(COLUMNS) or fields[-1] not in STATUSES:
                raise ValueError(f"{path}:{number}: not a line of {len(COLUMNS)} columns ({' '.join(COLUMNS)})")
            name, edge, order, layer, x, y, width, height, status = fields
            if name in entries:
                raise ValueError(f"{path}:{number}: {name} is assigned twice")
            entries[name] = {"edge": edge, "order": int(order), "layer": layer, "x": float(x), "y": float(y),
                             "width": float(width), "height": float(height), "status": status}
    if not entries:
        raise ValueError(f"{path} assigns no pins")
    return entries


def differences(found, wanted, dbu):
    """What of a pin in a layout differs from its entry, as phrases."""
    def close(first, second):
        return abs(first - second) < 0.5 / dbu

    phrases = []
    for key in ("edge", "order", "layer", "status"):
        if found[key] != wanted[key]:
            phrases.append(f"{key} {found[key]}, not {wanted[key]}")
    if not (close(found["x"], wanted["x"]) and close(found["y"], wanted["y"])):
        phrases.append(f"centre ({found['x']:.3f}, {found['y']:.3f}), not ({wanted['x']:.3f}, {wanted['y']:.3f})")
    if not (close(found["width"], wanted["width"]) and close(found["height"], wanted["height"])):
        phrases.append(f"shape {found['width']:.3f} x {found['height']:.3f} um, "
                       f"not {wanted['width']:.3f} x {wanted['height']:.3f} um")
    return phrases


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the block")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layout = layout_pins(args.def_file)
    if layout["faults"]:
        for name, fault in layout["faults"].items():
            print(f"pin_assignment: {name}: {fault}", file=sys.stderr)
        sys.exit(1)
    if not layout["pins"]:
        sys.exit(f"pin_assignment: {args.def_file} has no signal pins")
    command = shlex.join(["python3", "scripts/pin_assignment.py", *sys.argv[1:]])
    places = decimals(layout["dbu"])

    pins = layout["pins"]
    with open(args.output, "w") as handle:
        handle.write(f"# Generated by `{command}` from the layout of {layout['design']} in {args.def_file} "
                     f"(sha256 {layout['sha256']})\n")
        handle.write(f"# {COLUMNS[0]:<16} " + " ".join(f"{column:>10}" for column in COLUMNS[1:]) + "\n")
        for edge in EDGES:
            for name in sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda name: pins[name]["order"]):
                pin = pins[name]
                numbers = " ".join(f"{pin[key]:>10.{places}f}" for key in ("x", "y", "width", "height"))
                handle.write(f"{name:<18} {edge:>10} {pin['order']:>10} {pin['layer']:>10} {numbers} {pin['status']:>10}\n")
    counts = {edge: sum(pin["edge"] == edge for pin in pins.values()) for edge in EDGES}
    print("pin_assignment: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()) + f", {len(pins)} pins")


if __name__ == "__main__":
    main()
