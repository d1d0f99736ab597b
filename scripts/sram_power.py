#!/usr/bin/env python3
"""SRAM access power of a sign-off power run, against the power check's own figure.

The kit's SRAM Liberty gives the access energy on A_CLK under `when` conditions over
A_MEN, A_WEN and A_REN. The power check weighs each condition by the product of the
three pins' duties, as if they were independent; on this design A_REN and A_WEN are
never high without A_MEN, so the product falls far short of the share of cycles
that hold an access. This script reads the run's activity and its table of
instances, and for each SRAM prints:

- the duties of A_MEN, A_WEN and A_REN and the accesses they give over the run
  (cycles x duty, exact for registered enables),
- the A_CLK energy a cycle as the product of duties weighs it, and the instance's
  internal power in the check's table,
- the access power from the counted accesses and the Liberty's energies, and the
  datasheet's figure for the same access rate,
- with --counts, the accesses counted at the macro's pins by a simulation of the same
  run (make sram-access), which must agree with the duties except where that
  simulation's four-state start leaves an enable unknown.

With --toml it prints the [power] macro_mw lines for the configuration: each macro's
largest access power over its instances, rounded up to 0.001 mW. With --every-cycle
the access power is that of one access each cycle at the costlier of read and write,
for judging IR drop at the activity of a self-test.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import defaultdict

MACROS = ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
CORNER_FILES = {"typical": "typ_1p20V_25C", "slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}


def clock_energies(path):
    """A_CLK rise energies in pJ by (men, wen, ren)."""
    text = open(path).read()
    start = text.find("pin(A_CLK)")
    if start < 0:
        sys.exit(f"sram_power: no pin(A_CLK) in {path}")
    end = text.find("bus(", start)
    block = text[start:end]
    energies = {}
    for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.eE+]+)\)',
                                  block):
        terms = {}
        for term in when.split("&"):
            term = term.strip()
            terms[term.lstrip("!").strip()] = 0 if term.startswith("!") else 1
        energies[(terms["A_MEN"], terms["A_WEN"], terms["A_REN"])] = float(value)
    if len(energies) != 8:
        sys.exit(f"sram_power: {len(energies)} of 8 A_CLK conditions read from {path}")
    return energies


def datasheet_total(path):
    """Total Typical Power of the datasheet, uW/MHz, by corner column."""
    for line in open(path, encoding="latin-1"):
        if line.startswith("| Total Typical Power"):
            cells = [cell.strip() for cell in line.strip().strip("|").split("|")]
            return {"slow": float(cells[1]), "fast": float(cells[2]), "typical": float(cells[3])}
    sys.exit(f"sram_power: no Total Typical Power line in {path}")


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{([-\d.eE+]+) ([-\d.eE+]+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


def read_instances(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"]:
            sys.exit(f"sram_power: unexpected header in {path}")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[1] in MACROS:
                rows[fields[0]] = (fields[1], [float(x) for x in fields[2:6]])
    return rows


def read_counts(path):
    counts = {}
    pattern = re.compile(r"SRAM ACCESS \S*?(g_lane\[\d\]\.u_lane_mem\.u_\w+\.u_macro)\.u_access cycles (\d+) reads (\d+) "
                         r"writes (\d+) read_write (\d+) enabled_idle (\d+) strobes (\d+) unknown (\d+)")
    for line in open(path):
        match = pattern.match(line)
        if match:
            counts[match.group(1)] = [int(x) for x in match.groups()[1:]]
    if not counts:
        sys.exit(f"sram_power: no SRAM ACCESS line in {path}")
    return counts


def probe(path, kit):
    """The probe's figures against the product of duties and against the access share."""
    period_ns = 8.316
    rows = re.findall(r"PROBE (\S+) men (\S+) wen (\S+) ren (\S+) internal_w (\S+)", open(path).read())
    if not rows:
        sys.exit(f"sram_power: no PROBE lines in {path}")
    base = {macro: float(w) for macro, men, wen, ren, w in rows if float(men) == float(wen) == float(ren) == 0}
    worst = 0.0
    for macro, men, wen, ren, internal_w in rows:
        men, wen, ren, internal_w = float(men), float(wen), float(ren), float(internal_w)
        if macro not in base:
            sys.exit(f"sram_power: no probe of {macro} with every enable at 0")
        table = clock_energies(os.path.join(kit, "lib", f"{macro}_typ_1p20V_25C.lib"))
        product = sum(energy * (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
                      for (m, w, r), energy in table.items())
        # enables that only ever rise with A_MEN, reads and writes apart
        both = max(0.0, wen + ren - 1.0)
        joint = (ren - both) * table[(1, 0, 1)] + (wen - both) * table[(1, 1, 0)] + both * table[(1, 1, 1)]
        tool = (internal_w - base[macro]) * period_ns * 1e3
        error = abs(tool - product) / max(product, 1e-3)
        if product > 0.1:
            worst = max(worst, error)
        print(f"{macro[16:23]} MEN {men:.4f} WEN {wen:.4f} REN {ren:.4f}: power check {tool:8.3f} pJ/cycle, "
              f"product of duties {product:8.3f}, share of accesses {joint:8.3f}")
    print(f"largest difference from the product of duties: {100 * worst:.2f}%")
    if worst > 0.01:
        sys.exit("sram_power: the power check does not weigh the conditions by the product of duties")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("run", help="folder of a sign-off run with power (report.json, activity/, power/)")
    parser.add_argument("--corner", default="typical", choices=sorted(CORNER_FILES),
                        help="corner of the Liberty energies; the power check's is the typical one")
    parser.add_argument("--counts", help="SRAM ACCESS lines of a simulation of the same run")
    parser.add_argument("--toml", action="store_true", help="print the [power] macro_mw lines")
    parser.add_argument("--probe", metavar="LOG",
                        help="compare the PROBE lines of scripts/sram_when_probe.tcl with both weightings, and stop")
    parser.add_argument("--every-cycle", action="store_true",
                        help="access power of one access each cycle at the costlier access")
    options = parser.parse_args()

    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
    if options.probe:
        probe(options.probe, kit)
        return
    report = json.load(open(os.path.join(options.run, "report.json")))
    figures = report.get("figures", {})
    if "workload_ns" not in figures or "power_mw" not in figures:
        sys.exit("sram_power: the run has no power figures")
    window_ns = figures["workload_ns"]
    activity = read_activity(os.path.join(options.run, "activity", "activity.tcl"))
    instances = read_instances(os.path.join(options.run, "power", "instances.tsv"))
    if len(instances) != 6:
        sys.exit(f"sram_power: {len(instances)} SRAM rows in the table of instances, 6 expected")
    counts = read_counts(options.counts) if options.counts else {}

    clock = activity.get("clk")
    if clock is None:
        sys.exit("sram_power: no activity of clk")
    frequency_mhz = clock[0] / 2 / 1e6
    cycles = window_ns * frequency_mhz / 1e3

    energies = {macro: clock_energies(os.path.join(kit, "lib", f"{macro}_{CORNER_FILES[options.corner]}.lib"))
                for macro in MACROS}
    totals = {macro: datasheet_total(os.path.join(kit, "doc", f"{macro}.txt")) for macro in MACROS}

    print(f"run {options.run}: power {figures['power_mw']:.3f} mW, window {window_ns:.3f} ns, "
          f"clk {frequency_mhz:.3f} MHz, {cycles:.0f} cycles; energies at the {options.corner} corner")
    largest = defaultdict(float)
    sums = defaultdict(float)
    for name in sorted(instances):
        macro, (internal_w, switching_w, leakage_w, total_w) = instances[name]
        pins = {}
        for pin in ("A_MEN", "A_WEN", "A_REN", "A_CLK"):
            key = f"{name}.{pin}"
            if key not in activity:
                sys.exit(f"sram_power: no activity of {key}")
            pins[pin] = activity[key][1]
        men, wen, ren = pins["A_MEN"], pins["A_WEN"], pins["A_REN"]
        table = energies[macro]
        product_pj = sum(energy * (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
                         for (m, w, r), energy in table.items())
        reads = ren * cycles
        writes = wen * cycles
        if options.every_cycle:
            access_pj = max(table[(1, 1, 0)], table[(1, 0, 1)]) * cycles
            reads = writes = float("nan")
        else:
            access_pj = reads * table[(1, 0, 1)] + writes * table[(1, 1, 0)]
        access_mw = access_pj * 1e-12 / (window_ns * 1e-9) * 1e3
        accesses = cycles if options.every_cycle else reads + writes
        sheet_mw = totals[macro][options.corner] * accesses / cycles * frequency_mhz / 1e3
        largest[macro] = max(largest[macro], access_mw)
        sums["tool"] += total_w * 1e3
        sums["access"] += access_mw
        sums["sheet"] += sheet_mw
        print(f"{name} ({macro[16:23]}): duty MEN {men:.4f} WEN {wen:.4f} REN {ren:.4f}; "
              f"reads {reads:.0f} writes {writes:.0f}; A_CLK energy by product of duties "
              f"{product_pj:.3f} pJ/cycle = {product_pj * frequency_mhz * 1e-3:.4f} mW; "
              f"power check {total_w * 1e3:.4f} mW (internal {internal_w * 1e3:.4f}); "
              f"access power {access_mw:.4f} mW; datasheet total at this rate {sheet_mw:.4f} mW")
        if counts:
            if name not in counts:
                sys.exit(f"sram_power: no counted accesses of {name}")
            run_cycles, c_reads, c_writes, c_both, c_idle, c_strobes, c_unknown = counts[name]
            print(f"  counted: cycles {run_cycles} reads {c_reads} writes {c_writes} read+write {c_both} "
                  f"enabled idle {c_idle} unknown {c_unknown}; duties give reads {ren * cycles:.0f} "
                  f"writes {wen * cycles:.0f} enabled {men * cycles:.0f}")
    print(f"SRAMs: power check {sums['tool']:.3f} mW, access power {sums['access']:.3f} mW, "
          f"datasheet {sums['sheet']:.3f} mW")
    if options.toml:
        print("[power]")
        for macro in MACROS:
            print(f"macro_mw.{macro} = {math.ceil(largest[macro] * 1000) / 1000:.3f}")


if __name__ == "__main__":
    main()
