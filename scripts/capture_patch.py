#!/usr/bin/env python3
"""Copy of a netlist with every clock gate's SCE on the scan enable alone, as the next release has it."""

import argparse
import re
import sys

import capture_faults
import netlist
import scan_chains

SCE_PIN = re.compile(r"\.SCE\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", default="scan_en")
    parser.add_argument("--open", action="store_true", help="tie every SCE high instead, so every gate is open in capture")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = netlist.read(args.netlist)[args.top]
    driven = capture_faults.drivers(module, {})

    # the scan enable tree reaches every scan flop's SCE from the port, through pairs of inverters
    roots = set()
    for name in scan_chains.scan_flops(module, {}):
        inverters = []
        source = capture_faults.trace(module, driven, module.instances[name][1]["SCE"],
                                      capture_faults.CHAIN_CELLS, inverters)
        roots.add((source, len(inverters) % 2))
    if roots != {((None, args.port), 0)}:
        sys.exit(f"capture_patch: the scan flops' SCE are not all {args.port}: {sorted(map(str, roots))[:4]}")

    text = open(args.netlist).read()
    start = text.index(f"module {args.top}")
    end = text.index("endmodule", start)
    body = text[start:end]
    old = {}
    new = "1'b1" if args.open else args.port

    def reconnect(match):
        statement = match.group(0)
        name = match.group(2)
        old[name] = SCE_PIN.search(statement).group(1).strip()
        return SCE_PIN.sub(f".SCE({new})", statement)

    body = re.sub(r"\b(sg13g2_slgcp_1)\s+(\\\S+|[^\s(]+)\s*\([^;]*;", reconnect, body)
    gates = [name for name, (cell, _) in module.instances.items() if cell == "sg13g2_slgcp_1"]
    if len(old) != len(gates):
        sys.exit(f"capture_patch: {len(old)} of {len(gates)} clock gates found in the text")
    open(args.output, "w").write(text[:start] + body + text[end:])

    sources = {}
    for net in old.values():
        source = capture_faults.trace(module, driven, net, capture_faults.CHAIN_CELLS)
        sources[source] = sources.get(source, 0) + 1
    for (name, pin), count in sorted(sources.items(), key=str):
        cell = module.instances[name][0] if name else "port"
        print(f"capture_patch: {count} clock gates had SCE from {capture_faults.plain(name or pin)} ({cell})")
    print(f"capture_patch: {len(old)} clock gates of {args.top} now have SCE on {new}, in {args.output}")


if __name__ == "__main__":
    main()
