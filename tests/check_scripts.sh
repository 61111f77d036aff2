#!/usr/bin/env bash
# =============================================================================
# check_scripts.sh : every check script fails on its bad case
# =============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

work=build/checks/cases
mkdir -p "$work"

passed=0
failed=0

# A case passes when the command fails and its output holds every expected
# line fragment.
expect_failure() {
    local name="$1"
    local expected="$2"
    shift 2
    local log="$work/$name.log"
    if "$@" > "$log" 2>&1; then
        echo "$name: FAIL: the script passed its bad case, see $log"
        failed=$((failed + 1))
        return
    fi
    local fragment
    while IFS= read -r fragment; do
        if ! grep -qF -- "$fragment" "$log"; then
            echo "$name: FAIL: no \"$fragment\" in $log"
            failed=$((failed + 1))
            return
        fi
    done <<< "$expected"
    echo "$name: failed as expected"
    passed=$((passed + 1))
}

# -----------------------------------------------------------------------------
# Four-state check
# -----------------------------------------------------------------------------

expect_failure xcheck_unreset_output \
    "XCHECK FAIL: tone_ready is x" \
    scripts/xcheck.sh --out "$work/xcheck" tests/cases/xcheck/unreset_ready.v

expect_failure xcheck_missing_netlist \
    "netlist not found" \
    scripts/xcheck.sh --out "$work/xcheck" tests/cases/xcheck/absent.v

# The event counters' high-half full flags left out of reset: STRAY_COUNT
# stops at 0xFFFF from an unknown power-up state
if python3 tests/cases/xcheck/lost_flag_reset.py design.json "$work/lost_flag_reset" \
        > "$work/lost_flag_reset.log" 2>&1; then
    expect_failure count_wrap_lost_flag_reset \
        "COUNT_WRAP FAIL: STRAY_COUNT after 65,537 error tones reads" \
        scripts/xcheck.sh --bench count_wrap --design "$work/lost_flag_reset/design.json" \
        --out "$work/count_wrap"
else
    echo "count_wrap_lost_flag_reset: FAIL: the bad case was not written, see $work/lost_flag_reset.log"
    failed=$((failed + 1))
fi

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

expect_failure scan_shift_dead_enable \
    "SCAN FAIL: chain 5, bit 0" \
    scripts/scan_shift.sh --report none --out "$work/scan_shift" \
    tests/cases/scan_shift/dead_enable.v

expect_failure scan_shift_wrong_length \
    "chain 2 is 5 long" \
    scripts/scan_shift.sh --report tests/cases/scan_shift/dead_enable_chains.txt \
    --out "$work/scan_shift" tests/cases/scan_shift/dead_enable.v

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

clock_case() {
    local design="$1"
    shift
    CLOCK_CASE_DESIGN="$design" CLOCK_CASE_ODB="$work/$design.odb" \
        openroad -no_init -no_splash -exit tests/cases/clock_report/database.tcl || return 2
    env "$@" CLOCK_ODB="$work/$design.odb" \
    CLOCK_SDC=tests/cases/clock_report/unbalanced.sdc \
    CLOCK_PARASITICS=none \
    CLOCK_WORK="$work/clock_report" \
        openroad -no_init -no_splash -exit scripts/clock_report.tcl
}

expect_failure clock_report_unbalanced \
    "func slow: clk_half insertion delay
func slow: skew
from clk_core to clk_half exceeds 0.60 ns" \
    clock_case unbalanced

# Functional trees within both limits and a late test clock
expect_failure clock_report_late_test_clock \
    "shift slow: clk_test insertion delay" \
    clock_case late_test_clock CLOCK_SHIFT_SDC=tests/cases/clock_report/late_test_clock_shift.sdc

expect_failure clock_report_missing_database \
    "database not found" \
    env CLOCK_ODB="$work/absent.odb" CLOCK_WORK="$work/clock_report" \
    openroad -no_init -no_splash -exit scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Floorplan figures
# -----------------------------------------------------------------------------

floorplan_case() {
    FLOORPLAN_CASE_ODB="$work/square_outline.odb" \
        openroad -no_init -no_splash -exit tests/cases/floorplan/square_outline.tcl || return 2
    FLOORPLAN_ODB="$work/square_outline.odb" \
    FLOORPLAN_REPORT="$work/floorplan_figures.txt" \
        openroad -no_init -no_splash -exit scripts/floorplan_figures.tcl
}

expect_failure floorplan_square_outline \
    "outline aspect ratio 1.000 is outside 1.386 to 1.414" \
    floorplan_case

# -----------------------------------------------------------------------------
# Store registers
# -----------------------------------------------------------------------------

expect_failure store_registers_shared \
    "STORE FAIL: 1 registers drive the pins of more than one macro
shared store register: dmt_ec/u_repl0.wdata_q[0]" \
    env STORE_NETLIST=tests/cases/store_registers/shared_flop.v \
    yosys -c scripts/store_registers.tcl

expect_failure store_registers_merged_phase \
    "STORE FAIL: 11 distinct phase flops
missing phase register: u_phase_fir" \
    env STORE_NETLIST=tests/cases/store_registers/merged_phase_copy.v \
    yosys -c scripts/store_registers.tcl

expect_failure store_registers_missing_netlist \
    "netlist not found" \
    env STORE_NETLIST=tests/cases/store_registers/absent.v \
    yosys -c scripts/store_registers.tcl

# -----------------------------------------------------------------------------
# Power breakdown
# -----------------------------------------------------------------------------

expect_failure power_breakdown_missing_database \
    "BREAKDOWN_ODB names a missing or empty file" \
    env BREAKDOWN_ODB="$work/absent.odb" BREAKDOWN_SPEF= \
    BREAKDOWN_ACTIVITY=tests/cases/power_breakdown/absent.tcl \
    BREAKDOWN_REPORT="$work/power_breakdown.txt" \
    openroad -no_init -no_splash -exit scripts/power_breakdown.tcl

echo "check_scripts: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
