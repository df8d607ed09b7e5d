#!/usr/bin/env bash
# ==========================================================================
# equiv_job.sh
# eqcheck job for a netlist against the RTL reference
# ==========================================================================
# equiv_job.sh TOP LIB_FILE.. > job.yaml, run from the folder that holds in/
set -euo pipefail

top=$1
shift
libs=$(printf "'%s', " "$@")

cat <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1200
JOB
