#!/bin/bash
# tools/checks_sim.sh FILE_LIST TOP LOG [PLUSARGS..]: one run of a check's testbench, RTL or netlist,
# in four states with the cells' timing off
set -euo pipefail

file_list=$1
top=$2
log=$3
shift 3
threads=${CHECKS_THREADS:-1}
poppy sim -f "$file_list" --top "$top" --seed 1 -nospecify --threads "$threads" --build-threads "$threads" \
  "$@" > "$log" 2>&1
