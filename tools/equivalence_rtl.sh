#!/usr/bin/env bash
set -euo pipefail
top=$1 golden_root=$2 golden_filelist=$3 filelist=$4 netlist=$5 stages=$6 work=$7 libs=$8 clocks=$9
parameters=${10} boxes=${11} scan_enable=${12} reset_bypass=${13:-}

# The checker refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(readlink -f "$work")
stages=$(readlink -f "$stages")
golden_root=$(readlink -f "$golden_root")
libs=$(for lib in $libs; do readlink -f "$lib"; done)
list() {
    printf "'%s', " "$@" | sed 's/, $//'
}

# REFERENCES
ref_args=()
for lib in $libs; do
    ref_args+=(--lib "$lib")
done
for parameter in $parameters; do
    ref_args+=(-G "$parameter")
done
for box in $boxes; do
    ref_args+=(--blackbox "$box")
done
sources=$(sed -e 's#//.*##' "$filelist" | grep -v '^[[:space:]]*$')
gatesyn ref --top "$top" "${ref_args[@]}" -o "$work/in/rtl.v" --findings "$work/rtl_findings.txt" $sources
golden_sources=$(sed -e 's#//.*##' "$golden_root/$golden_filelist" | grep -v '^[[:space:]]*$')
(cd "$golden_root" && gatesyn ref --top "$top" "${ref_args[@]}" -o "$work/in/golden.v" \
    --findings "$work/golden_findings.txt" $golden_sources)

# CANDIDATE
# Paired registers of opposite polarity need plain controls, and a clear that passes the test-mode multiplexer of a
# reset synchronizer is not plain. With the bypass port held at 0 in both jobs, each such multiplexer is replaced by
# its 0 input in the copy, so that the clears come from the synchronizers' last stages.
python3 - "$netlist" "$work/in/net.v" "$reset_bypass" <<'PY'
import re, sys
source, target, bypass = sys.argv[1:4]
text = open(source).read()
cell = re.compile(r"^\s*sg13g2_mux2_1\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
folded = 0

def fold(match):
    global folded
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2))}
    if pins.get("S") != bypass:
        return match.group(0)
    folded += 1
    return f"\n  assign {pins['X']} = {pins['A0']} ;"

if bypass:
    text = cell.sub(fold, text)
    if folded == 0:
        sys.exit(f"proof: no multiplexer selects on {bypass}")
    print(f"proof: {folded} multiplexers on {bypass} replaced by their 0 input")
open(target, "w").write(text)
PY

# JOBS
# Both jobs pair every register of the netlist with the register of its name. A bit that resets to 1 sits inverted
# in a flop with a clear, so a partner may hold the complement. Against the new RTL the clock gates are cells on
# both sides. Against the golden RTL, whose registers load through hold paths on the free clock, a gate stands
# for the enable of the flops behind it, and its test enable is held at 0.
held=()
extra=()

# The top's synchronizers are plain flops in a chain, which the checker does not take for reset synchronizers, so
# their arcs to the clears are left to the timer.
if [ -n "$reset_bypass" ]; then
    held+=("$reset_bypass: 0")
    extra+=("clears: timed")
fi
job() {
    local name=$1 golden=$2
    shift 2
    local constants=("${held[@]}" "$@")
    {
        echo "input_paths:"
        echo "  - ['in/$golden', 'in/$golden.boxes']"
        echo "  - ['in/net.v', 'in/$golden.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: [$(list $libs)]"
        echo "coarse_cells: true"
        echo "registers: paired"
        echo "controls: plain"
        echo "polarity: either"
        echo "clock: [$(list $clocks)]"
        if [ ${#constants[@]} -gt 0 ]; then
            echo "constants: {$(printf '%s, ' "${constants[@]}" | sed 's/, $//')}"
        fi
        for line in "${extra[@]}"; do
            echo "$line"
        done
        if [ "$name" = golden ]; then
            echo "clock_gates: as_enables"
        fi
        echo "hints: ['$stages']"
        echo "threads: ${THREADS:-4}"
        echo "budget_wall_s: ${EQUIVALENCE_BUDGET_S:-1800}"
        echo "report_json: $name.json"
        echo "log_file: $name.log"
    } > "$work/$name.yaml"
}
job new rtl.v
job golden golden.v "$scan_enable: 0"

# Only a proof passes: a difference, no answer or a refused input all fail.
cd "$work"
for name in new golden; do
    start=$(date +%s)
    status=0
    eqcheck --config $name.yaml || status=$?
    if [ $status -ne 0 ]; then
        grep -E 'Found difference|diagnosis|Verdict' $name.log | sed -e 's/^\(\[[^]]*\] \)*/proof: /' || true
        echo "proof: $top, the netlist is not shown equal to the $name RTL (exit $status), $(( $(date +%s) - start )) s"
        exit $status
    fi
    grep -E 'Verdict' $name.log | sed -e 's/^\(\[[^]]*\] \)*/proof: /'
    echo "proof: $top, the netlist equals the $name RTL, $(( $(date +%s) - start )) s"
done
