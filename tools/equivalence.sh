#!/usr/bin/env bash
set -euo pipefail
top=$1 filelist=$2 netlist=$3 stages=$4 work=$5 parameter=$6 removed=$7
shift 7
held=("$@")

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
mkdir -p "$work/in"
work=$(readlink -f "$work")
stages=$(readlink -f "$stages")
libs=("$STDCELL_SLOW_LIB" $MACRO_SLOW_LIBS)
sources=$(sed -e 's#//.*##' "$filelist" | grep -v '^[[:space:]]*$')

# REFERENCE
lib_args=()
for lib in "${libs[@]}"; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" -G "$parameter" --remove-port "$removed" \
    -o "$work/in/ref.v" --findings "$work/findings.txt" $sources

# CANDIDATE
# The scan output is taken off the netlist as it is off the reference; its buffer then drives a plain wire.
python3 - "$netlist" "$work/in/net.v" "$removed" <<'PY'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*\b%s\b" % port, "", head)
head = re.sub(r"\b%s\b\s*,\s*" % port, "", head)
rest = re.sub(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;" % port, r" wire \1%s;" % port, rest, count=1, flags=re.M)
open(target, "w").write(head + ");" + rest)
PY

# JOB
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "constants: {$(printf '%s: 0, ' "${held[@]}" | sed 's/, $//')}"
    echo "hints: ['$stages']"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only a proof passes: a difference, no answer or a refused input all fail.
cd "$work"
eqcheck --config job.yaml
