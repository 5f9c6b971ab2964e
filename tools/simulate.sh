#!/usr/bin/env bash
# Bench simulation

# Run a bench four-state and without delays: the bench's top module, a work folder, then the
# source files and any plusargs. SIM_DEFINES lists macros to define and SIM_THREADS gives the
# thread count.
set -euo pipefail
top=$1
work=$2
shift 2
sources=()
for file in "$@"; do
  case $file in
    +*) sources+=("$file") ;;
    *) sources+=("$(realpath "$file")") ;;
  esac
done
defines=()
for name in ${SIM_DEFINES:-}; do
  defines+=("+define+$name")
done
cd "$work"
exec poppy sim --top "$top" -nospecify --threads "${SIM_THREADS:-4}" --timescale 1ns/1ps "${defines[@]}" "${sources[@]}"
