#!/bin/bash
# tools/unit_sizes.sh [UNIT..]
set -euo pipefail

out_root=${SIZE_DIR:-build/size/units}
threads=${SIZE_THREADS:-2}
tolerance=${SIZE_TOLERANCE:-2}
synth=${SYNTH:-gatesyn}
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}

# unit, module, level, instances in the level, parameters, boxed modules, clocks (the first times the ports)
# A level's own row is the level with every unit boxed: the slice's two clock gates, the top's
# spine reset stage.
units=$(cat <<'EOF'
slice_ctrl        slice_ctrl        ccl_slice 1 - - clk_pix,clk_dp
slice_window      slice_window      ccl_slice 1 - ram_1r1w_64x64 clk_pix,clk_dp
slice_curvature   slice_curvature   ccl_slice 1 - - clk_dp
slice_density     slice_density     ccl_slice 1 - - clk_dp
slice_stats       slice_stats       ccl_slice 1 - ram_1r1w_128x64 clk_pix,clk_dp
slice_compare     slice_compare     ccl_slice 1 - ram_1rw_64x28 clk_pix,clk_dp
slice_threshold   slice_threshold   ccl_slice 1 - - clk_thr
slice_feedthrough slice_feedthrough ccl_slice 1 - - clk_pix
ram_1r1w_64x64    ram_1r1w_64x64    ccl_slice 5 - - clk
ram_1r1w_128x64   ram_1r1w_128x64   ccl_slice 1 - - clk
ram_1rw_64x28     ram_1rw_64x28     ccl_slice 1 - - clk
slice_own         ccl_slice         ccl_slice 1 - slice_ctrl,slice_window,slice_curvature,slice_density,slice_stats,slice_compare,slice_threshold,slice_feedthrough clk_pix
top_stripe        top_stripe        ccl_top   8 - - clk_pix
record_fifo       record_fifo       ccl_top   8 - - clk_pix,group_clk
merge_node_4      merge_node        ccl_top   2 INPUTS=4,INDEX_BITS=2 - clk_pix
merge_node_2      merge_node        ccl_top   1 INPUTS=2,INDEX_BITS=1 - clk_pix
top_merge         top_merge         ccl_top   1 SLICES=8 record_fifo,merge_node clk_pix,group_clk
top_swath         top_swath         ccl_top   1 SLICES=8 - clk_pix
top_regs          top_regs          ccl_top   1 SLICES=8 - clk_pix,reg_clk
reset_sync        reset_sync        ccl_top   2 - - clk
top_own           ccl_top           ccl_top   1 SLICES=8 top_regs,top_swath,top_merge,top_stripe,reset_sync,ccl_slice clk_pix,reg_clk
EOF
)

unit_names=$(awk '{print $1}' <<< "$units")
if [ $# -eq 0 ]; then
  selected=$unit_names
else
  selected=$*
fi
for name in $selected; do
  if ! grep -qx "$name" <<< "$unit_names"; then
    echo "tools/unit_sizes.sh: no unit named $name; units are:" $unit_names >&2
    exit 1
  fi
done

design_files() {
  python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$1"
}
slice_rtl=$(design_files designs/ccl_slice.json)
top_rtl=$(design_files design.json)

# constraints of a unit alone
# Unit ports meet other units' registers inside the level, so every port gets 100 ps of the cycle
# at the unit's first clock, and the top's crossing rules where reg_clk is there.
write_sdc() {
  local clocks=$1 ports=$2 sdc=$3
  local reference=${clocks%%,*}
  {
    for clock in ${clocks//,/ }; do
      local period=1000
      [ "$clock" = reg_clk ] && period=10000
      echo "create_clock -name $clock -period $period [get_ports $clock*]"
      echo "set_clock_uncertainty -setup 30 [get_clocks $clock]"
      echo "set_clock_uncertainty -hold 8 [get_clocks $clock]"
    done
    echo
    echo "set_timing_derate -early 0.95 -cell_delay"
    echo "set_timing_derate -late 1.05 -cell_delay"
    echo "set_timing_derate -early 0.95 -net_delay"
    echo "set_timing_derate -late 1.05 -net_delay"
    echo "set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]"
    echo "set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64 */fakeram7_64x28}]"
    echo
    grep -q "^input scan_en " <<< "$ports" && echo "set_case_analysis 0 [get_ports scan_en]"
    grep -q "^input test_mode " <<< "$ports" && echo "set_case_analysis 0 [get_ports test_mode]"
    echo "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]"
    echo "set_load 5 [all_outputs]"
    echo
    local direction port bus pattern clock
    while read -r direction port bus; do
      grep -qxE "${clocks//,/|}|scan_en|test_mode" <<< "$port" && continue
      pattern=$port
      [ "$bus" = 1 ] && pattern="{$port[*]}"
      clock=$reference
      [[ ($port == host_* || $port == reg_rst_n) && $clocks == *reg_clk* ]] && clock=reg_clk
      echo "set_${direction}_delay -clock $clock -max 100 [get_ports $pattern]"
      echo "set_${direction}_delay -clock $clock -min 0 [get_ports $pattern]"
    done <<< "$ports"
    if [[ $clocks == *reg_clk* && $clocks == *clk_pix* ]]; then
      echo "set_max_delay -ignore_clock_latency 1000 -from [get_clocks reg_clk] -to [get_clocks clk_pix]"
      echo "set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk_pix] -to [get_clocks reg_clk]"
      echo "set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk_pix]"
      echo "set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks reg_clk]"
    fi
  } > "$sdc"
}

# ports of a module, one "direction name bus" a line
module_ports() {
  local module=$1
  shift
  awk -v module="$module" '
    $1 == "module" { sub(/[ (#].*/, "", $2); inside = ($2 == module) }
    inside && /^[ \t]*(input|output)/ {
      line = $0
      sub(/\/\/.*/, "", line)
      gsub(/[,;]/, " ", line)
      count = split(line, word, /[ \t]+/)
      direction = ""
      bus = 0
      for (i = 1; i <= count; i++) {
        if (word[i] == "input" || word[i] == "output") direction = word[i]
        else if (word[i] ~ /^\[/) bus = 1
        else if (word[i] ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && word[i] != "reg" && word[i] != "wire" && word[i] != "signed")
          last = word[i]
      }
      print direction, last, bus
    }
    inside && /^\);/ { inside = 0 }
  ' "$@"
}

# inverters and buffers that drive an output port of a unit netlist
port_drivers() {
  awk '
    $1 == "output" { for (i = 2; i <= NF; i++) { name = $i; gsub(/[;,]/, "", name); if (name !~ /^\[/) output[name] = 1 } }
    $1 ~ /^(INV|BUF)x/ { driver = 1; next }
    driver && /\.Y\(/ {
      net = $0
      sub(/.*\.Y\(/, "", net)
      sub(/[\[)].*/, "", net)
      if (net in output) count++
    }
    /\);/ { driver = 0 }
    END { print count + 0 }
  ' "$1"
}

# count of a module in a cell report
cell_count() {
  awk -v name="$2" '$NF == name { total += $1 } END { print total + 0 }' "$1"
}

mkdir -p "$out_root"
table=$out_root/unit_sizes.tsv
printf 'unit\tmodule\tlevel\tinstances\tcells\tregisters\tarea_um2\tport_drivers\n' > "$table"

for name in $selected; do
  read -r _ module level instances parameters boxes clocks <<< "$(awk -v name="$name" '$1 == name' <<< "$units")"
  unit_dir=$out_root/$name
  rm -rf "$unit_dir" && mkdir -p "$unit_dir"
  if [ "$level" = ccl_slice ]; then rtl=$slice_rtl; else rtl=$top_rtl; fi

  ports=$(module_ports "$module" $rtl)
  [ -n "$ports" ] || { echo "tools/unit_sizes.sh: no ports found for $module" >&2; exit 1; }
  write_sdc "$clocks" "$ports" "$unit_dir/unit.sdc"

  # the level's synthesis script, with the unit's parameters read ahead of it
  {
    echo "set argv [list $module $unit_dir/unit.sdc $unit_dir/synth $rtl]"
    if [ "$parameters" != - ]; then
      for parameter in ${parameters//,/ }; do
        echo "read_rtl -parameter $parameter"
      done
    fi
    echo "source tools/synth.tcl"
  } > "$unit_dir/run.tcl"

  box_list=""
  [ "$boxes" != - ] && box_list=${boxes//,/ }
  if ! SYNTH_THREADS=$threads SYNTH_BLOCKS="$box_list" SYNTH_BLOCK_LIBS="" \
      "$synth" "$unit_dir/run.tcl" > "$unit_dir/synth.log" 2>&1; then
    tail -20 "$unit_dir/synth.log" >&2
    echo "tools/unit_sizes.sh: synthesis of $name failed, see $unit_dir/synth.log" >&2
    exit 1
  fi

  results=$unit_dir/synth/results.txt
  cells=$(awk '$1 == "cells" { print $2 }' "$results")
  registers=$(awk '$1 == "registers" { print $2 }' "$results")
  area=$(awk '$1 == "area" { print $2 }' "$results")
  for box in $box_list; do
    cells=$((cells - $(cell_count "$unit_dir/synth/cells.txt" "$box")))
  done
  drivers=$(port_drivers "$unit_dir/synth/netlist.v")
  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$module" "$level" "$instances" "$cells" "$registers" "$area" "$drivers" >> "$table"
done

# table, then each whole level against the sum of its units
# A unit run drives every output port at its own polarity, and the level can fold such an inverter
# or buffer into the logic that reads the port, so the level is expected between the sum less these
# drivers and the sum, each widened by the tolerance.
awk -F '\t' -v tolerance="$tolerance" -v slice_whole="${SIZE_SLICE_SYNTH:-build/flow/ccl_slice/synth}" \
    -v top_whole="${SIZE_TOP_SYNTH:-build/flow/ccl_top/synth}" \
    -v slice_units="$(awk '$3 == "ccl_slice"' <<< "$units" | wc -l)" -v top_units="$(awk '$3 == "ccl_top"' <<< "$units" | wc -l)" '
  function whole(dir, figure,    line, word, value) {
    value = ""
    while ((getline line < (dir "/results.txt")) > 0) {
      split(line, word, " ")
      if (word[1] == figure) value = word[2]
    }
    close(dir "/results.txt")
    return value
  }
  function blocks(dir,    line, word, count) {
    count = 0
    while ((getline line < (dir "/cells.txt")) > 0) {
      split(line, word, " ")
      if (word[3] == "ccl_slice") count += word[1]
    }
    close(dir "/cells.txt")
    return count
  }
  BEGIN {
    expected["ccl_slice"] = slice_units
    expected["ccl_top"] = top_units
    printf "%-18s %-10s %9s %7s %9s %10s %12s\n", "unit", "level", "instances", "cells", "registers", "area_um2", "port_drivers"
  }
  NR == 1 { next }
  {
    printf "%-18s %-10s %9d %7d %9d %10.1f %12d\n", $1, $3, $4, $5, $6, $7, $8
    done[$3]++
    cells[$3] += $4 * $5
    registers[$3] += $4 * $6
    area[$3] += $4 * $7
    drivers[$3] += $4 * $8
  }
  END {
    status = 0
    for (level in done) {
      if (done[level] < expected[level]) continue
      dir = (level == "ccl_slice") ? slice_whole : top_whole
      whole_cells = whole(dir, "cells")
      if (whole_cells == "") {
        printf "%s: no whole-level synthesis in %s\n", level, dir
        status = 2
        continue
      }
      whole_cells -= blocks(dir)
      whole_registers = whole(dir, "registers")
      low = (cells[level] - drivers[level]) * (1 - tolerance / 100)
      high = cells[level] * (1 + tolerance / 100)
      printf "%s: units %d cells (%d port drivers), %d registers, %.1f um2; whole level %d cells, %d registers; %+.2f%% against the units\n",
        level, cells[level], drivers[level], registers[level], area[level], whole_cells, whole_registers,
        100 * (whole_cells - cells[level]) / cells[level]
      if (whole_cells < low || whole_cells > high || whole_registers != registers[level]) {
        printf "%s: FAIL, the whole level lies outside %d to %d cells or its registers differ\n", level, low, high
        status = 1
      }
    }
    exit status
  }
' "$table"
