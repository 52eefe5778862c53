#!/bin/sh
# Simulator hook for the checks under scripts/: simulate.sh FILE_LIST TOP SEED [netlist]
# Runs in four states; a netlist runs with the cells' timing switched off. Exit 1 on $error.
set -eu
files=$1
top=$2
seed=$3
timing=""
if [ "${4:-}" = netlist ]; then
    timing=-nospecify
fi
exec poppy sim $timing --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" -f "$files" --top "$top" --seed "$seed"
