proc fail {text} {
  puts "port slacks: FAIL $text"
  exit 1
}

foreach name {PORT_LEVEL PORT_CORNER PORT_SDC PORT_NETLIST PORT_SPEF PORT_LIBS PORT_LEFS PORT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(PORT_LEVEL)
set sdc [file normalize $::env(PORT_SDC)]
foreach file [concat $::env(PORT_LIBS) $::env(PORT_LEFS) $::env(PORT_NETLIST) $::env(PORT_SPEF) $sdc] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

# design
if {[catch {
  foreach lib $::env(PORT_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(PORT_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(PORT_NETLIST)
  link_design $level
} message]} {
  fail "reading $level: $message"
}

# parasitics before the constraints, so that the sign-off's reference registers are chosen as in its
# own run, and again after them, so that the loads set in the SDC reach the reduced nets
proc parasitics {} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(PORT_SPEF)] 1]
  if {[catch {read_spef $::env(PORT_SPEF)} message]} {
    fail "reading $::env(PORT_SPEF): $message"
  }
  sta::set_path_divider /
}
parasitics
# the project's constraints ask the sign-off procedures for clock arrivals, which they give only
# once the trees are built; a hand-off SDC reads no such flag
set clock_tree_built 1
if {[catch {source $sdc} message]} {
  fail "reading $sdc: $message"
}
if {[info exists ::env(PORT_STANDALONE)] && [info commands at_mean_arrival] ne ""} {
  fail "$sdc loaded the sign-off procedures"
}
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
parasitics
set_cmd_units -time ps

# worst slack at every signal port, setup first, "none" where no path is timed; a session that
# measures clock arrivals skips them
set out [open $::env(PORT_OUT) w]
puts $out "level\t$level\t$::env(PORT_CORNER)\t$sdc"
set checks {setup max hold min}
if {[info exists ::env(PORT_ARRIVALS)] && $::env(PORT_ARRIVALS) ne ""} {
  set checks {}
}
set ports [get_ports -quiet [lsort [lmap port [get_ports *] {
  if {[get_property $port direction] ni {input output}} continue
  get_full_name $port
}]]]
foreach {check side} $checks {
  puts $out "section\t$check"
  foreach port $ports {
    set direction [get_property $port direction]
    set through [expr {$direction eq "input" ? "-from" : "-to"}]
    set slacks [lmap path [find_timing_paths $through $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      get_property $path slack
    }]
    set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
    puts $out "[get_full_name $port]\t$direction\t$slack"
  }
}

# clock arrival at the registers named, late and early
if {[llength $checks] == 0} {
  sta::find_timing_cmd 1
  puts $out "section\tarrival"
  foreach {clock pin} $::env(PORT_ARRIVALS) {
    set found [get_pins -quiet $pin]
    if {$found eq ""} {
      fail "no pin $pin in $level"
    }
    puts $out "$clock\t$pin\t[get_property $found arrival_max_rise]\t[get_property $found arrival_min_rise]"
  }
}
puts $out "end"
close $out
puts "port slacks: $level $::env(PORT_CORNER) [llength $ports] ports in $::env(PORT_OUT)"
