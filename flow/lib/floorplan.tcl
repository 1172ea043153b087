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

# the signal pins of a pin source by name, each as its group, edge, layer and box in database units
proc read_pin_source {path} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [dict create]
  set source [open $path]
  foreach line [split [read $source] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} {
      continue
    }
    lassign [split $line ,] name group edge layer position width depth
    lassign [lmap value [list $position $width $depth] {expr {round($value * $dbu)}}] position width depth
    set low [expr {$position - $width / 2}]
    set high [expr {$position + $width / 2}]
    switch $edge {
      S {set box [list $low [$die yMin] $high [expr {[$die yMin] + $depth}]]}
      N {set box [list $low [expr {[$die yMax] - $depth}] $high [$die yMax]]}
      W {set box [list [$die xMin] $low [expr {[$die xMin] + $depth}] $high]}
      E {set box [list [expr {[$die xMax] - $depth}] $low [$die xMax] $high]}
      default {error "pin $name of $path is on no edge ($edge)"}
    }
    dict set pins $name [list $group $edge $layer $box]
  }
  close $source
  return $pins
}

# every signal pin where the pin source puts it. The floorplan stops on a port that the source lacks, a
# source pin that is no port, and a pin that lands elsewhere, off its layer's tracks or within spacing
# of a supply wire of its layer.
proc place_source_pins {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pins [read_pin_source $path]

  # ports against the source
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      dict set ports [$bterm getName] 1
    }
  }
  set missing [lmap port [dict keys $ports] {expr {[dict exists $pins $port] ? [continue] : $port}}]
  set extra [lmap name [dict keys $pins] {expr {[dict exists $ports $name] ? [continue] : $name}}]
  if {[llength $missing]} {
    error "[llength $missing] ports are missing from $path: [lrange $missing 0 9]"
  }
  if {[llength $extra]} {
    error "[llength $extra] pins of $path are no port of [$block getName]: [lrange $extra 0 9]"
  }

  dict for {name pin} $pins {
    lassign $pin group edge layer box
    lassign $box x0 y0 x1 y1
    set centre [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
    set size [list [microns [expr {$x1 - $x0}]] [microns [expr {$y1 - $y0}]]]
    place_pin -pin_name $name -layer $layer -location $centre -pin_size $size -force_to_die_boundary
  }

  # supply wires by layer, each with the spacing its width needs
  set supply [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          set wire_layer [$wire getTechLayer]
          set spacing [$wire_layer getSpacing [expr {min([$wire getDX], [$wire getDY])}]]
          set wire_box [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
          dict lappend supply [$wire_layer getName] [list {*}$wire_box $spacing]
        }
      }
    }
  }

  set misses {}
  dict for {name pin} $pins {
    lassign $pin group edge layer box
    set shapes {}
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach shape [$bpin getBoxes] {
        set layer_name [[$shape getTechLayer] getName]
        lappend shapes [list $layer_name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {$shapes ne [list [list $layer {*}$box]]} {
      lappend misses "$name landed at $shapes, the source has $layer $box"
      continue
    }
    lassign $box x0 y0 x1 y1
    set tech_layer [$tech findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {S N}} {
      lassign [$grid getGridPatternX 0] first count step
      set centre [expr {($x0 + $x1) / 2}]
    } else {
      lassign [$grid getGridPatternY 0] first count step
      set centre [expr {($y0 + $y1) / 2}]
    }
    if {($centre - $first) % $step} {
      lappend misses "$name is off the $layer tracks"
    }
    foreach wire [expr {[dict exists $supply $layer] ? [dict get $supply $layer] : {}}] {
      lassign $wire left bottom right top spacing
      if {$x1 + $spacing > $left && $x0 - $spacing < $right &&
          $y1 + $spacing > $bottom && $y0 - $spacing < $top} {
        set at [lmap value [lrange $wire 0 3] {microns $value}]
        lappend misses "$name is within [microns $spacing] um of a supply wire at $at"
      }
    }
  }
  if {[llength $misses]} {
    puts [join [lrange $misses 0 19] \n]
    error "[llength $misses] pins of $path are not placed as the source has them"
  }
  puts "pins: [dict size $pins] placed from $path"
}
