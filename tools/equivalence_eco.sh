#!/usr/bin/env bash
set -euo pipefail
top=$1 golden=$2 candidate=$3 work=$4 libs=$5 clocks=$6 removed=$7
shift 7
held=("$@")

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with copies
# of the netlists one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
libs=$(for lib in $libs; do readlink -f "$lib"; done)
list() {
    printf "'%s', " "$@" | sed 's/, $//'
}

# NETLISTS
# The scan output is taken off both netlists: the synthesized one ties it low and the layout drives it from the
# chains. Its driver then feeds a plain wire.
for side in golden candidate; do
    source_netlist=$golden
    [ "$side" = candidate ] && source_netlist=$candidate
    python3 - "$source_netlist" "$work/in/$side.v" "$removed" <<'PY'
import re, sys
source, target, port = sys.argv[1:4]
text = open(source).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*\b%s\b" % port, "", head)
head = re.sub(r"\b%s\b\s*,\s*" % port, "", head)
rest, count = re.subn(r"^\s*output\s+(\[[^\]]+\]\s*)?%s\s*;" % port, r" wire \1%s;" % port, rest, count=1, flags=re.M)
if count != 1:
    sys.exit("no output %s in %s" % (port, source))
open(target, "w").write(head + ");" + rest)
PY
done

# SPARE CELLS
# A metal-only ECO names its used spares in a table (SPARES_USED). In the candidate copy the spare flop that
# stands for a new register takes that register's name. The unused spare flops are taken out, since the golden
# has none and only scan, which is held off, reads them. The placed lane's proof against its RTL leaves them
# unpaired as well, while the proofs of the routed levels find them on both sides under their own names.
spares=""
if [ -n "${SPARES_USED:-}" ]; then
    spares=$(python3 "$(dirname "$0")/equivalence_spares.py" "$SPARES_USED" "$work/in/golden.v" "$work/in/candidate.v" \
        $libs)
    echo "$spares"
fi

# JOB
# Registers are paired by name, new ones included, since the ECO takes the names of the patched netlist's
# registers. Scan and test mode are held off, so that the layout's scan flops act as the plain flops of
# synthesis. With two clocks the guard against new pulses on clocks is left off. Where the layout's clock stage
# copied clock gates beside their registers (names ending in _copyN), a paired register may take its clock from
# a copy of the gate that synthesis wrote once.
cloned=""
if grep -q 'u_cell_copy[0-9]' "$work/in/candidate.v"; then
    cloned="cloned_gates: allow"
fi
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(list $libs)]"
    echo "registers: paired"
    echo "clock: [$(list $clocks)]"
    echo "control_rule: off"
    [ -n "$cloned" ] && echo "$cloned"
    echo "constants: {$(printf '%s: 0, ' "${held[@]}" | sed 's/, $//')}"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

# Only a proof passes: a difference, no answer or a refused input all fail.
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml
note=""
if [ -n "$spares" ]; then
    note=", ${spares#spares: }"
fi
echo "eqcheck: $candidate equals $golden with ${held[*]} held at 0$note, $(( $(date +%s) - start )) s"
