#!/bin/sh
# =============================================================================
# reset_sim.sh: four-state reset simulation of RTL or netlist
# =============================================================================

root=$(dirname "$(readlink -f "$0")")/..
source=$(readlink -f "${1:-$root/rtl/files.f}")
top=${RESET_TOP:-ifec}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# The build folder may not exist yet, and readlink -f would then give an
# empty path and put the work folder at the root of the file system
build=$(readlink -m "${BUILD:-$root/build/ifec}")
work=$build/reset_x

if [ ! -r "$source" ] || [ ! -d "$stdcell" ]; then
    echo "reset_sim: cannot read ${1:-rtl/files.f} or $stdcell" >&2
    exit 2
fi
cd "$root" || exit 2
rm -rf "$work"
mkdir -p "$work"

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# A patched copy of the sources brings its own bench
bench=${RESET_BENCH:-tests/reset_x/ifec_reset_x_tb.sv}
sram=rtl/model/fakeram7_64x256.sv

case $source in
    *.f)
        printf '%s\n' "-f $source" $sram "$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" $bench \
          > "$work/files.f"
        ;;
    *)
        # The kit models its RVT cells only. The LVT and SLVT models are
        # renamed copies, which is safe because the flavours share a function.
        for suffix in R L SL; do
            cat "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v" \
              | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" > "$work/cells_$suffix.v"
        done
        printf '%s\n' "$work/cells_R.v" "$work/cells_L.v" "$work/cells_SL.v" $sram "$source" $bench \
          > "$work/files.f"
        ;;
esac

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The bench takes the level's top from IFEC_RESET_TOP and its size from that
timeout 1800 tools/simulate.sh ifec_reset_x_tb "$work/files.f" "+define+IFEC_RESET_TOP=$top" \
  > "$work/reset_x.log" 2>&1
status=$?

grep -i -e '^reset_x:' -e 'error' -e 'fatal' "$work/reset_x.log" || tail -5 "$work/reset_x.log"
if [ $status -ne 0 ] || ! grep -q '^reset_x: PASS' "$work/reset_x.log"; then
    echo "reset_sim: FAIL ($top, $source, exit $status)"
    exit 1
fi
echo "reset_sim: PASS ($top, $source)"
