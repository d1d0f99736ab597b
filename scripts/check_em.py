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
                        shapes.setdefault(current, [])
                    elif key in ("RECT", "POLYGON") and current:
                        values = [float(value) for value in statement[1:] if value.upper() != "MASK"]
                        if statement[1].upper() == "MASK":
                            values = values[1:]
                        shapes[current].append((min(values[0::2]), min(values[1::2]),
                                                max(values[0::2]), max(values[1::2])))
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
            if index < len(tokens) and tokens[index] == "(":
                raise InputError(f"a path goes on after {words[-1]}, which is not read")
    return found, words, index


NET_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE",
                  "FIXEDBUMP", "FREQUENCY")
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}


def place_box(box, origin, orient):
    a, b, c, d = ORIENT[orient]
    corners = [(origin[0] + a * x + b * y, origin[1] + c * x + d * y) for x, y in (box[:2], box[2:])]
    return (min(p[0] for p in corners), min(p[1] for p in corners),
            max(p[0] for p in corners), max(p[1] for p in corners))


def via_kind(rects, cut):
    metals = tuple(sorted(layer for layer in rects if layer != cut))
    return {"metals": metals, "cut": cut, "cuts": len(rects[cut]), "rects": rects}


def def_via(tokens, path, cut_layers):
    """Cut layer, cut count and metal rectangles of a DEF via, generated by a rule or made of shapes."""
    name, fields = tokens[1], {}
    rects = defaultdict(list)
    groups, current = [], []
    for token in tokens[2:]:
        if token == "+":
            if current:
                groups.append(current)
            current = []
        else:
            current.append(token)
    if current:
        groups.append(current)
    sizes = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
             "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4}
    for group in groups:
        key = group[0]
        if key in sizes and len(group) == sizes[key] + 1:
            fields[key] = group[1:]
        elif key in ("RECT", "POLYGON"):
            values = [int(value) for value in group[2:] if value not in ("(", ")")]
            rects[group[1]].append((min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2])))
        elif key == "MASK" and len(group) == 2:
            continue
        else:
            raise InputError(f"{path}: via {name} has {' '.join(group)}, which is not read")
    if "VIARULE" in fields:
        missing = [key for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE") if key not in fields]
        if missing or rects:
            raise InputError(f"{path}: via {name} is neither a whole rule via nor a set of shapes")
        bottom, cut, top = fields["LAYERS"]
        cut_x, cut_y, space_x, space_y = (int(value) for value in fields["CUTSIZE"] + fields["CUTSPACING"])
        rows, columns = (int(value) for value in fields.get("ROWCOL", ["1", "1"]))
        origin = [int(value) for value in fields.get("ORIGIN", ["0", "0"])]
        offset = [int(value) for value in fields.get("OFFSET", ["0"] * 4)]
        enclosure = [int(value) for value in fields["ENCLOSURE"]]
        width, height = columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y
        left, low = origin[0] - width // 2, origin[1] - height // 2
        rects[cut] = [(left + i * (cut_x + space_x), low + j * (cut_y + space_y),
                       left + i * (cut_x + space_x) + cut_x, low + j * (cut_y + space_y) + cut_y)
                      for i in range(columns) for j in range(rows)]
        for layer, (shift_x, shift_y), (grow_x, grow_y) in ((bottom, offset[:2], enclosure[:2]),
                                                           (top, offset[2:], enclosure[2:])):
            rects[layer] = [(left + shift_x - grow_x, low + shift_y - grow_y,
                             left + width + shift_x + grow_x, low + height + shift_y + grow_y)]
    cut = [layer for layer in rects if layer in cut_layers]
    if len(cut) != 1 or len(rects) != 3:
        raise InputError(f"{path}: via {name} has no clear cut layer")
    return via_kind(dict(rects), cut[0])


def via_spots(words, point, via_kinds, path, net):
    """Kind and places of a via in a routing path, which may be an array (DO ... BY ... STEP ...)."""
    kind = via_kinds.get(words[0])
    if kind is None:
        raise InputError(f"{path}: net {net} uses via {words[0]}, which no DEF or LEF defines")
    rest = words[2:] if len(words) > 1 and words[1] in ORIENT else words[1:]
    if not rest:
        return kind, [point]
    if len(rest) == 7 and rest[0] == "DO" and rest[2] == "BY" and rest[4] == "STEP":
        columns, rows, step_x, step_y = int(rest[1]), int(rest[3]), int(rest[5]), int(rest[6])
        return kind, [(point[0] + i * step_x, point[1] + j * step_y) for i in range(columns) for j in range(rows)]
    raise InputError(f"{path}: net {net} has via {' '.join(words)}, which is not read")


def place_via(kind, spot, orient, shapes, vias):
    vias[kind["metals"], spot] = (kind["cut"], kind["cuts"])
    for layer in kind["metals"]:
        for box in kind["rects"][layer]:
            shapes[layer].append(place_box(box, spot, orient))


# routed DEF: supply shapes, via placements and cut counts
def read_def(path, nets, lef_layers, lef_vias, macros):
    text = Path(path).read_text()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    scale = int(units.group(1))

    cut_layers = {name for name, layer in lef_layers.items() if layer["type"] == "CUT"}
    via_kinds = {}
    for name, layer_rects in lef_vias.items():
        cut = [layer for layer in layer_rects if layer in cut_layers]
        if len(cut) == 1 and len(layer_rects) == 3:
            rects = {layer: [tuple(round(value * scale) for value in rect) for rect in boxes]
                     for layer, boxes in layer_rects.items()}
            via_kinds[name] = via_kind(rects, cut[0])
    for tokens in def_statements(text, "VIAS"):
        via_kinds[tokens[1]] = def_via(tokens, path, cut_layers)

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
            word = tokens[index]
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and index + 2 < len(tokens):
                if word == "SHIELD":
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
                    kind, spots = via_spots(words, path_points[-1], via_kinds, path, net)
                    orient = words[1] if len(words) > 1 and words[1] in ORIENT else "N"
                    for spot in spots:
                        place_via(kind, spot, orient, shapes[net], vias[net])
            elif word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                index += 1
            elif word == "+" and tokens[index + 1] == "RECT":
                layer = tokens[index + 2]
                box, _, index = points(tokens, index + 3)
                shapes[net][layer].append((box[0][0], box[0][1], box[1][0], box[1][1]))
            elif word == "+" and tokens[index + 1] == "VIA":
                name, index = tokens[index + 2], index + 3
                orient = "N"
                if tokens[index] in ORIENT:
                    orient, index = tokens[index], index + 1
                spots, words, index = points(tokens, index)
                if not spots or words:
                    raise InputError(f"{path}: net {net} has {' '.join(['+ VIA', name] + words)}, which is not read")
                kind, _ = via_spots([name], (0, 0), via_kinds, path, net)
                for spot in spots:
                    place_via(kind, spot, orient, shapes[net], vias[net])
            elif word == "+" and tokens[index + 1] in NET_ATTRIBUTES:
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            else:
                raise InputError(f"{path}: net {net} has {' '.join(tokens[index:index + 3])}, which is not read")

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


def nearest_vias(bins, via_bins, node0, node1, scale):
    """Vias under both nodes' shapes nearest to the two nodes, all of them where several are as near."""
    found = set()
    for box0 in shapes_at(bins, *node0, scale):
        for box1 in shapes_at(bins, *node1, scale):
            low_x, low_y = max(box0[0], box1[0]), max(box0[1], box1[1])
            high_x, high_y = min(box0[2], box1[2]), min(box0[3], box1[3])
            if low_x > high_x or low_y > high_y:
                continue
            (first_x, first_y), (last_x, last_y) = bin_of(low_x, low_y, scale), bin_of(high_x, high_y, scale)
            for column in range(first_x, last_x + 1):
                for row in range(first_y, last_y + 1):
                    found.update(spot for spot in via_bins.get((column, row), [])
                                 if low_x <= spot[0] <= high_x and low_y <= spot[1] <= high_y)
    distance = {spot: sum(abs(spot[axis] - node[1][axis]) for node in (node0, node1) for axis in (0, 1))
                for spot in found}
    return sorted(spot for spot in found if distance[spot] == min(distance.values()))


def shapes_at(bins, layer, point, scale):
    return [box for box in bins.get(layer, {}).get(bin_of(*point, scale), [])
            if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]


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
    via_bins, via_currents, moved = defaultdict(lambda: defaultdict(list)), defaultdict(list), defaultdict(int)
    for pair, spot in vias:
        via_bins[pair][bin_of(*spot, scale)].append(spot)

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
            pair = tuple(sorted((layer0, layer1)))
            if (pair, start) in vias:
                spots = [start]
            elif (pair, end) in vias:
                spots = [end]
            else:
                spots = nearest_vias(bins, via_bins.get(pair, {}), (layer0, start), (layer1, end), scale)
                for spot in spots[:1]:
                    moved[vias[pair, spot][0]] += 1
            if not spots:
                errors.append(f"{path}: no {layer0}-{layer1} via of {net} at {where}")
            for spot in spots:
                via_currents[pair, spot].append(amps)
            continue
        limit = layers.get(layer, {}).get("limit")
        if limit is None:
            errors.append(f"{path}: the LEF gives no DCCURRENTDENSITY AVERAGE for {layer}")
            continue
        limit_ma = limit * size
        results[layer].append((amps * 1e3 / limit_ma, amps * 1e3, limit_ma, size, unit, where))

    # A via of many cuts can stand as several resistors in the solver, which may join nodes a few
    # microns from the via. Their currents are summed and shared evenly by the via's cuts, and
    # since a resistor stands for at least one cut, each is also held to one cut's limit.
    resistors = defaultdict(int)
    for (pair, spot), currents in via_currents.items():
        layer, size = vias[pair, spot]
        limit = layers.get(layer, {}).get("limit")
        if limit is None:
            errors.append(f"{path}: the LEF gives no DCCURRENTDENSITY AVERAGE for {layer}")
            continue
        resistors[layer] += len(currents)
        where = f"({spot[0] / scale:g}, {spot[1] / scale:g})"
        amps, limit_ma, unit = sum(currents), limit * size, "cut" if size == 1 else "cuts"
        if len(currents) > 1:
            where += f", {len(currents)} resistors"
            if max(currents) * 1e3 / limit > amps * 1e3 / limit_ma:
                amps, limit_ma, unit = max(currents), limit, f"cut of {size}, largest resistor"
                size = 1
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
        if not routing and (resistors[layer] != len(entries) or moved[layer]):
            note = f", from {resistors[layer]} resistors, {moved[layer]} of them off the via's place"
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
