#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL, scan held off:
#   tools/equivalence.sh TOP NETLIST STAGES WORK RTL...
# LIBS_SS and THREADS come from make.
set -euo pipefail
top=$1 netlist=$2 stages=$3 work=$4
shift 4

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level down.
work=$(realpath -m "$work")
rm -rf "$work"
mkdir -p "$work/in"

libs=()
for lib in $LIBS_SS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$top" "${libs[@]}" --remove-port scan_out \
  --findings "$work/reference_findings.txt" -o "$work/in/reference.v" "$@"

# The netlist's scan outputs become plain wires, as the reference has none.
python3 - "$netlist" "$work/in/netlist.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:]
text = open(source).read()
head = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in head.group(1).split(",") if port.strip() != "scan_out"]
text = text[:head.start(1)] + ",\n    ".join(ports) + text[head.end(1):]
text, count = re.subn(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if count != 1:
    sys.exit("no scan_out declaration in " + source)
open(target, "w").write(text)
PY
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $LIBS_SS | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
