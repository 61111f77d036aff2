#!/usr/bin/env bash
# =============================================================================
# store_inputs.sh : RTL and netlist compared at macro inputs
# =============================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "store_inputs: FAIL: $*" >&2
    exit 1
}

# -----------------------------------------------------------------------------
# Arguments
# -----------------------------------------------------------------------------

usage="usage: scripts/store_inputs.sh [--seed N] [--cycles N] [--design FILE] [--out DIR] [--bad] [NETLIST.v]"
netlist=build/flow/final.v
design=design.json
out=build/checks/store_inputs
seed=1
cycles=7000
bad=0
while [ $# -gt 0 ]; do
    case "$1" in
        --seed)   seed="$2"; shift 2 ;;
        --cycles) cycles="$2"; shift 2 ;;
        --design) design="$2"; shift 2 ;;
        --out)    out="$2"; shift 2 ;;
        --bad)    bad=1; shift ;;
        -*)       fail "$usage" ;;
        *)        netlist="$1"; shift ;;
    esac
done
[[ "$seed" =~ ^[0-9]+$ ]] || fail "seed must be a number: $seed"
[[ "$cycles" =~ ^[0-9]+$ ]] && [ "$cycles" -ge 200 ] || fail "cycles must be a number of at least 200: $cycles"

# -----------------------------------------------------------------------------
# Tools and kit models
# -----------------------------------------------------------------------------

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp      >/dev/null || fail "vvp not found"
command -v python3  >/dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

# The bench uses wildcard equality (==?), which Icarus 12 cannot parse
icarus=$(iverilog -V 2>&1 | head -1 || true)
icarus_major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<< "$icarus")
[ "${icarus_major:-0}" -ge 13 ] || fail "Icarus 13 or later is needed, found: $icarus"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
cell_models="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
cell_primitives="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
sram_model="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
sram_core="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in "$cell_models" "$cell_primitives" "$sram_model" "$sram_core"; do
    [ -f "$file" ] || fail "kit model not found: $file"
done

# -----------------------------------------------------------------------------
# RTL sources
# -----------------------------------------------------------------------------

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
sources=()
options=()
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

# -----------------------------------------------------------------------------
# Netlist copy
# -----------------------------------------------------------------------------

# Both views are named dmt_ec, so the copy's top is renamed.
[ -f "$netlist" ] || fail "netlist not found: $netlist"
tops=$(grep -c '^module dmt_ec *(' "$netlist" || true)
[ "$tops" -eq 1 ] || fail "expected one module dmt_ec in $netlist, found $tops"
sed 's/^module dmt_ec *(/module dmt_ec_netlist (/' "$netlist" > "$out/netlist.v"
macros=$(grep -c '^ *RM_IHPSG13_1P_256x64_c2_bm_bist ' "$out/netlist.v" || true)
[ "$macros" -eq 10 ] || fail "expected 10 SRAM macros in $netlist, found $macros"

compared="$out/netlist.v"
fault=""
if [ "$bad" -eq 1 ]; then
    fault=$(python3 tests/cases/store_inputs/rewire_mask_bit.py "$out/netlist.v" "$out/netlist_bad.v") \
        || fail "cannot apply the bad case to $netlist"
    [ -n "$fault" ] || fail "the bad case named no pin"
    compared="$out/netlist_bad.v"
    echo "store_inputs: bad case, $fault connected to the net of another mask bit"
fi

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
# Compile
# -----------------------------------------------------------------------------

start=$(date +%s.%N)

# The SRAM model needs FUNCTIONAL, or it runs on the delayed copies of its
# inputs that only a timing simulator drives. Icarus has no \$stable, so the
# RTL's assertions are left to the Verilator testbench.
if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL "${options[@]}" -s store_inputs_tb \
        -o "$out/store_inputs.vvp" tests/store_inputs_tb.sv "${sources[@]}" "$compared" \
        "$out/cells.v" "$cell_primitives" "$sram_model" "$sram_core" \
        > "$out/compile.log" 2>&1; then
    grep -v 'ifnone with an edge-sensitive path\|sorry: constant selects\|Timing checks are not supported' \
        "$out/compile.log" | head -20 >&2 || true
    fail "Icarus cannot compile the RTL and $compared, see $out/compile.log"
fi
[ -s "$out/store_inputs.vvp" ] || fail "Icarus wrote no simulation"

compiled=$(date +%s.%N)

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

status=0
timeout "${STORE_INPUTS_TIMEOUT:-600}" vvp -n "$out/store_inputs.vvp" \
    "+seed=$seed" "+cycles=$cycles" > "$out/run.log" 2>&1 || status=$?
finished=$(date +%s.%N)

grep '^STORE' "$out/run.log" || true
if [ "$status" -eq 124 ]; then
    fail "simulation timed out, see $out/run.log"
elif [ "$status" -ne 0 ]; then
    tail -5 "$out/run.log" >&2
    fail "simulation stopped with status $status, see $out/run.log"
fi

awk -v start="$start" -v compiled="$compiled" -v finished="$finished" \
    'BEGIN { printf "store_inputs: compile %.1f s, run %.1f s\n", compiled - start, finished - compiled }'

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if [ "$bad" -eq 1 ]; then
    grep -q '^STORE PASS' "$out/run.log" && fail "the bad case passed, see $out/run.log"
    grep -qF "STORE FAIL: $fault differs" "$out/run.log" \
        || fail "no FAIL line names $fault, see $out/run.log"
    echo "store_inputs: bad case failed as expected"
    exit 0
fi

if grep -q '^STORE FAIL' "$out/run.log"; then
    fail "RTL and netlist comparison failed, see $out/run.log"
fi
grep -q '^STORE PASS' "$out/run.log" || fail "the bench gave no verdict, see $out/run.log"
echo "store_inputs: PASS"
