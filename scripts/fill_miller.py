#!/usr/bin/env python3
"""Parasitics of the tile with the coupling through floating fill bounded.

Each node's capacitance to the fill, C(af), is taken from the extractions with and without the
fill as ground, and added k - 1 more times to the grounded one. Two shares are written:

* estimate: the node's rise in ground capacitance plus the coupling that the fill took from its
  neighbours, C(af) = max(0, dCg) + sum of max(0, -dCc);
* ceiling: the node's whole ground capacitance with the fill, which no C(af) can exceed.
"""

import argparse
import os
import re
import shutil
import sys

SCALES = {"slow": 1.12, "fast": 0.88}
SHARES = ("estimate", "ceiling")


class SpefError(Exception):
    pass


def read_spef(path):
    """Header lines, name map and net sections, each a list of raw lines."""
    header, names, nets = [], {}, []
    section = None
    with open(path) as handle:
        for line in handle:
            if section is not None:
                section.append(line)
                if line.startswith("*END"):
                    nets.append(section)
                    section = None
                continue
            if line.startswith("*D_NET"):
                section = [line]
                continue
            match = re.match(r"(\*\d+) (\S+)$", line.rstrip("\n"))
            if match:
                names[match.group(1)] = match.group(2)
            header.append(line)
    if section is not None:
        raise SpefError(f"{path}: net section without *END")
    if not nets:
        raise SpefError(f"{path}: no *D_NET section")
    return header, names, nets


def full_name(token, names):
    """A node or net token with its name-map index resolved (*12:5 becomes net:5)."""
    if not token.startswith("*"):
        return token
    index, colon, rest = token.partition(":")
    if index not in names:
        raise SpefError(f"name-map index {index} is not defined")
    return names[index] + colon + rest


def parse_net(section, names):
    """Net name, ground capacitance by node, coupling capacitances and every node."""
    net = full_name(section[0].split()[1], names)
    ground, coupling, nodes = {}, [], set()
    part = None
    for line in section[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
            part = fields[0]
            continue
        if part == "*CAP":
            if len(fields) == 3:
                node = full_name(fields[1], names)
                ground[node] = ground.get(node, 0.0) + float(fields[2])
                nodes.add(node)
            elif len(fields) == 4:
                coupling.append((full_name(fields[1], names), full_name(fields[2], names), float(fields[3])))
            else:
                raise SpefError(f"net {net}: cannot read capacitor line {line.strip()!r}")
        elif part == "*RES":
            if len(fields) != 4:
                raise SpefError(f"net {net}: cannot read resistor line {line.strip()!r}")
            nodes.update(full_name(token, names) for token in fields[1:3])
    return net, ground, coupling, nodes


def capacitances(path):
    """Ground capacitance by node, coupling by node pair, and each net's nodes."""
    _, names, nets = read_spef(path)
    ground, pairs, nodes = {}, {}, {}
    for section in nets:
        net, net_ground, coupling, net_nodes = parse_net(section, names)
        nodes[net] = net_nodes
        ground.update(net_ground)
        for first, second, value in coupling:
            key = tuple(sorted((first, second)))
            if key in pairs and abs(pairs[key] - value) > 1e-12:
                raise SpefError(f"{path}: coupling {key[0]} {key[1]} given as {pairs[key]} and {value}")
            pairs[key] = value
    return ground, pairs, nodes


def compare_nodes(without, grounded):
    """Node names that only one of the two extractions has."""
    problems = []
    for first, second, label in ((without, grounded, "without fill"), (grounded, without, "with the fill")):
        extra = sorted(f"{net} {node}" for net, nodes in first.items() for node in nodes - second.get(net, set()))
        if extra:
            problems.append(f"{len(extra)} nodes only in the extraction {label}, such as {extra[0]}")
    return problems


def fill_share(without, grounded, share):
    """C(af) by node under one of the shares."""
    ground_without, pairs_without, _ = without
    ground_with, pairs_with, _ = grounded
    if share == "ceiling":
        return {node: value for node, value in ground_with.items() if value > 0}
    to_fill = {}
    for node, value in ground_with.items():
        rise = value - ground_without.get(node, 0.0)
        if rise > 0:
            to_fill[node] = rise
    for key in set(pairs_without) | set(pairs_with):
        lost = pairs_without.get(key, 0.0) - pairs_with.get(key, 0.0)
        if lost > 0:
            for node in key:
                to_fill[node] = to_fill.get(node, 0.0) + lost
    return to_fill


def bound_spef(grounded, to_fill, factor, out):
    """Write the grounded parasitics with factor x C(af) added to every node's ground capacitance."""
    header, names, nets = read_spef(grounded)
    placed = set()
    added_total = 0.0
    with open(out, "w") as handle:
        handle.writelines(header)
        for section in nets:
            _, ground, _, nodes = parse_net(section, names)
            extra = {node: factor * to_fill[node] for node in nodes if node in to_fill}
            placed.update(extra)
            added_total += sum(extra.values())
            tokens = {full_name(token, names): token for line in section[1:] for token in line.split()[1:3]
                      if token.startswith("*") and ":" in token}
            first = section[0].split()
            lines = [f"{first[0]} {first[1]} {float(first[2]) + sum(extra.values()):g}\n"]
            part = None
            count = 0
            for line in section[1:]:
                fields = line.split()
                if fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                    if part == "*CAP":
                        # a node beside fill without a ground line of its own gets one
                        for node in sorted(set(extra) - set(ground)):
                            count += 1
                            lines.append(f"{count} {tokens.get(node, node)} {extra[node]:g}\n")
                    part = fields[0]
                    lines.append(line)
                    continue
                if part == "*CAP":
                    count += 1
                    if len(fields) == 3:
                        node = full_name(fields[1], names)
                        lines.append(f"{count} {fields[1]} {float(fields[2]) + extra.get(node, 0.0):g}\n")
                    else:
                        lines.append(f"{count} {' '.join(fields[1:])}\n")
                else:
                    lines.append(line)
            handle.writelines(lines)
    unplaced = set(to_fill) - placed
    if unplaced:
        raise SpefError(f"{len(unplaced)} nodes of the fill share are on no net, such as {sorted(unplaced)[0]}")
    return added_total


def scaled_copies(spef, folder):
    text = open(spef).read()
    for corner, scale in SCALES.items():
        scaled, count = re.subn(r"^\*C_UNIT 1 PF$", f"*C_UNIT {scale} PF", text, count=1, flags=re.M)
        if count != 1:
            raise SpefError(f"{spef}: no *C_UNIT 1 PF line")
        with open(os.path.join(folder, f"{corner}.spef"), "w") as handle:
            handle.write(scaled)


GRADE_MISS = re.compile(r"group \w+: setup slack -?[\d.]+ ns( under -?[\d.]+ ns)?$")


def read_summary(path):
    """Input group slacks by corner, and the groups under the grade, of a flat timing summary."""
    if not os.path.exists(path):
        raise SpefError(f"missing {path}")
    slacks, misses = {}, {}
    for line in open(path):
        match = re.match(r"(\w+)\s+input\s+setup ([+-][\d.]+) ns .*hold ([+-][\d.]+) ns", line)
        if match:
            slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        verdict = re.match(r"(\w+) (PASS|FAIL)(.*)$", line.strip())
        if verdict and verdict.group(2) == "FAIL":
            reasons = [reason.strip() for reason in verdict.group(3).split(";")]
            others = [reason for reason in reasons if not GRADE_MISS.match(reason)]
            if others:
                raise SpefError(f"{path}: {verdict.group(1)} failed for another reason than slack: {others[0]}")
            misses[verdict.group(1)] = sorted({reason.split(":")[0].split()[1] for reason in reasons})
        elif verdict:
            misses.setdefault(verdict.group(1), [])
    for corner in ("slow", "fast"):
        if corner not in slacks or corner not in misses:
            raise SpefError(f"{path}: no {corner} input slack or verdict")
    return slacks, misses


def judge(options):
    """Input slack of each run, and the grade of the judged one."""
    failures = []
    print(f"{'run':22s} {'slow setup':>10s} {'slow hold':>10s} {'fast setup':>10s} {'fast hold':>10s}   groups under the grade")
    try:
        runs = [text.split("=", 1) for text in options.run]
        if options.judged not in [label for label, _ in runs]:
            raise SpefError(f"no run named {options.judged}")
        for label, path in runs:
            slacks, misses = read_summary(path)
            under = sorted({f"{group} ({corner})" for corner, groups in misses.items() for group in groups})
            print(f"{label:22s} {slacks['slow'][0]:+10.3f} {slacks['slow'][1]:+10.3f} {slacks['fast'][0]:+10.3f} "
                  f"{slacks['fast'][1]:+10.3f}   {', '.join(under) or 'none'}")
            if label == options.judged:
                if slacks["slow"][0] < options.grade:
                    failures.append(f"{label}: input setup slack {slacks['slow'][0]:.3f} ns under the grade's {options.grade:.3f} ns")
                if min(slacks["slow"][1], slacks["fast"][1], slacks["fast"][0]) < 0:
                    failures.append(f"{label}: negative input slack")
    except (SpefError, OSError, ValueError) as error:
        failures.append(str(error))
    print(f"fill_miller: FAIL {'; '.join(failures)}" if failures else "fill_miller: PASS")
    return 1 if failures else 0


def bound(options):
    try:
        bounds = []
        for text in options.bound:
            share, _, factor = text.partition(":")
            if share not in SHARES or not re.fullmatch(r"\d+(\.\d+)?", factor) or float(factor) < 1:
                raise SpefError(f"cannot read the bound {text!r}")
            bounds.append((share, float(factor)))
        without = capacitances(options.without)
        grounded = capacitances(options.grounded)
        problems = compare_nodes(without[2], grounded[2])
        if problems:
            raise SpefError("; ".join(problems))
        nodes = sum(len(net_nodes) for net_nodes in grounded[2].values())
        print(f"fill_miller: {len(grounded[2])} nets and {nodes} nodes in both extractions")
        print(f"fill_miller: ground capacitance {sum(without[0].values()):.3f} pF without fill, "
              f"{sum(grounded[0].values()):.3f} pF with the fill as ground; coupling "
              f"{sum(without[1].values()):.3f} pF and {sum(grounded[1].values()):.3f} pF")
        for share, factor in bounds:
            to_fill = fill_share(without, grounded, share)
            folder = os.path.join(options.out, f"{share}_k{factor:g}")
            os.makedirs(os.path.join(folder, "layout"), exist_ok=True)
            os.makedirs(os.path.join(folder, "parasitics"), exist_ok=True)
            shutil.copyfile(options.netlist, os.path.join(folder, "layout", "final.v"))
            typical = os.path.join(folder, "parasitics", "typ.spef")
            added = bound_spef(options.grounded, to_fill, factor - 1, typical)
            scaled_copies(typical, os.path.join(folder, "parasitics"))
            print(f"fill_miller: {share} k = {factor:g}: C(af) {sum(to_fill.values()):.3f} pF on {len(to_fill)} nodes, "
                  f"{added:.3f} pF added to the grounded parasitics, in {folder}")
    except (SpefError, OSError, ValueError) as error:
        print(f"fill_miller: FAIL {error}")
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("bound", help="write the bounded parasitics")
    writer.add_argument("--without", required=True, help="typical extraction without fill")
    writer.add_argument("--grounded", required=True, help="typical extraction with the fill as ground")
    writer.add_argument("--netlist", required=True, help="netlist that the parasitics belong to")
    writer.add_argument("--bound", action="append", required=True, metavar="SHARE:K",
                        help=f"share ({', '.join(SHARES)}) and switch factor, such as estimate:3")
    writer.add_argument("--out", required=True, help="folder for one run folder per bound")
    judge_parser = commands.add_parser("judge", help="judge the input class of the timing runs")
    judge_parser.add_argument("--run", action="append", required=True, metavar="LABEL=SUMMARY")
    judge_parser.add_argument("--judged", required=True, help="label of the run that must meet the grade")
    judge_parser.add_argument("--grade", type=float, required=True, help="least setup slack at the slow corner, ns")
    options = parser.parse_args()
    return bound(options) if options.command == "bound" else judge(options)


if __name__ == "__main__":
    sys.exit(main())
