#!/bin/bash
# scripts/scan_shift.sh OUT_DIR CELLS NETLIST..: the chains traced in the netlists (blocks first, the
# top last) and flushed in the simulator, in shift mode
set -euo pipefail

out_dir=$1
cells=$2
shift 2
netlists=("$@")

fail() {
  echo "scan_shift: FAIL, $*" >&2
  exit 1
}

rm -rf "$out_dir"
mkdir -p "$out_dir"
[ -f "$cells" ] || fail "no cell models $cells"
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "no netlist $netlist"
done

# chains
python3 scripts/scan_shift_trace.py "${netlists[@]}" --report "$out_dir/chains.txt" \
  --include "$out_dir/scan_chains.svh" || fail "the chains of ${netlists[*]} could not be traced"

# files and top
top=$(sed -n 's/^\(ccl_[a-z]*\): .*/\1/p' "$out_dir/chains.txt")
{
  echo "-I $out_dir"
  if [ "$top" = ccl_top ]; then echo "+define+SCAN_TOP"; fi
  echo "$cells"
  echo tb/ccl_macro_probe.sv
  ls model/macros/*.v
  printf '%s\n' "${netlists[@]}"
  echo scripts/scan_shift.sv
} > "$out_dir/files.f"

started=$(date +%s)
tools/checks_sim.sh "$out_dir/files.f" scan_shift_tb "$out_dir/sim.log" ||
  { grep -m 20 'SCAN\|rror' "$out_dir/sim.log" >&2 || tail -20 "$out_dir/sim.log" >&2; fail "the run ended with an error ($out_dir/sim.log)"; }
echo "scan_shift: $top simulated in $(( $(date +%s) - started )) s"

# every traced chain must be reported as checked
grep -q '^SCAN PASS$' "$out_dir/sim.log" || fail "no pass in $out_dir/sim.log"
chains=$(grep -c '^chain ' "$out_dir/chains.txt")
checked=$(grep -c '^SCAN chain [0-9]* length [0-9]* inverted [01]: [1-9][0-9]* bits checked$' "$out_dir/sim.log" || true)
[ "$chains" -gt 0 ] && [ "$checked" = "$chains" ] || fail "$checked of $chains chains checked"
grep '^SCAN' "$out_dir/sim.log"
echo "scan_shift: $top PASS, $chains chains"
