#!/bin/bash
# scripts/power_ratio.sh [sim|measure|summary]: gate-level workload runs, power of their windows at TT, figures;
# POWER_STAGE=routed takes the routed netlists and their parasitics in place of the synthesized netlists
set -euo pipefail

step=${1:-all}
stage=${POWER_STAGE:-synth}
pin="scripts/pin ${POWER_CPUS:-12-14}"
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

fail() {
  echo "power_ratio: FAIL, $*" >&2
  exit 1
}

# netlists of the stage, and the wires of the routed ones
case $stage in
  synth)
    power_dir=${POWER_DIR:-build/power}
    slice_netlist=${SLICE_NETLIST:-build/flow/ccl_slice/synth/netlist.v}
    slice_lib=${SLICE_LIB:-build/flow/ccl_slice/abstract/ccl_slice_SS.lib}
    top_netlist=${TOP_NETLIST:-build/flow/ccl_top/synth/netlist.v}
    ;;
  routed)
    power_dir=${POWER_DIR:-build/power_routed}
    slice_final=${SLICE_FINAL:-build/route/ccl_slice/final}
    top_final=${TOP_FINAL:-build/toproute/final}
    slice_netlist=${SLICE_NETLIST:-$slice_final/6_final.v}
    top_netlist=${TOP_NETLIST:-$top_final/6_final.v}
    export POWER_SLICE_SPEF=${SLICE_SPEF:-$slice_final/6_final.spef}
    export POWER_TOP_SPEF=${TOP_SPEF:-$top_final/6_final.spef}
    ;;
  *)
    fail "unknown stage $stage"
    ;;
esac
export POWER_DIR=$power_dir POWER_STAGE=$stage

seconds_since() {
  awk -v start="$1" -v now="$(date +%s.%N)" 'BEGIN { printf "%.1f", now - start }'
}

figure() {
  local value
  value=$(sed -n "s/^FIGURE $1 \([0-9.]*\)$/\1/p" "$power_dir/sim/workload.log")
  [ -n "$value" ] || fail "the gate-level run gives no $1"
  echo "$value"
}

simulate() {
  rm -rf "$power_dir/netlists" "$power_dir/sim" "$power_dir/report"
  mkdir -p "$power_dir/netlists" "$power_dir/cells" "$power_dir/sim"

  # models of the L and SL cells, copied from the kit's RVT models, which have the same function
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
  ' "$PLATFORM_DIR"/verilog/stdcell/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v > "$power_dir/cells/asap7.v"
  grep -q '^module ICGx1_ASAP7_75t_L ' "$power_dir/cells/asap7.v" || fail "no clock gate model among the cell models"

  # netlists, with the top synthesized here until the flow has one
  [ -f "$slice_netlist" ] || fail "no slice netlist $slice_netlist"
  if [ ! -f "$top_netlist" ]; then
    [ "$stage" = synth ] || fail "no top netlist $top_netlist"
    [ -f "$slice_lib" ] || fail "no slice timing view $slice_lib for the top synthesis"
    $pin tools/power_sim.sh synth "$power_dir/top" "$slice_lib"
    top_netlist=$power_dir/top/netlist.v
  fi
  if [ "$stage" = routed ]; then
    # taps, fillers and decaps have neither a model nor a Liberty view, so both netlists go without them
    local models=("$power_dir/cells/asap7.v" model/macros/*.v)
    python3 scripts/power_netlist.py "$slice_netlist" -o "$power_dir/netlists/ccl_slice.v" -m "${models[@]}" ||
      fail "the slice netlist has cells that can't be simulated"
    python3 scripts/power_netlist.py "$top_netlist" -o "$power_dir/netlists/ccl_top.v" -m "${models[@]}" "$slice_netlist" ||
      fail "the top netlist has cells that can't be simulated"
  else
    cp "$top_netlist" "$power_dir/netlists/ccl_top.v"
    grep -q '^module ccl_slice\b' "$top_netlist" || cp "$slice_netlist" "$power_dir/netlists/ccl_slice.v"
  fi
  echo "power_ratio: $top_netlist and $slice_netlist"

  # bench, macro models, netlists and the two probes
  python3 scripts/sram_idle.py probe --slice "$slice_netlist" --top "$top_netlist" -o "$power_dir/sim/sram_probe.sv"
  {
    echo "-I tb"
    echo "$power_dir/cells/asap7.v"
    ls model/macros/*.v
    ls "$power_dir"/netlists/*.v
    python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['files']))"
    echo scripts/power_ratio_window.sv
    echo "$power_dir/sim/sram_probe.sv"
  } > "$power_dir/sim/files.f"

  # the whole workload, which gives the windows
  local started
  started=$(date +%s.%N)
  $pin tools/power_sim.sh sim "$power_dir/sim/files.f" "$power_dir/sim/workload.log" -- +test=workload ||
    fail "the gate-level run ended with an error"
  echo "FIGURE gate_sim_s $(seconds_since "$started")"
  grep -q '^BENCH PASS' "$power_dir/sim/workload.log" || fail "the gate-level run did not pass ($power_dir/sim/workload.log)"
  grep '^FIGURE' "$power_dir/sim/workload.log"

  # one run a window, from the start of the window and ended at its end, and the whole workload
  # once more with the macro enables dumped, which slows the simulator down tenfold
  started=$(date +%s.%N)
  local window start end from_ps
  for window in full idle narrow; do
    start=$(figure ${window}_start_ns)
    end=$(figure ${window}_end_ns)
    from_ps=$(awk -v ns="$start" 'BEGIN { printf "%.0f", ns * 1000 }')
    $pin tools/power_sim.sh sim "$power_dir/sim/files.f" "$power_dir/sim/$window.log" \
      "$power_dir/sim/$window.saif" "$from_ps" -- +test=workload +power_stop_ns="$end" &
    eval "job_$window=$!"
  done
  $pin tools/power_sim.sh sim "$power_dir/sim/files.f" "$power_dir/sim/sram.log" -- \
    +test=workload +sram_vcd="$power_dir/sim/sram.vcd" &
  job_sram=$!
  for window in full idle narrow sram; do
    eval "wait \$job_$window" || fail "the $window run ended with an error"
  done
  echo "FIGURE window_sim_s $(seconds_since "$started")"
  grep -q '^BENCH PASS' "$power_dir/sim/sram.log" || fail "the run with the macro enables did not pass"

  # each window run must match the whole run in its end and in the first pixel of the swath before it
  local stream line first
  for window in full idle narrow; do
    stream=$(figure full_start_ns)
    [ $window = narrow ] && stream=$(figure narrow_start_ns)
    line=$(grep '^POWER window_end_ns' "$power_dir/sim/$window.log") || fail "the $window window run did not reach its end"
    read -r _ _ end _ first <<< "$line"
    [ "$end" = "$(figure ${window}_end_ns)" ] && [ "$first" = "$stream" ] ||
      fail "the $window window run left the whole run: $line"
  done
}

measure() {
  rm -rf "$power_dir/report"
  mkdir -p "$power_dir/report"
  if [ "$stage" = routed ]; then
    [ -f "$POWER_TOP_SPEF" ] || fail "no top parasitics $POWER_TOP_SPEF"
    [ -f "$POWER_SLICE_SPEF" ] || fail "no slice parasitics $POWER_SLICE_SPEF"
  fi
  local started window
  started=$(date +%s.%N)
  for window in full idle narrow; do
    POWER_WINDOW=$window $pin sta -no_splash -exit scripts/power_ratio.tcl > "$power_dir/report/$window.log" 2>&1 &
    eval "job_$window=$!"
  done
  for window in full idle narrow; do
    eval "wait \$job_$window" || { grep '^power_ratio:' "$power_dir/report/$window.log"; fail "power of the $window window"; }
    grep '^power_ratio:' "$power_dir/report/$window.log"
  done
  echo "FIGURE power_analysis_s $(seconds_since "$started")"
}

summarize() {
  POWER_WINDOW=summary sta -no_splash -exit scripts/power_ratio.tcl | tee "$power_dir/report/summary.log"
}

case $step in
  sim) simulate ;;
  measure) measure ;;
  summary) summarize ;;
  all) simulate; measure; summarize ;;
  *) fail "unknown step $step" ;;
esac
