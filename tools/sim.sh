#!/usr/bin/env bash
set -euo pipefail
files=$1
top=$2
log=$3
kind=$4
shift 4

options=(-f "$files" --top "$top" --seed 1 --threads "${SIM_THREADS:-4}")
if [ "$kind" = netlist ]; then
  # Zero-delay netlist run: the kit's models start from x and their specify blocks are left out.
  options+=(-nospecify +define+NETLIST)
fi

# Plusargs go to the testbench, NAME=VALUE sets a parameter of the top.
for argument in "$@"; do
  case $argument in
    +*) options+=("$argument") ;;
    *=*) options+=(-G "$argument") ;;
    *) echo "sim.sh: unknown argument $argument" >&2; exit 2 ;;
  esac
done

"${SIM_EXE:-poppy}" sim "${options[@]}" > "$log" 2>&1
