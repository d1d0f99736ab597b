#!/usr/bin/env python3
"""Verdict of the capture check against its list of accepted unseen faults.

The check passes when it saw every fault, or when every unseen fault matches an entry of the
list (a gate pattern, the stuck value and the reason no random capture shows it). A summary
without its verdict line, or with disagreements or stray differences, fails.
"""

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary", help="summary.txt of a capture-check run")
    parser.add_argument("accepted", help="list: GATE_PATTERN STUCK REASON, one a line, # comments")
    options = parser.parse_args()

    entries = []
    for line in open(options.accepted):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        pattern, stuck, reason = line.split(None, 2)
        entries.append((pattern, stuck, reason))

    text = open(options.summary).read()
    verdict = re.search(r"^CAPTURE CHECK (PASS|FAIL) \((\d+) unseen, (\d+) disagree, (\d+) stray\)", text, re.M) \
        or re.search(r"^CAPTURE CHECK (PASS)", text, re.M)
    if not verdict:
        print("CAPTURE ACCEPT FAIL: no verdict in the summary")
        return 1
    if verdict.lastindex and verdict.lastindex >= 4 and (int(verdict.group(3)) or int(verdict.group(4))):
        print("CAPTURE ACCEPT FAIL: disagreements or stray differences")
        return 1
    unseen = re.findall(r"^unseen: (\S+) stuck at ([01]): (.*)$", text, re.M)
    listed = 0
    missing = []
    for gate, stuck, cause in unseen:
        for pattern, value, reason in entries:
            # brackets are the names' own, so only * is a wildcard
            if fnmatch.fnmatchcase(gate, pattern.replace("[", "[[]")) and value == stuck:
                listed += 1
                print(f"accepted: {gate} stuck at {stuck} ({cause}): {reason}")
                break
        else:
            missing.append((gate, stuck, cause))
    for gate, stuck, cause in missing:
        print(f"NOT ACCEPTED: {gate} stuck at {stuck}: {cause}")
    if missing:
        print(f"CAPTURE ACCEPT FAIL: {len(missing)} unseen faults not on the list, {listed} on it")
        return 1
    print(f"CAPTURE ACCEPT PASS: {len(unseen)} unseen faults, each on the list")
    return 0


if __name__ == "__main__":
    sys.exit(main())
