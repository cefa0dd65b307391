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

# Sign-off command; OPEN counts as a pass only when every miss is pending
check "signoff" signoff run signoff/ifec.toml -j "$THREADS" --out "$OUT" ${SIGNOFF_ARGS:-}

# Own checks on the final netlist and layout
check "scan shift" scripts/scan_shift_sim.tcl $BUILD/11_final.v $BUILD/scan_chains.txt
check "reset rtl" make reset-sim
check "reset netlist" make reset-sim-netlist RESET_NETLIST=$BUILD/11_final.v
check "vt mix" make vt-mix VT_MIX_INPUT=$BUILD/11_final.v
check "floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/11_final.def
check "clock skew" make clock-skew
check "hand-off lef" make check-lef

# Leakage recovery on the signed-off database, with its own configuration
check "leakage eco" make leakage
check "leakage signoff" signoff run signoff/ifec_leakage.toml -j "$THREADS" --out "${OUT}_leakage" ${SIGNOFF_ARGS:-}
check "leakage vt mix" make vt-mix VT_MIX_INPUT=$BUILD/13_leakage.v

echo "$passed passed, $failed failed"
for log in signoff leakage_signoff; do
    grep -h '^SIGNOFF' "$LOGS/$log.log" | tail -1
done
[ "$failed" -eq 0 ]
