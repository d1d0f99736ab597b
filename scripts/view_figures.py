#!/usr/bin/env python3
"""Minimum period, insertion delay and clock-to-output of a block's timing model.

Tables are read at an input transition of 0.0966 ns, a point of the models' grid, and
clock-to-output at the given output load, interpolated.
"""

import argparse
import bisect
import re
import sys

TRANSITION = 0.0966


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:([A-Za-z_][\w.]*)\s*\(([^()]*)\)\s*(\{|;)|([A-Za-z_][\w.]*)\s*:\s*("[^"]*"|[^;]*);|(\}))')
    root = Group("root", "")
    stack = [root]
    position = 0
    while True:
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise ValueError(f"cannot read the Liberty near: {text[position:position + 60]!r}")
            break
        position = match.end()
        if match.group(1):
            if match.group(3) == "{":
                group = Group(match.group(1), match.group(2).strip().strip('"'))
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
        elif match.group(4):
            stack[-1].attributes[match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack.pop()
    return root


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def table_value(table, templates, load):
    template = templates.get(table.name, {})
    rows = numbers(" ".join(table.attributes.get("values", [""])))
    axis_1 = numbers(table.attributes["index_1"][0]) if "index_1" in table.attributes else template.get("index_1", [])
    axis_2 = numbers(table.attributes["index_2"][0]) if "index_2" in table.attributes else template.get("index_2", [])
    variables = template.get("variables", [])
    if not axis_1:
        return rows[0]
    if not axis_2:
        point = load if variables and variables[0] == "total_output_net_capacitance" else TRANSITION
        return interpolate(axis_1, rows, point)
    grid = [rows[i * len(axis_2):(i + 1) * len(axis_2)] for i in range(len(axis_1))]
    first = [interpolate(axis_2, row, load) for row in grid]
    return interpolate(axis_1, first, TRANSITION)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty", nargs="+", help="timing models")
    parser.add_argument("--clock", action="append", required=True, help="clock pin")
    parser.add_argument("--load", type=float, default=0.010, help="output load in pF (0.010)")
    options = parser.parse_args()

    print(f"{'model':32s} {'clock':8s} {'period':>7s} {'insertion min':>14s} {'insertion max':>14s} {'clock to output':>16s}")
    for path in options.liberty:
        library = parse(open(path).read()).groups[0]
        templates = {}
        for template in library.find("lu_table_template"):
            entry = {"variables": [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]}
            for key in ("index_1", "index_2"):
                if key in template.attributes:
                    entry[key] = numbers(template.attributes[key][0])
            templates[template.name] = entry
        cell = library.find("cell")[0]
        for clock in options.clock:
            period = None
            insertion = {}
            output = None
            for pin in cell.find("pin") + [p for bus in cell.find("bus") for p in bus.find("pin")]:
                for arc in pin.find("timing"):
                    kind = arc.attributes.get("timing_type", "combinational")
                    related = arc.attributes.get("related_pin")
                    tables = [t for t in arc.groups if t.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
                    values = [table_value(t, templates, options.load) for t in tables]
                    if pin.name == clock and kind == "minimum_period" and related == clock:
                        period = max(values)
                    elif pin.name == clock and kind in ("min_clock_tree_path", "max_clock_tree_path"):
                        insertion[kind] = (min if kind.startswith("min") else max)(values)
                    elif kind == "rising_edge" and related == clock and values:
                        output = max(output or 0.0, max(values))
            if period is None or len(insertion) < 2 or output is None:
                print(f"FAIL {path}: no minimum period, insertion delay or clock-to-output for {clock}")
                return 1
            print(f"{path.split('/')[-1]:32s} {clock:8s} {period:7.3f} {insertion['min_clock_tree_path']:14.3f} "
                  f"{insertion['max_clock_tree_path']:14.3f} {output:16.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
