# openroad scripts/ir_drop.tcl, with IR_LEVEL slice or top: static drop at TT at the full-load workload
set power_procedures_only 1
source scripts/power_ratio.tcl
source flow/lib/kit.tcl

set level [expr {[info exists ::env(IR_LEVEL)] ? $::env(IR_LEVEL) : "slice"}]
set def_file [expr {[info exists ::env(IR_DEF)] ? $::env(IR_DEF) : "build/flow/ccl_$level/place/3_place.def"}]
set out_dir $power_dir/ir
set supply 0.7
set limits {slice 0.4 top 2.0}

# macro power for analysis, in watts
set macro_power {fakeregfile_64x64 1.5e-3 fakeregfile_128x64 1.5e-3 fakeram7_64x28 0.8e-3}

# a rough top: one bump of each rail every 50 um, each rail on its own
set bump_pitch 50

proc ir_fail {text} {
  puts "ir_drop: FAIL, $text"
  exit 1
}

# bumps of one rail on a square grid, each on the nearest M9 strap of its net, replace the
# supply pins at the die edges, which the analysis would otherwise take as the only feed
proc place_bumps {net_name pitch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M9]
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$straps eq {}} {
    ir_fail "$net_name has no M9 strap for bumps"
  }
  set bterm [lindex [$net getBTerms] 0]
  foreach term [$net getBTerms] {
    foreach bpin [$term getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set die [$block getDieArea]
  set step [expr {$pitch * $dbu}]
  set half [expr {$dbu}]
  set bumps 0
  for {set x [expr {[$die xMin] + $step / 2}]} {$x < [$die xMax]} {set x [expr {$x + $step}]} {
    for {set y [expr {[$die yMin] + $step / 2}]} {$y < [$die yMax]} {set y [expr {$y + $step}]} {
      set best {}
      set best_distance inf
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set px [expr {min(max($x, $x0 + $half), $x1 - $half)}]
        set py [expr {min(max($y, $y0 + $half), $y1 - $half)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $px $py]
        }
      }
      lassign $best px py
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $layer [expr {$px - $half}] [expr {$py - $half}] [expr {$px + $half}] [expr {$py + $half}]
      $bpin setPlacementStatus FIRM
      incr bumps
    }
  }
  puts "ir_drop: $bumps bumps on $net_name at a $pitch um pitch"
}

if {![dict exists $limits $level]} {
  ir_fail "IR_LEVEL is $level"
}

# standard-cell power of each slice at full load, synthesized netlist
set report_file $power_dir/report/full.tsv
if {![file exists $report_file]} {
  ir_fail "no full-load power ($report_file)"
}
set chan [open $report_file]
gets $chan
while {[gets $chan line] >= 0} {
  lassign [split $line \t] label cells internal switching leakage total
  if {[regexp {^(slice|patch)(\d+)$} $label -> kind number]} {
    set slice_power($number) [expr {[info exists slice_power($number)] ? $slice_power($number) + $total : $total}]
  }
}
close $chan
if {[array size slice_power] != 8} {
  ir_fail "$report_file does not hold eight slices"
}
set slice_macros 0.0
foreach {master count} {fakeregfile_64x64 5 fakeregfile_128x64 1 fakeram7_64x28 1} {
  set slice_macros [expr {$slice_macros + $count * [dict get $macro_power $master]}]
}

# placed database
if {![file exists $def_file]} {
  ir_fail "no placed $level ($def_file)"
}
foreach file [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $file
}
foreach file [concat [cell_libs TT] $macro_libs] {
  read_liberty $file
}
if {$level eq "top"} {
  read_lef build/flow/ccl_slice/abstract/ccl_slice.lef
  read_liberty build/flow/ccl_slice/abstract/ccl_slice_TT.lib
}
read_def $def_file
source $::env(PLATFORM_DIR)/setRC.tcl
# the kit's RC file stops at M7 and the analysis refuses a layer without resistance, so M8 and
# M9 take about the resistance of M7
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
create_clock -name clk_pix -period 1000 [get_ports clk_pix]
estimate_parasitics -placement

# full-load activity: the slice with the most power, or the top's own cells
if {$level eq "slice"} {
  set slice [lindex [lsort -real -decreasing -stride 2 -index 1 [array get slice_power]] 0]
  set scope [list ccl_tb dut "g_slice\[$slice\].u_slice"]
  puts [format "ir_drop: activity of slice %d, %.3f mW of its synthesized cells" $slice [expr {1000.0 * $slice_power($slice)}]]
} else {
  set scope {ccl_tb dut}
}
set bounds [window_bounds $power_dir/sim/workload.log]
set duration_ps [expr {round(([dict get $bounds full end] - [dict get $bounds full start]) * 1000)}]
set leaf_pins 0
collect_nets [sta::top_instance] ""
lassign [annotate $power_dir/sim/full.saif $duration_ps $scope] clock_density unknown_pct found in_scope
puts [format "ir_drop: %d of %d nets of the activity found, %d of %d leaf pins annotated, the rest propagated" \
  $found $in_scope $annotated $leaf_pins]
if {abs($clock_density - 2e9) > 2e7 || $found < 0.95 * $in_scope} {
  ir_fail "the activity does not fit the placed netlist"
}

# cells from the activity, macros at their estimates, each slice at its cells and macros
set scene [sta::cmd_scene]
set cell_power 0.0
set macro_total 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
  } elseif {$master eq "ccl_slice"} {
    if {![regexp {^g_slice\\?\[(\d+)\\?\]\.u_slice$} $name -> number]} {
      ir_fail "slice instance $name"
    }
    set power [expr {$slice_power($number) + $slice_macros}]
  } else {
    set sta_inst [sta::find_instance $name]
    if {$sta_inst ne "NULL"} {
      set cell_power [expr {$cell_power + [lindex [sta::instance_power $sta_inst $scene] 3]}]
    }
    continue
  }
  set_pdnsim_inst_power -inst $name -power $power
  set macro_total [expr {$macro_total + $power}]
  set block($name) 1
}
puts [format "FIGURE ir_%s_cell_mw %.3f" $level [expr {1000.0 * $cell_power}]]
puts [format "FIGURE ir_%s_block_mw %.3f" $level [expr {1000.0 * $macro_total}]]

# the slice fed over its M6 supply pins, the top over bumps on M9
file mkdir $out_dir
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set worst_pct 0.0
foreach net {VDD VSS} {
  if {$level eq "top"} {
    place_bumps $net $bump_pitch
  }
  set voltage_file $out_dir/${level}_$net.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net -voltage_file $voltage_file -error_file $out_dir/${level}_$net.errors.txt
  if {![file exists $voltage_file]} {
    ir_fail "no node voltages for $net"
  }
  set chan [open $voltage_file]
  gets $chan
  set worst 0.0
  set where ""
  set cell_worst 0.0
  set nodes 0
  while {[gets $chan line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      ir_fail "unreadable line in $voltage_file: $line"
    }
    incr nodes
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
    if {![info exists block($inst)] && $drop > $cell_worst} {
      set cell_worst $drop
    }
  }
  close $chan
  if {$nodes == 0} {
    ir_fail "no node voltage for $net in $voltage_file"
  }
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "ir_drop: %s worst %.3f mV at %s, %.3f mV at a standard cell" $net [expr {1000.0 * $worst}] $where \
    [expr {1000.0 * $cell_worst}]]
  puts [format "FIGURE ir_%s_%s_mv %.3f" $level [string tolower $net] [expr {1000.0 * $worst}]]
  puts [format "FIGURE ir_%s_%s_pct %.3f" $level [string tolower $net] $pct]
  set worst_pct [expr {max($worst_pct, $pct)}]
}
puts [format "FIGURE ir_%s_pct %.3f" $level $worst_pct]
if {$worst_pct > [dict get $limits $level]} {
  ir_fail [format "the %s drops %.3f%% of %.1f V, limit %.1f%%" $level $worst_pct $supply [dict get $limits $level]]
}
puts "ir_drop: PASS"
exit 0
