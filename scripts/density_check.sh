#!/bin/bash
# scripts/density_check.sh OUT_DIR: the density unit against the reference model's density bin, at edge
# levels and distances on either side of each magnitude boundary, then at random; fails on any mismatch,
# on a missing pass line or on a run that ends in an error
set -euo pipefail

out_dir=$1

fail() {
  echo "density_check: FAIL, $*" >&2
  exit 1
}

sources=(model/ccl_model.sv rtl/slice_density.v scripts/density_check.sv)
for source in "${sources[@]}"; do
  [ -f "$source" ] || fail "no source $source"
done

rm -rf "$out_dir"
mkdir -p "$out_dir"
printf '%s\n' "${sources[@]}" > "$out_dir/files.f"

log=$out_dir/density.log
timeout 600 tools/checks_sim.sh "$out_dir/files.f" density_check_tb "$log" ||
  { grep -m 20 'DENSITY\|rror' "$log" >&2 || tail -20 "$log" >&2; fail "the run ended with an error ($log)"; }
if grep -q '^DENSITY \(ERROR\|FAIL\)' "$log"; then
  grep -m 21 '^DENSITY' "$log" >&2
  fail "the unit's bin differs from the model's ($log)"
fi
grep -q '^DENSITY PASS [1-9][0-9]* windows checked$' "$log" || fail "no pass line in $log"
grep '^DENSITY PASS' "$log"
