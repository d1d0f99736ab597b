#!/usr/bin/env python3
"""Instance power, supply points and results of the IR drop solves at the fill's power bound."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_em  # noqa: E402

TILE_CELL = "tof3_tile"
TOLERANCE = 0.005
NETS = ("VDD", "VSS")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# parasitics
def read_spef(path):
    """Total capacitance of every net in pF, and the nets that each instance drives."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names, totals, driven = {}, {}, defaultdict(set)
    unit, net, in_conn = None, None, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    raise InputError(f"{path}: unread capacitance unit {line.strip()}")
                unit = float(words[1]) * scale
            elif line.startswith("*D_NET"):
                words = line.split()
                net = plain(names.get(words[1], words[1]))
                if net in totals:
                    raise InputError(f"{path}: net {net} is given twice")
                totals[net] = float(words[2])
            elif line.startswith("*CONN"):
                in_conn = True
            elif line.startswith(("*CAP", "*RES", "*END")):
                in_conn = False
            elif in_conn and line.startswith("*I "):
                words = line.split()
                instance, _, _pin = words[1].rpartition(":")
                if words[2] == "O":
                    driven[plain(names.get(instance, instance))].add(net)
            elif net is None and re.match(r"^\*\d+ ", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    if unit is None:
        raise InputError(f"{path}: no *C_UNIT line")
    if not totals:
        raise InputError(f"{path}: no *D_NET")
    return {net: total * unit for net, total in totals.items()}, driven


def capacitance_rise(typ_path, fill_path):
    """Each instance's largest ratio of filled to unfilled capacitance over the nets it drives."""
    typ, driven = read_spef(typ_path)
    fill, fill_driven = read_spef(fill_path)
    only_typ, only_fill = sorted(set(typ) - set(fill)), sorted(set(fill) - set(typ))
    if only_typ or only_fill:
        raise InputError(f"{len(only_typ)} nets only in {typ_path} (such as {(only_typ + ['-'])[0]}), "
                         f"{len(only_fill)} only in {fill_path} (such as {(only_fill + ['-'])[0]})")
    if driven != fill_driven:
        raise InputError(f"{typ_path} and {fill_path} give different drivers")
    ratios = {}
    for instance, nets in driven.items():
        worst = 1.0
        for net in nets:
            if typ[net] > 0:
                worst = max(worst, fill[net] / typ[net])
            elif fill[net] > 0:
                raise InputError(f"net {net} has no capacitance in {typ_path} but {fill[net]:g} pF with the fill")
        ratios[instance] = worst
    return ratios, sum(typ.values()), sum(fill.values())


def added_line(label, by_net, whole, count=0, tile_w=0.0):
    text = (f"{label} added {1e3 * (max(by_net, whole) + count * tile_w):.3f} mW: own instances "
            f"{1e3 * by_net:.3f} mW net by net, {1e3 * whole:.3f} mW by the whole wire capacitance rise, "
            f"the larger taken")
    if count:
        text += f", and {count} tiles at {1e3 * tile_w:.3f} mW each"
    return text


# power tables
def read_power(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise InputError(f"{path}: columns {header}, expected {expected}")
        rows = {}
        for number, row in enumerate(reader, start=2):
            try:
                internal, switching, leakage, total = (float(value) for value in row[2:6])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: unread row") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: value not finite")
            rows[row[0]] = {"cell": row[1], "switching": switching, "total": total}
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def report_power_mw(path):
    try:
        return json.loads(Path(path).read_text())["checks"]["power"]["figures"]["power_mw"]["value"]
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path}: no power figure ({error})") from None


def macro_power_w(path):
    """Access power of each SRAM, which the configuration adds to the Liberty's share."""
    try:
        values = tomllib.loads(Path(path).read_text())["power"]["macro_mw"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: no [power] macro_mw ({error})") from None
    return {cell: value * 1e-3 for cell, value in values.items()}


def increments(rows, ratios, skipped, rise):
    """Added power of each instance: its switching power times the capacitance rise of the nets it drives.

    The sum is raised, where it falls short, to the level's switching power times the rise of
    its whole wire capacitance, which is how release 2.5 bounded the fill's power.
    """
    added, undriven = {}, []
    for name, row in rows.items():
        if name in skipped:
            continue
        ratio = ratios.get(name)
        if ratio is None:
            if row["switching"] != 0:
                undriven.append(name)
            ratio = 1.0
        added[name] = row["switching"] * (ratio - 1.0)
    if undriven:
        raise InputError(f"{len(undriven)} instances with switching power drive no net of the parasitics "
                         f"(such as {undriven[0]})")
    by_net = sum(added.values())
    whole = sum(row["switching"] for name, row in rows.items() if name not in skipped) * (rise - 1.0)
    factor = max(1.0, whole / by_net) if by_net > 0 else 1.0
    return {name: value * factor for name, value in added.items()}, by_net, whole


def write_power(path, powers):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        for name in sorted(powers):
            stream.write(f"{name}\t{powers[name]:.9e}\n")


def top_powers(rows, macros, tile_w):
    """Sign-off's accounting of the top: each tile at its own run's power, each SRAM with its access power."""
    powers = {}
    for name, row in rows.items():
        if row["cell"] == TILE_CELL:
            if row["total"] != 0:
                raise InputError(f"tile {name} has {row['total']:g} W in the top's table, where 0 is expected")
            powers[name] = tile_w
        else:
            powers[name] = row["total"] + macros.get(row["cell"], 0.0)
    missing = {row["cell"] for row in rows.values() if row["cell"].startswith("RM_")} - set(macros)
    if missing:
        raise InputError(f"no access power for {', '.join(sorted(missing))}")
    return powers


def expect_total(label, total_w, expected_mw, lines):
    error = abs(total_w * 1e3 - expected_mw) / expected_mw
    verdict = "PASS" if error <= TOLERANCE else "FAIL"
    lines.append(f"{label}: {total_w * 1e3:.3f} mW against {expected_mw:.3f} mW ({100 * error:.2f}%, "
                 f"at most {100 * TOLERANCE:g}%): {verdict}")
    return verdict == "PASS"


def powers_command(args):
    out, lines, good = Path(args.out), [], True

    # tile
    tile_rows = read_power(args.tile_power)
    tile_ratio, tile_typ, tile_fill = capacitance_rise(args.tile_typ, args.tile_fill)
    tile_added, by_net, whole = increments(tile_rows, tile_ratio, (), tile_fill / tile_typ)
    tile_base = {name: row["total"] for name, row in tile_rows.items()}
    tile_bound = {name: tile_base[name] + tile_added[name] for name in tile_rows}
    tile_w, tile_bound_w = sum(tile_base.values()), sum(tile_bound.values())
    tile_report = report_power_mw(args.tile_report)
    lines.append(f"tile wire capacitance {tile_typ:.3f} pF, {tile_fill:.3f} pF with the fill as ground")
    good &= expect_total("tile_signoff power", tile_w, tile_report, lines)
    lines.append(added_line("tile_bound", by_net, whole))
    good &= expect_total("tile_bound power", tile_bound_w, tile_report + 1e3 * max(by_net, whole), lines)
    write_power(out / "tile_signoff" / "power.tsv", tile_base)
    write_power(out / "tile_bound" / "power.tsv", tile_bound)

    # top, sustained workload
    top_rows = read_power(args.top_power)
    top_ratio, top_typ, top_fill = capacitance_rise(args.top_typ, args.top_fill)
    tiles = {name for name, row in top_rows.items() if row["cell"] == TILE_CELL}
    top_added, by_net, whole = increments(top_rows, top_ratio, tiles, top_fill / top_typ)
    for name in tiles:
        top_added[name] = tile_bound_w - tile_w
    top_base = top_powers(top_rows, macro_power_w(args.top_config), tile_w)
    top_bound = {name: top_base[name] + top_added[name] for name in top_rows}
    top_report = report_power_mw(args.top_report)
    lines.append(f"top wire capacitance {top_typ:.3f} pF, {top_fill:.3f} pF with the fill as ground")
    good &= expect_total("top_signoff power", sum(top_base.values()), top_report, lines)
    lines.append(added_line("top_bound", by_net, whole, len(tiles), tile_bound_w - tile_w))
    good &= expect_total("top_bound power", sum(top_bound.values()), args.bound_mw, lines)
    write_power(out / "top_signoff" / "power.tsv", top_base)
    write_power(out / "top_bound" / "power.tsv", top_bound)

    # top, self-test activity
    # Each instance gets the larger of its sustained increment and its own at the self-test's
    # activity. The tiles keep their sustained run, because no tile run exists for the self-test.
    test_rows = read_power(args.selftest_power)
    if set(test_rows) != set(top_rows):
        raise InputError(f"{args.selftest_power} and {args.top_power} list different instances")
    test_added, by_net, whole = increments(test_rows, top_ratio, tiles, top_fill / top_typ)
    for name in tiles:
        test_added[name] = tile_bound_w - tile_w
    test_base = top_powers(test_rows, macro_power_w(args.selftest_config), tile_w)
    test_report = report_power_mw(args.selftest_report)
    applied = {name: max(top_added[name], test_added[name]) for name in test_rows}
    test_bound = {name: test_base[name] + applied[name] for name in test_rows}
    good &= expect_total("top_selftest_signoff power", sum(test_base.values()), test_report, lines)
    good &= expect_total("top_selftest power", sum(test_bound.values()), test_report + 1e3 * sum(applied.values()),
                         lines)
    lines.append(added_line("top_selftest at its own activity", by_net, whole, len(tiles), tile_bound_w - tile_w))
    lines.append(f"top_selftest added: the sustained increments {1e3 * sum(top_added.values()):.3f} mW, "
                 f"those at the self-test's activity {1e3 * sum(test_added.values()):.3f} mW, "
                 f"the larger of the two by instance {1e3 * sum(applied.values()):.3f} mW")
    write_power(out / "top_selftest_signoff" / "power.tsv", test_base)
    write_power(out / "top_selftest" / "power.tsv", test_bound)

    lines.append("POWERS " + ("PASS" if good else "FAIL"))
    print("\n".join(lines))
    return 0 if good else 1


# supply points
def net_shapes(def_path, lef_path, layer):
    layers, vias, _ = check_em.read_lef(lef_path)
    scale, shapes, _, _, _, _ = check_em.read_def(def_path, list(NETS), layers, vias, {})
    return scale, {net: shapes[net].get(layer, []) for net in NETS}


def pin_points(def_path, layer):
    """Points along the block's supply pin shapes on one layer, a pin's width apart."""
    text = Path(def_path).read_text()
    scale = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    points = {net: set() for net in NETS}
    for tokens in check_em.def_statements(text, "PINS"):
        if "NET" not in tokens or tokens[tokens.index("NET") + 1] not in NETS:
            continue
        net, boxes = tokens[tokens.index("NET") + 1], []
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 1] == layer:
                box, _, _ = check_em.points(tokens, index + 2)
                boxes.append(box[0] + box[1])
            elif token in ("PLACED", "FIXED"):
                origin, orient = (int(tokens[index + 2]), int(tokens[index + 3])), tokens[index + 5]
                for box in boxes:
                    low_x, low_y, high_x, high_y = check_em.place_box(box, origin, orient)
                    width, height = high_x - low_x, high_y - low_y
                    size = min(width, height)
                    steps = max(1, round(max(width, height) / size))
                    for step in range(steps):
                        fraction = (step + 0.5) / steps
                        x = low_x + width / 2 if width == size else low_x + fraction * width
                        y = low_y + height / 2 if height == size else low_y + fraction * height
                        points[net].add((x / scale, y / scale, size / scale))
                boxes = []
    return points


def config_points(path):
    try:
        sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"{path}: no [power] sources ({error})") from None
    return {net: [(layer, float(x), float(y)) for layer, x, y in sources[net]] for net in NETS}


def sources_command(args):
    supply = {"VDD": args.supply, "VSS": 0.0}
    if args.config:
        wanted = config_points(args.config)
        if args.shift:
            wanted = {net: [(layer, x + args.shift, y + args.shift) for layer, x, y in points]
                      for net, points in wanted.items()}
        size = args.size
    else:
        generated = pin_points(args.def_file, args.layer)
        wanted = {net: [(args.layer, x, y) for x, y, _ in sorted(points)] for net, points in generated.items()}
        sizes = {net: {round(s, 4) for _, _, s in points} for net, points in generated.items()}
    layers = sorted({layer for points in wanted.values() for layer, _, _ in points})
    found = {layer: net_shapes(args.def_file, args.lef, layer) for layer in layers}

    failed = False
    for net in NETS:
        if not wanted[net]:
            print(f"{net}: no supply points")
            failed = True
            continue
        off = []
        for layer, x, y in wanted[net]:
            scale, shapes = found[layer]
            px, py = x * scale, y * scale
            if not any(box[0] <= px <= box[2] and box[1] <= py <= box[3] for box in shapes[net]):
                off.append(f"({x:g}, {y:g}) on {layer}")
        out = Path(args.out) / f"{net}.vsrc"
        out.parent.mkdir(parents=True, exist_ok=True)
        with open(out, "w") as stream:
            for layer, x, y in wanted[net]:
                point_size = size if args.config else max(sizes[net])
                stream.write(f"{x:.4f},{y:.4f},{point_size:g},{supply[net]:g}\n")
        where = ", ".join(sorted({layer for layer, _, _ in wanted[net]}))
        if off:
            failed = True
            print(f"{net}: {len(off)} of {len(wanted[net])} supply points lie on no {net} shape of their layer, "
                  f"such as {off[0]}")
        else:
            print(f"{net}: {len(wanted[net])} supply points on {where}, each on a {net} shape")
    print("SOURCES " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


# results
def read_voltages(path, net, supply):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != check_em.VOLTAGE_COLUMNS:
            raise InputError(f"{path}: unknown columns")
        worst, count = None, 0
        for number, row in enumerate(reader, start=2):
            try:
                value = float(row[5])
            except (ValueError, IndexError):
                raise InputError(f"{path}:{number}: unread row") from None
            if not math.isfinite(value):
                raise InputError(f"{path}:{number}: voltage not finite")
            drop = supply - value if net == "VDD" else value
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], row[3], row[4])
            count += 1
    if not count:
        raise InputError(f"{path}: no terminals")
    return worst, count


def solver_report(log_text, net):
    """Total power and worst drop of the solver's own report of one net."""
    match = re.search(rf"Net\s+:\s+{net}\s*\n(.*?)#####", log_text, re.S)
    if not match:
        raise InputError(f"no IR report for {net} in the log")
    fields = dict(re.findall(r"^([A-Za-z ]+?)\s*:\s*(\S+)", match.group(1), re.M))
    try:
        return float(fields["Total power"]), float(fields["Worstcase IR drop"])
    except (KeyError, ValueError):
        raise InputError(f"the IR report of {net} has no total power or worst drop") from None


def em_worst(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text()
    worst = {}
    for net in NETS:
        match = re.search(rf"^EM {net} (PASS|FAIL): .*worst ([\d.]+)% of limit on (\S+)", text, re.M)
        if not match:
            raise InputError(f"{path}: no worst figure for {net}")
        worst[net] = (match.group(1), float(match.group(2)), match.group(3))
    if not re.search(r"^EM CHECK (PASS|FAIL)$", text, re.M):
        raise InputError(f"{path}: no verdict line")
    return worst


def limit_percent(report):
    try:
        items = json.loads(Path(report).read_text())["checks"]["ir"]["items"]
        limits = {float(re.search(r"\(at most ([\d.]+)\)", item["text"]).group(1))
                  for item in items if item["name"].startswith("drop/")}
    except (OSError, KeyError, TypeError, ValueError, AttributeError) as error:
        raise InputError(f"{report}: no IR limit ({error})") from None
    if len(limits) != 1:
        raise InputError(f"{report}: IR limits {sorted(limits)}")
    return limits.pop()


def signoff_drops(report):
    """Sign-off's own figures, printed beside the unscaled solve for comparison only."""
    try:
        items = json.loads(Path(report).read_text())["checks"]["ir"]["items"]
        return " ".join(f"{item['name'].split('/')[1]} {item['text'].split()[0]}%" for item in items
                        if item["name"].startswith("drop/"))
    except (OSError, KeyError, TypeError, ValueError, IndexError):
        return "not read"


def summary_command(args):
    lines, failed = [], False
    for entry in args.run:
        name, folder, report, em = (entry.split(",") + [""])[:4]
        try:
            limit = limit_percent(report)
            expected = sum(float(line.split("\t")[1]) for line in (Path(folder) / "power.tsv").read_text().splitlines())
            log = (Path(folder) / "solve.log").read_text()
            drops, verdict = [], "PASS"
            for net in NETS:
                solver_w, solver_drop = solver_report(log, net)
                if abs(solver_w - expected) > TOLERANCE * expected:
                    raise InputError(f"the solver took {solver_w:g} W on {net}, the table gives {expected:g} W")
                (drop, instance, x, y), _ = read_voltages(Path(folder) / "ir" / f"{net}.voltage.csv", net,
                                                         args.supply)
                # The report rounds to three digits, so it only has to agree to that.
                if abs(drop - solver_drop) > 0.01 * max(drop, solver_drop) + 1e-6:
                    raise InputError(f"{net}: worst drop {drop:g} V in the voltage file, {solver_drop:g} V reported")
                percent = 100 * drop / args.supply
                if percent > limit:
                    verdict = "FAIL"
                drops.append(f"{net} {1e3 * drop:.3f} mV {percent:.4f}% at {instance} ({x}, {y})")
            text = f"{name}: {1e3 * expected:.3f} mW, " + ", ".join(drops) + f", limit {limit:g}%"
            if em:
                for net, (em_verdict, percent, layer) in em_worst(em).items():
                    text += f", EM {net} {percent:.1f}% of limit on {layer}"
                    if em_verdict != "PASS":
                        verdict = "FAIL"
            else:
                text += ", EM not judged, sign-off's drop " + signoff_drops(report)
        except (InputError, OSError, ValueError) as error:
            text, verdict = f"{name}: error: {error}", "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{text}: {verdict}")
    lines.append("FILL IR " + ("FAIL" if failed else "PASS"))
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    powers = commands.add_parser("powers", help="instance power of every run")
    for option in ("tile-power", "tile-typ", "tile-fill", "tile-report", "top-power", "top-typ", "top-fill",
                   "top-report", "top-config", "selftest-power", "selftest-report", "selftest-config", "out"):
        powers.add_argument(f"--{option}", required=True)
    powers.add_argument("--bound-mw", type=float, required=True, help="release 2.5's bound of the sustained run")

    sources = commands.add_parser("sources", help="supply points of a level, checked against its DEF")
    sources.add_argument("--def", dest="def_file", required=True)
    sources.add_argument("--lef", required=True)
    sources.add_argument("--supply", type=float, required=True)
    sources.add_argument("--out", required=True)
    sources.add_argument("--layer", help="the pin layer, for points along the block's pins")
    sources.add_argument("--config", help="configuration whose [power] sources give the points")
    sources.add_argument("--size", type=float, default=5.0, help="side of a configured point's square, um")
    sources.add_argument("--shift", type=float, default=0.0, help="move every configured point by this, um")

    summary = commands.add_parser("summary", help="judge the solves")
    summary.add_argument("--run", action="append", required=True, help="NAME,FOLDER,SIGNOFF_REPORT[,EM_REPORT]")
    summary.add_argument("--supply", type=float, required=True)
    summary.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "sources" and not (args.layer or args.config):
        parser.error("sources needs --layer or --config")
    try:
        return {"powers": powers_command, "sources": sources_command, "summary": summary_command}[args.command](args)
    except (InputError, OSError, ValueError, check_em.InputError) as error:
        print(f"error: {error}")
        print(f"{args.command.upper()} FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
