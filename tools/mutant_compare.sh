#!/bin/sh
# =============================================================================
# mutant_compare.sh: mutant ports against the unmutated design in Poppy
# =============================================================================

# One simulation: variant, run number, start state and plusargs, with the
# work folder and the tops from the calling run
if [ "$1" = --one ]; then
    variant=$2 number=$3 start=$4
    shift 4
    case $start in
        x)        fill= ;;
        zeros)    fill="--two-state=0 --two-state-module $MUTANT_TOP" ;;
        ones)     fill="--two-state=1 --two-state-module $MUTANT_TOP" ;;
        random:*) fill="--two-state=$start --two-state-module $MUTANT_TOP" ;;
    esac
    timeout 600 poppy sim --threads 1 --timescale 1ns/1ps --top "$MUTANT_BENCH_TOP" \
      -f "$MUTANT_WORK/$variant.f" $fill "$@" "+port_dump=$MUTANT_WORK/dumps/$variant/$number.dump" \
      > "$MUTANT_WORK/logs/$variant/$number.log" 2>&1
    echo $? > "$MUTANT_WORK/logs/$variant/$number.rc"
    exit 0
fi

design=$1
shift
work=${MUTANT_WORK:?}
jobs=${MUTANT_JOBS:-4}
extra=${MUTANT_EXTRA_RUNS:-}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

self=$(readlink -f "$0")
root=$(dirname "$self")/..
cd "$root" || exit 2

if [ ! -r "$design" ] || [ $# -eq 0 ]; then
    echo "mutant_compare: usage: $0 DESIGN.json PATCH... (design readable, one patch at least)" >&2
    exit 2
fi
for patch in "$@"; do
    [ -r "$patch" ] || { echo "mutant_compare: cannot read $patch" >&2; exit 2; }
done

# The work folder is emptied first, and readlink -m keeps it off the root
# when its parent does not exist yet
work=$(readlink -m "$work")
rm -rf "$work"
mkdir -p "$work/dumps" "$work/logs"

# -----------------------------------------------------------------------------
# Runs and sources
# -----------------------------------------------------------------------------

python3 scripts/mutant_compare.py runs "$design" $extra > "$work/runs.txt" || exit 2
source=$(python3 scripts/mutant_compare.py source "$design") || exit 2

models="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v rtl/model/fakeram7_64x256.sv tests/mutants/port_dump_probe.sv"

python3 scripts/mutant_compare.py files "$design" > "$work/reference.f" || exit 2
printf '%s\n' $models >> "$work/reference.f"
variants=reference

for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy=$work/$name/rtl
    mkdir -p "$copy"
    cp -r "$source"/. "$copy"

    # A patch that does not apply cleanly, or changes nothing, stops the run
    if ! patch -p1 --quiet --forward --no-backup-if-mismatch -d "$copy" < "$patch" \
         > "$work/$name/patch.log" 2>&1; then
        cat "$work/$name/patch.log"
        echo "mutant_compare: FAIL, $patch does not apply to $source"
        exit 2
    fi
    if diff -rq "$source" "$copy" > /dev/null; then
        echo "mutant_compare: FAIL, $patch changes nothing"
        exit 2
    fi

    python3 scripts/mutant_compare.py files "$design" --source "$source" --copy "$copy" \
      > "$work/$name.f" || exit 2
    printf '%s\n' $models >> "$work/$name.f"
    variants="$variants $name"
done

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# One job a line: variant, run number, start state, plusargs. Each job runs on
# one thread, and MUTANT_JOBS of them side by side.
for variant in $variants; do
    mkdir -p "$work/dumps/$variant" "$work/logs/$variant"
    sed "s/^/$variant\t/" "$work/runs.txt"
done > "$work/jobs.txt"

top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design") || exit 2
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") \
  || exit 2
export MUTANT_WORK="$work" MUTANT_TOP="$top" MUTANT_BENCH_TOP="$bench_top"
tr '\t' ' ' < "$work/jobs.txt" | xargs -P "$jobs" -L 1 "$self" --one

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

status=0
count=$(wc -l < "$work/runs.txt")

# Every run of the unmutated design must pass, or nothing can be compared
while IFS="$(printf '\t')" read -r number start plusargs; do
    log=$work/logs/reference/$number.log
    if [ "$(cat "$work/logs/reference/$number.rc" 2> /dev/null)" != 0 ] \
        || [ "$(grep -e '^BENCH' "$log" | tail -1)" != "BENCH PASS" ]; then
        echo "mutant_compare: reference run $number ($start, $plusargs) did not pass, see $log"
        status=2
    fi
done < "$work/runs.txt"
[ $status -eq 0 ] || { echo "mutant_compare: FAIL, the unmutated design failed its bench"; exit 2; }

differing_mutants=0
for variant in $variants; do
    [ "$variant" = reference ] && continue
    differing=0
    unusable=0
    first=
    while IFS="$(printf '\t')" read -r number start plusargs; do
        result=$(python3 scripts/mutant_compare.py compare "$work/dumps/reference/$number.dump" \
                   "$work/dumps/$variant/$number.dump")
        outcome=$?
        reference_rc=$(cat "$work/logs/reference/$number.rc")
        mutant_rc=$(cat "$work/logs/$variant/$number.rc" 2> /dev/null)
        verdict=$(grep -e '^BENCH' "$work/logs/$variant/$number.log" 2> /dev/null | tail -1)
        echo "$number $start $plusargs: $result (exit $mutant_rc, ${verdict:-no verdict})" \
          >> "$work/$variant.txt"

        # The bench sees only the ports, but an assertion inside the design
        # can still fail a run whose ports match
        if [ $outcome -eq 2 ]; then
            echo "mutant_compare: $variant run $number ($start, $plusargs) $result"
            unusable=$((unusable + 1))
            status=2
        elif [ $outcome -eq 1 ] || [ "$mutant_rc" != "$reference_rc" ] \
            || [ "$verdict" != "BENCH PASS" ]; then
            differing=$((differing + 1))
            [ -n "$first" ] \
              || first="run $number ($start, $plusargs) $result, exit $mutant_rc, ${verdict:-no verdict}"
        fi
    done < "$work/runs.txt"

    if [ $differing -gt 0 ]; then
        echo "mutant_compare: $variant differs in $differing of $count runs, first in $first"
        differing_mutants=$((differing_mutants + 1))
    elif [ $unusable -gt 0 ]; then
        echo "mutant_compare: $variant could not be compared in $unusable of $count runs"
    else
        echo "mutant_compare: $variant, no port differs in any sample of $count runs"
    fi
done

mutants=$(($(echo $variants | wc -w) - 1))
if [ $status -ne 0 ]; then
    echo "mutant_compare: FAIL, some runs could not be compared (see $work)"
    exit 2
elif [ $differing_mutants -gt 0 ]; then
    echo "mutant_compare: FAIL, $differing_mutants of $mutants mutants change a port"
    exit 1
fi
echo "mutant_compare: PASS, $mutants mutants leave every port unchanged in $count runs each"
