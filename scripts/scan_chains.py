#!/usr/bin/env python3
"""Expected scan chain lengths of a netlist, written as a package for the scan shift testbench."""

import argparse
import fnmatch
import re
import sys

import netlist

PASS_THROUGH = {"X": "A", "Y": "A", "GCLK": "CLK"}
CELL_OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


def scan_flops(module, macros):
    """Scan flops of the design's own logic. Spare flops (spare_*) are on no chain."""
    return [name for name, (cell, pins) in module.instances.items()
            if "SCD" in pins and cell not in macros and not name.startswith("spare_")]


def spare_flops(module):
    return [name for name, (cell, pins) in module.instances.items() if "SCD" in pins and name.startswith("spare_")]


def output_pins(module, macros):
    outputs = {}
    for cell, _ in module.instances.values():
        if cell in macros:
            outputs[cell] = [port for port, (kind, _) in macros[cell].ports.items() if kind == "output"]
        else:
            outputs[cell] = CELL_OUTPUTS
    return outputs


def source(module, driven, net):
    """Follow a net back through buffers, inverters and clock gates to a port or another driver."""
    seen = set()
    while net not in seen:
        seen.add(net)
        net = module.aliases.get(net, net)
        if net not in driven:
            return None, net
        name, pin = driven[net]
        cell, pins = module.instances[name]
        if pin in PASS_THROUGH and "SCD" not in pins and PASS_THROUGH[pin] in pins:
            net = pins[PASS_THROUGH[pin]]
        else:
            return name, pin
    return None, net


def flow_report(path):
    text = open(path).read()
    single = re.findall(r"one chain of (\d+) flops", text)
    listed = re.findall(r"scan chain lengths[^:]*:\s*(.*)", text)
    if listed:
        return {int(chain): int(count) for chain, count in re.findall(r"(\d+):(\d+)", listed[-1])}
    if single:
        return {0: int(single[-1])}
    sys.exit(f"scan_chains: no chain lengths in {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report", required=True, help="log of the flow's scan stitching")
    parser.add_argument("--macro", action="append", default=[], metavar="MODULE=NETLIST")
    parser.add_argument("--clock", action="append", default=[], metavar="CHAIN=PORT",
                        help="a chain that holds exactly the own flops of this clock")
    parser.add_argument("--named", action="append", default=[], metavar="PATTERN",
                        help="own flops that must be scan flops, and so on a chain once the lengths agree")
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    macros, macro_lengths = {}, {}
    for item in args.macro:
        name, path = item.split("=", 1)
        macro = netlist.read(path)[name]
        macros[name] = macro
        macro_lengths[name] = len(scan_flops(macro, {}))
        print(f"macro {name}: {macro_lengths[name]} scan flops in {path}")

    module = netlist.read(args.netlist)[args.top]
    flops = scan_flops(module, macros)
    driven = module.drivers(output_pins(module, macros))

    # own flops by the clock port that feeds them
    by_clock = {}
    for name in flops:
        root, net = source(module, driven, module.instances[name][1]["CLK"])
        clock = net if root is None and net in module.ports else "unknown"
        by_clock[clock] = by_clock.get(clock, 0) + 1
    print(f"{args.top}: {len(spare_flops(module))} spare scan flops, on no chain")
    print(f"{args.top}: {len(flops)} own scan flops, by clock: "
          + ", ".join(f"{clock} {count}" for clock, count in sorted(by_clock.items())))

    errors = []
    for pattern in args.named:
        named = sorted(name for name in flops if fnmatch.fnmatchcase(name.lstrip("\\").replace("\\", ""), pattern))
        if not named:
            errors.append(f"no own scan flop matches {pattern}")
        for name in named:
            print(f"{args.top}: {name.lstrip(chr(92))} is an own scan flop")

    shares = flow_report(args.report)
    print(f"flow report {args.report}: " + ", ".join(f"{c}:{n}" for c, n in sorted(shares.items())))
    if sorted(shares) != list(range(args.chains)):
        errors.append(f"report names chains {sorted(shares)}, expected 0..{args.chains - 1}")
    if sum(shares.values()) != len(flops):
        errors.append(f"report counts {sum(shares.values())} own flops, the netlist has {len(flops)}")
    for item in args.clock:
        chain, clock = item.split("=", 1)
        if shares.get(int(chain)) != by_clock.get(clock, 0):
            errors.append(f"chain {chain} has {shares.get(int(chain))} flops in the report, "
                          f"the netlist has {by_clock.get(clock, 0)} on {clock}")

    # a chain that ends in a macro's chain adds that macro's length
    lengths = []
    for chain in range(args.chains):
        port = "scan_out" if args.chains == 1 else f"scan_out[{chain}]"
        length = shares.get(chain, 0)
        name, pin = source(module, driven, port)
        if name is not None and module.instances[name][0] in macros and pin == "scan_out":
            cell = module.instances[name][0]
            length += macro_lengths[cell]
            print(f"chain {chain}: {shares.get(chain, 0)} own flops, then {name} ({cell}, {macro_lengths[cell]})")
        else:
            print(f"chain {chain}: {length} own flops")
        lengths.append(length)
    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        sys.exit(1)

    with open(args.package, "w") as package:
        package.write("package scan_chains_pkg;\n  timeunit 1ns;\n  timeprecision 10ps;\n")
        package.write(f"  localparam int CHAINS = {args.chains};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write("endpackage\n")


if __name__ == "__main__":
    main()
