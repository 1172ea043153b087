set route_dir build/route/$design

# setup at the slow corner, hold at the slow and the fast one; the macros have one view for both
proc open_corners {db} {
  global platform_dir dont_use_cells macro_libs
  read_db $db
  router_settings
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

# port budgets count from the mean clock arrival at the registers, so the constraints are read once
# the wires are priced, and the wires are priced again for the loads that the constraints set
proc read_constraints {sdc tree_built parasitics} {
  set ::clock_tree_built $tree_built
  {*}$parasitics
  read_sdc $sdc
  {*}$parasitics
}

# clock wires are priced as routed on M5; the platform's clock value is that of the lower layers
proc set_clock_wire {} {
  set_wire_rc -clock -layer M5
}

proc set_route_layers {} {
  global min_routing_layer max_routing_layer min_clock_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# hold is padded with the kit's delay cells, which the platform bars with its other weak cells: one
# pads as much as two or three buffers, at a fraction of their power
proc repair_hold {margin {options {}}} {
  set cells [get_lib_cells HB*xp67_ASAP7_75t_R]
  if {[llength $cells] < 4} {
    error "[llength $cells] delay cells found, fewer than 4"
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin {*}$options
  set_dont_use $cells
}

# worst setup and hold slack of each corner, and their sums, in one line each
proc corner_slacks {} {
  set lines {}
  foreach corner {SS FF} {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable ends {
        report_checks -path_delay $delay -corner $corner -group_path_count 100000 -format end
      }
      lappend lines [format "%-2s %-5s %s" $corner $kind [sum_slacks $ends]]
    }
  }
  return [join $lines \n]
}

proc sum_slacks {text} {
  set worst {}
  set total 0.0
  set failing 0
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  return [format "worst %7.1f  tns %8.1f  failing %d" $worst $total $failing]
}

# worst slack over the corners, of setup (max) or hold (min)
proc worst_slack {delay} {
  with_output_to_variable text {
    report_worst_slack -$delay -digits 3
  }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> slack
  return $slack
}

proc report_route_stage {dir name} {
  report_stage $dir $name
  report_checks -path_delay min -corner FF -group_path_count 10 -digits 1 > $dir/$name.hold_ff.rpt
  report_clock_skew -digits 1 > $dir/$name.skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$name.limits.rpt
  set channel [open $dir/$name.summary.rpt a]
  puts $channel [corner_slacks]
  close $channel
}

proc drc_markers {report} {
  set channel [open $report]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# each signal net's pins and their places, to find the nets that an edit of a routed block touched
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# wires of nets whose pins changed or moved are taken off, so that the router draws them again
proc unroute_changed {before} {
  set count 0
  dict for {name ends} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $ends} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr count
  }
  return $count
}
