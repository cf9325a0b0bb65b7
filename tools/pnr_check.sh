#!/usr/bin/env bash
# Layout reads for the own checks

set -euo pipefail
if [ $# -ne 2 ]; then
  echo "usage: pnr_check.sh SCRIPT LOG" >&2
  exit 2
fi
script=$1 log=$2
tool=${PNR:?PNR names the place-and-route tool, as tools/tools.mk sets it}
threads=${CHECK_THREADS:-4}

# laypnr reads its own databases, which OpenROAD cannot
"$tool" -exit -no_splash -threads "$threads" "$script" > "$log" 2>&1
