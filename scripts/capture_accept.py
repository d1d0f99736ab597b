#!/usr/bin/env python3
"""Verdict of the capture check against its list of accepted unseen faults.

The check passes when it saw every fault, or when every unseen fault matches an entry of the
list (a gate pattern, the stuck value and the reason no random capture shows it). A summary
without its verdict line, or with disagreements or stray differences, fails. Entries for the
gates that the capture check cannot see must name the run that covers them.
"""

import argparse
import fnmatch
import os
import re
import sys

# An entry may name a run's summary (run=PATH:WORD), which must hold the line "GATE STUCK WORD"
# and a passing verdict, and a proof summary (proof=PATH:TASK,...), whose tasks must each read
# PASS. A task proved in full makes the entry redundant, a bounded one keeps it a listed miss.
RUN_NEEDED = ("*u_lane_mem.u_bank_q_gate.u_cell", "*u_lane_mem.u_table_q_gate.u_cell")
RUN_WORDS = ("seen", "equal", "unseen", "differs")
COVERED = {"0": "seen", "1": "equal"}


class Entry:
    def __init__(self, pattern, stuck, reason, run=None, proof=None, line=0):
        self.pattern = pattern
        self.stuck = stuck
        self.reason = reason
        self.run = run
        self.proof = proof
        self.line = line

    def matches(self, gate, stuck):
        # brackets are the names' own, so only * is a wildcard
        return self.stuck == stuck and fnmatch.fnmatchcase(gate, literal(self.pattern))


def literal(pattern):
    return pattern.replace("[", "[[]")


def needs_run(name, patterns):
    return any(fnmatch.fnmatchcase(name, literal(pattern)) for pattern in patterns)


def read_entries(path, run_needed):
    entries = []
    problems = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) < 3:
            problems.append(f"line {number}: no reason")
            continue
        pattern, stuck = fields[0], fields[1]
        run = proof = None
        rest = fields[2:]
        while rest and re.match(r"(run|proof)=", rest[0]):
            key, value = rest.pop(0).split("=", 1)
            target, _, what = value.rpartition(":")
            if not target or not what:
                problems.append(f"line {number}: {key}= needs PATH:{'WORD' if key == 'run' else 'TASK'}")
            elif key == "run":
                if what not in RUN_WORDS:
                    problems.append(f"line {number}: run word {what} is none of {', '.join(RUN_WORDS)}")
                run = (target, what)
            else:
                proof = (target, what.split(","))
        if not rest:
            problems.append(f"line {number}: no reason")
            continue
        if needs_run(pattern, run_needed) and run is None:
            problems.append(f"line {number}: {pattern} {stuck} names no run")
        entries.append(Entry(pattern, stuck, " ".join(rest), run, proof, number))
    return entries, problems


def read_run(path):
    """Fault lines (gate, stuck) -> word, and whether the run's verdict passed."""
    words = {}
    verdict = None
    for line in open(path):
        fields = line.split()
        if len(fields) >= 3 and fields[1] in ("0", "1"):
            words[(fields[0], fields[1])] = fields[2]
        found = re.match(r"^[A-Z][A-Z ]* (PASS|FAIL)\b", line)
        if found:
            verdict = found.group(1)
    return words, verdict


def same_file(first, second):
    return os.path.realpath(first) == os.path.realpath(second)


def check_run(entry, gate, stuck):
    """None when the entry's run says what it claims, else the reason it does not."""
    path, word = entry.run
    if not os.path.isfile(path):
        return f"run summary {path} is missing"
    words, verdict = read_run(path)
    if verdict != "PASS":
        return f"run summary {path} has {'no verdict' if verdict is None else 'verdict FAIL'}"
    found = words.get((gate, stuck))
    if found is None:
        return f"run summary {path} has no line for {gate} {stuck}"
    if found != word:
        return f"run summary {path} says {found}, the entry claims {word}"
    return None


def check_proof(entry):
    """(None, note) when every task passed, with the note saying proved or bounded; else (reason, None).

    A task whose proof ended undecided counts as bounded when its bounded run (TASK_bmc) passed.
    A failed proof is a counterexample, which no bounded run outweighs.
    """
    path, tasks = entry.proof
    if not os.path.isfile(path):
        return f"proof summary {path} is missing", None
    text = open(path).read()

    def result(task):
        lines = re.findall(rf"^\S+ {re.escape(task)}: (.+?)(?: \(([^)]*)\))?\s*$", text, re.M)
        return lines[0] if len(lines) == 1 else (None, f"{len(lines)} lines")

    depths = []
    for task in tasks:
        status, detail = result(task)
        if status is None:
            return f"proof summary {path} has {detail} for task {task}", None
        if status == "PASS" and detail == "proof":
            continue
        if status == "FAIL":
            return f"task {task} is FAIL in {path}", None
        bounded = re.fullmatch(r"bounded (\d+) steps?", detail or "")
        if status != "PASS" or not bounded:
            status, detail = result(f"{task}_bmc")
            bounded = re.fullmatch(r"bounded (\d+) steps?", detail or "")
            if status != "PASS" or not bounded:
                return f"task {task} is neither proved nor passed bounded in {path}", None
        depths.append(f"{task} bounded to {bounded.group(1)} steps")
    if depths:
        return None, "listed miss, " + ", ".join(depths) + ", not a proof"
    return None, "redundant, " + ", ".join(tasks) + " proved"


def accept(entries, gate, stuck, run_needed):
    """(entry, note) of the first entry that holds for the fault, else (None, reasons)."""
    reasons = []
    for entry in entries:
        if not entry.matches(gate, stuck):
            continue
        if entry.run is None and needs_run(gate, run_needed):
            reasons.append(f"line {entry.line} names no run")
            continue
        notes = []
        if entry.run is not None:
            reason = check_run(entry, gate, stuck)
            if reason:
                reasons.append(f"line {entry.line}: {reason}")
                continue
            notes.append(f"{entry.run[1]} in {entry.run[0]}")
        if entry.proof is not None:
            reason, note = check_proof(entry)
            if reason:
                reasons.append(f"line {entry.line}: {reason}")
                continue
            notes.append(note)
        return entry, notes
    return None, reasons or ["no entry"]


def judge_capture(options, entries):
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
        entry, notes = accept(entries, gate, stuck, options.needs_run)
        if entry is None:
            missing.append((gate, stuck, cause, notes))
            continue
        listed += 1
        extra = f" [{'; '.join(notes)}]" if notes else ""
        print(f"accepted: {gate} stuck at {stuck} ({cause}): {entry.reason}{extra}")
    for gate, stuck, cause, reasons in missing:
        print(f"NOT ACCEPTED: {gate} stuck at {stuck}: {cause} ({'; '.join(reasons)})")
    if missing:
        print(f"CAPTURE ACCEPT FAIL: {len(missing)} unseen faults not on the list, {listed} on it")
        return 1
    print(f"CAPTURE ACCEPT PASS: {len(unseen)} unseen faults, each on the list")
    return 0


# With --run, a run's own summary is judged: each fault seen (stuck at 0) or equal (stuck at 1),
# or on the list with an entry that names this run and its word.
def judge_run(options, entries):
    words, _ = read_run(options.summary)
    if not words:
        print(f"RUN ACCEPT FAIL: no fault lines in {options.summary}")
        return 1
    missing = 0
    for (gate, stuck), word in sorted(words.items()):
        if word == COVERED[stuck]:
            print(f"covered: {gate} stuck at {stuck} {word}")
            continue
        for entry in entries:
            if entry.matches(gate, stuck) and entry.run and entry.run[1] == word and word in RUN_WORDS \
                    and same_file(entry.run[0], options.summary):
                print(f"listed: {gate} stuck at {stuck} {word}: {entry.reason}")
                break
        else:
            print(f"NOT LISTED: {gate} stuck at {stuck} {word}")
            missing += 1
    if missing:
        print(f"RUN ACCEPT FAIL: {missing} of {len(words)} faults neither covered nor listed with this run")
        return 1
    print(f"RUN ACCEPT PASS: {len(words)} faults, each covered or listed with this run")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("summary", help="summary.txt of a capture-check run, or of a run with --run")
    parser.add_argument("accepted", help="list: GATE_PATTERN STUCK [run=PATH:WORD] [proof=PATH:TASKS] REASON")
    parser.add_argument("--run", action="store_true", help="judge a run summary (GATE STUCK WORD lines)")
    parser.add_argument("--needs-run", action="append", metavar="PATTERN",
                        help="gates whose entries must name a run (default: the SRAM capture gates)")
    options = parser.parse_args()
    options.needs_run = options.needs_run or list(RUN_NEEDED)

    if not os.path.isfile(options.summary):
        print(f"{'RUN' if options.run else 'CAPTURE'} ACCEPT FAIL: no summary {options.summary}")
        return 1
    entries, problems = read_entries(options.accepted, options.needs_run)
    for problem in problems:
        print(f"BAD ENTRY: {problem}")
    if problems:
        print(f"{'RUN' if options.run else 'CAPTURE'} ACCEPT FAIL: {len(problems)} bad entries in {options.accepted}")
        return 1
    return judge_run(options, entries) if options.run else judge_capture(options, entries)


if __name__ == "__main__":
    sys.exit(main())
