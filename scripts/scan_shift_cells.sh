#!/bin/bash
# scripts/scan_shift_cells.sh OUT_FILE: cell models for gate-level runs, the L and SL cells copied
# from the kit's RVT models, which have the same function
set -euo pipefail

out=$1
mkdir -p "$(dirname "$out")"
awk '
  BEGIN { split("R L SL", suffix, " ") }
  /^primitive / { name = $2; sub(/\(.*/, "", name); keep = !(name in seen); seen[name] = 1; primitive = 1 }
  primitive { if (keep) print; if (/^endprimitive/) primitive = 0; next }
  /^module / { module = 1; body = "" }
  module {
    body = body $0 "\n"
    if (/^endmodule/) {
      module = 0
      for (i = 1; i <= 3; i++) { text = body; gsub(/_ASAP7_75t_R/, "_ASAP7_75t_" suffix[i], text); printf "%s", text }
    }
    next
  }
  /^`(timescale|celldefine|endcelldefine)/ { print }
' "$PLATFORM_DIR"/verilog/stdcell/{asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*,empty}.v > "$out.new"
grep -q '^module SDFHx1_ASAP7_75t_L ' "$out.new" || { echo "scan_shift_cells: no scan flop model in $out" >&2; exit 1; }
mv "$out.new" "$out"
