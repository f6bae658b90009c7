#!/usr/bin/env bash
set -euo pipefail
top=$1 golden=$2 candidate=$3 work=$4 libs=$5 clocks=$6

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with copies
# of the netlists one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
libs=$(for lib in $libs; do readlink -f "$lib"; done)
list() {
    printf "'%s', " "$@" | sed 's/, $//'
}

# JOB
# Registers are paired by name, since a repair of the routed layout only sizes cells and adds buffers. With two
# clocks the guard against new pulses on clocks is left off, as for the lane's proof.
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(list $libs)]"
    echo "registers: paired"
    echo "clock: [$(list $clocks)]"
    echo "control_rule: off"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only a proof passes: a difference, no answer or a refused input all fail.
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml
echo "eqcheck: $candidate equals $golden, $(( $(date +%s) - start )) s"
