#!/bin/bash
set -euo pipefail

level=$1
netlist=$2
stages=$3
shift 3

# eqcheck refuses paths through a symbolic link, so work in the resolved folder
mkdir -p "$EQUIV_DIR"
work=$(readlink -f "$EQUIV_DIR")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/result.txt"
mkdir -p "$work/in"

fail() {
    echo "equiv $level: FAIL: $*" | tee "$work/result.txt"
    exit 1
}

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -d "$stages" ] || fail "no stages folder $stages"

# reference
ref_args=(--top "$level" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in $EQUIV_LIBS; do
    ref_args+=(--lib "$lib")
done
for box in ${EQUIV_BOXES:-}; do
    ref_args+=(--blackbox "$box")
done
if [ -n "${EQUIV_SCAN:-}" ]; then
    ref_args+=(--remove-port scan_out)
fi
gatesyn ref "${ref_args[@]}" "$@" > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; fail "reference not written"; }
if grep -q '^stop ' "$work/in/ref.findings"; then
    grep '^stop ' "$work/in/ref.findings"
    fail "reference stopped"
fi

# netlist and hints
# with the chains stitched, scan_out carries the last flop of each chain, which the RTL ties off
if [ -n "${EQUIV_SCAN:-}" ]; then
    python3 "$(dirname "$0")/drop_port.py" "$level" scan_out "$netlist" "$work/in/net.v" || fail "scan_out not removed"
else
    cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

# job
quote_list() {
    local out= item
    for item in "$@"; do
        out+="${out:+, }'$item'"
    done
    echo "[$out]"
}

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$level'"
    echo "verilog_design2_top: '$level'"
    echo "liberty_files: $(quote_list $EQUIV_LIBS)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(quote_list $EQUIV_CLOCKS)"
    # the glitch and crossing guard does not take two clocks, so crossings stay with the timing checks
    if [ "$(echo $EQUIV_CLOCKS | wc -w)" -gt 1 ]; then
        echo "control_rule: off"
    fi
    if [ -n "${EQUIV_SCAN:-}" ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $EQUIV_THREADS"
    echo "budget_wall_s: $EQUIV_WALL"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# proof
# exit 2 (no answer) can hide a real difference, so only exit 0 is a pass
start=$(date +%s)
status=0
(cd "$work" && timeout $((EQUIV_WALL + 300)) eqcheck --config job.yaml > run.out 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o 'Verdict: .*' "$work/run.out" | tail -n 1 || true)
if [ "$status" -ne 0 ]; then
    tail -n 20 "$work/run.out"
    fail "exit $status after ${seconds} s: ${verdict:-no verdict}"
fi
case "$verdict" in
    "Verdict: EQUIVALENT (exit 0)"*) ;;
    *) fail "exit 0 without a verdict of equivalence after ${seconds} s" ;;
esac

# dropped cells
# eqcheck drops cells without a function, which must be the layout's taps, fillers and decaps alone
physical=$(grep -c -E '^\s*(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*_ASAP7_75t_[A-Z]+\s' "$work/in/net.v" || true)
dropped_golden=0
dropped_netlist=0
if [[ "$verdict" =~ instances\ dropped:\ ([0-9]+)\ in\ the\ golden,\ ([0-9]+)\ in\ the\ candidate ]]; then
    dropped_golden=${BASH_REMATCH[1]}
    dropped_netlist=${BASH_REMATCH[2]}
fi
if [ "$dropped_golden" -ne 0 ] || [ "$dropped_netlist" -ne "$physical" ]; then
    fail "dropped $dropped_golden cells of the reference and $dropped_netlist of the netlist, which has $physical physical cells"
fi

echo "equiv $level: PASS in ${seconds} s, $(basename "$netlist"): $verdict" | tee "$work/result.txt"
