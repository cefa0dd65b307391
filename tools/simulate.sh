#!/bin/sh
# =============================================================================
# simulate.sh: run a netlist simulation in Poppy
# =============================================================================

top=$1
filelist=$2
shift 2

# Path delays and timing checks are left out because a placed netlist has no
# SDF. The timescale is for the netlist, which carries none of its own.
exec poppy sim --threads "${SIM_THREADS:-4}" -nospecify --timescale 1ns/1ps --top "$top" -f "$filelist" "$@"
