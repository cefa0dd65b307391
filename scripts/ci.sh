#!/usr/bin/env bash
# =============================================================================
# ci.sh: checks run on every landing
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

BUILD=build/ifec
THREADS=8
LOGS=$BUILD/ci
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
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# Model and function
check "model tests" python3 model/test_ifec_model.py
check "sign-off configurations" \
    bash -c 'for file in signoff/*.toml; do signoff validate "$file" || exit 1; done'
check "lock design bench coverage mutants" \
    signoff run signoff/ifec.toml --only lock,design,bench,coverage,mutants -j "$THREADS" \
    --out build/signoff/ci_function

# Flow through global placement, stitch and legal placement
check "flow to placement" make THREADS=$THREADS place
check "constraints macros supplies" make THREADS=$THREADS check-constraints CHECK_STAGE=6_place
check "equivalence" make THREADS=$THREADS equiv EQ_NETLIST=$BUILD/6_place.v
check "early sign-off" \
    signoff run signoff/ifec.toml --early $BUILD/6_place.def -j "$THREADS" \
    --out build/signoff/ci_early
check "floorplan and scan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/6_place.def

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
