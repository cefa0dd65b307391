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
open_rows=0

# A check that fails on an open item of the project's own, as NAME, with
# its row in signoff/pending, is listed and does not fail the run. Passing,
# it says that the row can be closed.
listed() {
    local row="$1"
    shift
    local name="$1"
    shift
    local log="$LOGS/${name// /_}.log"
    local start=$SECONDS
    if ! grep -q "^$row " signoff/pending; then
        failed=$((failed + 1))
        echo "FAIL  $name: no row $row in signoff/pending"
        return
    fi
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s): the row $row in signoff/pending can be closed"
    else
        open_rows=$((open_rows + 1))
        echo "OPEN  $name ($((SECONDS - start)) s), listed as $row in signoff/pending, see $log"
    fi
    grep -h -e 'FAIL' -e 'overflow' "$log" | tail -4 | sed 's/^/      /'
}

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

# The recorded layout of the spared base and the ECO, rebuilt byte for byte
check "ifec layout" make check-ifec-layout

# The spared base's routed database, with the spares as placed
check "signoff" signoff run signoff/ifec.toml -j "$THREADS" --out "$OUT" ${SIGNOFF_ARGS:-}
check "spares placed" make check-spares SPARES_DEF=$BUILD/6_spares.def
check "scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/11_final.v
check "reset rtl" make check-reset-rtl
check "core reset counter test" make check-core-reset
check "core reset mutants" make check-core-reset-mutants
check "reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/11_final.v
check "vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/11_final.v
check "floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/11_final.def
check "clock skew" make check-clock-skew CLOCK_DEF=$BUILD/11_final.def CLOCK_SPEF=$BUILD/10_eco.spef
check "overflow" make check-overflow

# The leakage-recovered database of release 1.0, with its own configuration
check "leakage signoff" signoff run signoff/ifec_leakage.toml -j "$THREADS" --out "${OUT}_leakage" ${SIGNOFF_ARGS:-}
check "leakage scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/13_leakage.v
check "leakage reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/13_leakage.v
check "leakage vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/13_leakage.v
check "leakage floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/13_leakage.def
check "leakage clock skew" make check-clock-skew CLOCK_DEF=$BUILD/13_leakage.def CLOCK_SPEF=$BUILD/13_leakage.spef

# The scan enable repair, the spared base's last stage, with its own
# configuration
check "scan enable signoff" signoff run signoff/ifec_scan_enable.toml -j "$THREADS" --out "${OUT}_scan_enable" ${SIGNOFF_ARGS:-}
check "scan enable scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/15_scan_enable.v
check "scan enable reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/15_scan_enable.v
check "scan enable vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/15_scan_enable.v
check "scan enable floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/15_scan_enable.def
check "scan enable clock skew" make check-clock-skew CLOCK_DEF=$BUILD/15_scan_enable.def CLOCK_SPEF=$BUILD/15_scan_enable.spef
check "scan enable spares" make check-spares SPARES_DEF=$BUILD/15_scan_enable.def
check "scan enable lef" make check-lef HANDOFF_LEF=$BUILD/base_views/ifec.lef LEF_DEF=$BUILD/15_scan_enable.def

# The metal-only ECO of release 2.1, which is the one handed off, with its
# own configuration on the patched sources, and its views
check "metal eco signoff" signoff run signoff/ifec_metal_eco.toml -j "$THREADS" --out "${OUT}_metal_eco" ${SIGNOFF_ARGS:-}

# The ECO's changed wires lie in one DRC window, which the default draw
# misses and the draw of seed 3 takes (run R16)
check "metal eco drc seed 3" signoff run signoff/ifec_metal_eco.toml --only drc --seed 3 -j "$THREADS" \
    --out "${OUT}_metal_eco_drc3"
check "metal eco drc windows" make eco-drc-windows ECO_DRC_RUNS="${OUT}_metal_eco ${OUT}_metal_eco_drc3"
check "metal eco scan shift" make check-scan-shift SCAN_NETLIST=$BUILD/16_metal_eco.v
check "metal eco reset rtl" make check-reset-rtl RTL_LIST=$BUILD/eco/src/rtl/files.f \
    RESET_BENCH=$BUILD/eco/src/tests/reset_x/ifec_reset_x_tb.sv
check "metal eco reset netlist" make check-reset-netlist RESET_NETLIST=$BUILD/16_metal_eco.v \
    RESET_BENCH=$BUILD/eco/src/tests/reset_x/ifec_reset_x_tb.sv
check "metal eco vt mix" make check-vt-mix VT_MIX_INPUT=$BUILD/16_metal_eco.v
check "metal eco floorplan rules" make check-floorplan FLOORPLAN_DEF=$BUILD/16_metal_eco.def
check "metal eco clock skew" make check-clock-skew CLOCK_DEF=$BUILD/16_metal_eco.def CLOCK_SPEF=$BUILD/16_metal_eco.spef
check "metal eco spares" make check-spares SPARES_DEF=$BUILD/16_metal_eco.def SPARES_USED=1
check "hand-off lef" make check-lef HANDOFF_LEF=$BUILD/views/ifec.lef LEF_DEF=$BUILD/16_metal_eco.def
check "hand-off lef against the base" make check-eco-lef

# Reports for the run record
check "worst paths" make worst-paths SIGNOFF_OUT=$OUT
check "leakage worst paths" make worst-paths SIGNOFF_OUT=${OUT}_leakage
check "scan enable worst paths" make worst-paths SIGNOFF_OUT=${OUT}_scan_enable SCAN_ENABLE_TIMED=1
check "metal eco worst paths" make worst-paths SIGNOFF_OUT=${OUT}_metal_eco SCAN_ENABLE_TIMED=1
check "leakage split" make leakage-split
check "sram paths" make sram-paths SRAM_DEF=$BUILD/16_metal_eco.def SRAM_SPEF=$BUILD/16_metal_eco.spef

# -----------------------------------------------------------------------------
# ifec64
# -----------------------------------------------------------------------------

B64=build/ifec64
OUT64=build/signoff/ifec64

# The recorded layout, rebuilt byte for byte
check "ifec64 layout" make check-ifec64-layout

# The signed-off routed database
check "ifec64 signoff" signoff run signoff/ifec64.toml -j "$THREADS" --out "$OUT64" ${SIGNOFF_ARGS:-}
check "ifec64 scan shift" make DESIGN=ifec64 check-scan-shift SCAN_NETLIST=$B64/11_final.v
check "ifec64 reset rtl" make DESIGN=ifec64 check-reset-rtl
check "ifec64 core reset counter test" make DESIGN=ifec64 check-core-reset
check "ifec64 reset netlist" make DESIGN=ifec64 check-reset-netlist RESET_NETLIST=$B64/11_final.v
check "ifec64 vt mix" make DESIGN=ifec64 check-vt-mix VT_MIX_INPUT=$B64/11_final.v
check "ifec64 floorplan rules" make DESIGN=ifec64 check-floorplan FLOORPLAN_DEF=$B64/11_final.def
check "ifec64 clock skew" make DESIGN=ifec64 check-clock-skew CLOCK_DEF=$B64/11_final.def CLOCK_SPEF=$B64/10_eco.spef
check "ifec64 largest4" make DESIGN=ifec64 check-largest4
listed ifec64_overflow "ifec64 overflow" make DESIGN=ifec64 check-overflow

# The leakage-recovered database, which is the one handed off, with its own
# configuration, and its views
check "ifec64 leakage signoff" signoff run signoff/ifec64_leakage.toml -j "$THREADS" --out "${OUT64}_leakage" ${SIGNOFF_ARGS:-}
check "ifec64 leakage scan shift" make DESIGN=ifec64 check-scan-shift SCAN_NETLIST=$B64/13_leakage.v
check "ifec64 leakage reset netlist" make DESIGN=ifec64 check-reset-netlist RESET_NETLIST=$B64/13_leakage.v
check "ifec64 leakage vt mix" make DESIGN=ifec64 check-vt-mix VT_MIX_INPUT=$B64/13_leakage.v
check "ifec64 leakage floorplan rules" make DESIGN=ifec64 check-floorplan FLOORPLAN_DEF=$B64/13_leakage.def
check "ifec64 leakage clock skew" make DESIGN=ifec64 check-clock-skew CLOCK_DEF=$B64/13_leakage.def CLOCK_SPEF=$B64/13_leakage.spef
check "ifec64 hand-off lef" make DESIGN=ifec64 check-lef HANDOFF_LEF=$B64/views/ifec64.lef LEF_DEF=$B64/13_leakage.def

# Reports for the run record
check "ifec64 worst paths" make DESIGN=ifec64 worst-paths SIGNOFF_OUT=$OUT64 SCAN_ENABLE_TIMED=1
check "ifec64 leakage worst paths" make DESIGN=ifec64 worst-paths SIGNOFF_OUT=${OUT64}_leakage SCAN_ENABLE_TIMED=1
check "ifec64 leakage split" python3 scripts/leakage_split.py \
    $OUT64/power/instances.tsv ${OUT64}_leakage/power/instances.tsv
check "ifec64 sram paths" make DESIGN=ifec64 sram-paths SRAM_DEF=$B64/13_leakage.def SRAM_SPEF=$B64/13_leakage.spef
check "ifec64 hold buffers" make DESIGN=ifec64 hold-buffers HOLD_DEF=$B64/13_leakage.def

# -----------------------------------------------------------------------------
# ifec_fast
# -----------------------------------------------------------------------------

BF=build/ifec_fast
OUTF=build/signoff/ifec_fast

# The routed base on the patched copy, with its wrapper simulated
check "ifec_fast signoff" signoff run signoff/ifec_fast.toml -j "$THREADS" --out "$OUTF" ${SIGNOFF_ARGS:-}
check "ifec_fast bench top" make DESIGN=ifec_fast check-bench-top
check "ifec_fast scan shift" make DESIGN=ifec_fast check-scan-shift SCAN_NETLIST=$BF/11_final.v
check "ifec_fast reset rtl" make DESIGN=ifec_fast check-reset-rtl
check "ifec_fast reset netlist" make DESIGN=ifec_fast check-reset-netlist RESET_NETLIST=$BF/11_final.v
check "ifec_fast vt mix" make DESIGN=ifec_fast check-vt-mix VT_MIX_INPUT=$BF/11_final.v
check "ifec_fast floorplan rules" make DESIGN=ifec_fast check-floorplan FLOORPLAN_DEF=$BF/11_final.def
check "ifec_fast clock skew" make DESIGN=ifec_fast check-clock-skew CLOCK_DEF=$BF/11_final.def CLOCK_SPEF=$BF/10_eco.spef
check "ifec_fast spares" make DESIGN=ifec_fast check-spares SPARES_DEF=$BF/11_final.def
check "ifec_fast overflow" make DESIGN=ifec_fast check-overflow

# The leakage-recovered database, which is the one handed off, with its own
# configuration, and its views against ifec's
check "ifec_fast leakage signoff" signoff run signoff/ifec_fast_leakage.toml -j "$THREADS" --out "${OUTF}_leakage" ${SIGNOFF_ARGS:-}
check "ifec_fast leakage scan shift" make DESIGN=ifec_fast check-scan-shift SCAN_NETLIST=$BF/13_leakage.v
check "ifec_fast leakage reset netlist" make DESIGN=ifec_fast check-reset-netlist RESET_NETLIST=$BF/13_leakage.v
check "ifec_fast leakage vt mix" make DESIGN=ifec_fast check-vt-mix VT_MIX_INPUT=$BF/13_leakage.v
check "ifec_fast leakage floorplan rules" make DESIGN=ifec_fast check-floorplan FLOORPLAN_DEF=$BF/13_leakage.def
check "ifec_fast leakage clock skew" make DESIGN=ifec_fast check-clock-skew CLOCK_DEF=$BF/13_leakage.def CLOCK_SPEF=$BF/13_leakage.spef
check "ifec_fast leakage spares" make DESIGN=ifec_fast check-spares SPARES_DEF=$BF/13_leakage.def
check "ifec_fast hand-off lef" make DESIGN=ifec_fast check-lef HANDOFF_LEF=$BF/views/ifec_fast.lef LEF_DEF=$BF/13_leakage.def
check "ifec_fast abstract against ifec" make DESIGN=ifec_fast check-abstract

# Reports for the run record
check "ifec_fast worst paths" make DESIGN=ifec_fast worst-paths SIGNOFF_OUT=$OUTF SCAN_ENABLE_TIMED=1
check "ifec_fast leakage worst paths" make DESIGN=ifec_fast worst-paths SIGNOFF_OUT=${OUTF}_leakage SCAN_ENABLE_TIMED=1
check "ifec_fast leakage split" python3 scripts/leakage_split.py \
    $OUTF/power/instances.tsv ${OUTF}_leakage/power/instances.tsv
check "ifec_fast sram paths" make DESIGN=ifec_fast sram-paths SRAM_DEF=$BF/13_leakage.def SRAM_SPEF=$BF/13_leakage.spef
check "ifec_fast hold buffers" make DESIGN=ifec_fast hold-buffers HOLD_DEF=$BF/13_leakage.def

echo "$passed passed, $failed failed, $open_rows open on listed rows"
for log in signoff leakage_signoff scan_enable_signoff metal_eco_signoff ifec64_signoff ifec64_leakage_signoff \
           ifec_fast_signoff ifec_fast_leakage_signoff; do
    grep -h '^SIGNOFF' "$LOGS/$log.log" | tail -1
done
[ "$failed" -eq 0 ]
