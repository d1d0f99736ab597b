#!/usr/bin/env python3
"""Copy of a netlist with one scan link broken, for showing that the scan shift check fails."""

import argparse
import re
import sys

import netlist

KINDS = {
    "cut": "scan input of one flop tied to 0",
    "invert": "inverter inserted in one link",
    "skip": "one flop bypassed, so the chain is one shorter",
    "open": "scan input of one flop left open",
    "extra": "one flop added in a link, so the chain is one longer",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--kind", choices=sorted(KINDS), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    module = netlist.read(args.netlist)[args.top]
    flops = {name: pins for name, (cell, pins) in module.instances.items() if "SCD" in pins}
    by_output = {pins["Q"]: name for name, pins in flops.items() if "Q" in pins}

    # a link in the middle of the instance list whose scan input comes straight from another flop
    names = sorted(flops)
    candidates = [name for name in names if flops[name]["SCD"] in by_output]
    if not candidates:
        sys.exit("scan_fault: no flop-to-flop scan link found")
    victim = candidates[len(candidates) // 2]
    old = flops[victim]["SCD"]
    extra = ""
    if args.kind == "cut":
        new = "1'b0"
    elif args.kind == "open":
        new = ""
    elif args.kind == "invert":
        new = "scan_fault_inverted"
        extra = f" sg13g2_inv_1 scan_fault_inverter (.A({old} ), .Y({new}));\n"
    elif args.kind == "extra":
        new = "scan_fault_extra_q"
        pins = flops[victim]
        extra = (f" sg13g2_sdfrbpq_1 scan_fault_extra (.Q({new}), .CLK({pins['CLK']} ),"
                 f" .RESET_B({pins['RESET_B']} ), .D(1'b0), .SCD({old} ), .SCE({pins['SCE']} ));\n")
    else:
        new = flops[by_output[old]]["SCD"]

    # edit the victim's SCD connection in the text
    text = open(args.netlist).read()
    written = victim + " " if victim.startswith("\\") else victim
    start = text.find(" " + written)
    while start >= 0 and not re.match(r"\s*\(", text[start + 1 + len(written):]):
        start = text.find(" " + written, start + 1)
    if start < 0:
        sys.exit(f"scan_fault: instance {victim} not found in the text")
    end = text.index(";", start)
    statement, count = re.subn(r"\.SCD\((\\\S+\s|[^()\s]+)\s*\)", lambda match: f".SCD({new} )",
                               text[start:end], count=1)
    if count != 1:
        sys.exit(f"scan_fault: no SCD connection on {victim}")
    text = text[:start] + statement + text[end:]
    if extra:
        close = text.index("endmodule", text.index(f"module {args.top}"))
        text = text[:close] + extra + text[close:]
    open(args.output, "w").write(text)
    print(f"scan_fault: {KINDS[args.kind]}: {victim} SCD {old} -> {new}")


if __name__ == "__main__":
    main()
