#!/bin/sh
# =============================================================================
# bench_top.sh: one bench run in Poppy with the wrapper probe
# =============================================================================

design=$1
rtl_list=$2
work=${BENCH_TOP_WORK:?}
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

rm -rf "$work"
mkdir -p "$work"

# Defines and bench files from the design description, the level's sources,
# the clock gate's cell model, the SRAM model and the probe
python3 - "$design" "$rtl_list" "$stdcell" > "$work/files.f" <<'PYTHON' || exit 2
import json
import sys

design_file, rtl_list, stdcell = sys.argv[1:]
with open(design_file) as stream:
    design = json.load(stream)
lines = ["+define+%s=%s" % item for item in design["bench"]["defines"].items()]
lines += ["-f " + rtl_list, stdcell + "/asap7sc7p5t_SEQ_RVT_TT_220101.v", "rtl/model/fakeram7_64x256.sv"]
lines += design["bench"]["files"] + ["tests/cases/ifec_fast_top_probe.sv"]
print("\n".join(lines))
PYTHON

tools/simulate.sh ifec_tb "$work/files.f" +test=workload +seed=1 +period_ns=1.0541 > "$work/bench.log" 2>&1
status=$?
grep -e '^bench_top:' -e '^BENCH' "$work/bench.log" || tail -5 "$work/bench.log"

if [ $status -eq 0 ] && grep -q '^bench_top: ifec_fast at ifec_tb\.dut\.' "$work/bench.log" \
    && grep -q '^BENCH PASS' "$work/bench.log"; then
    echo "check_bench_top: PASS, the bench ran ifec_fast as its module under test"
else
    echo "check_bench_top: FAIL, no run of ifec_fast under ifec_tb.dut that passed (exit $status)"
    exit 1
fi
