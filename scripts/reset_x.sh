#!/bin/bash
# scripts/reset_x.sh OUT_DIR top|slice rtl|netlist SOURCE..: runs from an unknown start through the
# shortest resets, each case its own run, and fails on any unknown control output after the release
set -euo pipefail

out_dir=$1
level=$2
form=$3
shift 3
sources=("$@")

fail() {
  echo "reset_x: FAIL, $*" >&2
  exit 1
}

rm -rf "$out_dir"
mkdir -p "$out_dir"
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no source $source"
done

{
  if [ "$level" = slice ]; then echo "+define+RESET_SLICE"; fi
  echo tb/ccl_macro_probe.sv
  ls model/macros/*.v
  printf '%s\n' "${sources[@]}"
  echo scripts/reset_x.sv
} > "$out_dir/files.f"

# cases: name and plusargs
case $level in
  top)
    cases=("together +pix_low_ns=40 +reg_low_ns=40"
           "own_minimum +pix_low_ns=40 +reg_low_ns=30"
           "late_phase +pix_low_ns=40 +reg_low_ns=30 +reg_phase_ns=7.9")
    ;;
  slice)
    cases=("one_cycle +reset_cycles=1")
    ;;
  *)
    fail "unknown level $level"
    ;;
esac

options=()
case $form in
  rtl) ;;
  netlist) options+=(+stitched) ;;
  *) fail "unknown form $form" ;;
esac

for entry in "${cases[@]}"; do
  read -r -a words <<< "$entry"
  name=${words[0]}
  log=$out_dir/$name.log
  tools/checks_sim.sh "$out_dir/files.f" reset_x_tb "$log" "${options[@]}" "${words[@]:1}" ||
    { grep -m 20 'RESET\|rror' "$log" >&2 || tail -20 "$log" >&2; fail "$level $name ended with an error ($log)"; }
  grep -q '^RESET PASS$' "$log" || fail "no pass in $log"
  grep '^RESET' "$log" | sed "s/^/$level $name: /"
done
echo "reset_x: $level $form PASS, ${#cases[@]} cases"
