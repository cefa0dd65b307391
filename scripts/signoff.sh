#!/usr/bin/env bash
# =============================================================================
# signoff.sh: sign-off command and the project's own checks
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=build/ifec
THREADS=${THREADS:-8}
OUT=build/signoff/ifec
LOGS=$BUILD/signoff_checks
mkdir -p "$LOGS"

passed=0
failed=0

# One check: name, then the command
check() {
    local name="$1"
    shift
    local log="$LOGS/${name// /_}.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), see $log"
    fi
    grep -h -e '^FIGURE' -e 'SIGNOFF' -e '% of' -e 'skew' -e 'passed,' "$log" | tail -6 | sed 's/^/      /'
}

# The signed-off routed database
check "signoff" signoff run signoff/ifec.toml -j "$THREADS" --out "$OUT" ${SIGNOFF_ARGS:-}
check "scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/11_final.v
check "reset rtl" make check-reset-rtl
check "reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/11_final.v
check "vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/11_final.v
check "floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/11_final.def
check "clock skew" make check-clock-skew CLOCK_DEF=$BUILD/11_final.def CLOCK_SPEF=$BUILD/10_eco.spef

# The leakage-recovered database of release 1.0, with its own configuration
check "leakage signoff" signoff run signoff/ifec_leakage.toml -j "$THREADS" --out "${OUT}_leakage" ${SIGNOFF_ARGS:-}
check "leakage scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/13_leakage.v
check "leakage reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/13_leakage.v
check "leakage vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/13_leakage.v
check "leakage floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/13_leakage.def
check "leakage clock skew" make check-clock-skew CLOCK_DEF=$BUILD/13_leakage.def CLOCK_SPEF=$BUILD/13_leakage.spef

# The scan enable repair of release 1.1, which is the one handed off, with its
# own configuration, and its views
check "scan enable signoff" signoff run signoff/ifec_scan_enable.toml -j "$THREADS" --out "${OUT}_scan_enable" ${SIGNOFF_ARGS:-}
check "scan enable scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/15_scan_enable.v
check "scan enable reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/15_scan_enable.v
check "scan enable vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/15_scan_enable.v
check "scan enable floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/15_scan_enable.def
check "scan enable clock skew" make check-clock-skew CLOCK_DEF=$BUILD/15_scan_enable.def CLOCK_SPEF=$BUILD/15_scan_enable.spef
check "hand-off lef" make check-lef HANDOFF_LEF=$BUILD/views/ifec.lef LEF_DEF=$BUILD/15_scan_enable.def

# Reports for the run record
check "worst paths" make worst-paths SIGNOFF_OUT=$OUT
check "leakage worst paths" make worst-paths SIGNOFF_OUT=${OUT}_leakage
check "scan enable worst paths" make worst-paths SIGNOFF_OUT=${OUT}_scan_enable SCAN_ENABLE_TIMED=1
check "leakage split" make leakage-split
check "sram paths" make sram-paths SRAM_DEF=$BUILD/15_scan_enable.def SRAM_SPEF=$BUILD/15_scan_enable.spef

echo "$passed passed, $failed failed"
for log in signoff leakage_signoff scan_enable_signoff; do
    grep -h '^SIGNOFF' "$LOGS/$log.log" | tail -1
done
[ "$failed" -eq 0 ]
