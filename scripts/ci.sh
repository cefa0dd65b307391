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
# Function of the levels, beside the flow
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

# The fast grade's patched copy: its design, the twelve runs at 1.0541 ns,
# coverage and mutants, and one run that names the wrapper under test
check "fast grade patched sources" make DESIGN=ifec_fast eco-src
background "function ifec_fast" \
    signoff run signoff/ifec_fast.toml --only lock,design,bench,coverage,mutants -j 3 \
    --out build/signoff/ci_function_ifec_fast
check "ifec_fast bench top" make DESIGN=ifec_fast check-bench-top

# The counter test of the core reset, patched into a copy of the frozen
# bench, on the frozen RTL at 32 and 64 units
check "core reset counter test ifec" make check-core-reset
check "core reset counter test ifec64" make DESIGN=ifec64 check-core-reset
check "core reset mutants ifec" make check-core-reset-mutants

# The draw's three survivors against the unmutated design, port by port
background "ifec_fast mutant survivors" make DESIGN=ifec_fast check-mutant-survivors

# -----------------------------------------------------------------------------
# Flows
# -----------------------------------------------------------------------------

# ifec_fast through legal placement, spares and global route, with the
# checks of the other levels, its overflow and its placed abstract against
# ifec's
check "ifec_fast flow to global route" make DESIGN=ifec_fast THREADS=$THREADS groute
# The constraint check reads the legal placement before the spare stage,
# whose flip-flops have their clock pins tied low and would read as
# unclocked registers
check "ifec_fast constraints macros supplies" \
    make DESIGN=ifec_fast THREADS=$THREADS check-constraints CHECK_STAGE=6_place
check "ifec_fast equivalence" \
    make DESIGN=ifec_fast THREADS=$THREADS equiv EQ_NETLIST=build/ifec_fast/6_spares.v
check "ifec_fast early sign-off" \
    signoff run signoff/ifec_fast.toml --early build/ifec_fast/6_spares.def -j "$THREADS" \
    --out build/signoff/ci_early_ifec_fast
check "ifec_fast floorplan and scan rules" \
    make DESIGN=ifec_fast check-floorplan FLOORPLAN_DEF=build/ifec_fast/6_spares.def
check "ifec_fast overflow" make DESIGN=ifec_fast check-overflow

# ifec's layout rebuilt to its metal-only ECO, held to its checksums, and
# its abstract the reference of the fast grade's
check "ifec synthesis" make THREADS=$THREADS synth
check "ifec rebuild" make THREADS=$THREADS metal-eco
check "ifec layout" make check-ifec-layout
check "ifec abstract" make THREADS=$THREADS build/ifec/views/ifec.lef
check "ifec_fast placed abstract" make DESIGN=ifec_fast THREADS=$THREADS placed-abstract
check "ifec_fast abstract against ifec" \
    make DESIGN=ifec_fast check-abstract ABSTRACT_CANDIDATE=build/ifec_fast/placed_views/ifec_fast.lef

# ifec64 through global placement, stitching and legal placement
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

# ifec's constraints are held to its synthesized netlist
check "ifec early sign-off" \
    signoff run signoff/ifec.toml --early build/ifec/1_synth.v -j "$THREADS" \
    --out build/signoff/ci_early_ifec

collect

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
