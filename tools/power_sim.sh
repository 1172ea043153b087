#!/bin/bash
# tools/power_sim.sh synth OUT_DIR SLICE_LIB
# tools/power_sim.sh sim FILE_LIST LOG [SAIF FROM_PS] -- PLUSARGS..
set -euo pipefail

threads=${POWER_THREADS:-3}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

case $1 in
  synth)
    # the top with ccl_slice kept as a box, as the flow synthesizes it
    out_dir=$2
    slice_lib=$3
    mkdir -p "$out_dir"
    SYNTH_THREADS=$threads SYNTH_BLOCKS=ccl_slice SYNTH_BLOCK_LIBS=$slice_lib \
      gatesyn tools/synth.tcl ccl_top constraints/ccl_top_func.sdc "$out_dir" $(ls rtl/*.v | sort) \
      > "$out_dir/synth.log" 2>&1 || { tail -20 "$out_dir/synth.log"; exit 1; }
    ;;
  sim)
    # registers start from random values, because a net that is unknown has no toggles to count, and
    # every run has the same seed and start, so a window run repeats the whole run up to its end
    file_list=$2
    log=$3
    shift 3
    activity=()
    if [ "$1" != "--" ]; then
      activity=(--activity "$1" --activity-scope ccl_tb.dut --activity-from "$2")
      shift 2
    fi
    shift
    poppy sim -f "$file_list" --top ccl_tb --top power_window --top sram_probe -nospecify \
      --seed 1 -initreg random:1 --threads 1 --build-threads 1 "${activity[@]}" "$@" > "$log" 2>&1
    ;;
  *)
    echo "tools/power_sim.sh: unknown step $1" >&2
    exit 1
    ;;
esac
