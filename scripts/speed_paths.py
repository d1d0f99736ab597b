#!/usr/bin/env python3
"""Setup paths under a slack bound, grouped by path class, from scripts/speed_paths.tcl's JSON.

For each class: endpoints, worst slack, logic depth (cells on the data path, and of them buffers
and inverters), and the shares of the worst path's delay from launch clock to data arrival that
are cell delay, wire delay and clock skew (capture latency less launch latency).

usage: speed_paths.py PATHS.json [--list N]
       speed_paths.py --timing RUN/timing/MODE/CORNER --slack-max NS --json OUT.json [--list N]

With --timing, the layout, Liberty, parasitics and SDC are taken from the sign-off run's timing
script of that mode and corner, and scripts/speed_paths.tcl writes OUT.json in OpenROAD first.
"""
import argparse
import collections
import json
import os
import subprocess
import re
import sys

BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")


def path_class(start, end):
    """The class of a path by its endpoint, and by its startpoint where the endpoint is a port."""
    def unit(name):
        m = re.match(r"g_lane\[\d+\]\.u_evaluator\.(?:g_gate\[(\d+)\]|([a-z0-9_]+?)_e(\d+))", name)
        if m:
            if m.group(1):
                return "evaluator clock-gate enable E%s" % m.group(1)
            return "evaluator stage E%s" % m.group(3)
        m = re.match(r"g_lane\[\d+\]\.u_evaluator\.([a-z_]+)", name)
        if m:
            return "evaluator " + m.group(1)
        m = re.match(r"(?:g_lane\[\d+\]\.)?u_([a-z_0-9]+)\.", name)
        if m:
            return m.group(1)
        return None
    if "/" not in end:
        return "output port (from %s)" % (unit(start) or start)
    if "/" not in start:
        return "input port %s" % re.sub(r"\[\d+\]", "", start)
    pin = end.rsplit("/", 1)[1]
    if pin in ("RESET_B", "SET_B"):
        return "reset"
    if pin == "GATE":
        return "clock-gate enable"
    return unit(end) or end


def summarize(check):
    src = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] if capture_path else 0.0
    cell = wire = 0.0
    cells = buffers = 0
    prev = None
    for point in src:
        if prev is not None:
            step = point["arrival"] - prev["arrival"]
            if point.get("instance") and point.get("instance") == prev.get("instance"):
                cell += step
                cells += 1
                if BUFFERS.match(point.get("cell", "")):
                    buffers += 1
            else:
                wire += step
        prev = point
    # the launch register's clock-to-output is the first cell step
    return {
        "slack": check["slack"] * 1e9,
        "cell": cell * 1e9,
        "wire": wire * 1e9,
        "launch": launch * 1e9,
        "capture": capture * 1e9,
        "cells": cells,
        "buffers": buffers,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


def tcl_setting(text, name):
    """A 'set ::so::NAME "..."' or 'set ::so::NAME [list "..." ...]' line of a sign-off timing script."""
    m = re.search(r'^set ::so::%s (\[list (.*)\]|"(.*)")$' % name, text, re.M)
    if not m:
        sys.exit("speed_paths: no ::so::%s in the timing script" % name)
    if m.group(3) is not None:
        return [m.group(3)]
    return re.findall(r'"([^"]*)"', m.group(2))


def extract(timing, slack_max, out):
    text = open(os.path.join(timing, "sta.tcl")).read()
    env = dict(os.environ)
    env.update({
        "SP_ODB": tcl_setting(text, "odb")[0],
        "SP_LIBS": " ".join(tcl_setting(text, "libs")),
        "SP_SPEF": tcl_setting(text, "spef")[0],
        "SP_SDC": " ".join(tcl_setting(text, "sdc")),
        "SP_SLACK_MAX": str(slack_max),
        "SP_OUT": out,
    })
    here = os.path.dirname(os.path.abspath(__file__))
    subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                    os.path.join(here, "speed_paths.tcl")], env=env, check=True,
                   stdout=subprocess.DEVNULL)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="?")
    parser.add_argument("--timing")
    parser.add_argument("--slack-max", type=float, default=0.756)
    parser.add_argument("--json")
    parser.add_argument("--list", type=int, default=0)
    args = parser.parse_args()
    if args.timing:
        if not args.json:
            sys.exit("speed_paths: --timing needs --json")
        extract(args.timing, args.slack_max, args.json)
        args.paths = args.json
    if not args.paths:
        sys.exit("speed_paths: no paths")
    checks = json.load(open(args.paths))["checks"]
    if not isinstance(checks, list):
        sys.exit("speed_paths: no checks in %s" % args.paths)
    classes = collections.defaultdict(list)
    for check in checks:
        s = summarize(check)
        classes[path_class(s["start"], s["end"])].append(s)
    print("%-42s %5s %7s %5s %4s %6s %6s %6s  %s" % (
        "class", "ends", "worst", "depth", "bufs", "cell", "wire", "skew", "worst path"))
    for name, items in sorted(classes.items(), key=lambda kv: min(s["slack"] for s in kv[1])):
        w = min(items, key=lambda s: s["slack"])
        # a port path has no launch clock: its skew is left at 0
        skew = w["capture"] - w["launch"] if w["launch"] else 0.0
        print("%-42s %5d %+7.3f %5d %4d %6.3f %6.3f %+6.3f  %s -> %s" % (
            name, len(items), w["slack"], w["cells"], w["buffers"], w["cell"], w["wire"], skew,
            w["start"], w["end"]))
    print("total endpoints: %d" % len(checks))
    if args.list:
        for s in sorted((s for items in classes.values() for s in items), key=lambda s: s["slack"])[:args.list]:
            print("%+7.3f %3d %6.3f %6.3f  %s -> %s" % (s["slack"], s["cells"], s["cell"], s["wire"], s["start"], s["end"]))


if __name__ == "__main__":
    main()
