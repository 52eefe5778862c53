#!/bin/sh
# Simulator hook for the bench on planted faults: bench.sh FILE_LIST TOP OUT_DIR
# Builds OUT_DIR/obj/bench in two states with Verilator's options, as sign-off builds the bench.
set -eu
files=$1
top=$2
out=$3
mkdir -p "$out"

# The build runs make inside, which would take the calling make's goals and variables.
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES
exec poppy verilate --poppy-as-verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --build-jobs "${THREADS:-4}" --top-module "$top" --Mdir "$out/obj" -o bench -f "$files"
