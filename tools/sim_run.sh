#!/usr/bin/env bash
# ==========================================================================
# sim_run.sh
# Simulator command for the project's checks
# ==========================================================================
set -euo pipefail

# sim_run.sh gate|rtl TOP FILELIST [PLUSARG ...]
mode=$1
top=$2
list=$3
shift 3

options=(--threads "${SIM_THREADS:-3}" --top "$top" -f "$list")
if [ "$mode" = gate ]; then
  options+=(-nospecify)
fi
options+=("$@")

exec "${SIM_TOOL:-poppy}" sim "${options[@]}"
