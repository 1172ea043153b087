# sta scripts/power_ratio.tcl, with POWER_WINDOW set to full, idle, narrow or summary, and with
# POWER_STAGE=routed, POWER_TOP_SPEF and POWER_SLICE_SPEF for the routed netlists
set power_dir [expr {[info exists ::env(POWER_DIR)] ? $::env(POWER_DIR) : "build/power"}]
set stage [expr {[info exists ::env(POWER_STAGE)] ? $::env(POWER_STAGE) : "synth"}]
set windows {full idle narrow}

# targets, in percent of full load and in S
set idle_limit 15.0
set narrow_limit 60.0
set f_budget 0.5

# a window whose nets are unknown for longer, or whose pins lack activity, is not measured
set unknown_limit 10.0
set annotated_limit 95.0

# the narrow swath of the workload enables slices 0 to 3
set narrow_off {4 5 6 7}

# routed netlists: drivers with loads whose net has no parasitics
set unannotated_limit 10

proc fail {text} {
  puts "power_ratio: FAIL, $text"
  exit 1
}

# window bounds from the FIGURE lines of the whole gate-level run
proc window_bounds {log} {
  if {![file exists $log]} {
    fail "no log of the whole run ($log)"
  }
  set chan [open $log]
  set text [read $chan]
  close $chan
  if {![regexp {\nBENCH PASS} $text]} {
    fail "the whole run did not pass ($log)"
  }
  foreach name {full idle narrow} {
    foreach edge {start end} {
      if {![regexp "FIGURE ${name}_${edge}_ns (\[0-9.\]+)" $text -> value]} {
        fail "$log gives no ${name}_${edge}_ns"
      }
      dict set bounds $name $edge $value
    }
  }
  return $bounds
}

proc read_netlists {power_dir} {
  uplevel #0 source flow/lib/kit.tcl
  foreach file [concat [cell_libs TT] $::macro_libs] {
    read_liberty $file
  }
  foreach file [glob $power_dir/netlists/*.v] {
    read_verilog $file
  }
  link_design ccl_top
  create_clock -name clk_pix -period 1000 [get_ports clk_pix]
  create_clock -name reg_clk -period 10000 [get_ports reg_clk]
}

# wires of the routed top and of each slice copy, and the clocks through their tree
proc read_parasitics {window} {
  global power_dir unannotated_limit
  foreach {level name} {top POWER_TOP_SPEF slice POWER_SLICE_SPEF} {
    if {![info exists ::env($name)]} {
      fail "$name is not set"
    }
    if {![file exists $::env($name)]} {
      fail "no parasitics of the $level ($::env($name))"
    }
  }
  set copies [get_cells -quiet g_slice*u_slice]
  if {[llength $copies] != 8} {
    fail "[llength $copies] slice copies in the top netlist, not 8"
  }
  read_spef $::env(POWER_TOP_SPEF)
  foreach copy $copies {
    read_spef -path [get_full_name $copy] $::env(POWER_SLICE_SPEF)
  }
  set_propagated_clock [all_clocks]

  # a driver whose net has no load has no wire to annotate
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  file mkdir $power_dir/report
  set chan [open $power_dir/report/$window.annotation.rpt w]
  puts $chan $text
  close $chan
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    fail "no count of unannotated drivers in the annotation report"
  }
  set loaded 0
  foreach line [split $text \n] {
    # drivers stand one space in, the loads that a partly annotated net misses two
    if {![regexp {^ (\S.*)$} $line -> name]} {
      continue
    }
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts "power_ratio: $window window parasitics, $unannotated drivers unannotated and $partial in part, $loaded of them with loads"
  if {$loaded > $unannotated_limit} {
    fail "$loaded drivers with loads lack parasitics in the $window window ($power_dir/report/$window.annotation.rpt)"
  }
}

# leaf pins by the scope and name of their net, as the activity file names them
proc collect_nets {inst prefix} {
  global net_pins leaf_pins net_scopes
  set net_scopes($prefix) 1
  set nets [sta::Instance_net_iterator $inst]
  while {[$nets has_next]} {
    set net [$nets next]
    set pins {}
    set members [sta::Net_pin_iterator $net]
    while {[$members has_next]} {
      set pin [$members next]
      if {[sta::Pin_is_leaf $pin]} {
        lappend pins $pin
      }
    }
    $members finish
    if {$pins ne {}} {
      set net_pins($prefix[get_name $net]) $pins
      incr leaf_pins [llength $pins]
    }
  }
  $nets finish
  set children [sta::Instance_child_iterator $inst]
  while {[$children has_next]} {
    set child [$children next]
    if {![sta::Instance_is_leaf $child]} {
      collect_nets $child "$prefix[get_name $child]/"
    }
  }
  $children finish
}

# net activity of the window onto every leaf pin of the net. Toggles are counted over the time
# the net was known, because a net that is unknown for part of the window still switched then.
proc annotate {saif_file duration_ps scope} {
  global net_pins annotated net_scopes
  set chan [open $saif_file]
  set stack {}
  set found 0
  set in_scope 0
  set unknown_ps 0.0
  set known_ps 0.0
  set clock_density 0.0
  set annotated 0
  set file_duration 0
  while {[gets $chan line] >= 0} {
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)} $line -> name t0 t1 tx tc]} {
      set path [lsearch -all -inline -not -exact $stack NET]
      if {[lrange $path 0 [llength $scope]-1] ne $scope} {
        continue
      }
      set inside [lrange $path [llength $scope] end]
      if {![info exists net_scopes([join [concat $inside {{}}] /])]} {
        continue
      }
      set key [join [concat $inside [list [string map {\\ {}} $name]]] /]
      incr in_scope
      if {![info exists net_pins($key)]} {
        continue
      }
      incr found
      set known [expr {$t0 + $t1}]
      set unknown_ps [expr {$unknown_ps + $tx}]
      set known_ps [expr {$known_ps + $known}]
      if {$known > 0} {
        set density [expr {$tc / ($known * 1e-12)}]
        set duty [expr {double($t1) / $known}]
      } else {
        set density 0.0
        set duty 0.5
      }
      if {$key eq "clk_pix"} {
        set clock_density $density
      }
      foreach pin $net_pins($key) {
        sta::set_power_pin_activity $pin $density $duty
        incr annotated
      }
    } elseif {[regexp {^\(INSTANCE (\S+)} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
    } elseif {$line eq "(NET"} {
      lappend stack NET
    } elseif {$line eq ")"} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\(DURATION (\d+)\)} $line -> duration]} {
      set file_duration $duration
    } elseif {$line eq "(TIMESCALE 1 ps)"} {
      set timescale_ok 1
    }
  }
  close $chan
  if {![info exists timescale_ok]} {
    fail "$saif_file is not in ps"
  }
  if {abs($file_duration - $duration_ps) > 1000} {
    fail "$saif_file lasts $file_duration ps, the window $duration_ps ps"
  }
  if {$found == 0} {
    fail "no net of $saif_file is in the netlist"
  }
  return [list $clock_density [expr {100.0 * $unknown_ps / ($unknown_ps + $known_ps)}] $found $in_scope]
}

# owners: top, group<s> (stripe register, record register and fifo of slice s in the top),
# slice<s>, patch<s> (its slice_feedthrough and the top's buffers into its patch inputs), patch
# (the top's buffers to its patch outputs) and macro; a cell that synthesis or the router named
# belongs to the owner of every load it drives, and to the top or its slice where loads differ or
# are macros. Such a cell has no module path in its name and, unlike a register, no $ in it.
proc added_cell {name} {
  expr {[string first . $name] < 0 && [string first \$ $name] < 0}
}

proc named_owner {inst name slice} {
  if {[sta::Instance_liberty_cell $inst] ne "NULL"
      && [regexp {^fake(ram|regfile)} [get_name [sta::Instance_liberty_cell $inst]]]} {
    return macro
  }
  if {$slice ne ""} {
    if {[string match u_feedthrough.* $name]} {
      return patch$slice
    }
    if {[added_cell $name]} {
      return ""
    }
    return slice$slice
  }
  if {[regexp {^g_slice\[(\d+)\]\.u_stripe\.} $name -> number]
      || [regexp {^u_merge\.g_slice\[(\d+)\]\.u_fifo\.} $name -> number]} {
    return group$number
  }
  if {[added_cell $name]} {
    return ""
  }
  return top
}

proc load_owner {pin slice} {
  if {[sta::Pin_is_hierarchical $pin]} {
    if {[regexp {^g_slice\[(\d+)\]\.u_slice$} [get_name [sta::Pin_instance $pin]] -> number]} {
      return group$number
    }
    return top
  }
  if {[sta::Pin_is_top_level_port $pin]} {
    return top
  }
  return [cell_owner [sta::Pin_instance $pin] $slice]
}

proc cell_owner {inst slice} {
  global owner
  if {$owner($inst) ne ""} {
    return $owner($inst)
  }
  set fallback [expr {$slice eq "" ? "top" : "slice$slice"}]
  set owner($inst) $fallback
  set found {}
  set pins [sta::Instance_pin_iterator $inst]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::Pin_is_driver $pin]} {
      continue
    }
    set net [sta::Pin_net $pin]
    if {$net eq "NULL"} {
      continue
    }
    set loads [sta::Net_pin_iterator $net]
    while {[$loads has_next]} {
      set load [$loads next]
      if {$load ne $pin && [sta::Pin_is_load $load]} {
        set load_label [load_owner $load $slice]
        lappend found [expr {$load_label eq "macro" ? $fallback : $load_label}]
      }
    }
    $loads finish
    set terms [sta::Net_term_iterator $net]
    if {[$terms has_next]} {
      lappend found [expr {[string match patch_out_* [get_name $net]] ? "patch$slice" : $fallback}]
    }
    $terms finish
  }
  $pins finish
  set found [lsort -unique $found]
  if {[llength $found] == 1} {
    set owner($inst) [lindex $found 0]
  }
  return $owner($inst)
}

proc assign_owners {} {
  global owner
  set anonymous {}
  set children [sta::Instance_child_iterator [sta::top_instance]]
  while {[$children has_next]} {
    set child [$children next]
    set name [get_name $child]
    if {[sta::Instance_is_leaf $child]} {
      set owner($child) [named_owner $child $name ""]
      if {$owner($child) eq ""} {
        lappend anonymous [list $child ""]
      }
    } elseif {[regexp {^g_slice\[(\d+)\]\.u_slice$} $name -> number]} {
      set cells [sta::Instance_child_iterator $child]
      while {[$cells has_next]} {
        set cell [$cells next]
        set owner($cell) [named_owner $cell [get_name $cell] $number]
        if {$owner($cell) eq ""} {
          lappend anonymous [list $cell $number]
        }
      }
      $cells finish
    } else {
      fail "unexpected hierarchical instance $name"
    }
  }
  $children finish
  foreach item $anonymous {
    cell_owner {*}$item
  }
}

proc measure {window} {
  global power_dir windows net_pins leaf_pins annotated owner annotated_limit unknown_limit
  set bounds [window_bounds $power_dir/sim/workload.log]
  set start [dict get $bounds $window start]
  set end [dict get $bounds $window end]
  set duration_ps [expr {round(($end - $start) * 1000)}]
  set saif_file $power_dir/sim/$window.saif
  if {![file exists $saif_file]} {
    fail "no activity file for the $window window ($saif_file)"
  }

  read_netlists $power_dir
  if {$::stage eq "routed"} {
    read_parasitics $window
  }
  set leaf_pins 0
  collect_nets [sta::top_instance] ""
  lassign [annotate $saif_file $duration_ps {ccl_tb dut}] clock_density unknown_pct
  set annotated_pct [expr {100.0 * $annotated / $leaf_pins}]
  puts [format "power_ratio: %s window %.3f to %.3f ns, %d of %d leaf pins annotated, unknown for %.2f%% of the net time" \
    $window $start $end $annotated $leaf_pins $unknown_pct]
  if {abs($clock_density - 2e9) > 2e7} {
    fail [format "clk_pix toggles %.4g times a second in the %s window, expected 2e9" $clock_density $window]
  }
  if {$annotated_pct < $annotated_limit} {
    fail [format "only %.1f%% of the leaf pins have activity in the %s window" $annotated_pct $window]
  }
  if {$unknown_pct > $unknown_limit} {
    fail [format "nets are unknown for %.1f%% of the %s window" $unknown_pct $window]
  }

  assign_owners
  report_power
  set scene [sta::cmd_scene]
  foreach inst [array names owner] {
    set label $owner($inst)
    if {![info exists cells($label)]} {
      set cells($label) 0
      foreach kind {internal switching leakage total} {
        set sum($label,$kind) 0.0
      }
    }
    incr cells($label)
    foreach kind {internal switching leakage total} value [sta::instance_power $inst $scene] {
      set sum($label,$kind) [expr {$sum($label,$kind) + $value}]
    }
  }

  file mkdir $power_dir/report
  set chan [open $power_dir/report/$window.tsv w]
  puts $chan "owner\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach label [lsort -dictionary [array names cells]] {
    puts -nonewline $chan "$label\t$cells($label)"
    foreach kind {internal switching leakage total} {
      puts -nonewline $chan [format "\t%.6e" $sum($label,$kind)]
    }
    puts $chan ""
  }
  close $chan
  puts "power_ratio: $window window written to $power_dir/report/$window.tsv"
  write_cells $window $scene
}

# every cell's power for the breakdown, and each register's power with its data pins held still,
# which leaves the part that its clock pin draws
proc write_cells {window scene} {
  global power_dir owner
  set chan [open $power_dir/report/$window.cells.tsv w]
  puts $chan "instance\tcell\towner\tinternal_w\tswitching_w\tleakage_w\tclock_only_w\twire_ff\tpin_ff"
  array set registers {}
  foreach inst [array names owner] {
    set cell [sta::Instance_liberty_cell $inst]
    set cell_name [expr {$cell eq "NULL" ? "-" : [get_name $cell]}]
    set power($inst) [lrange [sta::instance_power $inst $scene] 0 2]
    if {[string match SDFH* $cell_name] || [string match DFF* $cell_name]} {
      set registers($inst) 1
    }
    set cells($inst) $cell_name
  }
  foreach inst [array names registers] {
    set pins [sta::Instance_pin_iterator $inst]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![string match */CLK [get_full_name $pin]]} {
        sta::set_power_pin_activity $pin 0.0 0.0
      }
    }
    $pins finish
  }
  foreach inst [array names owner] {
    set caps($inst) {- -}
    if {$owner($inst) in {patch patch0}} {
      set caps($inst) [output_caps $inst]
    }
  }
  foreach inst [array names owner] {
    set clock_only -
    if {[info exists registers($inst)]} {
      set clock_only [format %.6e [lindex [sta::instance_power $inst $scene] 0]]
    }
    puts $chan [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%s\t%s\t%s" [get_full_name $inst] $cells($inst) $owner($inst) \
      {*}$power($inst) $clock_only {*}$caps($inst)]
  }
  close $chan
}

# wire and pin capacitance on a cell's outputs
proc output_caps {inst} {
  set scene [sta::cmd_scene]
  set wire 0.0
  set load 0.0
  set pins [sta::Instance_pin_iterator $inst]
  while {[$pins has_next]} {
    set pin [$pins next]
    set net [sta::Pin_net $pin]
    if {![sta::Pin_is_driver $pin] || $net eq "NULL"} {
      continue
    }
    set wire [expr {$wire + [$net wire_capacitance $scene max] * 1e15}]
    set load [expr {$load + [$net pin_capacitance $scene max] * 1e15}]
  }
  $pins finish
  return [list [format %.4f $wire] [format %.4f $load]]
}

proc read_window {window} {
  global power_dir
  set file $power_dir/report/$window.tsv
  if {![file exists $file]} {
    fail "the $window window was not measured ($file)"
  }
  set chan [open $file]
  gets $chan
  set totals {}
  while {[gets $chan line] >= 0} {
    lassign [split $line \t] label cells internal switching leakage total
    if {![string is double -strict $total]} {
      fail "unreadable line in $file: $line"
    }
    dict set totals $label $total
  }
  close $chan
  foreach label {top patch0 slice0 group0 patch7 slice7 group7} {
    if {![dict exists $totals $label]} {
      fail "$file has no $label"
    }
  }
  return $totals
}

proc cells_mw {totals} {
  set sum 0.0
  dict for {label value} $totals {
    if {$label ne "macro"} {
      set sum [expr {$sum + 1000.0 * $value}]
    }
  }
  return $sum
}

proc summarize {} {
  global windows idle_limit narrow_limit f_budget narrow_off
  foreach window $windows {
    set power($window) [read_window $window]
    set total($window) [cells_mw $power($window)]
    puts [format "power_ratio: %-6s standard cells %8.3f mW, macros by their Liberty %7.3f mW" \
      $window $total($window) [expr {1000.0 * [dict get $power($window) macro]}]]
  }
  if {$total(full) <= 0.0} {
    fail "no full-load power"
  }

  # P of all slices with the top's own patch buffers, and S as a slice at full load less a slice that is off
  set patch 0.0
  dict for {label value} $power(full) {
    if {[string match patch* $label]} {
      set patch [expr {$patch + 1000.0 * $value}]
    }
  }
  set group_sum 0.0
  foreach slice {0 1 2 3 4 5 6 7} {
    set group($slice) [expr {1000.0 * ([dict get $power(full) slice$slice] + [dict get $power(full) group$slice])}]
    set group_sum [expr {$group_sum + $group($slice)}]
  }
  set residue 0.0
  foreach slice $narrow_off {
    set residue [expr {$residue + 1000.0 * ([dict get $power(narrow) slice$slice] + [dict get $power(narrow) group$slice])}]
  }
  set residue [expr {$residue / [llength $narrow_off]}]
  set gated [expr {$group_sum / 8.0 - $residue}]
  if {$gated <= 0.0} {
    fail [format "a slice at full load takes no more than a slice that is off (%.3f mW)" $residue]
  }
  set ungated [expr {$total(full) - $patch - 8.0 * $gated}]

  set idle_pct [expr {100.0 * $total(idle) / $total(full)}]
  set narrow_pct [expr {100.0 * $total(narrow) / $total(full)}]
  set model_pct [expr {100.0 * ($ungated + $patch + 4.0 * $gated) / ($ungated + $patch + 8.0 * $gated)}]

  puts [format "FIGURE full_mw %.3f" $total(full)]
  puts [format "FIGURE idle_mw %.3f" $total(idle)]
  puts [format "FIGURE narrow_mw %.3f" $total(narrow)]
  puts [format "FIGURE f_mw %.3f" $ungated]
  puts [format "FIGURE p_mw %.3f" $patch]
  puts [format "FIGURE s_mw %.3f" $gated]
  puts [format "FIGURE off_slice_mw %.3f" $residue]
  puts [format "FIGURE f_per_s %.3f" [expr {$ungated / $gated}]]
  puts [format "FIGURE f_plus_p_per_s %.3f" [expr {($ungated + $patch) / $gated}]]
  puts [format "FIGURE idle_ratio_pct %.2f" $idle_pct]
  puts [format "FIGURE narrow_ratio_pct %.2f" $narrow_pct]
  puts [format "FIGURE narrow_model_pct %.2f" $model_pct]

  # the F, P and S split is a diagnostic, and the synthesized netlists give an early estimate only:
  # the targets are judged on the routed netlists with their wires
  if {$ungated + $patch > 2.0 * $gated} {
    puts [format "power_ratio: note, F + P is %.2f S, which the plan keeps under 2 S" [expr {($ungated + $patch) / $gated}]]
  }
  if {$ungated > $f_budget * $gated} {
    puts [format "power_ratio: note, F is %.2f S against its budget of %.1f S" [expr {$ungated / $gated}] $f_budget]
  }
  set missed {}
  if {$idle_pct > $idle_limit} {
    lappend missed [format "idle is %.2f%% of full load, limit %.0f%%" $idle_pct $idle_limit]
  }
  if {$narrow_pct > $narrow_limit} {
    lappend missed [format "the narrow swath is %.2f%% of full load, limit %.0f%%" $narrow_pct $narrow_limit]
  }
  if {$::stage ne "routed"} {
    foreach text $missed {
      puts "power_ratio: estimate, $text"
    }
    puts "power_ratio: ESTIMATE, synthesized netlists without wires, not judged"
    return
  }
  if {$missed ne {}} {
    fail [join $missed "; "]
  }
  puts "power_ratio: PASS"
}

# the IR estimate sources these procedures alone
if {[info exists power_procedures_only]} {
  return
}
if {![info exists ::env(POWER_WINDOW)]} {
  fail "POWER_WINDOW is not set"
}
set window $::env(POWER_WINDOW)
if {[catch {
  if {$window eq "summary"} {
    summarize
  } elseif {$window in $windows} {
    measure $window
  } else {
    fail "POWER_WINDOW is $window"
  }
} message]} {
  puts "power_ratio: FAIL, $message"
  exit 1
}
exit 0
