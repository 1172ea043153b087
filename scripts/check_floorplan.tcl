# holds a placed DEF and the flow's settings to the floorplan and scan targets; exits 1 on a miss
source $::env(FLOORPLAN_SETUP)
set misses {}
proc miss {text} {
  lappend ::misses $text
}

# targets of the specification
set targets {
  ccl_slice {utilization 0.53 aspect 2.0 top_layer M6 grid_layers {M1 M2 M5 M6} own_chains {0 1 2 3}}
  ccl_top   {utilization 0 aspect 0 top_layer M7 grid_layers {M1 M2 M5 M6 M7 M8 M9} own_chains {32 33 34 35}
             slices 8 channel {6.0 12.0}}
}
set target [dict get $targets $design]

read_physical [expr {[info exists block_lefs] ? $block_lefs : ""}]
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# settings of the flow
if {$max_routing_layer ne [dict get $target top_layer]} {
  miss "the flow routes up to $max_routing_layer, the target is [dict get $target top_layer]"
}
if {$scan_chains != [llength [dict get $target own_chains]]} {
  miss "the flow stitches $scan_chains chains, the target is [llength [dict get $target own_chains]]"
}

# outline
set aspect [expr {[microns [$core dx]] / [microns [$core dy]]}]
if {[dict get $target aspect] > 0 && abs($aspect - [dict get $target aspect]) > 0.02} {
  miss "the core is [format %.3f $aspect]:1 wide, the target is [dict get $target aspect]:1"
}

# utilization by cells, taps and macros; fill and decap cells are not counted
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
# the target is a ceiling on the placed cells, which routing then adds to, and a floor on the routed
# layout, whose outline it sizes
set stage [expr {[info exists ::env(FLOORPLAN_STAGE)] ? $::env(FLOORPLAN_STAGE) : "placed"}]
if {$stage ni {placed routed}} {
  miss "stage $stage is neither placed nor routed"
}
set utilization [expr {$used / $core_area}]
set goal [dict get $target utilization]
puts [format "utilization %.2f%% %s" [expr {100 * $utilization}] $stage]
if {$goal > 0 && $stage eq "placed" && $utilization > $goal} {
  miss [format "placed utilization %.2f%% is over the ceiling of %.0f%%" [expr {100 * $utilization}] [expr {100 * $goal}]]
}
if {$goal > 0 && $stage eq "routed" && $utilization < $goal} {
  miss [format "routed utilization %.2f%% is under the floor of %.0f%%" [expr {100 * $utilization}] [expr {100 * $goal}]]
}

# macros upright and placed as planned
if {[llength $macros] != $macro_count} {
  miss "[llength $macros] macros, planned $macro_count"
}
foreach inst $macros {
  if {[$inst getOrient] ni $macro_orientations} {
    miss "[$inst getName] is turned [$inst getOrient]; macros stand upright ($macro_orientations)"
  }
}
if {$design eq "ccl_slice"} {
  # the planned order west to east, each at the north edge
  set expected_x -1
  foreach entry $macro_row {
    lassign $entry pattern orientation gap
    set found {}
    foreach inst $macros {
      if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      miss "[llength $found] macros match $pattern"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      miss "[$inst getName] is [$inst getOrient], planned $orientation"
    }
    # the flow lowers a macro by less than one M4 track to put its pins on the tracks
    set track [expr {round(0.048 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    if {[$box yMax] > [$core yMax] || [$core yMax] - [$box yMax] >= $track} {
      miss "[$inst getName] is not on the north edge"
    }
    if {[$box xMin] <= $expected_x} {
      miss "[$inst getName] is out of the west to east order"
    }
    set expected_x [$box xMin]
  }
} else {
  # slices in index order in one row on the spine, with channels within their bounds
  lassign [dict get $target channel] least most
  set previous ""
  for {set slice 0} {$slice < [dict get $target slices]} {incr slice} {
    set inst [$block findInst "g_slice\\\[$slice\\\].u_slice"]
    if {$inst eq "NULL"} {
      miss "slice $slice is not placed"
      continue
    }
    set box [$inst getBBox]
    if {[microns [$box yMin]] != $spine_rows * $row_height} {
      miss "slice $slice does not stand on the spine"
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$gap < $least - 1e-6 || $gap > $most + 1e-6} {
        miss "the channel west of slice $slice is $gap um"
      }
    }
    set previous $box
  }
}

# keep-outs: no row within a macro's halo, so that no cell can be placed there
set halo [expr {round($macro_halo * [$tech getDbUnitsPerMicron]) - 1}]
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach macro $macros {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo && [$box xMin] < [$keep_out xMax] + $halo &&
        [$box yMax] > [$keep_out yMin] - $halo && [$box yMin] < [$keep_out yMax] + $halo} {
      miss "row [$row getName] enters the keep-out of [$macro getName]"
    }
  }
}

# pins: the patch bus west and east at the same heights and layers, the rest on the south edge
proc pin_shape {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return {}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set shape [pin_shape $name]
  if {$shape eq ""} {
    miss "pin $name is not placed"
    continue
  }
  lassign $shape layer x0 y0 x1 y1
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]} {
    miss "pin $name is on $layer"
  }
  if {[string match patch_in* $name]} {
    if {$x0 != [$die xMin]} {
      miss "pin $name is not on the west edge"
    }
    set partner [pin_shape [string map {patch_in patch_out} $name]]
    if {[lindex $partner 0] ne $layer || [lindex $partner 2] != $y0 || [lindex $partner 3] != [$die xMax]} {
      miss "pin [string map {patch_in patch_out} $name] is not on the east edge at the height and layer of $name"
    }
  } elseif {[string match patch_out* $name]} {
    if {$x1 != [$die xMax]} {
      miss "pin $name is not on the east edge"
    }
  } elseif {$y0 != [$die yMin]} {
    miss "pin $name is not on the south edge"
  } elseif {[regexp {^stripe_(valid|sol|dist|diff)\[([0-9]+)\]$} $name -> field bit]} {
    set slice [expr {$field eq "dist" ? $bit / 16 : ($field eq "diff" ? $bit / 8 : $bit)}]
    set box [[$block findInst "g_slice\\\[$slice\\\].u_slice"] getBBox]
    if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
      miss "pin $name is not under slice $slice"
    }
  }
}

# every signal pin shape where the pin source has it
set pin_source [expr {[info exists ::env(FLOORPLAN_PINS)] ? $::env(FLOORPLAN_PINS) : "pins/$design.csv"}]
set units [$tech getDbUnitsPerMicron]
proc shape_text {shape} {
  lassign $shape layer x0 y0 x1 y1
  set microns [lmap value [list $x0 $y0 $x1 $y1] {format %.3f [expr {$value / double($::units)}]}]
  return "$layer ([join $microns { }])"
}
if {![file readable $pin_source]} {
  miss "no pin source $pin_source"
} else {
  set planned [dict create]
  dict for {name pin} [read_pin_source $pin_source] {
    lassign $pin group edge layer box
    dict set planned $name [list [list $layer {*}$box]]
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![dict exists $planned $name]} {
      miss "pin $name is not in $pin_source"
      continue
    }
    set source_shapes [dict get $planned $name]
    dict unset planned $name
    if {[lsort $shapes] eq [lsort $source_shapes]} {
      continue
    }
    if {[llength $shapes] == 1} {
      set planned_text [shape_text [lindex $source_shapes 0]]
      miss "pin $name is at [shape_text [lindex $shapes 0]], the pin source has $planned_text"
    } else {
      miss "pin $name has [llength $shapes] shapes, the pin source has [shape_text [lindex $source_shapes 0]]"
    }
  }
  foreach name [dict keys $planned] {
    miss "pin $name of the pin source is missing"
  }
}

# grid layers, by the straps and rails; via stacks leave short pads on the layers between
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set long [expr {max([microns [$wire getDX]], [microns [$wire getDY]]) > 1.0}]
      if {![$wire isVia] && $long && [[$wire getTechLayer] getName] ni [dict get $target grid_layers]} {
        miss "supply wire of [$net getName] on [[$wire getTechLayer] getName]"
      }
    }
  }
}

# scan chains: each of the level's own chains from its scan_in port through SI and QN to its scan_out
# port, every scan flop once; buffers and inverters that repair put into a chain are passed through
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend loads {*}[chain_loads $out]
      }
    }
  }
  return $loads
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_port $out $port]} {
        return 1
      }
    }
  }
  return 0
}
proc reaches_pin {net inst pin} {
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $inst && [[$iterm getMTerm] getName] eq $pin} {
      return 1
    }
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
      set out [[$load findITerm Y] getNet]
      if {$out ne "NULL" && [reaches_pin $out $inst $pin]} {
        return 1
      }
    }
  }
  return 0
}
set visited [dict create]
set lengths {}
foreach chain [dict get $target own_chains] {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] > 1} {
      miss "chain $chain forks at [$net getName]"
    }
    if {![llength $loads]} {
      break
    }
    set next [lindex $loads 0]
    if {[dict exists $visited [$next getName]]} {
      miss "chain $chain meets [$next getName] again"
      break
    }
    dict set visited [$next getName] $chain
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    miss "chain $chain does not reach scan_out\[$chain\]"
  }
  if {$last ne "" && $scan_avoid_last ne "" && [string match $scan_avoid_last [string map {\\ {}} [$last getName]]]} {
    miss "chain $chain ends on [$last getName]"
  }
  lappend lengths $length
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[string match spare_* [$inst getName]] && ![dict exists $visited [$inst getName]]} {
      continue
    }
    incr flops
    if {![dict exists $visited [$inst getName]]} {
      miss "scan flop [$inst getName] is on no chain"
    }
  }
  if {[string match DFF* [[$inst getMaster] getName]]} {
    miss "[$inst getName] is no scan flop"
  }
}
puts "chains $lengths of $flops scan flops"
if {$design eq "ccl_slice"} {
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "chains are not balanced: $lengths"
  }
} else {
  # the slices' chains, chain c of slice s between scan_in[4 s + c] and scan_out[4 s + c]
  for {set slice 0} {$slice < [dict get $target slices]} {incr slice} {
    set inst [$block findInst "g_slice\\\[$slice\\\].u_slice"]
    for {set chain 0} {$chain < 4} {incr chain} {
      set port [expr {4 * $slice + $chain}]
      if {![reaches_pin [[$block findBTerm "scan_in\[$port\]"] getNet] $inst "scan_in\[$chain\]"]} {
        miss "scan_in\[$port\] does not reach chain $chain of slice $slice"
      }
      if {![reaches_port [[$inst findITerm "scan_out\[$chain\]"] getNet] "scan_out\[$port\]"]} {
        miss "chain $chain of slice $slice does not reach scan_out\[$port\]"
      }
    }
  }
}

foreach text [lrange $misses 0 49] {
  puts "MISS $text"
}
if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses in $::env(FLOORPLAN_DEF)"
  exit 1
}
puts "floorplan check: $::env(FLOORPLAN_DEF) meets the targets"
