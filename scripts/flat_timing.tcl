# flat timing of ccl_top with every slice copy's own netlist and wires, one mode at one corner;
# exits 1 on negative slack and on any step that can't run
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)/${mode}_$corner
set slices 8
set port_skew 30.0
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc finish {} {
  if {[llength $::failures]} {
    puts "flat timing $::mode $::corner: FAIL, [llength $::failures] failures"
    exit 1
  }
  puts "flat timing $::mode $::corner: PASS"
  exit 0
}

# a command whose error ends the run as a failure
proc step {name script} {
  if {[catch {uplevel 1 $script} message]} {
    fail "$name: $message"
    finish
  }
}

proc slice_name {slice} {
  return "g_slice\[$slice\].u_slice"
}

proc slice_pins {slice pattern} {
  get_pins -quiet "g_slice\\\[$slice\\\].u_slice/$pattern"
}

# worst slack and the count of failing ends of the paths that the arguments select
proc group_slack {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return {}
  }
  set failing 0
  foreach end $ends {
    if {[$end slack] < 0} {
      incr failing
    }
  }
  list [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $ends] $failing
}

proc judge_group {name delay args} {
  set result [group_slack $delay {*}$args]
  if {$result eq ""} {
    fail "$name ($delay): no path found"
    return
  }
  lassign $result worst count failing
  puts [format "%-34s %-3s worst %8.1f ps over %5d ends, %d failing" $name $delay $worst $count $failing]
  if {$worst < 0} {
    fail "$name ($delay): worst slack $worst ps"
  }
}

source flow/lib/kit.tcl
if {[info commands sta::set_thread_count] ne ""} {
  sta::set_thread_count $::env(FLAT_THREADS)
}

# views of the corner, both netlists, and each level's wires
step "libraries" {
  foreach lib [concat [cell_libs $corner] $macro_libs] {
    read_liberty $lib
  }
}
step "netlists" {
  read_verilog $::env(FLAT_SLICE_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design ccl_top
}
step "copies" {
  set copies [get_cells -hierarchical -quiet g_slice*u_slice]
  if {[llength $copies] != $slices} {
    error "[llength $copies] slice copies in the netlist, not $slices"
  }
  foreach copy $copies {
    if {![get_property $copy is_hierarchical]} {
      error "[get_full_name $copy] is linked as a box, not from the slice's netlist"
    }
  }
}
step "parasitics" {
  read_spef $::env(FLAT_TOP_SPEF)
  for {set slice 0} {$slice < $slices} {incr slice} {
    read_spef -path [slice_name $slice] $::env(FLAT_SLICE_SPEF)
  }
}

# constraints of the mode, with the budgets counted from the mean arrival at every register of both levels
step "constraints" {
  set ::clock_tree_built 1
  read_sdc constraints/ccl_top_$mode.sdc
  set_propagated_clock [all_clocks]
}

# the kit's clock gate passes no rising edge in this timer while its SE is held at 1, which leaves
# every gated register untimed in shift mode; scan_en is held at the scan flops' SE pins instead, and
# spare flops keep their tied SE
step "shift enable" {
  if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set flops {}
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] {
      if {![string match *spare_* [get_full_name $cell]]} {
        lappend flops $cell
      }
    }
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  }
}

# every register is an endpoint of some hold path, which fails where a clock stops at the gates
step "timed registers" {
  set registers [llength [all_registers -edge_triggered]]
  set ends [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]]
  puts "timed endpoints: $ends, registers: $registers"
  if {$ends < $registers} {
    error "$ends endpoints have a hold path, fewer than the $registers registers"
  }
}

step "annotation" {
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set channel [open $out.annotation.rpt w]
  puts $channel $text
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "no count of unannotated drivers in the report"
  }
  # a driver whose net has no load has no wire to annotate
  set loaded 0
  foreach name [lrange [split [string trim $text] \n] 1 end] {
    set pin [get_pins [string trim $name]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr loaded
    }
  }
  puts "unannotated drivers: $count, $loaded of them with loads"
  if {$loaded > 0} {
    error "$loaded drivers with loads but no parasitics, listed in $out.annotation.rpt"
  }
}

# the whole design
step "design" {
  report_checks -path_delay max -group_path_count 20 -digits 1 -format full_clock_expanded > $out.setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 -format full_clock_expanded > $out.hold.rpt
  foreach delay {max min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]
    puts [format "%-34s %-3s worst %8.1f ps, total negative %9.1f ps" "design" $delay $worst $total]
    if {$worst < 0} {
      fail "design ($delay): worst slack $worst ps, total negative $total ps"
    }
  }
}

# each slice's patch inputs are driven by its west neighbour alone, or by the top's port at slice 0; a
# second -through on the neighbour's outputs, on the same net, would match no path
step "patch bus" {
  for {set slice 0} {$slice < $slices} {incr slice} {
    set from [expr {$slice == 0 ? "port" : "slice [expr {$slice - 1}]"}]
    foreach delay {max min} {
      judge_group "patch $from to slice $slice" $delay -through [slice_pins $slice patch_in_*]
    }
  }
  foreach delay {max min} {
    judge_group "patch slice [expr {$slices - 1}] to port" $delay -through [slice_pins [expr {$slices - 1}] patch_out_*]
  }
}

# slice to top and top to slice, the patch bus aside
step "slice to top" {
  for {set slice 0} {$slice < $slices} {incr slice} {
    set outputs [get_pins -quiet [lmap pin [slice_pins $slice *] {
      expr {[get_property $pin direction] eq "output" && ![string match *patch_out* [get_full_name $pin]] ? $pin : [continue]}
    }]]
    set inputs [get_pins -quiet [lmap pin [slice_pins $slice *] {
      set name [get_full_name $pin]
      expr {[get_property $pin direction] eq "input" && ![string match *patch_in* $name] && ![string match */clk_pix $name] ? $pin : [continue]}
    }]]
    foreach delay {max min} {
      judge_group "slice $slice to top" $delay -through $outputs
      judge_group "top to slice $slice" $delay -through $inputs
    }
  }
}

# clock arrival at the registers on both sides of each slice's ports, against the mean arrival at all
# registers of both levels
step "skew" {
  set latencies [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk_pix] {
    dict set latencies [get_full_name [$pin instance]] [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
  puts [format "clk_pix registers: %d, mean arrival %.1f ps" [dict size $latencies] $mean]
  set channel [open $out.skew.rpt w]
  set over 0
  for {set slice 0} {$slice < $slices} {incr slice} {
    set pins [get_pins -quiet [lmap pin [slice_pins $slice *] {
      expr {![string match */clk_pix [get_full_name $pin]] ? $pin : [continue]}
    }]]
    set registers [concat \
      [get_fanin -to $pins -flat -startpoints_only -only_cells] \
      [get_fanout -from $pins -flat -endpoints_only -only_cells]]
    set inside {}
    set outside {}
    foreach cell $registers {
      set name [get_full_name $cell]
      if {![dict exists $latencies $name]} {
        continue
      }
      set offset [expr {[dict get $latencies $name] - $mean}]
      if {[string first "[slice_name $slice]/" $name] == 0} {
        lappend inside $offset
      } else {
        lappend outside $offset
      }
      if {abs($offset) > $port_skew} {
        puts $channel [format "%8.1f %s" $offset $name]
        incr over
      }
    }
    foreach side {inside outside} {
      set offsets [set $side]
      if {![llength $offsets]} {
        error "no port registers $side slice $slice"
      }
    }
    puts [format "slice %d port registers from the mean: inside %+6.1f to %+6.1f, top and neighbours %+6.1f to %+6.1f" \
      $slice [tcl::mathfunc::min {*}$inside] [tcl::mathfunc::max {*}$inside] \
      [tcl::mathfunc::min {*}$outside] [tcl::mathfunc::max {*}$outside]]
  }
  close $channel
  puts "port registers over $port_skew ps from the mean: $over, listed in $out.skew.rpt"
}

finish
