# every hold cell of one level in one mode at one corner, with the sinks it serves and its worst hold
# path, and every scan hop with its unshared clock path and routed wire; exits 1 on any step that
# can't run
proc fail {message} {
  puts "hold causes: FAIL, $message"
  exit 1
}

foreach name {HOLD_LEVEL HOLD_MODE HOLD_CORNER HOLD_DB HOLD_SPEF HOLD_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set level $::env(HOLD_LEVEL)
set mode $::env(HOLD_MODE)
set corner $::env(HOLD_CORNER)
if {$level ni {slice top}} {
  fail "level $level is neither slice nor top"
}
if {$level eq "top" && (![info exists ::env(HOLD_SLICE_LIB)] || $::env(HOLD_SLICE_LIB) eq "")} {
  fail "HOLD_SLICE_LIB is not set"
}

if {[catch {
  source flow/lib/kit.tcl
  set libs [concat [cell_libs $corner] $macro_libs]
  if {$level eq "top"} {
    lappend libs $::env(HOLD_SLICE_LIB)
  }
  foreach lib $libs {
    read_liberty $lib
  }
  foreach file [list $::env(HOLD_DB) $::env(HOLD_SPEF)] {
    if {![file readable $file]} {
      error "cannot read $file"
    }
  }
  read_db $::env(HOLD_DB)
  read_spef $::env(HOLD_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/ccl_${level}_$mode.sdc
} message]} {
  fail $message
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a short or cut spef leaves nets without wires and timing would read as met, so every driver
# without parasitics must be one that drives nothing (unused ports, the adders' CON outputs)
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found} $annotation -> count listed]} {
  fail "no parasitic annotation report"
}
set listed [lmap line [split [string trim $listed] \n] {string trim $line}]
set unannotated 0
foreach driver $listed {
  if {[string first / $driver] < 0} {
    set net [[$block findBTerm $driver] getNet]
  } else {
    set net [[[$block findInst [string range $driver 0 [expr {[string last / $driver] - 1}]]] findITerm [lindex [split $driver /] end]] getNet]
  }
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr unannotated
      break
    }
  }
}
if {[llength $listed] != $count} {
  fail "cannot read the parasitic annotation report"
}
if {$unannotated > 0} {
  fail "$unannotated loaded nets have no parasitics in $::env(HOLD_SPEF)"
}

# buffers, delay cells and inverters are passed when the data nets are followed, because the
# router's repair puts inverter pairs on some scan hops
proc passes {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# back to the first driver that is not a buffer: {kind name nets cells}, kind port, pin or none
proc source_of {net} {
  set nets {}
  set cells {}
  while {1} {
    lappend nets $net
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        return [list port [$bterm getName] $nets $cells]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none - $nets $cells]
    }
    set inst [$driver getInst]
    if {![passes $inst]} {
      return [list pin [$inst getName]/[[$driver getMTerm] getName] $nets $cells]
    }
    lappend cells [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
}

# forward to every sink that is not a buffer: a list of {kind name}
proc sinks_of {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[passes $inst]} {
      set output [output_of $inst]
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[sinks_of [$output getNet]]
      }
    } else {
      lappend sinks [list pin [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# what a pin stands for: scanport, port, qn, si or data
proc pin_kind {kind name} {
  global block
  set pin [lindex [split $name /] end]
  if {$kind eq "port"} {
    return [expr {[regexp {^scan_(in|out)\[} $name] ? "scanport" : "port"}]
  }
  if {$kind ne "pin"} {
    return data
  }
  set master [[[$block findInst [string range $name 0 end-[expr {[string length $pin] + 1}]]] getMaster] getName]
  if {$master eq "ccl_slice"} {
    return [expr {[regexp {^scan_(in|out)\[} $pin] ? "scanport" : "port"}]
  }
  if {[string match SDFH* $master] && $pin in {SI QN}} {
    return [string tolower $pin]
  }
  return data
}

proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

# clock tree nodes above a net, from the port down: {instance output gate}
set tree_cache [dict create]
proc tree_above {net} {
  global tree_cache
  set key [$net getName]
  if {[dict exists $tree_cache $key]} {
    return [dict get $tree_cache $key]
  }
  set nodes {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      break
    }
  }
  if {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set output [$inst getName]/[[$driver getMTerm] getName]
    if {[string match ICG* $master]} {
      set nodes [concat [tree_above [[$inst findITerm CLK] getNet]] [list [list [$inst getName] $output 1]]]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set nodes [concat [tree_above [[$inst findITerm A] getNet]] [list [list [$inst getName] $output 0]]]
    }
  }
  dict set tree_cache $key $nodes
  return $nodes
}

set arrival_cache [dict create]
proc clock_arrival {pin} {
  global arrival_cache
  if {[dict exists $arrival_cache $pin]} {
    return [dict get $arrival_cache $pin]
  }
  with_output_to_variable text {
    report_arrival -digits 3 [get_pins $pin]
  }
  if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at $pin"
  }
  set arrival [expr {($early + $late) / 2}]
  dict set arrival_cache $pin $arrival
  return $arrival
}

# one leaf net, one gate's branch or across branches, and each flop's clock path below the last
# node that the two share: {kind launch_ps capture_ps common}
proc hop_clock {launch capture} {
  global block
  set launch_net [[[$block findInst $launch] findITerm CLK] getNet]
  set capture_net [[[$block findInst $capture] findITerm CLK] getNet]
  set launch_nodes [tree_above $launch_net]
  set capture_nodes [tree_above $capture_net]
  set common ""
  foreach a $launch_nodes b $capture_nodes {
    if {$a ne $b} {
      break
    }
    set common $a
  }
  set launch_gate ""
  set capture_gate ""
  foreach node $launch_nodes {
    if {[lindex $node 2]} {
      set launch_gate [lindex $node 0]
    }
  }
  foreach node $capture_nodes {
    if {[lindex $node 2]} {
      set capture_gate [lindex $node 0]
    }
  }
  if {$launch_net eq $capture_net} {
    set kind scan_leaf
  } elseif {$launch_gate ne "" && $launch_gate eq $capture_gate} {
    set kind scan_gate
  } else {
    set kind scan_branch
  }
  # flops of different clocks share no node, so the port is the common point
  if {$common eq ""} {
    set common_arrival 0.0
    set common_name -
  } else {
    set common_arrival [clock_arrival [lindex $common 1]]
    set common_name [lindex $common 1]
  }
  list $kind \
    [format %.1f [expr {[clock_arrival $launch/CLK] - $common_arrival}]] \
    [format %.1f [expr {[clock_arrival $capture/CLK] - $common_arrival}]] \
    $common_name
}

# cause of a start and end point pair
proc cause_of {start_kind start end_kind end} {
  if {$start_kind eq "scanport" || $end_kind eq "scanport"} {
    return [list scan_port - - -]
  }
  if {$start_kind eq "port" || $end_kind eq "port"} {
    return [list port - - -]
  }
  if {$start_kind eq "qn" && $end_kind eq "si"} {
    return [hop_clock [instance_of $start] [instance_of $end]]
  }
  return [list functional - - -]
}

proc sta_pin {pin} {
  if {[get_property $pin is_port]} {
    return [list port [get_full_name $pin]]
  }
  list pin [get_full_name $pin]
}

# worst hold path through or to a pin: {slack start end hold_delay}, empty if untimed
proc worst_hold {option pin} {
  set path [lindex [find_timing_paths $option [get_pins $pin] -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    return {}
  }
  set delay 0.0
  set previous {}
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set inst [expr {[get_property $point_pin is_port] ? "" : [get_full_name [get_cells -of_objects $point_pin]]}]
    if {[regexp {^hold[0-9]+$} $inst] && [lindex $previous 0] eq $inst} {
      set delay [expr {$delay + $arrival - [lindex $previous 1]}]
    }
    set previous [list $inst $arrival]
  }
  list [get_property $path slack] [sta_pin [get_property $path startpoint]] \
    [sta_pin [get_property $path endpoint]] $delay
}

set out [open $::env(HOLD_OUT) w]
puts $out "record\tname\tmaster\tcause\tsinks\tstart\tend\tslack_ps\thold_delay_ps\tlaunch_ps\tcapture_ps\tcommon\twire_um\tcells\tleaves"

# hold cells
set holds [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[regexp {^hold[0-9]+$} [$inst getName]] ? [$inst getName] : [continue]}
}]]
set untimed 0
foreach name $holds {
  set inst [$block findInst $name]
  set driver [source_of [[$inst findITerm A] getNet]]
  set driver_kind [pin_kind [lindex $driver 0] [lindex $driver 1]]
  set sink_causes {}
  set sinks [sinks_of [[output_of $inst] getNet]]
  foreach sink $sinks {
    lappend sink_causes [lindex [cause_of $driver_kind [lindex $driver 1] [pin_kind {*}$sink] [lindex $sink 1]] 0]
  }
  set sink_causes [lsort -unique $sink_causes]

  set worst [worst_hold -through $name/Y]
  if {$worst eq ""} {
    incr untimed
    set sink [lindex $sinks 0]
    set clock [cause_of $driver_kind [lindex $driver 1] [pin_kind {*}$sink] [lindex $sink 1]]
    set fields [list [lindex $driver 1] [lindex $sink 1] - -]
  } else {
    lassign $worst slack start end delay
    set clock [cause_of [pin_kind {*}$start] [lindex $start 1] [pin_kind {*}$end] [lindex $end 1]]
    set fields [list [lindex $start 1] [lindex $end 1] [format %.1f $slack] [format %.1f $delay]]
  }
  puts $out [join [concat cell $name [[$inst getMaster] getName] [lindex $clock 0] \
    [list "[llength $sinks]:[join $sink_causes +]"] $fields [lrange $clock 1 3] - - -] \t]
}

# scan hops, each flop's scan input back to the flop before it
set hops 0
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [source_of [[$inst findITerm SI] getNet]]
  if {[pin_kind {*}[lrange $driver 0 1]] ne "qn"} {
    continue
  }
  lassign $driver - start nets cells
  set end [$inst getName]/SI
  set clock [hop_clock [instance_of $start] [$inst getName]]
  set length 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr length [$wire getLength]
    }
  }
  set holds_here [lmap cell $cells {expr {[regexp {^hold[0-9]+$} $cell] ? $cell : [continue]}}]
  set worst [worst_hold -to $end]
  if {$worst eq ""} {
    set timing {- -}
  } else {
    set timing [list [format %.1f [lindex $worst 0]] [format %.1f [lindex $worst 3]]]
  }
  puts $out [join [concat hop [$inst getName] [[$inst getMaster] getName] [lindex $clock 0] - $start $end \
    $timing [lrange $clock 1 3] [format %.2f [expr {double($length) / $dbu}]] \
    [expr {[llength $holds_here] ? [join $holds_here ,] : "-"}] \
    [[[[$block findInst [instance_of $start]] findITerm CLK] getNet] getName],[[[$inst findITerm CLK] getNet] getName]] \t]
  incr hops
}
close $out
puts "hold causes $level $mode $corner: [llength $holds] hold cells ($untimed untimed), $hops scan hops"
