#!/bin/sh
# =============================================================================
# core_reset.sh: the bench's core_reset test with the counter test patched in,
# on a level's frozen RTL, in Poppy
# =============================================================================
#
# The bench is frozen, and eco/04_core_reset_counter_bench.patch adds the
# case of a one-cycle core reset at the load of an output pair with reads of
# CODEWORDS and CORRECTED at the first aclk edge after it. This applies that
# patch alone to a copy of the bench and runs the core_reset run of the
# level's design description on the RTL list given.

design=$1
rtl_list=$2
work=${CORE_RESET_WORK:?}
patch_file=eco/04_core_reset_counter_bench.patch
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ ! -r "$design" ] || [ ! -r "$rtl_list" ] || [ ! -r "$patch_file" ]; then
    echo "check_core_reset: FAIL, cannot read $design, $rtl_list or $patch_file"
    exit 2
fi

rm -rf "$work"
mkdir -p "$work/tb"
cp tb/*.sv "$work/tb/" || exit 2
if ! patch -p1 --no-backup-if-mismatch -d "$work" < "$patch_file" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "check_core_reset: FAIL, $patch_file does not apply to the bench"
    exit 1
fi

# Defines, bench files and the core_reset run from the design description;
# the bench files are taken from the patched copy
python3 - "$design" "$rtl_list" "$stdcell" "$work" > "$work/files.f" 2> "$work/run.txt" <<'PYTHON' || exit 2
import json
import sys

design_file, rtl_list, stdcell, work = sys.argv[1:]
with open(design_file) as stream:
    design = json.load(stream)
bench = design["bench"]
lines = ["+define+%s=%s" % item for item in bench["defines"].items()]
lines += ["-f " + rtl_list, stdcell + "/asap7sc7p5t_SEQ_RVT_TT_220101.v", "rtl/model/fakeram7_64x256.sv"]
lines += [work + "/" + name if name.startswith("tb/") else name for name in bench["files"]]
runs = [run for run in bench["plusargs"] if "+test=core_reset" in run.split()]
if len(runs) != 1:
    sys.exit("%d core_reset runs in %s" % (len(runs), design_file))
print("\n".join(lines))
sys.stderr.write(runs[0] + "\n")
PYTHON

# The bench reads its test vectors from the project's root
# shellcheck disable=SC2046
tools/simulate.sh ifec_tb "$work/files.f" $(cat "$work/run.txt") > "$work/bench.log" 2>&1
status=$?
grep -e '^BENCH' -e 'FAIL' "$work/bench.log" | head -20
if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$work/bench.log" && ! grep -q '^BENCH FAIL' "$work/bench.log"; then
    echo "check_core_reset: PASS, core_reset ($(cat "$work/run.txt")) with the counter test on $rtl_list"
else
    echo "check_core_reset: FAIL, core_reset with the counter test on $rtl_list (exit $status), see $work/bench.log"
    exit 1
fi
