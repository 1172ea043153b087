# spare cells for metal-only fixes. A group holds the cells of flow/lib/spare_group.csv and its own
# tie cells, and stands where the level's spare plan puts it: beside a share of one unit's registers,
# or in a channel between two slices. Every input is tied, no output drives a net, every cell is
# FIXED, and no flop joins a scan chain; each flop is clocked by the clock that its group names, so
# that a fix which uses it leaves the clock tree as built.

proc read_table {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set header [split [lindex $lines 0] ,]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row [dict create]
    foreach key $header value [split $line ,] {
      dict set row $key [string trim $value]
    }
    lappend rows $row
  }
  return $rows
}

# the centre of each share of a unit's registers, split west to east, or of a channel between slices
proc spare_anchors {plan} {
  set block [ord::get_db_block]
  set parts [dict create]
  foreach row $plan {
    dict lappend parts [dict get $row unit] [dict get $row group]
  }
  set anchors [dict create]
  dict for {unit groups} $parts {
    if {[regexp {^channel (\d+)$} $unit -> west]} {
      set slices [lsort -command compare_x [block_macros *u_slice]]
      set left [[lindex $slices $west] getBBox]
      set right [[lindex $slices [expr {$west + 1}]] getBBox]
      set x [expr {([$left xMax] + [$right xMin]) / 2}]
      set y [expr {([$left yMin] + [$left yMax]) / 2}]
      dict set anchors [lindex $groups 0] [list $x $y]
      continue
    }
    set places {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isSequential] && [string match $unit [$inst getName]]} {
        lappend places [$inst getLocation]
      }
    }
    if {[llength $places] < [llength $groups]} {
      error "spares: [llength $places] registers match $unit"
    }
    set places [lsort -integer -index 0 $places]
    set count [llength $groups]
    set total [llength $places]
    for {set index 0} {$index < $count} {incr index} {
      set share [lrange $places [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
      set xs [lmap place $share {lindex $place 0}]
      set ys [lmap place $share {lindex $place 1}]
      dict set anchors [lindex $groups $index] \
        [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  return $anchors
}

proc block_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_x {a b} {
  expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}
}

# rows as {y xmin xmax orient}, and what a spare may not stand on: fixed cells, macros, regions and
# placement blockages
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $rows
}

proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# the free stretch of a row, width wide and on its sites, whose centre is nearest x and at most reach
# from it; "" if none
proc free_stretch {row width x reach obstacles site height} {
  lassign $row y xmin xmax
  set top [expr {$y + $height}]
  set taken {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$y0 < $top && $y1 > $y && $x1 > $xmin && $x0 < $xmax} {
      lappend taken [list $x0 $x1]
    }
  }
  set best ""
  set from [expr {$x - $width / 2}]
  set from [expr {$xmin + (($from - $xmin) / $site) * $site}]
  for {set step 0} {$step <= $reach / $site} {incr step} {
    foreach start [list [expr {$from + $step * $site}] [expr {$from - $step * $site}]] {
      if {$start < $xmin || $start + $width > $xmax} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {[lindex $span 0] < $start + $width && [lindex $span 1] > $start} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $start
      }
    }
  }
  return ""
}

# one group: its cells in rows of at most width_sites sites, starting at the row nearest the anchor
# and going outward, each cell on the sites and in its row's orientation
proc place_spare_group {group anchor cells clock_net width_sites} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign $anchor x y

  # tie cells and their nets
  set ties [dict create]
  set tie_cells {}
  foreach {level master pin} {hi TIEHIx1_ASAP7_75t_R H lo TIELOx1_ASAP7_75t_R L} {
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_tie_$level]
    set net [odb::dbNet_create $block spare_${group}_$level]
    [$inst findITerm $pin] connect $net
    dict set ties $level $net
    lappend tie_cells $inst
  }

  # gates and flops, with the tie cells in the middle of the row of cells to keep the tie wires short
  set index 0
  set members {}
  foreach entry $cells {
    lassign $entry master tie
    set inst [odb::dbInst_create $block [$db findMaster $master] [format spare_%s_%02d $group $index]]
    incr index
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect [dict get $ties $tie]
        }
      }
    }
    lappend members $inst
  }
  set half [expr {[llength $members] / 2}]
  set members [concat [lrange $members 0 [expr {$half - 1}]] $tie_cells [lrange $members $half end]]

  # rows outward from the anchor's
  set rows [lsort -integer -index 0 [spare_rows]]
  set order [lsort -integer -index 1 [lmap row $rows {list $row [expr {abs([lindex $row 0] - $y)}]}]]
  set obstacles [spare_obstacles]
  set width [expr {$width_sites * $site_width}]
  set queue $members
  foreach pair $order {
    if {$queue eq {}} {
      break
    }
    set row [lindex $pair 0]
    if {[lindex $row 0] < $y - 20 * $row_height || [lindex $row 0] > $y + 20 * $row_height} {
      continue
    }
    set start [free_stretch $row $width $x $width $obstacles $site_width $row_height]
    if {$start eq ""} {
      continue
    }
    set cursor $start
    while {$queue ne {}} {
      set inst [lindex $queue 0]
      set cell_width [[$inst getMaster] getWidth]
      if {$cursor + $cell_width > $start + $width} {
        break
      }
      $inst setOrient [lindex $row 3]
      $inst setLocation $cursor [lindex $row 0]
      $inst setPlacementStatus FIRM
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set cursor [expr {$cursor + $cell_width}]
      set queue [lrange $queue 1 end]
    }
  }
  if {$queue ne {}} {
    error "spares: [llength $queue] cells of group $group found no room near $anchor"
  }

  # combinational spares and the tie nets are left alone by repair; flops stay free for the tree
  foreach inst $members {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }
  return [llength $members]
}

# every group of a level's plan; clocks are named as nets, or as a clock gate's instance pattern
# whose gated output clocks the group
proc insert_spares {plan_path group_path width_sites} {
  set block [ord::get_db_block]
  set plan [read_table $plan_path]
  set cells {}
  foreach row [read_table $group_path] {
    for {set count 0} {$count < [dict get $row count]} {incr count} {
      lappend cells [list [dict get $row cell] [dict get $row tie]]
    }
  }
  set anchors [spare_anchors $plan]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0
  foreach row $plan {
    set group [dict get $row group]
    set clock [dict get $row clock]
    set net [$block findNet $clock]
    if {$net eq "NULL"} {
      set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $clock]
      if {[llength $gates] != 1} {
        error "spares: clock $clock of group $group matches [llength $gates] instances and no net"
      }
      set net [[[$block findInst [lindex $gates 0]] findITerm GCLK] getNet]
    }
    set anchor [dict get $anchors $group]
    incr total [place_spare_group $group $anchor $cells $net $width_sites]
    puts [format "spares: group %-10s at %7.2f %6.2f um on %s" $group \
      [expr {[lindex $anchor 0] / double($dbu)}] [expr {[lindex $anchor 1] / double($dbu)}] [$net getName]]
  }
  puts "spares: $total cells in [llength $plan] groups"
}

# a DEF carries no dont_touch, so a level read from one sets it again on the spares and tie nets
proc hold_spares {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
  puts "spares: $count cells held"
}
