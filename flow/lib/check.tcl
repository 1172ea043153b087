# a stage's database against its constraints, its macros and its supplies; exits 1 on any miss
source $::env(CHECK_SETUP)
set misses {}

read_db $::env(CHECK_DB)
read_views SS [expr {[info exists block_libs] ? $block_libs : ""}]

# every query of the constraints must find something
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [checked_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
# asynchronous inputs that only a set_max_delay bounds count as constrained, as at sign-off
set bounded_ports {}
rename set_max_delay checked_set_max_delay
proc set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {![catch {get_full_name $object} name] && [llength [checked_get_ports -quiet $name]]} {
        lappend ::bounded_ports $name
      }
    }
  }
  checked_set_max_delay {*}$args
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
rename set_max_delay {}
rename checked_set_max_delay set_max_delay
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename checked_$query $query
}
foreach miss $unmatched {
  lappend misses "constraint matches nothing: $miss"
}
source $platform_dir/setRC.tcl

# unconstrained endpoints and other holes in the constraints
set report [file rootname $::env(CHECK_DB)].constraints.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $report
set lines [split [string trim [read [set channel [open $report]]]] \n]
close $channel
set excused 0
foreach line $lines {
  set item [string trim $line]
  if {$item eq "" || [string match "Warning:*" $item]} {
    continue
  }
  set pins [get_pins -quiet $item]
  if {[llength $pins]} {
    set starts [lmap start [get_fanin -to $pins -startpoints_only] {get_full_name $start}]
    set others [lmap start $starts {expr {$start in $bounded_ports ? [continue] : $start}}]
    if {[llength $starts] && ![llength $others]} {
      incr excused
      continue
    }
  }
  lappend misses "constraints: $item"
}
if {$excused} {
  puts "check: $excused endpoints are bounded by set_max_delay from asynchronous inputs alone"
}

# macros: placed and fixed, upright, inside the core, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend misses "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend misses "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend misses "macro $name leaves the core"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
      continue
    }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend misses "macros $name and [$other getName] overlap"
    }
  }
}
if {[llength $macros] != $macro_count} {
  lappend misses "[llength $macros] macros, not $macro_count"
}

# supplies: every supply pin on its net, and each net a grid that reaches its pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend misses "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}
# cells are not on their rows before detailed placement, so the grid is checked to the macros and pins
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    lappend misses "grid of $net: $result"
  }
}

foreach miss [lrange $misses 0 49] {
  puts "MISS $miss"
}
if {[llength $misses]} {
  puts "check: [llength $misses] misses in $::env(CHECK_DB)"
  exit 1
}
puts "check: $::env(CHECK_DB) passes"
