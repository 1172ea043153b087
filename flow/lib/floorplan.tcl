proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# the highest origin at or below y that puts the block's horizontal pins on their layer's tracks
proc on_pin_track {master y} {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        lassign [$grid getGridPatternY 0] first count step
        set center [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set origin [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
        set off [expr {($origin + $center - $first) % $step}]
        return [microns [expr {$origin - $off}]]
      }
    }
  }
  return $y
}

# macros flush with the north edge of the core, west to east, each after its gap
proc place_macro_row {row} {
  set core [[ord::get_db_block] getCoreArea]
  set x [microns [$core xMin]]
  set top [microns [$core yMax]]
  foreach entry $row {
    lassign $entry pattern orientation gap
    set inst [find_macro $pattern]
    set master [$inst getMaster]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set x [expr {$x + $gap}]
    set y [on_pin_track $master [expr {$top - $height}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    set x [expr {$x + $width}]
  }
}

# track heights on a horizontal layer inside a band, at a given spacing, clear of supply wires at the
# west and east edges
proc edge_slots {layer_name band spacing} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set die [$block getDieArea]
  set grid [$block findTrackGrid $layer]
  set east [microns [$die xMax]]
  set reach 2.0
  set keep_out {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set at_edge [expr {[microns [$wire xMin]] < $reach || [microns [$wire xMax]] > $east - $reach}]
        if {[$wire getTechLayer] eq $layer && $at_edge} {
          lappend keep_out [list [microns [$wire yMin]] [microns [$wire yMax]]]
        }
      }
    }
  }
  lassign $band low high
  set clearance [expr {2 * [microns [$layer getSpacing]] + [microns [$layer getWidth]]}]
  set slots {}
  set last -1e9
  foreach track [$grid getGridY] {
    set y [microns $track]
    if {$y < $low || $y > $high || $y - $last < $spacing - 1e-6} {
      continue
    }
    set free 1
    foreach span $keep_out {
      lassign $span bottom top
      if {$y > $bottom - $clearance && $y < $top + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $y
      set last $y
    }
  }
  return $slots
}

# a bus that enters on the west edge and leaves on the east edge at the same heights, bit by bit,
# taking its layers in turn
proc place_through_pins {west_ports east_ports layers band spacing} {
  set die [[ord::get_db_block] getDieArea]
  set east [microns [$die xMax]]
  set slots {}
  foreach layer $layers {
    dict set slots $layer [edge_slots $layer $band $spacing]
  }
  set index 0
  foreach west $west_ports east_port $east_ports {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set taken [expr {$index / [llength $layers]}]
    set free [dict get $slots $layer]
    if {$taken >= [llength $free]} {
      error "the band $band holds only [llength $free] pins on $layer"
    }
    set y [lindex $free $taken]
    place_pin -pin_name $west -layer $layer -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east_port -layer $layer -location [list $east $y] -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# a port on the west or east die edge, level with a block's pin of the same layer
proc place_facing_pin {port iterm edge} {
  set box [$iterm getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {$edge eq "west" ? 0 : [microns [$die xMax]]}]
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}
