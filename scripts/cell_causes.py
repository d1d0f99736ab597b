#!/usr/bin/env python3
"""Repair buffers, diodes and tie cells of a routed DEF, each by its cause.

Each buffer that repair put in is traced up its chain of buffers to the driver of the
original net and down to the pins that the chain serves. The stage of a cell is the first
stage DEF that holds it, and its repair is told by the prefix of its name. Setup buffers
that the placement stage holds came from timing-driven global placement, since that stage's
own setup repair is logged apart.
"""

import argparse
import collections
import csv
import re
import sys

REPAIRS = {
    "rebuffer": "setup",
    "split": "setup",
    "hold": "hold",
    "load_slew": "slew",
    "max_cap": "capacitance",
    "fanout": "fanout",
    "max_length": "length",
    "wire": "length",
}
REPAIR_NAME = re.compile(r"(rebuffer|split|hold|load_slew|max_cap|fanout|max_length|wire)\d")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    cells = {}
    for statement in text[start:end].split(";")[1:]:
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            cells[words[1]] = (words[2], (int(place.group(1)) / units, int(place.group(2)) / units) if place else None)
    start = text.index("\nNETS")
    end = text.index("\nEND NETS", start)
    nets = {}
    for statement in text[start:end].split(";\n")[1:]:
        head = re.split(r"\+ (ROUTED|USE|SOURCE)", statement)[0]
        words = head.split()
        if len(words) >= 2 and words[0] == "-":
            nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return cells, nets


def names_of(path):
    text = open(path).read()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS", start)
    return {words[1] for words in (s.split() for s in text[start:end].split(";")[1:]) if len(words) >= 3 and words[0] == "-"}


class Layout:
    def __init__(self, path):
        self.cells, self.nets = read_def(path)
        self.pins = collections.defaultdict(dict)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                self.pins[inst][pin] = net

    def master(self, inst):
        return self.cells.get(inst, ("PIN", None))[0]

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                return inst, pin
            master = self.master(inst)
            if master.startswith("sg13g2_") and pin in OUTPUT_PINS:
                return inst, pin
            if master.startswith("RM_") and "DOUT" in pin:
                return inst, pin
        for inst, pin in self.nets.get(net, []):
            if self.master(inst) == "tof3_tile":
                return inst, pin
        return None, None

    def root(self, inst):
        """Driver pin of the net that a chain of repair buffers came from."""
        pin = None
        seen = 0
        while REPAIR_NAME.match(inst) and seen < 100:
            net = self.pins[inst].get("A")
            inst, pin = self.driver(net)
            if inst is None:
                return None, None
            seen += 1
        return inst, pin

    def sinks(self, inst):
        out = []
        for pin, net in self.pins[inst].items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in self.nets.get(net, []):
                if load == inst:
                    continue
                if REPAIR_NAME.match(load) and load_pin == "A":
                    out += self.sinks(load)
                else:
                    out.append((load, load_pin))
        return out


def end_class(layout, inst, pin):
    if inst == "PIN":
        return "port"
    master = layout.master(inst)
    if master.startswith("RM_"):
        return "SRAM"
    if master == "tof3_tile":
        return "tile"
    if master in ("sg13g2_tiehi", "sg13g2_tielo"):
        return "tie"
    if re.match(r"sg13g2_s?df", master):
        return "flop reset" if pin == "RESET_B" else "flop"
    if master.startswith("sg13g2_slgcp"):
        return "clock gate"
    return "logic"


def path_group(source, sinks):
    """Named by the ends of the buffered net, as the flat timing groups name them."""
    target = collections.Counter(sinks).most_common(1)[0][0] if sinks else "none"
    if source == "tie":
        return "constant"
    if source == "port" or target == "port":
        return "ports"
    if target == "tile":
        return "broadcast"
    if source == "tile":
        return "gather"
    if target == "SRAM":
        return "into SRAMs"
    if source == "SRAM":
        return "out of SRAMs"
    if target == "flop reset":
        return "reset"
    return "internal"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("final", help="routed DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="stage DEFs in flow order, for the stage that added each cell")
    parser.add_argument("--slack", help="TSV of driver pins and their slack with the repair buffers removed")
    parser.add_argument("--placement-stage", default="place",
                        help="stage whose setup buffers came from timing-driven global placement")
    parser.add_argument("--rows", help="TSV of every repair buffer, written here")
    options = parser.parse_args()

    layout = Layout(options.final)
    stages = []
    for entry in options.stage:
        name, path = entry.split("=", 1)
        stages.append((name, names_of(path)))
    slack = {}
    if options.slack:
        for row in csv.DictReader(open(options.slack), delimiter="\t"):
            slack[row["pin"]] = None if row["slack_ns"] in ("", "INF") else float(row["slack_ns"])

    def stage_of(inst):
        for name, names in stages:
            if inst in names:
                return name
        return "final"

    rows = []
    unknown = []
    for inst, (master, place) in layout.cells.items():
        match = REPAIR_NAME.match(inst)
        if not match:
            continue
        stage = stage_of(inst)
        repair = REPAIRS[match.group(1)]
        if repair == "setup" and stage == options.placement_stage:
            repair = "timing-driven placement"
        root, root_pin = layout.root(inst)
        if root is None:
            unknown.append(inst)
            continue
        source = end_class(layout, root, root_pin)
        sinks = layout.sinks(inst)
        kinds = [end_class(layout, i, p) for i, p in sinks]
        points = [layout.cells[i][1] for i, _ in sinks if i in layout.cells and layout.cells[i][1]]
        if root in layout.cells and layout.cells[root][1]:
            points.append(layout.cells[root][1])
        length = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)) if points else 0.0
        key = f"{root}/{root_pin}" if root != "PIN" else f"PIN/{root_pin}"
        rows.append({
            "instance": inst, "master": master, "stage": stage, "repair": repair,
            "source": source, "sinks": len(sinks), "sink_kind": collections.Counter(kinds).most_common(1)[0][0] if kinds else "none",
            "group": path_group(source, kinds), "length_um": round(length, 1),
            "slack_before_ns": slack.get(key, "") if slack else "", "root": key,
        })
    if unknown:
        print(f"FAIL {len(unknown)} repair buffers with no driver found, such as {unknown[0]}")
        return 1

    if options.rows:
        with open(options.rows, "w", newline="") as channel:
            writer = csv.DictWriter(channel, fieldnames=list(rows[0].keys()), delimiter="\t")
            writer.writeheader()
            writer.writerows(rows)

    def table(title, key):
        counts = collections.Counter(key(row) for row in rows)
        print(f"\n{title}")
        for name, count in sorted(counts.items(), key=lambda item: -item[1]):
            print(f"  {str(name):44s} {count:6d}")

    print(f"repair buffers: {len(rows)}")
    table("by stage and repair", lambda row: f"{row['stage']}, {row['repair']}")
    table("by path group", lambda row: row["group"])
    table("by driver and load", lambda row: f"{row['source']} -> {row['sink_kind']}")
    table("by length of the net they buffer (um)", lambda row: next(
        label for bound, label in ((100, "under 100"), (300, "100 to 300"), (600, "300 to 600"), (1e9, "600 and more"))
        if row["length_um"] < bound))
    table("by the fanout of the net they buffer", lambda row: next(
        label for bound, label in ((9, "8 or fewer"), (33, "9 to 32"), (129, "33 to 128"), (1e9, "over 128"))
        if row["sinks"] < bound))
    if slack:
        def bucket(row):
            value = row["slack_before_ns"]
            if value == "" or value is None:
                return "unconstrained"
            for bound, label in ((0.0, "under 0 ns"), (0.5, "0 to 0.5 ns"), (1.0, "0.5 to 1 ns"), (2.0, "1 to 2 ns")):
                if value < bound:
                    return label
            return "2 ns and more"
        table("by setup slack of the driver without the buffers", bucket)
        table("by repair and that slack", lambda row: f"{row['repair']}, {bucket(row)}")

    # diodes and ties
    diodes = [inst for inst, (master, _) in layout.cells.items() if master == "sg13g2_antennanp"]
    table_rows = collections.Counter()
    for inst in diodes:
        table_rows["at a tile port" if inst.startswith("tile_diode") else "from antenna repair"] += 1
    print(f"\nantenna diodes: {len(diodes)}")
    for name, count in table_rows.items():
        print(f"  {name:44s} {count:6d}")

    ties = collections.Counter()
    tie_pins = collections.Counter()
    for inst, (master, _) in layout.cells.items():
        if master not in ("sg13g2_tiehi", "sg13g2_tielo") or inst.startswith("spare_"):
            continue
        loads = layout.sinks(inst)
        kind = collections.Counter(end_class(layout, i, p) for i, p in loads).most_common(1)[0][0] if loads else "none"
        ties[kind] += 1
        tie_pins[kind] += len(loads)
    print(f"\ntie cells (spares apart): {sum(ties.values())}")
    for kind, count in ties.most_common():
        print(f"  {kind:30s} {count:6d} ties for {tie_pins[kind]:6d} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
