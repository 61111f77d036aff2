#!/usr/bin/env bash
# =============================================================================
# scan_shift.sh : shift simulation through every scan chain
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "scan_shift: FAIL: $*" >&2
    exit 1
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

netlist=build/flow/final.v
report=build/flow/reports/scan_chains.txt
out=build/checks/scan_shift
while [ $# -gt 0 ]; do
    case "$1" in
        --report) report="$2"; shift 2 ;;
        --out)    out="$2"; shift 2 ;;
        -*)       fail "usage: scripts/scan_shift.sh [--report FILE|none] [--out DIR] [NETLIST.v]" ;;
        *)        netlist="$1"; shift ;;
    esac
done

# -----------------------------------------------------------------------------
# Tools and kit models
# -----------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
command -v python3  >/dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$cell_models" "$cell_primitives" "$sram_model" "$sram_core"; do
    [ -f "$file" ] || fail "kit model not found: $file"
done

[ -f "$netlist" ] || fail "netlist not found: $netlist"
mkdir -p "$out"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# The trace of the netlist gives the lengths. Where the flow's report
# exists, every length in it must agree.
trace_options=()
if [ "$report" = none ]; then
    echo "scan_shift: chain lengths traced from the netlist only"
elif [ -f "$report" ]; then
    trace_options=(--report "$report")
    echo "scan_shift: chain lengths from $report, checked against the netlist"
else
    echo "scan_shift: no $report, chain lengths traced from the netlist only"
fi
if ! python3 scripts/scan_chains.py "${trace_options[@]}" "$netlist" > "$out/chains.txt"; then
    cat "$out/chains.txt"
    fail "chain trace of $netlist"
fi
cat "$out/chains.txt"

plusargs=()
while read -r chain length inverted _; do
    case "$chain" in
        [0-9]*) plusargs+=("+length$chain=$length" "+invert$chain=$inverted") ;;
    esac
done < "$out/chains.txt"
[ ${#plusargs[@]} -eq 16 ] || fail "expected 8 chains in $out/chains.txt"

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

# Storage cell outputs get 100 ps, because the kit models have no delay and
# a zero-delay clock tree would let a deep leaf see data that a shallow leaf
# launched on the same edge.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$cell_models" > "$out/cells.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/cells.v" || true)
[ "$delayed" -ge 9 ] || fail "flip-flop outputs not found in $cell_models"

# -----------------------------------------------------------------------------
# Compile and run
# -----------------------------------------------------------------------------

start=$(date +%s.%N)

# The SRAM model needs FUNCTIONAL, or it runs on the delayed copies of its
# inputs that only a timing simulator drives.
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
        tests/scan_shift_tb.sv "$netlist" \
        "$out/cells.v" "$cell_primitives" "$sram_model" "$sram_core" \
        > "$out/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20 >&2
    fail "Icarus cannot compile $netlist, see $out/compile.log"
fi
[ -s "$out/scan_shift.vvp" ] || fail "Icarus wrote no simulation"

compiled=$(date +%s.%N)

status=0
timeout "${SCAN_SHIFT_TIMEOUT:-1800}" vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" \
    > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s.%N)

grep '^SCAN' "$out/run.log" || true
if [ "$status" -eq 124 ]; then
    fail "simulation timed out, see $out/run.log"
elif [ "$status" -ne 0 ]; then
    tail -5 "$out/run.log" >&2
    fail "simulation stopped with status $status, see $out/run.log"
fi

awk -v start="$start" -v compiled="$compiled" -v finished="$finished" \
    'BEGIN { printf "scan_shift: compile %.1f s, run %.1f s\n", compiled - start, finished - compiled }'

if grep -q '^SCAN FAIL' "$out/run.log"; then
    fail "scan chains do not shift, see $out/run.log"
fi
grep -q '^SCAN PASS' "$out/run.log" || fail "the bench gave no verdict, see $out/run.log"
echo "scan_shift: PASS"
