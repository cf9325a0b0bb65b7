#!/usr/bin/env bash
# Simulation for the own checks

set -euo pipefail
if [ $# -ne 4 ] || [[ "$1" != rtl && "$1" != netlist ]]; then
  echo "usage: sim_check.sh rtl|netlist FILE_LIST TOP LOG" >&2
  exit 2
fi
kind=$1 list=$2 top=$3 log=$4
simulator=${SIM:?SIM names the simulator, as tools/tools.mk sets it}
threads=${CHECK_THREADS:-4}

# Poppy runs four-state from X. The kit's cell models run without their
# specify blocks, whose delays are all zero.
options=(sim -f "$list" --top "$top" --seed 1 --threads "$threads")
if [ "$kind" = netlist ]; then
  options+=(-nospecify)
fi
"$simulator" "${options[@]}" > "$log" 2>&1
