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

# the last flop that does not match avoid_last moves to the end of the chain
proc end_chain_clear {chain avoid_last} {
  set last [expr {[llength $chain] - 1}]
  while {$last >= 0 && [string match $avoid_last [[lindex $chain $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "every flop of a chain matches $avoid_last"
  }
  return [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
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

    set chain [end_chain_clear $chain $avoid_last]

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

# chains stitched again once the clock tree is built, in the order of a walk down the tree. Flops on
# one leaf follow each other and a step between leaves shares as much of the tree as it can, because
# hold on a hop pays for the derates on the clock path that its two flops do not share.
proc order_scan_chains {clock ports avoid_last} {
  set block [ord::get_db_block]

  # chains as stitched
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      dict set sources [$inst getName] [scan_source [$inst findITerm SI]]
    }
  }
  set next [dict create]
  dict for {name source} $sources {
    dict set next $source $name
  }
  set old_chains {}
  set members [dict create]
  foreach pair $ports {
    set chain {}
    set link "port [lindex $pair 0]"
    while {[dict exists $next $link]} {
      set name [dict get $next $link]
      lappend chain [$block findInst $name]
      dict set members $name 1
      set link "flop $name"
    }
    if {$chain eq {}} {
      error "no scan chain starts at [lindex $pair 0]"
    }
    lappend old_chains $chain
  }

  # the tree from its port, with each flop's leaf net and nearest clock gate
  set root [[$block findBTerm $clock] getNet]
  set tree [clock_subtree $root $clock $members places]
  set found [llength [dict get $tree all]]
  if {$found != [dict size $members]} {
    error "$found of the [dict size $members] flops of the $clock chains are found under its tree"
  }

  # walk from the first scan input, then cut into chains of equal length
  set cursor [port_centre [lindex $ports 0 0]]
  set order [order_subtree $tree cursor]
  set total [llength $order]
  set count [llength $ports]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    lappend chains [end_chain_clear $chain $avoid_last]
  }

  puts "scan order $clock: chain, flops, hops on one leaf, between leaves of one gate, between branches,\
    links and SI nets (um)"
  report_scan_chains before $ports $old_chains $places

  # new links; each chain's first flop takes the net that the port drove
  set heads {}
  foreach old_chain $old_chains {
    lappend heads [[[lindex $old_chain 0] findITerm SI] getNet]
  }
  set unused {}
  foreach chain $chains previous $heads pair $ports {
    foreach inst $chain {
      set scan_in [$inst findITerm SI]
      if {[$scan_in getNet] ne $previous} {
        lappend unused [[$scan_in getNet] getName]
        $scan_in disconnect
        $scan_in connect $previous
      }
      set previous [pin_net $inst QN]
    }
    set out_net [[$block findBTerm [lindex $pair 1]] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        lappend unused [[[[$iterm getInst] findITerm A] getNet] getName]
      }
    }
    drive_scan_output [lindex $pair 1] $previous [lindex $chain end]
  }
  set removed 0
  foreach name [lsort -unique $unused] {
    incr removed [remove_unloaded_net $name]
  }

  report_scan_chains after $ports $chains $places
  puts "scan order $clock: $removed cells and nets left without loads removed"
}

# the flop or port whose output reaches an SI pin, through buffers and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "port [$bterm getName]"
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver findITerm SI] ne "NULL"} {
      return "flop [$driver getName]"
    }
    if {[$driver findITerm A] eq "NULL" || [$driver findITerm B] ne "NULL"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a clock net's subtree as a dict of its own chain flops, the subtrees below its buffers, inverters
# and gates, and every chain flop under it as {inst x y}, with each flop's leaf net and gate in places
proc clock_subtree {net gate members places_name} {
  upvar $places_name places
  set flops {}
  set children {}
  set all {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set output NULL
    set child_gate $gate
    if {$pin eq "CLK" && [$inst findITerm SI] ne "NULL"} {
      if {[dict exists $members [$inst getName]]} {
        lassign [flop_centre $inst] x y
        lappend flops [list $inst $x $y]
        dict set places [$inst getName] [list [$net getName] $gate $x $y]
      }
      continue
    } elseif {$pin eq "CLK" && [$inst findITerm GCLK] ne "NULL"} {
      set output [[$inst findITerm GCLK] getNet]
      set child_gate [$inst getName]
    } elseif {$pin eq "A" && [$inst findITerm Y] ne "NULL" && [$inst findITerm B] eq "NULL"} {
      set output [[$inst findITerm Y] getNet]
    }
    if {$output eq "NULL"} {
      continue
    }
    set child [clock_subtree $output $child_gate $members places]
    if {[llength [dict get $child all]]} {
      lappend children $child
      lappend all {*}[dict get $child all]
    }
  }
  lappend all {*}$flops
  dict create flops $flops children $children all $all
}

# depth first, each step to the branch or leaf with the flop nearest to where the walk stands
proc order_subtree {tree cursor_name} {
  upvar $cursor_name cursor
  set items [dict get $tree children]
  if {[llength [dict get $tree flops]]} {
    lappend items [dict create flops [dict get $tree flops] children {} all [dict get $tree flops]]
  }
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [nearest_flop [dict get $item all] $cursor]
      if {$best_distance eq "" || [lindex $distance 0] < $best_distance} {
        set best $index
        set best_distance [lindex $distance 0]
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    if {[llength [dict get $item children]]} {
      lappend order {*}[order_subtree $item cursor]
      continue
    }
    set path [leaf_path [dict get $item flops] $cursor]
    foreach flop $path {
      lappend order [lindex $flop 0]
    }
    set cursor [lrange [lindex $path end] 1 2]
  }
  return $order
}

# a short open path through a leaf's flops from the cursor, by nearest neighbour and then 2-opt
proc leaf_path {flops cursor} {
  set path {}
  set point $cursor
  while {[llength $flops]} {
    lassign [nearest_flop $flops $point] distance index
    lappend path [lindex $flops $index]
    set point [lrange [lindex $flops $index] 1 2]
    set flops [lreplace $flops $index $index]
  }

  set points [linsert [lmap flop $path {lrange $flop 1 2}] 0 $cursor]
  set count [llength $points]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 1} {$first < $count - 1} {incr first} {
      for {set last [expr {$first + 1}]} {$last < $count} {incr last} {
        set before [lindex $points [expr {$first - 1}]]
        set change [expr {[manhattan $before [lindex $points $last]] - [manhattan $before [lindex $points $first]]}]
        if {$last < $count - 1} {
          set after [lindex $points [expr {$last + 1}]]
          set change [expr {$change + [manhattan [lindex $points $first] $after]
            - [manhattan [lindex $points $last] $after]}]
        }
        if {$change < 0} {
          set points [lreplace $points $first $last {*}[lreverse [lrange $points $first $last]]]
          set path [lreplace $path [expr {$first - 1}] [expr {$last - 1}] \
            {*}[lreverse [lrange $path [expr {$first - 1}] [expr {$last - 1}]]]]
          set improved 1
        }
      }
    }
  }
  return $path
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# distance to the nearest of a list of {inst x y}, and its index
proc nearest_flop {flops cursor} {
  lassign $cursor cursor_x cursor_y
  set best_distance ""
  set best 0
  set index 0
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 1] - $cursor_x) + abs([lindex $flop 2] - $cursor_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set best $index
    }
    incr index
  }
  list $best_distance $best
}

# a net that lost its last load goes, and so does a buffer or inverter that drove only it, but a
# port's net stays
proc remove_unloaded_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    return 0
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return 0
    }
  }
  if {[llength [$net getBTerms]]} {
    return 0
  }
  odb::dbNet_destroy $net
  set removed 1
  if {$driver ne "NULL" && [$driver findITerm SI] eq "NULL" && [$driver findITerm A] ne "NULL"
      && [$driver findITerm B] eq "NULL"} {
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    incr removed
    if {$input ne "NULL"} {
      incr removed [remove_unloaded_net [$input getName]]
    }
  }
  return $removed
}

# hops of each chain by the tree that their flops share, and the scan wire both as the length of
# every link from its flop or port to the SI pin and as the half perimeter of the nets on the SI pins
proc report_scan_chains {label ports chains places} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach chain $chains pair $ports {
    set counts [dict create leaf 0 gate 0 branch 0]
    lassign [port_centre [lindex $pair 0]] last_x last_y
    set links 0
    set nets 0
    set last ""
    foreach inst $chain {
      lassign [dict get $places [$inst getName]] leaf gate x y
      set links [expr {$links + abs($x - $last_x) + abs($y - $last_y)}]
      set box [[[$inst findITerm SI] getNet] getTermBBox]
      set nets [expr {$nets + [$box dx] + [$box dy]}]
      if {$last ne ""} {
        lassign $last last_leaf last_gate
        if {$leaf eq $last_leaf} {
          dict incr counts leaf
        } elseif {$gate eq $last_gate} {
          dict incr counts gate
        } else {
          dict incr counts branch
        }
      }
      set last [list $leaf $gate]
      lassign [list $x $y] last_x last_y
    }
    puts [format "  %-6s %-12s %5d %5d %5d %5d %9.1f %9.1f" $label [lindex $pair 0] [llength $chain] \
      [dict get $counts leaf] [dict get $counts gate] [dict get $counts branch] [expr {double($links) / $dbu}] \
      [expr {double($nets) / $dbu}]]
  }
}
