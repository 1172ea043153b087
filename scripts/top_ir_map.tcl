# the top's static drop at its bumps, for reading the grid: worst drop of each rail and a drop map
# of each supply layer, from a routed DEF, a sign-off run's instance power and the bumps' feed points
source flow/lib/kit.tcl

set out $::env(IRMAP_OUT)
set scale $::env(IRMAP_SCALE)
set supply 0.7
file mkdir $out

proc irmap_fail {text} {
  puts "top_ir_map: FAIL, $text"
  exit 1
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(IRMAP_LEFS)] {
  read_lef $lef
}

# a load cell a rail, a pin on M6 that fits inside the M6 of a V6 array
set chan [open $out/loads.lef w]
foreach {net use} {VDD POWER VSS GROUND} {
  puts $chan "MACRO ir_load_$net\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE 0.054 BY 0.054 ;"
  puts $chan "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.054 0.054 ;"
  puts $chan "    END\n  END $net\nEND ir_load_$net\n"
}
puts $chan "END LIBRARY"
close $chan
read_lef $out/loads.lef
read_def $::env(IRMAP_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# resistance a square and a cut, as sign-off's IR item takes them for the kit (run i3's script);
# the technology LEF gives none
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

# instance power of a sign-off run at the full-load workload; each slice draws its own sign-off power
set slice_watts [expr {$::env(IRMAP_SLICE_MW) * 1e-3 * $scale}]
set chan [open $::env(IRMAP_POWER)]
gets $chan
set total 0.0
set missing 0.0
set slices 0
while {[gets $chan line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![string is double -strict $watts]} {
    irmap_fail "unreadable power line: $line"
  }
  if {$cell eq "ccl_slice"} {
    incr slices
    continue
  } else {
    set watts [expr {$watts * $scale}]
  }
  if {$watts == 0.0} {
    continue
  }
  # the DEF escapes the brackets of names from the hierarchy
  set name [string map {\[ \\[ \] \\]} $name]
  # a power table of an earlier layout of the same netlist lacks only repair's cells
  if {[$block findInst $name] eq "NULL"} {
    set missing [expr {$missing + $watts}]
    continue
  }
  set_pdnsim_inst_power -inst $name -power $watts
  set total [expr {$total + $watts}]
}
close $chan
if {$slices != 8} {
  irmap_fail "the power table holds $slices slices"
}
# each slice's power spread evenly over the V6 arrays that join its M6 supply pins to the top's M7
# straps, a load cell on each, since the analysis would otherwise draw a block's whole current at one
# node near its centre
set loads 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ccl_slice"} {
    continue
  }
  set outline [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set sites {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x > [$outline xMin] && $x < [$outline xMax] && $y > [$outline yMin] && $y < [$outline yMax]} {
          lappend sites [list $x $y]
        }
      }
    }
    if {[llength $sites] == 0} {
      irmap_fail "no V6 array of $net_name over [$inst getName]"
    }
    set master [[ord::get_db] findMaster ir_load_$net_name]
    set share [expr {$slice_watts / [llength $sites]}]
    foreach site $sites {
      lassign $site x y
      set load [odb::dbInst_create $block $master ir_load_[incr loads]]
      $load setLocation [expr {$x - 27}] [expr {$y - 27}]
      $load setPlacementStatus FIRM
      [$load findITerm $net_name] connect $net
      set_pdnsim_inst_power -inst [$load getName] -power $share
    }
    if {$net_name eq "VDD"} {
      set total [expr {$total + $slice_watts}]
    }
  }
}
puts "top_ir_map: $loads load cells under the slices"
puts [format "top_ir_map: %.3f mW at %.2f times the workload, %.3f mW of cells not in this layout left out" \
  [expr {1e3 * $total}] $scale [expr {1e3 * $missing}]]
if {$missing > 0.01 * $total} {
  irmap_fail "the power table is not of this layout"
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# feed points: the block's own supply pins become wires, and a pin box on M9 at each point
set points {}
set chan [open $::env(IRMAP_SOURCES)]
while {[gets $chan line] >= 0} {
  lassign $line net layer x y width
  dict lappend points $net [list $layer $x $y $width]
}
close $chan
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    irmap_fail "no feed point of $net_name"
  }
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$net getBTerms] 0]
  set pin [odb::dbBPin_create $term]
  foreach point [dict get $points $net_name] {
    lassign $point layer x y width
    set half [expr {$width / 2.0}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {round(($x - $half) * $dbu)}] \
      [expr {round(($y - $half) * $dbu)}] [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]
  }
  $pin setPlacementStatus FIRM
  puts "top_ir_map: $net_name fed at [llength [dict get $points $net_name]] points"
}

# each rail, with its worst drop and a map a supply layer
foreach net_name {VDD VSS} {
  set voltage_file $out/$net_name.voltage.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file -enable_em -em_outfile $out/$net_name.current.csv
  set chan [open $voltage_file]
  gets $chan
  set worst 0.0
  set where ""
  while {[gets $chan line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      irmap_fail "unreadable line in $voltage_file: $line"
    }
    set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst at ($x, $y)"
    }
  }
  close $chan
  puts [format "FIGURE top_ir_%s_pct %.3f (%.2f mV at %s)" [string tolower $net_name] \
    [expr {100.0 * $worst / $supply}] [expr {1e3 * $worst}] $where]
  gui::set_heatmap IRDrop Net $net_name
  foreach layer {M1 M6 M7 M8 M9} {
    gui::set_heatmap IRDrop Layer $layer
    gui::set_heatmap IRDrop rebuild
    gui::dump_heatmap IRDrop $out/${net_name}_$layer.csv
  }
}
puts "top_ir_map: done"
