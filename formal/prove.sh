#!/usr/bin/env bash
set -euo pipefail

build=$1
proof=$2
mode=${3:-prove}

# PROOFS
# The start is the mutated flop bit. The frontier lists every net through which the cone of that
# bit leaves the units of the harness. The cuts are shared data nets outside the cone.
case $proof in
  window_tag)
    mutant="15 rtl/hann_window.sv:138 window tag bit 1 stuck at 0"
    unit=rtl/hann_window.sv
    instance=u_window
    sources="rtl/clock_gate.sv rtl/sram_2048x39.sv rtl/twiddle_rom.sv rtl/fft_bf2.sv rtl/complex_mult.sv
      rtl/fft64.sv rtl/hann_rom.sv rtl/hann_window.sv rtl/spectrum_store.sv"
    units="u_window. u_spectrum. u_fft."
    start="u_window.tag[5][1]"
    frontier="u_fft.input_inverse u_spectrum.wr_valid u_spectrum.peak_valid u_spectrum.wr_cur
      u_spectrum.wr_bank u_spectrum.wr_addr u_spectrum.peak_maps"
    cuts=""
    connects=""
    invariants=""
    check="formal/window_tag_bit0.patch u_window.tag[5][0]"
    ;;
  fft_direction)
    mutant="11 rtl/fft64.sv:167 stage-2 direction taken at position 2"
    unit=rtl/fft64.sv
    instance=u_fft
    sources="rtl/clock_gate.sv rtl/sram_2048x39.sv rtl/twiddle_rom.sv rtl/fft_bf2.sv rtl/complex_mult.sv
      rtl/fft64.sv rtl/spectrum_store.sv rtl/peak_top4.sv rtl/pass_sequencer.sv"
    units="u_fft. u_spectrum. u_peak."
    start="u_fft.stage2_bf2ii_inverse[0]"
    frontier="u_spectrum.pin_wdata[0] u_spectrum.pin_wdata[1] u_spectrum.pin_wdata[2] u_spectrum.pin_wdata[3]
      u_peak.index[0] u_peak.index[1] u_peak.index[2] u_peak.index[3]
      u_peak.value[0] u_peak.value[1] u_peak.value[2] u_peak.value[3]"
    cuts="u_fft.stage2_bf2i_re u_fft.stage2_bf2i_im"
    connects="u_invariants.fft_in_index=gold.fft_in_index
      u_invariants.index_1=gold.unit.u_fft.index_1
      u_invariants.valid_line=gold.unit.u_fft.valid_line
      u_invariants.previous_flag=gold.unit.u_fft.stage1_twiddle_inverse
      u_invariants.flag_gold=gold.unit.u_fft.stage2_bf2ii_inverse
      u_invariants.flag_gate=gate.unit.u_fft.stage2_bf2ii_inverse
      u_invariants.sample_valid=gold.u_peak.sample_valid
      u_invariants.placed_first=gold.u_peak.placed_first
      u_invariants.stayed=gold.u_peak.stayed"
    # Data of the cone match wherever the sample that they belong to is valid.
    line=gold.unit.u_fft.valid_line
    invariants="unit.u_fft.u_stage2_bf2ii.out_re@$line[77] unit.u_fft.u_stage2_bf2ii.out_im@$line[77]
      unit.u_fft.u_stage2_bf2ii.feedback[0]@$line[76]
      $(for k in $(seq 0 9); do echo "unit.u_fft.padding[$k]@$line[$((78 + k))]"; done)
      u_spectrum.out_re@gold.u_spectrum.out_valid u_spectrum.out_im@gold.u_spectrum.out_valid
      u_spectrum.wr_data@gold.u_spectrum.wr_valid u_spectrum.peak_value@gold.u_spectrum.peak_valid
      u_peak.next_value@gold.u_peak.next_valid u_peak.sample_value@gold.u_peak.sample_valid
      u_peak.sample_ahead@gold.u_peak.sample_valid u_peak.sample_over_last@u_invariants.over_last_read
      u_peak.held u_peak.stayed u_peak.placed u_peak.placed_first"
    check="formal/fft_direction_bit2.patch u_fft.stage2_bf2ii_inverse[0]"
    ;;
  *)
    echo "prove: no proof named $proof" >&2
    exit 1
    ;;
esac

patch=formal/$proof.patch
work=$build/$proof
# The check run takes a nearby mutant that is not equivalent and passes only if the proof fails.
if [ "$mode" = check ]; then
  read -r patch start <<< "$check"
  mutant="check $(basename "$patch" .patch)"
  work=$build/${proof}_check
fi
rm -rf "$work"
mkdir -p "$work"
# patch refuses a path through a symbolic link, and the build folder may be one.
work=$(cd "$work" && pwd -P)
trap 'echo "mutant $mutant: ERROR before the proof ran (see $work)"' ERR

# MUTATED COPY
mutated=$work/$(basename "$unit" .sv)_$proof.sv
patch -s -o "$mutated" "$unit" "$patch"

# CONE IN THE BLOCK
# The harness may stand in for the block only if the cone stays inside its units.
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
yosys -q -l "$work/block.log" -p "
  read_verilog formal/cells.v
  read_slang --top gme_top --ignore-assertions --ignore-timing $rtl
  hierarchy -top gme_top
  proc
  flatten
  delete t:\$print t:\$scopeinfo t:\$check
  memory_map
  opt_clean
  dffunmap
  write_json $work/block.json"
python3 formal/miter.py cone "$work/block.json" --start "$start" --stop $frontier --inside $units \
  > "$work/cone.txt"

# MITER
# Only the mutated unit sits under the generate block named unit in the harness.
in_harness() {
  for name in "$@"; do
    case $name in
      $instance.*) echo "unit.$name" ;;
      *) echo "$name" ;;
    esac
  done
}
# The assertions of the RTL itself are left out, and so are the harness's own when unused.
own_checks=""
[ -z "$invariants" ] && own_checks="t:\$check a:src=formal/* %i %u"
yosys -q -l "$work/miter.log" -p "
  read_verilog formal/cells.v
  read_slang --top $proof --ignore-timing $(echo $sources) $mutated formal/$proof.sv
  hierarchy -top $proof
  proc
  flatten
  delete t:\$check a:src=rtl/* %i t:\$check a:src=*/$(basename "$mutated")* %i %u $own_checks
  chformal -lower
  delete t:\$print t:\$scopeinfo
  memory_map
  setattr -set keep 1 t:\$dff t:ICGx1_ASAP7_75t_R t:fakeram*
  opt_clean
  dffunmap
  write_json $work/flat.json"
python3 formal/miter.py build "$work/flat.json" "$work/miter.json" --start "$(in_harness "$start")" \
  --assume-initial rst --cut $(in_harness $cuts) --connect $connects \
  --equal $(in_harness $frontier) $invariants > "$work/miter.txt"

# PROOF
cp "formal/$proof.sby" "$work/"
start_time=$(date +%s)
(cd "$work" && sby -f "$proof.sby" "$mode" > sby.log 2>&1) || true
seconds=$(( $(date +%s) - start_time ))
status=$(cut -d' ' -f1 "$work/${proof}_$mode/status" 2>/dev/null || true)
depth=$(sed -n 's/.*summary: *failed assertion \(.*step [0-9]*\).*/\1/p' "$work/sby.log" | head -1)
if [ "$mode" = check ]; then
  if [ "$status" = FAIL ] && [ -n "$depth" ]; then
    echo "$mutant: difference found as expected, $depth, after ${seconds} s"
    exit 0
  fi
  echo "$mutant: ${status:-ERROR}, but a difference was expected (see $work/sby.log)"
  exit 1
fi
if [ "$status" = PASS ]; then
  echo "mutant $mutant: equivalent at the block ports, proved in ${seconds} s"
  exit 0
fi
echo "mutant $mutant: ${status:-ERROR}${depth:+, $depth}, after ${seconds} s (see $work/sby.log)"
exit 1
