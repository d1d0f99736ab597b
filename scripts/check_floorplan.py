#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib


def tcl_settings(path):
    """Plain `set name value` lines of a flow settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def lef_sizes(paths):
    """Cell sizes in um and the class of each macro."""
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]) and len(words) == 2:
                name = words[1]
                classes[name] = "SITE" if words[0] == "SITE" else None
            elif name and words[:1] == ["CLASS"]:
                classes[name] = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, classes


def sections(path):
    """The DEF's statements by section, each statement as a list of words."""
    found = {"header": []}
    current = "header"
    statement = []
    words = open(path).read().split()
    index = 0
    while index < len(words):
        word = words[index]
        if not statement and word == "END" and index + 1 < len(words):
            current = "header"
            index += 2
            continue
        if not statement and current == "header" and word in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
            current = word
            found[current] = []
            index += 3
            continue
        if word == ";":
            if statement:
                found[current].append(statement)
            statement = []
        else:
            statement.append(word)
        index += 1
    return found


def read_def(path):
    parts = sections(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": parts.get("BLOCKAGES", [])}
    for words in parts["header"]:
        if words[0] == "UNITS":
            design["dbu"] = float(words[3])
        elif words[0] == "DIEAREA":
            design["die"] = [float(words[i]) for i in (2, 3, 6, 7)]
        elif words[0] == "ROW":
            design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11]), words[2]))
    for words in parts.get("COMPONENTS", []):
        name, master = words[1], words[2]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[at + 2]), float(words[at + 3]), words[at + 5], words[at])
        design["components"][name] = (master, place)
    for words in parts.get("PINS", []):
        name = words[1]
        layers = [words[i + 1] for i, word in enumerate(words) if word == "LAYER"]
        place = None
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            place = (float(words[at + 2]), float(words[at + 3]))
        special = "SPECIAL" in words
        design["pins"].setdefault(name, []).append((layers, place, special))
    for words in parts.get("NETS", []):
        name = words[1]
        members = []
        for i, word in enumerate(words):
            if word == "(" and i + 3 < len(words) and words[i + 3] == ")":
                members.append((words[i + 1], words[i + 2]))
        design["nets"][name] = members
    return design


def scan_chains(design, scan_in, scan_out):
    """Flops of the chain from scan_in, following buffers and inverter pairs."""
    net_of = {}
    for net, members in design["nets"].items():
        for instance, pin in members:
            net_of[(instance, pin)] = net

    def loads(net, inverted=False):
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin == scan_out and not inverted:
                    found.append("PIN")
                continue
            master = design["components"][instance][0]
            if pin == "SCD" and not inverted:
                found.append(instance)
            elif master.startswith("sg13g2_buf_") and pin == "A":
                found += loads(net_of.get((instance, "X")), inverted)
            elif master.startswith("sg13g2_inv_") and pin == "A":
                found += loads(net_of.get((instance, "Y")), not inverted)
        return found

    start = net_of.get(("PIN", scan_in))
    chain = []
    following = loads(start) if start else []
    while len(following) == 1 and following[0] != "PIN" and len(chain) <= len(design["components"]):
        chain.append(following[0])
        following = loads(net_of.get((following[0], "Q")))
    return chain, following == ["PIN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed block")
    parser.add_argument("--start", required=True, help="DEF after the scan swap, before any repair")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--settings", required=True, help="the flow's settings of the block")
    parser.add_argument("--limits", required=True, help="the block's locked limits")
    parser.add_argument("--max-utilization", type=float, default=0.70, help="highest placed utilization")
    parser.add_argument("--chains", type=int, default=1, help="scan chains of the block")
    options = parser.parse_args()

    settings = tcl_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    sizes, classes = lef_sizes(options.lef)
    failures = []
    figures = []

    def cell_area(design):
        return sum(sizes[master][0] * sizes[master][1]
                   for master, _ in design["components"].values() if classes.get(master) == "CORE")

    placed = read_def(options.placed)
    start = read_def(options.start)
    dbu = placed["dbu"]
    row_height = {site: sizes[site][1] for *_, site in placed["rows"]}
    core_area = sum(count * step / dbu * row_height[site] for _, _, count, step, site in placed["rows"])

    # utilization at the start and after placement
    target = float(settings["core_utilization"])
    start_utilization = cell_area(start) / core_area
    placed_utilization = cell_area(placed) / core_area
    figures.append(f"core {core_area:.0f} um2, start utilization {start_utilization:.3f}, placed {placed_utilization:.3f}")
    if abs(start_utilization - target) > 0.01:
        failures.append(f"start utilization {start_utilization:.3f} is not the target {target}")
    if placed_utilization > options.max_utilization:
        failures.append(f"placed utilization {placed_utilization:.3f} is over {options.max_utilization}")

    # keep-outs: every cell inside the rows, no blockage that the settings do not ask for
    low_x = min(row[0] for row in placed["rows"])
    low_y = min(row[1] for row in placed["rows"])
    high_x = max(x + count * step for x, _, count, step, _ in placed["rows"])
    high_y = max(y + row_height[site] * dbu for _, y, _, _, site in placed["rows"])
    outside = [name for name, (master, place) in placed["components"].items()
               if place is None or not (low_x <= place[0] and low_y <= place[1]
                                        and place[0] + sizes[master][0] * dbu <= high_x
                                        and place[1] + sizes[master][1] * dbu <= high_y)]
    if outside:
        failures.append(f"{len(outside)} cells lie outside the rows or are unplaced, such as {outside[0]}")
    if placed["blockages"] and "keep_outs" not in settings:
        failures.append(f"{len(placed['blockages'])} blockages that the settings do not ask for")

    # macros: fixed, in an allowed orientation
    allowed = settings.get("macro_orientations", ["R0", "N", "MX", "FS"])
    for name, (master, place) in placed["components"].items():
        if classes.get(master) != "BLOCK":
            continue
        if place is None or place[3] != "FIXED":
            failures.append(f"macro {name} is not fixed")
        elif place[2] not in allowed:
            failures.append(f"macro {name} has orientation {place[2]}")

    # pin sides and layers
    die = placed["die"]
    edge = settings["pin_edge"]
    signal_layers = settings["pin_layers_vertical"] if edge in ("bottom", "top") else settings["pin_layers_horizontal"]
    wrong_side, wrong_layer, supply_layers = [], [], set()
    for name, shapes in placed["pins"].items():
        for layers, place, special in shapes:
            if special:
                supply_layers.update(layers)
                continue
            x, y = place
            on_edge = {"bottom": y <= die[1] + 1000, "top": y >= die[3] - 1000,
                       "left": x <= die[0] + 1000, "right": x >= die[2] - 1000}[edge]
            if not on_edge:
                wrong_side.append(name)
            if any(layer not in signal_layers for layer in layers):
                wrong_layer.append(name)
    figures.append(f"signal pins {len(placed['pins']) - 2}, supply pin layers {sorted(supply_layers)}")
    if wrong_side:
        failures.append(f"{len(wrong_side)} signal pins are not on the {edge} edge, such as {wrong_side[0]}")
    if wrong_layer:
        failures.append(f"{len(wrong_layer)} signal pins are off {signal_layers}, such as {wrong_layer[0]}")

    # routing layers against the limits
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    highest = settings["signal_layers"].split("-")[1]
    number = lambda layer: int(re.sub(r"\D", "", layer) or 0)
    if number(highest) > number(top_layer):
        failures.append(f"signal layers reach {highest}, over the limit {top_layer}")
    if any(number(layer) > number(top_layer) for layer in signal_layers):
        failures.append(f"pin layers {signal_layers} reach over {top_layer}")
    if supply_layers != {top_supply} or settings["supply_layer"] != top_supply:
        failures.append(f"supply pins on {sorted(supply_layers)}, not on {top_supply}")

    # scan
    plain = [name for name, (master, _) in placed["components"].items()
             if master in dict(zip(settings["scan_twins"][::2], settings["scan_twins"][1::2]))]
    scan_flops = [name for name, (master, _) in placed["components"].items() if master.startswith("sg13g2_sdf")]
    chain, closed = scan_chains(placed, settings["scan_in_port"], settings["scan_out_port"])
    figures.append(f"scan flops {len(scan_flops)}, chain of {len(chain)}")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    chains = 1 if closed and len(chain) == len(scan_flops) else 0
    if chains != options.chains:
        failures.append(f"{chains} whole scan chains, not {options.chains} ({len(chain)} of {len(scan_flops)} flops)")
    if chain and any(re.fullmatch(pattern.replace("*", ".*"), chain[-1].replace("\\", ""))
                     for pattern in settings["scan_never_last"]):
        failures.append(f"the chain ends on the synchronizer stage {chain[-1]}")

    for line in figures:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
