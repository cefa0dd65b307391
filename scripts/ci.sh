#!/usr/bin/env bash
# =============================================================================
# ci.sh: checks run on every landing
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

THREADS=8
LOGS=build/ci
mkdir -p "$LOGS"

passed=0
failed=0

report() {
    local name="$1" status="$2" seconds="$3" log="$4"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "PASS  $name ($seconds s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($seconds s), last lines of $log:"
        tail -25 "$log" | sed 's/^/      /'
    fi
}

# One check: name, then the command
check() {
    local name="$1"
    shift
    local log="$LOGS/${name// /_}.log"
    local start=$SECONDS
    "$@" > "$log" 2>&1
    report "$name" $? $((SECONDS - start)) "$log"
}

# A check that runs beside the flow, reported once it ends
background_names=()
background_pids=()
background_starts=()

background() {
    local name="$1"
    shift
    "$@" > "$LOGS/${name// /_}.log" 2>&1 &
    background_pids+=("$!")
    background_names+=("$name")
    background_starts+=("$SECONDS")
}

collect() {
    local index name
    for index in "${!background_pids[@]}"; do
        name="${background_names[$index]}"
        wait "${background_pids[$index]}"
        report "$name" $? $((SECONDS - ${background_starts[$index]})) "$LOGS/${name// /_}.log"
    done
}

# -----------------------------------------------------------------------------
# Model and configurations
# -----------------------------------------------------------------------------

check "model tests" python3 model/test_ifec_model.py
check "sign-off configurations" \
    bash -c 'for file in signoff/*.toml; do signoff validate "$file" || exit 1; done'

# -----------------------------------------------------------------------------
# Function of both levels, beside the flow
# -----------------------------------------------------------------------------

# Lock, design, the twelve bench runs, coverage and mutants of each level,
# three threads each while the flow takes eight
background "function ifec" \
    signoff run signoff/ifec.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_ifec
background "function ifec64" \
    signoff run signoff/ifec64.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_ifec64

# The patched copy of release 2.1's metal-only ECO: its design, the twelve
# runs of the patched bench, coverage and mutants
check "patched sources" make eco-src
background "function ifec metal eco" \
    signoff run signoff/ifec_metal_eco.toml --only design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_ifec_metal_eco

# -----------------------------------------------------------------------------
# Flow of the level under work through placement
# -----------------------------------------------------------------------------

# ifec64 through global placement, stitching and legal placement; ifec's
# flow runs in make signoff
check "ifec64 flow to placement" make DESIGN=ifec64 THREADS=$THREADS place
check "ifec64 constraints macros supplies" \
    make DESIGN=ifec64 THREADS=$THREADS check-constraints CHECK_STAGE=6_place
check "ifec64 equivalence" \
    make DESIGN=ifec64 THREADS=$THREADS equiv EQ_NETLIST=build/ifec64/6_place.v
check "ifec64 early sign-off" \
    signoff run signoff/ifec64.toml --early build/ifec64/6_place.def -j "$THREADS" \
    --out build/signoff/ci_early_ifec64
check "ifec64 floorplan and scan rules" \
    make DESIGN=ifec64 check-floorplan FLOORPLAN_DEF=build/ifec64/6_place.def

# ifec is not placed here, so its constraints are held to its synthesized
# netlist
check "ifec synthesis" make THREADS=$THREADS synth
check "ifec early sign-off" \
    signoff run signoff/ifec.toml --early build/ifec/1_synth.v -j "$THREADS" \
    --out build/signoff/ci_early_ifec

collect

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
