#!/usr/bin/env bash
# Arguments as sim.sh. Builds the bench once for each file list, then runs the binary.
set -euo pipefail
files=$1
top=$2
log=$3
kind=$4
shift 4

if [ "$kind" != rtl ]; then
  echo "verilate.sh: only RTL runs" >&2
  exit 2
fi

plusargs=()
parameters=()
for argument in "$@"; do
  case $argument in
    +*) plusargs+=("$argument") ;;
    *=*) parameters+=("-G$argument") ;;
    *) echo "verilate.sh: unknown argument $argument" >&2; exit 2 ;;
  esac
done

# The build is kept by the content of the file list, its files and this script.
key=$( { cat "$files"; xargs cat < "$files"; cat "$0"; echo "$top ${parameters[*]:-}"; } | sha256sum | cut -c1-16)
build="$(dirname "$log")/verilated/$key"
if [ ! -x "$build/bench" ]; then
  mkdir -p "$build"
  "${SIM_EXE:-poppy}" verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -DFUNCTIONAL --x-initial unique --x-assign unique --top-module "$top" -f "$files" "${parameters[@]}" \
    --Mdir "$build" -o bench -j "${SIM_THREADS:-4}" > "$build.log" 2>&1 \
    || { echo "verilate.sh: the build failed, see $build.log" >&2; exit 1; }
fi
# The run's own report after $finish is left out of the log, whose last line is the bench's verdict.
status=0
"$build/bench" +verilator+seed+1 +verilator+rand+reset+2 +verilator+quiet "${plusargs[@]}" > "$log.full" 2>&1 \
  || status=$?
grep -v -E '^- (.*: Verilog \$finish|S i m u l a t i o n|Verilator: )' "$log.full" > "$log" || true
rm -f "$log.full"
exit $status
