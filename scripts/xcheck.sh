#!/usr/bin/env bash
# =============================================================================
# xcheck.sh : four-state checks from an unknown power-up state in Icarus
# =============================================================================

# --bench xcheck (the default) runs tests/xcheck_tb.sv: no output unknown
# after reset, on the RTL or a netlist. --bench count_wrap runs
# tests/count_wrap_tb.sv: STRAY_COUNT past 16 bits, on the RTL (about
# 262,000 clk_core cycles). Each bench prints a last line that starts with
# its name in capitals and PASS or FAIL.

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "xcheck: FAIL: $*" >&2
    exit 1
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

cycles=400
bench=xcheck
design=design.json
out=""
netlist=""
while [ $# -gt 0 ]; do
    case "$1" in
        --cycles) cycles="$2"; shift 2 ;;
        --bench)  bench="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --out)    out="$2"; shift 2 ;;
        -*)       fail "usage: scripts/xcheck.sh [--bench xcheck|count_wrap] [--cycles N] [--design FILE] [--out DIR] [NETLIST.v]" ;;
        *)        netlist="$1"; shift ;;
    esac
done

case "$bench" in
    xcheck|count_wrap) ;;
    *) fail "unknown bench: $bench" ;;
esac
testbench="tests/${bench}_tb.sv"
[ -f "$testbench" ] || fail "bench not found: $testbench"
verdict=$(echo "$bench" | tr 'a-z' 'A-Z')

if [ -n "$netlist" ]; then
    view=netlist
else
    view=rtl
fi
if [ "$bench" = xcheck ]; then
    out="${out:-build/checks/xcheck/$view}"
else
    out="${out:-build/checks/$bench/$view}"
fi

# -----------------------------------------------------------------------------
# Tools and kit models
# -----------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$cell_models" "$cell_primitives" "$sram_model" "$sram_core"; do
    [ -f "$file" ] || fail "kit model not found: $file"
done

# -----------------------------------------------------------------------------
# Design sources
# -----------------------------------------------------------------------------

sources=()
options=()
if [ "$view" = netlist ]; then
    [ -f "$netlist" ] || fail "netlist not found: $netlist"
    sources=("$netlist")
else
    [ -f "$design" ] || fail "design file not found: $design"
    mkdir -p "$out"
    python3 - "$design" > "$out/sources.txt" <<'EOF' || fail "cannot read $design"
import json
import sys

design = json.load(open(sys.argv[1]))
if design.get("top") != "dmt_ec":
    sys.exit(f"top is {design.get('top')!r}, the bench expects dmt_ec")
for path in design.get("files") or []:
    print(f"file {path}")
for path in design.get("inc") or []:
    print(f"option -I{path}")
defines = design.get("defines") or {}
if isinstance(defines, dict):
    defines = [f"{key}={value}" if value is not None else key for key, value in defines.items()]
for define in defines:
    print(f"option -D{define}")
EOF
    mapfile -t entries < "$out/sources.txt"
    for entry in "${entries[@]}"; do
        case "$entry" in
            file\ *)   sources+=("${entry#file }") ;;
            option\ *) options+=("${entry#option }") ;;
        esac
    done
    [ ${#sources[@]} -gt 0 ] || fail "$design lists no files"
    for file in "${sources[@]}"; do
        [ -f "$file" ] || fail "source not found: $file"
    done
fi

# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

mkdir -p "$out"

# Storage cell outputs get 100 ps, because the kit models have no delay and
# a zero-delay clock tree would let a deep leaf see data that a shallow leaf
# launched on the same edge.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' \
    "$cell_models" > "$out/cells.v"
delayed=$(grep -c 'buf #0.1 (Q' "$out/cells.v" || true)
[ "$delayed" -ge 9 ] || fail "flip-flop outputs not found in $cell_models"

# -----------------------------------------------------------------------------
# Compile
# -----------------------------------------------------------------------------

start=$(date +%s.%N)

# The SRAM model needs FUNCTIONAL, or it runs on the delayed copies of its
# inputs that only a timing simulator drives. Icarus has no \$stable, so the
# RTL's assertions are left to the Verilator testbench.
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL "${options[@]}" -s "${bench}_tb" -o "$out/$bench.vvp" \
        "$testbench" "${sources[@]}" \
        "$out/cells.v" "$cell_primitives" "$sram_model" "$sram_core" \
        > "$out/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path' "$out/compile.log" | head -20 >&2
    fail "Icarus cannot compile the $view, see $out/compile.log"
fi
[ -s "$out/$bench.vvp" ] || fail "Icarus wrote no simulation"

compiled=$(date +%s.%N)

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

status=0
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$out/$bench.vvp" "+cycles=$cycles" \
    > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s.%N)

grep "^$verdict" "$out/run.log" || true
if [ "$status" -eq 124 ]; then
    fail "simulation timed out, see $out/run.log"
elif [ "$status" -ne 0 ]; then
    tail -5 "$out/run.log" >&2
    fail "simulation stopped with status $status, see $out/run.log"
fi

awk -v view="$view" -v bench="$bench" -v start="$start" -v compiled="$compiled" -v finished="$finished" \
    'BEGIN { printf "xcheck: %s, %s, compile %.1f s, run %.1f s\n", bench, view, compiled - start, finished - compiled }'

if grep -q "^$verdict FAIL" "$out/run.log"; then
    if [ "$bench" = xcheck ]; then
        fail "unknown outputs after reset in the $view"
    fi
    fail "$bench failed in the $view, see $out/run.log"
fi
grep -q "^$verdict PASS" "$out/run.log" || fail "the bench gave no verdict, see $out/run.log"
echo "xcheck: PASS ($bench, $view)"
