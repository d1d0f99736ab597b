#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL reference, with scan held off
# usage: equivalence.sh FOLDER REFERENCE NETLIST TOP CLOCK 'PORT..' 'NAME=VALUE..' LIBERTY..
set -euo pipefail

folder=$(realpath -m "$1")
reference=$2
netlist=$3
top=$4
clock=$5
removed=$6
constants=$7
shift 7

# The checker refuses paths through links and inputs beside its job, so it runs
# in the real folder with its inputs one level below.
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$reference" "$folder/in/reference.v"
cp "$reference.boxes" "$folder/in/reference.v.boxes"
libraries=()
for lib in "$@"; do
  cp "$lib" "$folder/in/"
  libraries+=("'in/$(basename "$lib")'")
done

# The reference has no scan outputs, so the netlist copy loses them too.
python3 - "$netlist" "$folder/in/netlist.v" "$top" $removed <<'PY'
import re, sys
source, target, top, *ports = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
names = [name.strip() for name in head.group(1).split(",") if name.strip() not in ports]
text = text[:head.start(1)] + ",\n    ".join(names) + text[head.end(1):]
for port in ports:
    text, count = re.subn(r"\boutput(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text, count=1)
    if count != 1:
        sys.exit("no output port %s in %s" % (port, source))
open(target, "w").write(text)
PY

pairs=""
for pair in $constants; do
  pairs="$pairs${pairs:+, }${pair%%=*}: ${pair##*=}"
done
libs=$(IFS=,; echo "${libraries[*]}")
cat > "$folder/job.yaml" <<YAML
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock']
constants: {$pairs}
budget_wall_s: 1200
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'equivalence.log'
YAML

cd "$folder"
eqcheck --config job.yaml
