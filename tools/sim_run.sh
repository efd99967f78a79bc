#!/usr/bin/env bash
# Simulator launch for the project's checks
set -euo pipefail

if [ $# -ne 3 ]; then
    echo "usage: tools/sim_run.sh FILE_LIST TOP SEED" >&2
    exit 2
fi
file_list=$1
top=$2
seed=$3

# Compile and run in four states, with the cells' timing left out and the
# SRAM model in its functional form
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" \
    -nospecify +define+FUNCTIONAL --threads 2 --build-threads 2
