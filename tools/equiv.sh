#!/bin/bash
set -euo pipefail
root=$(pwd -P)

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
mkdir -p "$EQUIV_DIR"
work=$(cd "$EQUIV_DIR" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
abs() { for file in "$@"; do case $file in /*) echo "$file" ;; *) echo "$root/$file" ;; esac; done; }
real() { (cd "$(dirname "$1")" && echo "$(pwd -P)/$(basename "$1")"); }

# Reference from the RTL, without the scan outputs that only the layout drives.
params=()
for param in $SYNTH_PARAMS; do params+=(-G "$param"); done
libs=()
for lib in $(abs $SLOW_LIBS $MACRO_LIBS); do libs+=(--lib "$lib"); done
gatesyn ref --top "$DESIGN_TOP" "${libs[@]}" "${params[@]}" --remove-port "$SCAN_OUT_PORT" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $(abs $RTL_FILES)

# The netlist keeps its scan outputs as inner wires.
python3 - "$(abs "$NETLIST")" "$work/in/net.v" "$SCAN_OUT_PORT" <<'PY'
import re, sys
source, target, port = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
head = re.sub(r",\s*\\?%s\b\s*" % re.escape(port), "", head)
head = re.sub(r"\(\s*\\?%s\b\s*,\s*" % re.escape(port), "(", head)
body = re.sub(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port), r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
open(target, "w").write(head + ");" + body)
PY

quote() { local out=""; for item in "$@"; do out="$out${out:+, }'$item'"; done; echo "[$out]"; }
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quote $(abs $SLOW_LIBS $MACRO_LIBS))
mode: replace
golden_x: free
coarse_cells: true
clock: $(quote $CLOCK_PORTS)
control_rule: off
constants: {scan_en: 0}
reset: {$(for port in $RESET_PORTS; do printf '%s%s: 0' "${sep:-}" "$port"; sep=', '; done)}
reset_cycles: 4
hints: ['$(real "$STAGES_DIR")']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: $EQUIV_WALL
threads: ${THREADS:-4}
YAML
cd "$work"
eqcheck --config job.yaml
