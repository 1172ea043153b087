proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  return [$iterm getNet]
}

proc connect_pin {inst pin net} {
  [$inst findITerm $pin] connect $net
}

# every plain flop becomes the scan flop of the same size and Vt, under the same name
proc swap_scan_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> size vt]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [pin_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        connect_pin $scan_flop $pin $net
      }
    }
    connect_pin $scan_flop SE $scan_enable
    incr swapped
  }
  return $swapped
}

proc flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# order one chain's flops in bands of the given height in microns, north to south, alternating west and east
proc serpentine {flops band} {
  set band [expr {$band * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set keyed {}
  foreach inst $flops {
    lassign [flop_centre $inst] x y
    set row [expr {-int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# flops are cut into chains of equal length by x, and each chain is stitched by location from its
# scan_in port to its scan_out port; a chain never ends on a flop that matches avoid_last
proc stitch_scan_chains {flops ports band avoid_last} {
  set block [ord::get_db_block]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [flop_centre $inst] 0] $inst]
  }
  set by_x {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend by_x [lindex $entry 1]
  }

  set count [llength $ports]
  set total [llength $by_x]
  set lengths {}
  set start 0
  foreach pair $ports {
    lassign $pair scan_in scan_out
    set chain_index [llength $lengths]
    set end [expr {($chain_index + 1) * $total / $count}]
    set chain [serpentine [lrange $by_x $start [expr {$end - 1}]] $band]
    set start $end

    while {[string match $avoid_last [[lindex $chain end] getName]]} {
      set chain [linsert [lrange $chain 0 end-1] end-1 [lindex $chain end]]
    }

    set previous [[$block findBTerm $scan_in] getNet]
    foreach inst $chain {
      connect_pin $inst SI $previous
      set previous [pin_net $inst QN]
    }

    drive_scan_output $scan_out $previous [lindex $chain end]

    lappend lengths [llength $chain]
  }
  remove_idle_ties
  return $lengths
}

# the RTL ties a scan output low; its driver is turned into a buffer from the chain's end, placed at
# the anchor instance
proc drive_scan_output {port net anchor} {
  set block [ord::get_db_block]
  set out_net [[$block findBTerm $port] getNet]
  set buffer ""
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[$driver findITerm A] ne "NULL"} {
      set buffer $driver
    } else {
      $iterm disconnect
    }
  }
  if {$buffer eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port}_buffer]
    connect_pin $buffer Y $out_net
  }
  [$buffer findITerm A] disconnect
  connect_pin $buffer A $net
  set box [$anchor getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# the port or pin at the root of a flop's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          if {[$driver findITerm $pin] ne "NULL"} {
            set next [[$driver findITerm $pin] getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc remove_idle_ties {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
