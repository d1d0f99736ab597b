#!/usr/bin/env python3
"""Clock figures with and without the fill as ground, beside sign-off's and the views', judged
against the views' insertion delays, the port registers' spread limits and the ports' margins."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_figures  # noqa: E402

LEVELS = {"tile": ["clk"], "top": ["clk", "cfg_clk"]}
CORNERS = ["slow", "typ", "fast"]
PARASITICS = ["without", "fill"]
# flat timing's groups at the ports of each clock
PORT_GROUPS = {
    ("tile", "clk"): ["input", "output"],
    ("top", "clk"): ["input", "output"],
    ("top", "cfg_clk"): ["register_port_in", "register_port_out"],
}


class FigureError(Exception):
    pass


def read_figures(path):
    """Skew, clock pin and arrival lines of one timing run."""
    if not os.path.exists(path):
        raise FigureError(f"missing {path}")
    figures = {"skew": {}, "pin": {}, "arrival": {}}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "skew" and len(fields) == 7:
            figures["skew"][(fields[2], fields[3])] = {"value": float(fields[4]), "from": fields[5], "to": fields[6]}
        elif fields[0] == "pin" and len(fields) == 5:
            figures["pin"][fields[2]] = {"start": float(fields[3]), "slew": float(fields[4])}
        elif fields[0] == "arrival" and len(fields) == 11:
            figures["arrival"][(fields[2], fields[3], fields[4])] = {
                "count": int(fields[5]), "mean": float(fields[6]), "min": float(fields[7]),
                "max": float(fields[8]), "spread": float(fields[9]), "farthest": fields[10]}
        else:
            raise FigureError(f"{path}: cannot read {line.strip()!r}")
    return figures


def need(table, key, where):
    if key not in table:
        raise FigureError(f"{where}: no figure for {' '.join(key) if isinstance(key, tuple) else key}")
    return table[key]


def view_insertion(path, clock, transition):
    """Earliest and latest insertion delay of a view at the given clock transition."""
    if not os.path.exists(path):
        raise FigureError(f"missing {path}")
    library = view_figures.parse(open(path).read()).groups[0]
    templates = {}
    for template in library.find("lu_table_template"):
        entry = {"variables": [template.attributes[key] for key in ("variable_1", "variable_2") if key in template.attributes]}
        for key in ("index_1", "index_2"):
            if key in template.attributes:
                entry[key] = view_figures.numbers(template.attributes[key][0])
        templates[template.name] = entry
    saved = view_figures.TRANSITION
    view_figures.TRANSITION = transition
    try:
        insertion = {}
        for pin in library.find("cell")[0].find("pin"):
            if pin.name != clock:
                continue
            for arc in pin.find("timing"):
                kind = arc.attributes.get("timing_type")
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    values = [view_figures.table_value(t, templates, 0.0) for t in arc.groups
                              if t.kind in ("cell_rise", "cell_fall")]
                    insertion[kind] = (min if kind.startswith("min") else max)(values)
    finally:
        view_figures.TRANSITION = saved
    if len(insertion) != 2:
        raise FigureError(f"{path}: no insertion delay for {clock}")
    return insertion["min_clock_tree_path"], insertion["max_clock_tree_path"]


def port_margins(path, groups):
    """Least setup or hold slack of the port groups at each corner of a flat timing summary."""
    if not os.path.exists(path):
        raise FigureError(f"missing {path}")
    margins = {}
    for line in open(path):
        match = re.match(r"(\w+)\s+(\w+)\s+setup ([+-][\d.]+) ns .*hold ([+-][\d.]+) ns", line)
        if match and match.group(2) in groups:
            corner = match.group(1)
            least = min(float(match.group(3)), float(match.group(4)))
            margins.setdefault(corner, {})[match.group(2)] = least
    for corner in ("slow", "fast"):
        found = margins.get(corner, {})
        if set(found) != set(groups):
            raise FigureError(f"{path}: no {corner} slack for {', '.join(sorted(set(groups) - set(found)))}")
    result = {corner: min(margins[corner].values()) for corner in ("slow", "fast")}
    # No flat timing runs at the typical corner, so it takes the smaller of the other two.
    result["typ"] = min(result["slow"], result["fast"])
    return result


def signoff_figures(path):
    if not os.path.exists(path):
        raise FigureError(f"missing {path}")
    clocks = json.load(open(path))["checks"]["clocks"]
    figures = {name: entry["value"] for name, entry in clocks["figures"].items()}
    for item in clocks["items"]:
        match = re.match(r"port_skew/func/(\w+)/(\w+)$", item["name"])
        if match:
            spread = re.match(r"([\d.]+) ns .* (\d+) port registers", item["text"])
            if not spread:
                raise FigureError(f"{path}: cannot read {item['name']}: {item['text']!r}")
            figures[f"port_{match.group(2)}_{match.group(1)}"] = (float(spread.group(1)), int(spread.group(2)))
    return figures


def parse_limits(texts):
    limits = {}
    for text in texts:
        match = re.fullmatch(r"(tile|top):(\w+)=([\d.]+)", text)
        if not match:
            raise FigureError(f"cannot read the limit {text!r}")
        limits[(match.group(1), match.group(2))] = float(match.group(3))
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="folder of the timing runs' figures")
    parser.add_argument("--signoff", action="append", required=True, metavar="LEVEL=REPORT")
    parser.add_argument("--views", action="append", required=True, metavar="LEVEL=PATTERN",
                        help="the level's views, with {corner} for the corner")
    parser.add_argument("--flat", action="append", required=True, metavar="LEVEL=SUMMARY",
                        help="flat timing summary with the fill")
    parser.add_argument("--spread-limit", action="append", required=True, metavar="LEVEL:CLOCK=NS")
    parser.add_argument("--accepted", help="listed misses: LEVEL CLOCK CORNER NS REASON, the largest excursion "
                        "past the views' insertion delays that is accepted")
    options = parser.parse_args()

    failures = []
    lines = []
    accepted = {}
    used = set()
    try:
        if options.accepted:
            with open(options.accepted) as listed:
                for number, line in enumerate(listed, 1):
                    if not line.strip() or line.startswith("#"):
                        continue
                    fields = line.split(None, 4)
                    if len(fields) < 5:
                        raise ValueError(f"{options.accepted}:{number}: a row needs level, clock, corner, ns and a reason")
                    accepted[fields[0], fields[1], fields[2]] = (float(fields[3]), fields[4].strip())
        limits = parse_limits(options.spread_limit)
        signoff = {level: signoff_figures(path) for level, path in (text.split("=", 1) for text in options.signoff)}
        views = dict(text.split("=", 1) for text in options.views)
        flats = dict(text.split("=", 1) for text in options.flat)
        runs = {}
        for level in LEVELS:
            for parasitics in PARASITICS:
                for corner in CORNERS:
                    runs[level, parasitics, corner] = read_figures(
                        os.path.join(options.figures, f"{level}_{parasitics}_{corner}.tsv"))

        lines.append("Insertion delay (mean clock arrival at the registers, ns, underated)")
        lines.append(f"{'level':5s} {'clock':7s} {'corner':6s} {'sign-off':>8s} {'without':>8s} {'fill':>8s} {'change':>7s}"
                     f"   {'from pin, min/max, without':>27s} {'with fill':>13s} {'views':>13s}")
        for level, clocks in LEVELS.items():
            for clock in clocks:
                for corner in CORNERS:
                    entry = {}
                    for parasitics in PARASITICS:
                        run = runs[level, parasitics, corner]
                        where = f"{level} {parasitics} {corner}"
                        own = need(run["arrival"], (clock, "all", "own"), where)
                        start = need(run["pin"], clock, where)
                        tiles = run["arrival"].get((clock, "all", "tiles"))
                        low = min(own["min"], tiles["min"]) if tiles else own["min"]
                        high = max(own["max"], tiles["max"]) if tiles else own["max"]
                        entry[parasitics] = (own, low - start["start"], high - start["start"], start["slew"])
                    view_low, view_high = view_insertion(views[level].format(corner=corner), clock, entry["fill"][3])
                    reference = need(signoff[level], f"clock_arrival_{clock}_func_{corner}_ns", f"{level} sign-off")
                    without, fill = entry["without"][0]["mean"], entry["fill"][0]["mean"]
                    lines.append(f"{level:5s} {clock:7s} {corner:6s} {reference:8.3f} {without:8.3f} {fill:8.3f} "
                                 f"{fill - without:+7.3f}   {entry['without'][1]:13.3f}/{entry['without'][2]:.3f} "
                                 f"{entry['fill'][1]:7.3f}/{entry['fill'][2]:.3f} {view_low:7.3f}/{view_high:.3f}")
                    excursion = max(view_low - entry["fill"][1], entry["fill"][2] - view_high)
                    listed = accepted.get((level, clock, corner))
                    if excursion > 0 and listed and excursion <= listed[0]:
                        used.add((level, clock, corner))
                        lines.append(f"      accepted: {excursion:.3f} ns past the views (listed up to "
                                     f"{listed[0]:.3f} ns): {listed[1]}")
                    elif excursion > 0:
                        failures.append(f"{level} {clock} {corner}: insertion {entry['fill'][1]:.3f} to "
                                        f"{entry['fill'][2]:.3f} ns with the fill, outside the views' "
                                        f"{view_low:.3f} to {view_high:.3f} ns")

        lines.append("")
        lines.append("Port registers (spread: largest distance from the level's mean arrival, ns)")
        lines.append(f"{'level':5s} {'clock':7s} {'corner':6s} {'count':>5s} {'sign-off':>8s} {'without':>8s} {'fill':>8s} "
                     f"{'limit':>6s} {'shift':>7s} {'margin':>7s}")
        for level, clocks in LEVELS.items():
            for clock in clocks:
                margins = port_margins(flats[level], PORT_GROUPS[level, clock])
                limit = need(limits, (level, clock), "spread limits")
                for corner in CORNERS:
                    ports = {p: need(runs[level, p, corner]["arrival"], (clock, "port", "own"), f"{level} {p} {corner}")
                             for p in PARASITICS}
                    reference, count = need(signoff[level], f"port_{clock}_{corner}", f"{level} sign-off")
                    shift = abs(ports["fill"]["mean"] - ports["without"]["mean"]) + max(
                        0.0, ports["fill"]["spread"] - ports["without"]["spread"])
                    lines.append(f"{level:5s} {clock:7s} {corner:6s} {ports['fill']['count']:5d} {reference:8.3f} "
                                 f"{ports['without']['spread']:8.3f} {ports['fill']['spread']:8.3f} {limit:6.3f} "
                                 f"{shift:7.4f} {margins[corner]:7.3f}")
                    if ports["fill"]["spread"] > limit:
                        failures.append(f"{level} {clock} {corner}: port spread {ports['fill']['spread']:.3f} ns "
                                        f"with the fill, over {limit:.3f} ns ({ports['fill']['farthest']})")
                    if shift > margins[corner]:
                        failures.append(f"{level} {clock} {corner}: the fill moves the port registers by "
                                        f"{shift:.3f} ns, more than the ports' {margins[corner]:.3f} ns of slack")
                    if count != ports["without"]["count"]:
                        lines.append(f"      note: sign-off counts {count} port registers, this check "
                                     f"{ports['without']['count']}")

        lines.append("")
        lines.append("Skew (the timer's worst path, no uncertainty; range: latest less earliest arrival; ns)")
        lines.append(f"{'level':5s} {'clock':7s} {'corner':6s} {'setup':>7s} {'filled':>7s} {'hold':>7s} {'filled':>7s} "
                     f"{'range':>7s} {'filled':>7s} {'sign-off':>8s}")
        for level, clocks in LEVELS.items():
            for clock in clocks:
                for corner in CORNERS:
                    row = []
                    for check in ("setup", "hold"):
                        for parasitics in PARASITICS:
                            row.append(need(runs[level, parasitics, corner]["skew"], (clock, check),
                                            f"{level} {parasitics} {corner}")["value"])
                    for parasitics in PARASITICS:
                        own = runs[level, parasitics, corner]["arrival"][clock, "all", "own"]
                        row.append(own["max"] - own["min"])
                    reference = f"{signoff[level]['clock_skew_ns']:8.3f}" if corner == "slow" and clock == "clk" else ""
                    lines.append(f"{level:5s} {clock:7s} {corner:6s} " + " ".join(f"{value:7.3f}" for value in row)
                                 + f" {reference}")
        lines.append("")
        lines.append("Tiles' registers in the flat top (ns)")
        for parasitics in PARASITICS:
            for corner in CORNERS:
                tiles = need(runs["top", parasitics, corner]["arrival"], ("clk", "all", "tiles"), f"top {parasitics} {corner}")
                lines.append(f"top   clk     {corner:6s} {parasitics:8s} {tiles['count']:6d} registers, mean "
                             f"{tiles['mean']:.3f}, {tiles['min']:.3f} to {tiles['max']:.3f}, spread {tiles['spread']:.3f}")
        for key in sorted(set(accepted) - used):
            failures.append(f"{' '.join(key)}: listed as a miss but within the views, so the row is stale")
    except (FigureError, OSError, ValueError, KeyError) as error:
        failures.append(f"error: {error}")

    print("\n".join(lines))
    print(f"fill-clocks: FAIL {'; '.join(failures)}" if failures else "fill-clocks: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
