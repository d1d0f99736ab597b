#!/usr/bin/env python3
"""DC electromigration of the supply grid, from the IR solver's segment currents."""

import argparse
import csv
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
BIN_UM = 5.0


class InputError(Exception):
    pass


def lef_tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return text.replace(";", " ; ").split()


def block_end(tokens, start, name):
    for index in range(start, len(tokens) - 1):
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index
    raise InputError(f"block {name} has no END")


def statements(tokens):
    found, current = [], []
    for token in tokens:
        if token == ";":
            found.append(current)
            current = []
        else:
            current.append(token)
    return found


# LEF layers, vias and supply pins
def read_lef(path):
    tokens = lef_tokens(path)
    layers, vias, macros, index = {}, {}, {}, 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "SITE", "MACRO", "PROPERTYDEFINITIONS"):
            name = word if word == "PROPERTYDEFINITIONS" else tokens[index + 1]
            body = index + (1 if word == "PROPERTYDEFINITIONS" else 2)
            end = block_end(tokens, body, name)
            if word == "LAYER":
                layer = {"type": None, "width": None, "limit": None}
                for statement in statements(tokens[body:end]):
                    key = statement[0].upper()
                    if key == "TYPE":
                        layer["type"] = statement[1].upper()
                    elif key == "WIDTH" and len(statement) == 2:
                        layer["width"] = float(statement[1])
                    elif key == "DCCURRENTDENSITY" and statement[1].upper() == "AVERAGE":
                        if len(statement) != 3:
                            raise InputError(f"{path}: DCCURRENTDENSITY of {name} is a table, which is not read")
                        layer["limit"] = float(statement[2])
                layers[name] = layer
            elif word == "VIA":
                shapes, current = {}, None
                for statement in statements(tokens[body:end]):
                    key = statement[0].upper()
                    if key == "LAYER":
                        current = statement[1]
                        shapes.setdefault(current, 0)
                    elif key in ("RECT", "POLYGON") and current:
                        shapes[current] += 1
                vias[name] = shapes
            elif word == "MACRO":
                macros[name] = read_macro(tokens[body:end])
            index = end + 2
        else:
            index += 1
    return layers, vias, macros


def read_macro(tokens):
    """Outline and supply pin rectangles of a cell or macro, in microns."""
    macro = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": {}}
    index = 0
    while index < len(tokens):
        word = tokens[index].upper()
        if word == "SIZE":
            macro["size"] = (float(tokens[index + 1]), float(tokens[index + 3]))
        elif word == "ORIGIN":
            macro["origin"] = (float(tokens[index + 1]), float(tokens[index + 2]))
        elif word in ("PIN", "OBS"):
            name = tokens[index + 1] if word == "PIN" else None
            end = block_end(tokens, index + 2, name) if name else tokens.index("END", index)
            use, layer, rects = None, None, []
            for position in range(index + 1, end):
                key = tokens[position].upper()
                if key == "USE":
                    use = tokens[position + 1].upper()
                elif key == "LAYER":
                    layer = tokens[position + 1]
                elif key == "RECT":
                    start = position + (3 if tokens[position + 1].upper() == "MASK" else 1)
                    rects.append((layer, tuple(float(value) for value in tokens[start:start + 4])))
            if use in ("POWER", "GROUND"):
                macro["pins"][name] = rects
            index = end + 1
            continue
        index += 1
    return macro


def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M)
    if not match:
        return []
    return [statement.split() for statement in match.group(1).split(";") if statement.strip()]


def points(tokens, start):
    """Coordinates and trailing words of a routing path, with * repeating the previous value."""
    found, words, index, last = [], [], start, [0, 0]
    while index < len(tokens) and tokens[index] not in ("NEW", "+"):
        if tokens[index] == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            point = [last[axis] if values[axis] == "*" else int(values[axis]) for axis in (0, 1)]
            found.append(tuple(point))
            last = point
            index = close + 1
        else:
            words.append(tokens[index])
            index += 1
    return found, words, index


ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def place_box(box, origin, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(origin[0] + a * x + b * y, origin[1] + c * x + d * y) for x, y in (box[:2], box[2:])]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


# routed DEF: supply shapes, via placements and cut counts
def read_def(path, nets, lef_layers, lef_vias, macros):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    cut_layers = {name for name, layer in lef_layers.items() if layer["type"] == "CUT"}
    via_cuts = {}
    for name, shapes in lef_vias.items():
        cut = [layer for layer in shapes if layer in cut_layers]
        if len(cut) == 1:
            metals = tuple(sorted(layer for layer in shapes if layer not in cut_layers))
            via_cuts[name] = (metals, cut[0], shapes[cut[0]])
    for tokens in def_statements(text, "VIAS"):
        name, layers, rowcol, cut_shapes = tokens[1], None, (1, 1), defaultdict(int)
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                layers = tokens[index + 1:index + 4]
            elif token == "ROWCOL":
                rowcol = (int(tokens[index + 1]), int(tokens[index + 2]))
            elif token in ("RECT", "POLYGON"):
                cut_shapes[tokens[index + 1]] += 1
        if layers:
            via_cuts[name] = (tuple(sorted((layers[0], layers[2]))), layers[1], rowcol[0] * rowcol[1])
        else:
            cut = [layer for layer in cut_shapes if layer in cut_layers]
            metals = tuple(sorted(layer for layer in cut_shapes if layer not in cut_layers))
            if len(cut) != 1 or len(metals) != 2:
                raise InputError(f"{path}: via {name} has no clear cut layer")
            via_cuts[name] = (metals, cut[0], cut_shapes[cut[0]])

    shapes = {net: defaultdict(list) for net in nets}
    vias = {net: {} for net in nets}
    connections = {net: [] for net in nets}
    named = {net: defaultdict(set) for net in nets}
    for tokens in def_statements(text, "SPECIALNETS"):
        net = tokens[1]
        if net not in shapes:
            continue
        index = 2
        while index + 3 < len(tokens) and tokens[index] == "(":
            if "*" in tokens[index + 1]:
                pattern = ".*".join(map(re.escape, tokens[index + 1].split("*")))
                connections[net].append((pattern, tokens[index + 2]))
            elif tokens[index + 1] != "PIN":
                named[net][tokens[index + 1]].add(tokens[index + 2])
            index += 4
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
                if tokens[index] == "SHIELD":
                    index += 1
                layer, width = tokens[index + 1], int(tokens[index + 2])
                index += 3
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                path_points, words, index = points(tokens, index)
                half = width // 2
                for start, end in zip(path_points, path_points[1:]):
                    shapes[net][layer].append((min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                               max(start[0], end[0]) + half, max(start[1], end[1]) + half))
                if words:
                    if words[0] not in via_cuts:
                        raise InputError(f"{path}: net {net} uses via {words[0]}, which no DEF or LEF defines")
                    spots = [path_points[-1]]
                    if len(words) >= 8 and words[1] == "DO":
                        columns, rows, step_x, step_y = int(words[2]), int(words[4]), int(words[6]), int(words[7])
                        x, y = path_points[-1]
                        spots = [(x + i * step_x, y + j * step_y) for i in range(columns) for j in range(rows)]
                    for spot in spots:
                        vias[net][(via_cuts[words[0]][0], spot)] = via_cuts[words[0]][1:]
            elif tokens[index] == "RECT":
                layer = tokens[index + 1]
                box, _, index = points(tokens, index + 2)
                shapes[net][layer].append((box[0][0], box[0][1], box[1][0], box[1][1]))
            else:
                index += 1

    # block pins, which the solver feeds and treats as wires
    for tokens in def_statements(text, "PINS"):
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in shapes:
            continue
        net = tokens[tokens.index("NET") + 1]
        boxes = []
        for index, token in enumerate(tokens):
            if token == "PORT":
                boxes = []
            elif token == "LAYER":
                box, _, _ = points(tokens, index + 2)
                boxes.append((tokens[index + 1], box[0] + box[1]))
            elif token in ("PLACED", "FIXED", "COVER"):
                origin, orient = (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5]
                for layer, box in boxes:
                    shapes[net][layer].append(place_box(box, origin, orient))
                boxes = []

    # supply pins of placed cells and macros
    unknown, outlines, members = set(), {}, {net: set() for net in nets}
    for tokens in def_statements(text, "COMPONENTS"):
        if "PLACED" not in tokens and "FIXED" not in tokens:
            continue
        name, master = tokens[1], tokens[2]
        if master not in macros:
            unknown.add(master)
            continue
        index = tokens.index("PLACED" if "PLACED" in tokens else "FIXED")
        location, orient = (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5]
        macro = macros[master]
        outline = place_box((0.0, 0.0) + macro["size"], (0, 0), orient)
        width, height = (round((outline[axis + 2] - outline[axis]) * scale) for axis in (0, 1))
        outlines[name.replace("\\", "")] = (location[0], location[1], location[0] + width, location[1] + height)
        for net in nets:
            pins = named[net][name] | {pin for pattern, pin in connections[net] if re.fullmatch(pattern, name)}
            if pins & macro["pins"].keys():
                members[net].add(name.replace("\\", ""))
            for pin in pins & macro["pins"].keys():
                for layer, rect in macro["pins"][pin]:
                    box = place_box((rect[0] + macro["origin"][0], rect[1] + macro["origin"][1],
                                     rect[2] + macro["origin"][0], rect[3] + macro["origin"][1]), (0, 0), orient)
                    shapes[net][layer].append(tuple(round((box[i] - outline[i % 2]) * scale) + location[i % 2]
                                                    for i in range(4)))

    for net in nets:
        if not shapes[net]:
            raise InputError(f"{path}: no special wiring for net {net}")
    return scale, shapes, vias, sorted(unknown), outlines, members


def bin_of(x, y, scale):
    return int(x / scale // BIN_UM), int(y / scale // BIN_UM)


def index_shapes(boxes, scale):
    bins = defaultdict(list)
    for box in boxes:
        low, high = bin_of(box[0], box[1], scale), bin_of(box[2], box[3], scale)
        for column in range(low[0], high[0] + 1):
            for row in range(low[1], high[1] + 1):
                bins[column, row].append(box)
    return bins


def wire_width(bins, start, end, scale):
    """Width across the segment of the widest supply shape that holds both its ends, or None."""
    best = None
    for box in bins.get(bin_of(*start, scale), []):
        if all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in (start, end)):
            if start[1] == end[1] and start[0] != end[0]:
                width = box[3] - box[1]
            elif start[0] == end[0] and start[1] != end[1]:
                width = box[2] - box[0]
            else:
                width = min(box[2] - box[0], box[3] - box[1])
            best = width if best is None else max(best, width)
    return None if best is None else best / scale


def read_currents(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows:
        raise InputError(f"{path}: empty")
    if rows[0] != COLUMNS:
        raise InputError(f"{path}: unknown columns {','.join(rows[0])}")
    if len(rows) == 1:
        raise InputError(f"{path}: header only, no segments")
    parsed = []
    for number, row in enumerate(rows[1:], start=2):
        try:
            if len(row) != len(COLUMNS):
                raise ValueError
            values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            if not all(abs(value) < float("inf") for value in values):
                raise ValueError
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {','.join(row)}") from None
        parsed.append((row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4])))
    return parsed


def check_layout(path, scale, outlines, members):
    """The voltage file's terminals must lie on the DEF's cells and name every cell on the net."""
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != VOLTAGE_COLUMNS:
            raise InputError(f"{path}: empty" if header is None else f"{path}: unknown columns {','.join(header)}")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path}: header only, no terminals")
    seen, wrong, tolerance = set(), [], scale
    for number, row in enumerate(rows, start=2):
        if len(row) != len(VOLTAGE_COLUMNS):
            raise InputError(f"{path}:{number}: unparsed line: {','.join(row)}")
        name = row[0].replace("\\", "")
        seen.add(name)
        try:
            x, y = round(float(row[3]) * scale), round(float(row[4]) * scale)
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {','.join(row)}") from None
        box = outlines.get(name)
        if not box or not (box[0] - tolerance <= x <= box[2] + tolerance
                           and box[1] - tolerance <= y <= box[3] + tolerance):
            wrong.append(name)
    wrong += sorted(members - seen)
    if wrong:
        raise InputError(f"{path}: {len(wrong)} cells (such as {wrong[0]}) differ from the DEF, "
                         "which cannot be the layout analysed")


def check_net(path, net, layers, scale, shapes, vias, worst):
    bins = {layer: index_shapes(boxes, scale) for layer, boxes in shapes.items()}
    results, off_grid, errors = defaultdict(list), defaultdict(int), []

    for layer0, x0, y0, layer1, x1, y1, amps in read_currents(path):
        start, end = (round(x0 * scale), round(y0 * scale)), (round(x1 * scale), round(y1 * scale))
        where = f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
        if layer0 == layer1:
            layer = layer0
            if layer not in layers or layers[layer]["type"] != "ROUTING":
                errors.append(f"{path}: {layer} is no routing layer of the LEF")
                continue
            # A segment held by no single shape (one that joins two rectangles of a cell's pin, for
            # example) is taken at the layer's minimum width, which is conservative.
            width = wire_width(bins.get(layer, {}), start, end, scale)
            if width is None:
                off_grid[layer] += 1
                width = layers[layer]["width"]
            if width is None:
                errors.append(f"{path}: the LEF gives {layer} no minimum width")
                continue
            size, unit = width, "um"
        else:
            # The solver makes one resistor of each via array, with one node at its origin. Its
            # current is taken as shared evenly by the cuts that the DEF or LEF gives the via.
            pair = tuple(sorted((layer0, layer1)))
            found = vias.get((pair, start)) or vias.get((pair, end))
            if not found:
                errors.append(f"{path}: no {layer0}-{layer1} via of {net} at {where}")
                continue
            layer, size = found
            unit = "cut" if size == 1 else "cuts"
        limit = layers.get(layer, {}).get("limit")
        if limit is None:
            errors.append(f"{path}: the LEF gives no DCCURRENTDENSITY AVERAGE for {layer}")
            continue
        limit_ma = limit * size
        results[layer].append((amps * 1e3 / limit_ma, amps * 1e3, limit_ma, size, unit, where))

    # worst segments per layer
    over = 0
    for layer in sorted(results, key=lambda name: list(layers).index(name)):
        entries = sorted(results[layer], reverse=True)
        over += sum(1 for entry in entries if entry[0] > 1.0)
        routing = layers[layer]["type"] == "ROUTING"
        note = ""
        if off_grid[layer]:
            note = f", {off_grid[layer]} in no single shape taken at {layers[layer]['width']:g} um"
        print(f"{net} {layer}: {len(entries)} {'segments' if routing else 'vias'}, "
              f"limit {layers[layer]['limit']:g} mA per {'um' if routing else 'cut'}{note}")
        for use, current, limit_ma, size, unit, where in entries[:worst]:
            print(f"  {current:10.4f} mA  limit {limit_ma:8.3f} mA ({size:g} {unit})  "
                  f"margin {100 * (1 - use):6.1f}%  {where}")

    count = sum(len(entries) for entries in results.values())
    top = max((entry + (layer,) for layer, entries in results.items() for entry in entries), default=None)
    for error in errors[:10]:
        print(f"error: {error}")
    if len(errors) > 10:
        print(f"error: {len(errors) - 10} more")
    return count, over, len(errors), top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("currents", nargs="+", type=Path, help="NET.current.csv of the IR check")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF that was analysed")
    parser.add_argument("--lef", type=Path, help="technology LEF (default: the kit's)")
    parser.add_argument("--cells", type=Path, action="append",
                        help="LEF of cells or macros, repeatable (default: the kit's cells)")
    parser.add_argument("--worst", type=int, default=3, help="segments listed per layer")
    args = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", ""))
    nets = [path.name.split(".")[0] for path in args.currents]
    failed = False
    try:
        layers, lef_vias, macros = read_lef(args.lef or kit / KIT_LEF)
        for cells in args.cells or [kit / KIT_CELLS]:
            _, cell_vias, cell_macros = read_lef(cells)
            lef_vias.update(cell_vias)
            macros.update(cell_macros)
        scale, shapes, vias, unknown, outlines, members = read_def(args.def_file, nets, layers, lef_vias, macros)
    except (InputError, OSError, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("EM CHECK FAIL: inputs not read")
        return 1
    if unknown:
        print(f"note: no LEF for {len(unknown)} masters ({', '.join(unknown[:3])}), "
              "so their own pins are taken at the minimum width")

    for path, net in zip(args.currents, nets):
        try:
            if not path.is_file():
                raise InputError(f"{path}: missing")
            check_layout(path.with_name(f"{net}.voltage.csv"), scale, outlines, members[net])
            count, over, errors, top = check_net(path, net, layers, scale, shapes[net], vias[net], args.worst)
        except InputError as error:
            print(f"error: {error}")
            print(f"EM {net} FAIL: not checked")
            failed = True
            continue
        verdict = "FAIL" if over or errors else "PASS"
        failed |= verdict == "FAIL"
        worst = f", worst {100 * top[0]:.1f}% of limit on {top[6]} at {top[5]}" if top else ""
        print(f"EM {net} {verdict}: {count} segments and vias, {over} over limit, {errors} errors{worst}")

    print("EM CHECK FAIL" if failed else "EM CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
