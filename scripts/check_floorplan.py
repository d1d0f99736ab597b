#!/usr/bin/env python3
"""Hold a placed block and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
import tomllib

from pin_assignment import EDGES, differences, layout_pins, read_assignment

COMPASS = {"bottom": "south", "top": "north", "left": "west", "right": "east",
           "south": "south", "north": "north", "west": "west", "east": "east"}
ORIENTATIONS = {"R0": "N", "R180": "S", "MX": "FS", "MY": "FN", "R90": "W", "R270": "E",
                "MXR90": "FW", "MYR90": "FE"}

# Where an edge of the master lands under each DEF orientation
TURNS = {
    "N": {},
    "FS": {"south": "north", "north": "south"},
    "FN": {"west": "east", "east": "west"},
    "S": {"south": "north", "north": "south", "west": "east", "east": "west"},
    "W": {"south": "east", "east": "north", "north": "west", "west": "south"},
    "E": {"south": "west", "west": "north", "north": "east", "east": "south"},
}


def tcl_settings(paths):
    """Plain `set name value` lines of the flow's settings files, and the signal layers it routes on."""
    settings = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
        routing = re.search(r"^set_routing_layers\s.*-signal\s+(\S+-\S+)", text, re.M)
        if routing and "signal_layers" not in settings:
            settings["signal_layers"] = routing.group(1)
        if re.search(r"dbBlockage_create|create_blockage", text):
            settings.setdefault("keep_outs", "floorplan")
    return settings


def read_lef(paths):
    """Cell sizes in um, classes, signal pin boxes, routing layers in order and the layers of each via."""
    lef = {"sizes": {}, "classes": {}, "pins": {}, "layers": [], "directions": {}, "vias": {}, "pin_io": {}, "clock_pins": set()}
    for path in paths:
        macro = pin = layer = via = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0].upper()
            if macro:
                if key == "END" and words[1:2] == [macro]:
                    macro = None
                elif pin:
                    if key == "END" and words[1:2] == [pin]:
                        lef["pin_io"].setdefault(macro, {}).setdefault(pin, None)
                        if use == "CLOCK":
                            lef["clock_pins"].add((macro, pin))
                        if use not in ("POWER", "GROUND") and boxes:
                            lef["pins"].setdefault(macro, []).extend(boxes)
                        pin = None
                    elif key == "USE":
                        use = words[1]
                    elif key == "DIRECTION":
                        lef["pin_io"].setdefault(macro, {})[pin] = words[1]
                    elif key == "RECT":
                        numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                        boxes.append(tuple(numbers[-4:]))
                elif key == "PIN":
                    pin, use, boxes = words[1], None, []
                elif key == "CLASS":
                    lef["classes"][macro] = " ".join(words[1:words.index(";")])
                elif key == "SIZE":
                    lef["sizes"][macro] = (float(words[1]), float(words[3]))
            elif via:
                if key == "END" and words[1:2] == [via]:
                    via = None
                elif key == "LAYER":
                    lef["vias"][via].add(words[1])
            elif layer:
                if key == "END" and words[1:2] == [layer]:
                    layer = None
                elif key == "TYPE" and words[1] == "ROUTING":
                    lef["layers"].append(layer)
                elif key == "DIRECTION":
                    lef["directions"][layer] = words[1]
            elif key in ("MACRO", "SITE") and len(words) == 2:
                macro = words[1]
                lef["classes"][macro] = "SITE" if key == "SITE" else None
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                lef["vias"][via] = set()
            elif key == "LAYER" and len(words) == 2:
                layer = words[1]
    return lef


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


def read_def(path, lef_vias=None):
    parts = sections(path)
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wires": {},
              "blockages": parts.get("BLOCKAGES", [])}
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

    # vias of the DEF itself, beside those of the LEF
    vias = dict(lef_vias or {})
    for words in parts.get("VIAS", []):
        layers = set()
        for i, word in enumerate(words):
            if word == "LAYERS":
                layers.update(words[i + 1:i + 4])
            elif word in ("RECT", "POLYGON") and i + 1 < len(words):
                layers.add(words[i + 1])
        vias[words[1]] = layers

    # members up to the first option, then the layers that the wiring uses
    for words in parts.get("NETS", []):
        name = words[1]
        members = []
        at = 2
        while at < len(words) and words[at] != "+":
            if words[at] == "(" and at + 3 < len(words) and words[at + 3] == ")":
                members.append((words[at + 1], words[at + 2]))
                at += 4
            else:
                at += 1
        layers = set()
        for i in range(at, len(words)):
            if words[i] in ("ROUTED", "NEW", "FIXED", "COVER") and i + 1 < len(words):
                layers.add(words[i + 1])
            elif words[i] in vias:
                layers.update(vias[words[i]])
        design["nets"][name] = members
        if layers:
            design["wires"][name] = layers
    return design


def spare_plan(paths):
    """Spare cells that the settings ask for, as a count by kind and master."""
    text = "".join(open(path).read() for path in paths)
    kinds = re.search(r"^set\s+spare_kinds\s+\{(.*?)^\s*\}", text, re.M | re.S)
    if not kinds:
        return None
    group = [(kind, master, int(count)) for kind, master, count
             in re.findall(r"\{(\w+)\s+(\w+)\s+(\d+)\}", kinds.group(1))]
    grid = re.search(r"^set\s+spare_grid\s+\{(\d+)\s+(\d+)\}", text, re.M)
    grids = re.search(r"^set\s+spare_grids\s+\{(.*?)^\s*\}", text, re.M | re.S)
    if grid:
        groups = int(grid.group(1)) * int(grid.group(2))
    elif grids:
        groups = sum(int(a) * int(b) for a, b in re.findall(r"\{(\d+)\s+(\d+)\}", grids.group(1)))
    else:
        return None
    return groups, {(kind, master): count * groups for kind, master, count in group}


def changed_spares(paths):
    """Spares that the changes use, from the eco_spare lines of their edit scripts."""
    used = set()
    for path in paths:
        with open(path) as handle:
            used.update(re.findall(r"^\s*eco_spare\s+(\S+)", handle.read(), re.M))
    return used


def check_spares(design, lef, plan, reach, counted, used=()):
    """Count, spread, tied inputs, open outputs and keep-outs of the spare cells.

    A spare that a change uses must drive a net, and every other spare must still be tied."""
    failures, figures = [], []
    dbu = design["dbu"]
    sizes = lef["sizes"]
    groups, wanted = plan
    spares = {name: (master, place) for name, (master, place) in design["components"].items()
              if re.fullmatch(r"spare_[a-z0-9]+_\d+", name) and not name.startswith("spare_tie")}
    found = {}
    for name, (master, _) in spares.items():
        key = (name.split("_")[1], master)
        found[key] = found.get(key, 0) + 1
    for key in sorted(set(wanted) | set(found)):
        if found.get(key, 0) != wanted.get(key, 0):
            failures.append(f"{found.get(key, 0)} spare {key[0]} cells ({key[1]}), not {wanted.get(key, 0)}")
    figures.append(f"spare cells {len(spares)} in {groups} groups: "
                   + ", ".join(f"{kind} {count}" for (kind, _), count in sorted(found.items())))

    # inputs on tie cells, outputs open
    driver = {}
    for net, members in design["nets"].items():
        for member in members:
            driver[member] = members
    ties = {name for name, (master, _) in design["components"].items() if master in ("sg13g2_tielo", "sg13g2_tiehi")}
    unknown = sorted(set(used) - set(spares))
    if unknown:
        failures.append(f"{len(unknown)} spares that a change uses are not in the layout, such as {unknown[0]}")
    idle = []
    for name in sorted(set(used) & set(spares)):
        master = spares[name][0]
        outputs = [pin for pin, direction in lef["pin_io"].get(master, {}).items() if direction == "OUTPUT"]
        if not any(len(driver.get((name, pin)) or ()) > 1 for pin in outputs):
            idle.append(name)
    if idle:
        failures.append(f"{len(idle)} spares that a change uses drive nothing, such as {idle[0]}")
    if used:
        figures.append(f"spares used by changes {len(set(used) & set(spares))}: " + ", ".join(sorted(set(used) & set(spares))))
    loose, driven = [], []
    for name, (master, _) in spares.items():
        if name in used:
            continue
        for pin, direction in lef["pin_io"].get(master, {}).items():
            members = driver.get((name, pin))
            if direction == "INPUT" and ((master, pin) in lef["clock_pins"] or pin == "CLK"):
                if not members or len(members) < 2:
                    loose.append(f"{name}/{pin} (clock)")
            elif direction == "INPUT" and pin not in ("VDD", "VSS"):
                if not members or not any(member[0] in ties for member in members):
                    loose.append(f"{name}/{pin}")
            elif direction == "OUTPUT" and members and len(members) > 1:
                driven.append(f"{name}/{pin}")
    if loose:
        failures.append(f"{len(loose)} spare inputs are not tied or clocked, such as {loose[0]}")
    if driven:
        failures.append(f"{len(driven)} spare outputs drive a net, such as {driven[0]}")

    # outside hard blockages and macros
    keep_outs = []
    for words in design["blockages"]:
        if "PLACEMENT" in words and "SOFT" not in words and "RECT" in words:
            at = words.index("RECT")
            numbers = [float(word) for word in words[at + 1:] if re.fullmatch(r"-?[\d.]+", word)]
            keep_outs.append(tuple(numbers[:4]))
    for name, (master, place) in design["components"].items():
        if lef["classes"].get(master) == "BLOCK" and place:
            keep_outs.append(placed_box(lef, master, place, dbu))
    inside = []
    for name, (master, place) in spares.items():
        if place is None:
            inside.append(f"{name} (unplaced)")
            continue
        box = placed_box(lef, master, place, dbu)
        if any(box[0] < k[2] and k[0] < box[2] and box[1] < k[3] and k[1] < box[3] for k in keep_outs):
            inside.append(name)
    if inside:
        failures.append(f"{len(inside)} spare cells lie in a keep-out or are unplaced, such as {inside[0]}")

    # spread: every logic cell has a spare of each kind within reach, port buffers at the die edge aside
    at_ports = {member[0] for members in design["nets"].values() if any(m[0] == "PIN" for m in members)
                for member in members}
    by_kind = {}
    for name, (master, place) in spares.items():
        if place and name not in used:
            width, height = sizes[master]
            by_kind.setdefault(name.split("_")[1], []).append(
                (place[0] / dbu + width / 2, place[1] / dbu + height / 2))
    worst, where = 0.0, None
    for name, (master, place) in design["components"].items():
        if not place or name in at_ports or not counted(master) or name.startswith("spare_"):
            continue
        x, y = place[0] / dbu, place[1] / dbu
        for kind, points in by_kind.items():
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > worst:
                worst, where = distance, (name, kind)
    figures.append(f"farthest spare of a kind from a logic cell {worst:.0f} um (Manhattan)"
                   + (f", {where[1]} from {where[0]}" if where else ""))
    if reach is not None and worst > reach:
        failures.append(f"a logic cell ({where[0]}) has no spare {where[1]} within {reach:.0f} um")
    return failures, figures


def facing(lef, master, orientation):
    """The die side that a macro's signal pins face once placed, or None."""
    width, height = lef["sizes"][master]
    boxes = lef["pins"].get(master, [])
    if not boxes:
        return None
    low_x = min(box[0] for box in boxes)
    low_y = min(box[1] for box in boxes)
    high_x = max(box[2] for box in boxes)
    high_y = max(box[3] for box in boxes)
    band = 0.05
    sides = [side for side, inside in (("south", high_y <= band * height), ("north", low_y >= (1 - band) * height),
                                       ("west", high_x <= band * width), ("east", low_x >= (1 - band) * width)) if inside]
    if len(sides) != 1 or orientation not in TURNS:
        return None
    return TURNS[orientation].get(sides[0], sides[0])


def placed_box(lef, master, place, dbu):
    width, height = lef["sizes"][master]
    if place[2] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return place[0], place[1], place[0] + width * dbu, place[1] + height * dbu


def scan_chains(design, scan_in, scan_out, through):
    """Flops of the chain from scan_in, following buffers, inverter pairs and the chains of hardened blocks."""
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
            elif master in through and pin == through[master][0] and not inverted:
                found.append(instance)
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "A":
                found += loads(net_of.get((instance, "X")), inverted)
            elif master.startswith("sg13g2_inv_") and pin == "A":
                found += loads(net_of.get((instance, "Y")), not inverted)
        return found

    def output(instance):
        master = design["components"][instance][0]
        return through[master][1] if master in through else "Q"

    start = net_of.get(("PIN", scan_in))
    chain = []
    following = loads(start) if start else []
    while len(following) == 1 and following[0] != "PIN" and len(chain) <= len(design["components"]):
        chain.append(following[0])
        following = loads(net_of.get((following[0], output(following[0]))))
    return chain, following == ["PIN"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed block")
    parser.add_argument("--start", help="DEF after the scan swap, before any repair")
    parser.add_argument("--routed", help="routed DEF, for the layers of the signal wires")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--settings", action="append", required=True, help="the flow's settings of the block")
    parser.add_argument("--limits", required=True, help="the block's locked limits")
    parser.add_argument("--max-utilization", type=float, default=0.70, help="highest placed utilization")
    parser.add_argument("--chains", type=int, default=1, help="scan chains of the block")
    parser.add_argument("--scan-through", action="append", default=[],
                        help="MASTER whose own chain runs from its scan input to its scan output")
    parser.add_argument("--never-last", action="append", default=[], help="flops that may not end a chain")
    parser.add_argument("--pin-side", action="append", default=[], help="PORTS=SIDE, ports by glob pattern")
    parser.add_argument("--orientation", action="append", default=[], help="MASTER=ORIENTATION of every instance")
    parser.add_argument("--pins-facing", action="append", default=[], help="MASTER=SIDE that its pins face")
    parser.add_argument("--tiles", help="master of the tile quad, north pair R0 and south pair MX")
    parser.add_argument("--max-channel", type=float, default=40.0, help="widest plain channel between tiles, um")
    parser.add_argument("--aspect", type=float, help="die width over height, the long side west to east")
    parser.add_argument("--spares", help="DEF with the spare cells in place")
    parser.add_argument("--spare-reach", type=float, help="farthest that a logic cell may be from a spare of each kind, um")
    parser.add_argument("--spare-changes", action="append", default=[],
                        help="edit script of a change on this layout, whose eco_spare lines name the spares it uses")
    parser.add_argument("--pins", help="committed pin assignment, which every signal pin of the placed and routed DEF must match")
    options = parser.parse_args()

    settings = tcl_settings(options.settings)
    limits = tomllib.load(open(options.limits, "rb"))
    lef = read_lef(options.lef)
    sizes, classes = lef["sizes"], lef["classes"]
    failures = []
    figures = []

    def counted(master):
        kind = classes.get(master) or ""
        return kind.startswith("CORE") and "SPACER" not in kind

    def cell_area(design):
        return sum(sizes[master][0] * sizes[master][1]
                   for master, _ in design["components"].values() if counted(master))

    placed = read_def(options.placed, lef["vias"])
    dbu = placed["dbu"]
    row_height = {site: sizes[site][1] for *_, site in placed["rows"]}
    core_area = sum(count * step / dbu * row_height[site] for _, _, count, step, site in placed["rows"])

    # utilization at the start and after placement
    placed_utilization = cell_area(placed) / core_area
    if "core_utilization" in settings:
        if not options.start:
            failures.append("the settings give a start utilization, and no --start DEF was given")
        else:
            target = float(settings["core_utilization"])
            start_utilization = cell_area(read_def(options.start)) / core_area
            figures.append(f"core {core_area:.0f} um2, start utilization {start_utilization:.3f}, placed {placed_utilization:.3f}")
            if abs(start_utilization - target) > 0.01:
                failures.append(f"start utilization {start_utilization:.3f} is not the target {target}")
    else:
        figures.append(f"core rows {core_area:.0f} um2, placed utilization {placed_utilization:.3f}")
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

    # macro orientations and the sides their pins face
    for rule in options.orientation:
        master, orientation = rule.split("=")
        found = [(name, place) for name, (each, place) in placed["components"].items() if each == master]
        wrong = [name for name, place in found if place is None or place[2] != ORIENTATIONS.get(orientation, orientation)]
        figures.append(f"{len(found)} {master}, {len(found) - len(wrong)} in {orientation}")
        if not found:
            failures.append(f"no instance of {master}")
        for name in wrong:
            failures.append(f"{name} ({master}) is placed {placed['components'][name][1][2]}, not {orientation}")
    for rule in options.pins_facing:
        master, side = rule.split("=")
        for name, (each, place) in placed["components"].items():
            if each == master and facing(lef, master, place[2]) != COMPASS[side]:
                failures.append(f"the pins of {name} face {facing(lef, master, place[2])}, not {COMPASS[side]}")

    # tile quad: north pair upright, south pair mirrored, plain channels narrow
    if options.tiles:
        tiles = {name: placed_box(lef, master, place, dbu) for name, (master, place) in placed["components"].items()
                 if master == options.tiles and place}
        if len(tiles) != 4:
            failures.append(f"{len(tiles)} placed {options.tiles} instances, not 4")
        by_height = sorted(tiles, key=lambda name: (tiles[name][1], tiles[name][0]))
        for rank, name in enumerate(by_height):
            want = "N" if rank >= len(by_height) // 2 else "FS"
            orientation = placed["components"][name][1][2]
            if orientation != want:
                failures.append(f"tile {name} in the {'north' if want == 'N' else 'south'} pair is placed {orientation}, "
                                f"not {'R0' if want == 'N' else 'MX'}")
        pin_side = {name: facing(lef, options.tiles, placed["components"][name][1][2]) for name in tiles}
        channels = []
        for first in tiles:
            for second in tiles:
                a, b = tiles[first], tiles[second]
                if a[2] <= b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                    axis, edges, gap = "west-east", ("east", "west"), b[0] - a[2]
                    between = (a[2], max(a[1], b[1]), b[0], min(a[3], b[3]))
                elif a[3] <= b[1] and min(a[2], b[2]) > max(a[0], b[0]):
                    axis, edges, gap = "south-north", ("north", "south"), b[1] - a[3]
                    between = (max(a[0], b[0]), a[3], min(a[2], b[2]), b[1])
                else:
                    continue
                if any(other not in (first, second) and box[0] < between[2] and between[0] < box[2]
                       and box[1] < between[3] and between[1] < box[3] for other, box in tiles.items()):
                    continue
                spine = pin_side[first] == edges[0] and pin_side[second] == edges[1]
                channels.append((first, second, axis, gap / dbu, spine))
        for first, second, axis, gap, spine in channels:
            kind = "spine" if spine else "plain channel"
            figures.append(f"{kind} {first}-{second} ({axis}) {gap:.2f} um")
            if not spine and gap > options.max_channel:
                failures.append(f"plain channel {first}-{second} ({axis}) is {gap:.2f} um, over {options.max_channel} um")
        for name in tiles:
            for other in tiles:
                a, b = tiles[name], tiles[other]
                if name < other and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                    failures.append(f"tiles {name} and {other} overlap")
        if len(tiles) == 4 and not any(spine for *_, spine in channels):
            failures.append("no two tiles face each other with their pins across a spine")
        if len(tiles) == 4 and sum(1 for *_, spine in channels if not spine) != 2:
            failures.append(f"{sum(1 for *_, spine in channels if not spine)} plain channels in the quad, not 2")

    # die outline
    die = placed["die"]
    die_width, die_height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    figures.append(f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.4f}")
    if options.aspect:
        if die_width <= die_height:
            failures.append(f"the long side of the die runs south to north ({die_width:.2f} x {die_height:.2f} um)")
        if abs(die_width / die_height - options.aspect) > 0.001 * options.aspect:
            failures.append(f"die aspect {die_width / die_height:.4f}, not {options.aspect}")

    # pin sides and layers
    rank = {layer: index for index, layer in enumerate(lef["layers"])}
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    groups = [rule.rsplit("=", 1) for rule in options.pin_side]
    edge = settings.get("pin_edge")
    if not groups and edge:
        signal_layers = settings["pin_layers_vertical"] if edge in ("bottom", "top") else settings["pin_layers_horizontal"]
    else:
        signal_layers = [layer for layer in lef["layers"] if rank[layer] <= rank[top_layer]]

    def side_of(x, y):
        near = {"south": y - die[1], "north": die[3] - y, "west": x - die[0], "east": die[2] - x}
        side = min(near, key=near.get)
        return side if near[side] <= dbu else None

    wrong_side, wrong_layer, unplaced, ungrouped, supply_layers = [], [], [], [], set()
    signal_pins = 0
    for name, shapes in placed["pins"].items():
        for layers, place, special in shapes:
            if special:
                supply_layers.update(layers)
                continue
            signal_pins += 1
            if place is None:
                unplaced.append(name)
                continue
            side = side_of(*place)
            if groups:
                wanted = [COMPASS[want] for pattern, want in groups if fnmatch.fnmatchcase(name, pattern)]
                if not wanted:
                    ungrouped.append(name)
                    continue
                if side != wanted[0]:
                    wrong_side.append(f"{name} ({side or 'inside'}, not {wanted[0]})")
                across = "HORIZONTAL" if side in ("west", "east") else "VERTICAL"
                if any(layer not in signal_layers or lef["directions"].get(layer) != across for layer in layers):
                    wrong_layer.append(f"{name} on {' '.join(layers)}")
            else:
                if side != COMPASS[edge]:
                    wrong_side.append(name)
                if any(layer not in signal_layers for layer in layers):
                    wrong_layer.append(name)
    figures.append(f"signal pins {signal_pins}, supply pin layers {sorted(supply_layers)}")
    if unplaced:
        failures.append(f"{len(unplaced)} signal pins are unplaced, such as {unplaced[0]}")
    if ungrouped:
        failures.append(f"{len(ungrouped)} signal pins have no side given, such as {ungrouped[0]}")
    if wrong_side:
        failures.append(f"{len(wrong_side)} signal pins are on the wrong side, such as {wrong_side[0]}")
    if wrong_layer:
        failures.append(f"{len(wrong_layer)} signal pins are off the layers {signal_layers} across their edge, "
                        f"such as {wrong_layer[0]}")

    # pins against the committed assignment
    if options.pins:
        assigned = read_assignment(options.pins)
        edge_rank = {edge: index for index, edge in enumerate(EDGES)}
        ranked = sorted(assigned, key=lambda name: (edge_rank.get(assigned[name]["edge"], len(EDGES)),
                                                    assigned[name]["order"]))
        for path in [options.placed] + ([options.routed] if options.routed else []):
            layout = layout_pins(path)
            found, faults = layout["pins"], layout["faults"]
            matched = 0
            for name in ranked + sorted((set(found) | set(faults)) - set(assigned)):
                if name in faults:
                    failures.append(f"pin {name} of {path}: {faults[name]}")
                elif name not in found:
                    failures.append(f"pin {name} of {options.pins} is missing from {path}")
                elif name not in assigned:
                    failures.append(f"pin {name} of {path} has no entry in {options.pins}")
                elif phrases := differences(found[name], assigned[name], layout["dbu"]):
                    failures.append(f"pin {name} of {path} differs from {options.pins}: {', '.join(phrases)}")
                else:
                    matched += 1
            figures.append(f"signal pins of {path}: {len(found) + len(faults)}, "
                           f"{matched} of the {len(assigned)} in {options.pins} as assigned")

    # routing layers against the limits
    highest = settings["signal_layers"].split("-")[1]
    if rank[highest] > rank[top_layer]:
        failures.append(f"signal layers reach {highest}, over the limit {top_layer}")
    if any(rank[layer] > rank[top_layer] for layer in signal_layers):
        failures.append(f"pin layers {signal_layers} reach over {top_layer}")
    if "supply_layer" in settings:
        if supply_layers != {top_supply} or settings["supply_layer"] != top_supply:
            failures.append(f"supply pins on {sorted(supply_layers)}, not on {top_supply}")
    elif not supply_layers or max(supply_layers, key=rank.get) != top_supply:
        failures.append(f"supply pins on {sorted(supply_layers)}, not up to {top_supply}")

    # signal wires of the routed block
    if options.routed:
        routed = read_def(options.routed, lef["vias"])
        over = {net: layers for net, layers in routed["wires"].items()
                if any(rank.get(layer, -1) > rank[top_layer] for layer in layers)}
        used = set().union(*routed["wires"].values()) if routed["wires"] else set()
        figures.append(f"routed nets {len(routed['wires'])} of {len(routed['nets'])}, "
                       f"wire layers {sorted((layer for layer in used if layer in rank), key=rank.get)}")
        if not routed["wires"]:
            failures.append(f"{options.routed} holds no signal wires")
        if over:
            name = next(iter(over))
            failures.append(f"{len(over)} signal nets are routed over {top_layer}, "
                            f"such as {name} on {sorted(over[name] & set(rank), key=rank.get)}")

    # scan
    through = {}
    for master in options.scan_through:
        through[master] = (settings.get("scan_in_port", "scan_in"), settings.get("scan_out_port", "scan_out"))
    twins = dict(zip(settings["scan_twins"][::2], settings["scan_twins"][1::2]))
    plain = [name for name, (master, _) in placed["components"].items() if master in twins]
    scan_flops = {name for name, (master, _) in placed["components"].items()
                  if master.startswith("sg13g2_sdf") and not name.startswith("spare_")}
    scan_in = settings.get("scan_in_port", "scan_in")
    scan_out = settings.get("scan_out_port", "scan_out")
    starts = sorted((name for name, shapes in placed["pins"].items()
                     if re.fullmatch(re.escape(scan_in) + r"(\[\d+\])?", name)),
                    key=lambda name: int(re.sub(r"\D", "", name) or 0))
    whole, lengths, seen = 0, [], {}
    never_last = settings.get("scan_never_last", []) + options.never_last
    for start in starts:
        chain, closed = scan_chains(placed, start, scan_out + start[len(scan_in):], through)
        flops = [name for name in chain if name in scan_flops]
        lengths.append(f"{start}:{len(flops)}" + ("+" + "+".join(name for name in chain if name not in scan_flops)
                                                  if len(flops) != len(chain) else ""))
        for name in flops if closed else []:
            seen[name] = seen.get(name, 0) + 1
        whole += closed
        if not closed:
            failures.append(f"the chain from {start} does not reach {scan_out + start[len(scan_in):]} "
                            f"({len(flops)} flops followed)")
        for index, name in enumerate(chain):
            ends_run = index + 1 == len(chain) or chain[index + 1] not in scan_flops
            if name in scan_flops and ends_run and any(
                    fnmatch.fnmatchcase(name.replace("\\", ""), pattern) for pattern in never_last):
                failures.append(f"the chain from {start} ends a run on the synchronizer stage {name}")
    figures.append(f"scan flops {len(scan_flops)}, chains {' '.join(lengths) or 'none'}")
    if plain:
        failures.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = sorted(scan_flops - set(seen))
    twice = sorted(name for name, count in seen.items() if count > 1)
    if missing:
        failures.append(f"{len(missing)} scan flops are on no whole chain, such as {missing[0]}")
    if twice:
        failures.append(f"{len(twice)} scan flops are on more than one chain, such as {twice[0]}")
    if whole != options.chains:
        failures.append(f"{whole} whole scan chains, not {options.chains}")

    # spare cells
    plan = spare_plan(options.settings)
    if options.spares:
        if not plan:
            failures.append("spare cells were given, and the settings plan none")
        else:
            more_failures, more_figures = check_spares(read_def(options.spares, lef["vias"]), lef, plan,
                                                       options.spare_reach, counted,
                                                       changed_spares(options.spare_changes))
            failures += more_failures
            figures += more_figures
    elif plan:
        failures.append("the settings plan spare cells, and no --spares DEF was given")

    for line in figures:
        print(line)
    for failure in failures:
        print("FAIL " + failure)
    print(f"{len(failures)} failed" if failures else "floorplan and scan targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
