#!/usr/bin/env python3
"""Join the flow's per-stage slack tables (flow/stage_slack.tcl) into one table, a column a stage.

usage: stage_slack.py STAGE=FILE ...
"""
import sys


def main():
    stages, tables = [], {}
    for arg in sys.argv[1:]:
        stage, _, path = arg.partition("=")
        if not path:
            sys.exit("stage_slack: argument %r is not STAGE=FILE" % arg)
        stages.append(stage)
        rows = {}
        for number, line in enumerate(open(path), 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit("stage_slack: %s:%d: not 'endpoint<TAB>slack'" % (path, number))
            rows[fields[0]] = float(fields[1])
        tables[stage] = rows
    ends = list(tables[stages[0]])
    print("endpoint\t" + "\t".join(stages))
    for end in ends:
        if any(end not in tables[s] for s in stages):
            sys.exit("stage_slack: %s missing at some stage" % end)
        print(end + "\t" + "\t".join("%+.3f" % tables[s][end] for s in stages))


if __name__ == "__main__":
    main()
