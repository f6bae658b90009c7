#!/usr/bin/env bash
set -euo pipefail
top=$1 golden_root=$2 golden_filelist=$3 filelist=$4 netlist=$5 record=$6 stages=$7 work=$8 libs=$9 clocks=${10}
shift 10
copies=("$@")

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
stages=$(readlink -f "$stages")
libs=$(for lib in $libs; do readlink -f "$lib"; done)
list() {
    printf "'%s', " "$@" | sed 's/, $//'
}
lib_args=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

# REFERENCES
sources=$(sed -e 's#//.*##' "$filelist" | grep -v '^[[:space:]]*$')
gatesyn ref --top "$top" $lib_args --blackbox dse_lane -o "$work/in/rtl.v" --findings "$work/rtl_findings.txt" $sources
golden_sources=$(sed -e 's#//.*##' "$golden_root/$golden_filelist" | grep -v '^[[:space:]]*$')
(cd "$golden_root" && gatesyn ref --top "$top" $lib_args --blackbox dse_lane -o "$work/in/golden.v" \
    --findings "$work/golden_findings.txt" $golden_sources)
cp "$netlist" "$work/in/net.v"
cp "$netlist" "$work/in/paired.v"

# COPIES
# Each register copy leaves the candidate, its readers take the original's output, and its data pin becomes an
# output that the proof compares with the original's next state in the golden. Both start from the same reset,
# so a pass shows that every copy holds its original's value in every cycle.
python3 "$(dirname "$0")/equivalence_copies.py" "$record" "$work/in/golden.v" "$work/in/paired.v" "${copies[@]}" \
    | tee "$work/copies.txt"

# JOBS
# The netlist against the new RTL, copies and all, then the netlist with its copies paired against the golden
# RTL. Free registers follow the flip-flops of the reference; the reset is the reset synchronizers' own.
job() {
    local name=$1 golden=$2 candidate=$3
    {
        echo "input_paths:"
        echo "  - ['in/$golden', 'in/$golden.boxes']"
        echo "  - ['in/$candidate', 'in/$golden.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(list $libs)]"
        echo "mode: replace"
        echo "golden_x: free"
        echo "coarse_cells: true"
        echo "clock: [$(list $clocks)]"
        echo "control_rule: off"
        echo "hints: ['$stages']"
        echo "threads: ${THREADS:-4}"
        echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}"
        echo "report_json: $name.json"
        echo "log_file: $name.log"
    } > "$work/$name.yaml"
}
job rtl rtl.v net.v
job golden golden.v paired.v

# Only a proof passes: a difference, no answer or a refused input all fail.
cd "$work"
start=$(date +%s)
eqcheck --config rtl.yaml
eqcheck --config golden.yaml
echo "eqcheck: $netlist equals the RTL and, with $(tail -n 1 copies.txt | sed 's/^copies: //'), the golden RTL," \
    "$(( $(date +%s) - start )) s"
