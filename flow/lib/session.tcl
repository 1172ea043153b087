source flow/lib/kit.tcl

proc read_views {corner {extra_libs {}}} {
  global macro_libs
  foreach lib [concat [cell_libs $corner] $macro_libs $extra_libs] {
    read_liberty $lib
  }
}

proc read_physical {{extra_lefs {}}} {
  global tech_lef cell_lefs macro_lefs
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs $extra_lefs] {
    read_lef $lef
  }
}

# the router's own settings, kept with its other commands; repair_design takes the options that
# they give
proc router_settings {} {
  source $::env(ROUTER_SETTINGS)
}

proc open_stage {db sdc {extra_libs {}}} {
  global platform_dir dont_use_cells
  read_db $db
  router_settings
  read_views SS $extra_libs
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

# the count of clk_pix registers and their mean clock arrival in ps, beside a block's timing view; the
# top adds them to its own registers' arrivals for the mean of both levels (0 registers before the tree)
proc write_clock_arrival {file} {
  set count 0
  set mean [mean_clock_arrival clk_pix]
  if {$mean != 0.0} {
    set count [llength [clock_sinks clk_pix]]
  }
  set channel [open $file w]
  puts $channel [format "%d %.3f" $count $mean]
  close $channel
}

# clock pins of the rising-edge registers of a clock, clock gates and macros left out, as the mean
# arrival counts them
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

proc save_stage {dir name} {
  file mkdir $dir
  write_db $dir/$name.odb
  write_def $dir/$name.def
  write_verilog $dir/$name.v
}

proc report_stage {dir name} {
  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $dir/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/$name.hold.rpt
  report_tns -digits 1 > $dir/$name.summary.rpt
  report_wns -digits 1 >> $dir/$name.summary.rpt
  report_worst_slack -max -digits 1 >> $dir/$name.summary.rpt
  report_design_area >> $dir/$name.summary.rpt
  report_cell_usage > $dir/$name.cells.rpt
  set channel [open $dir/$name.summary.rpt a]
  puts $channel [vt_mix]
  close $channel
  check_setup -verbose > $dir/$name.check_setup.rpt
}

# logic cells by threshold voltage; taps, ties and fill are left out
proc vt_mix {} {
  set counts [dict create L 0 SL 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|TIE|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set lines {}
  dict for {vt count} $counts {
    lappend lines [format "%-4s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  return [join $lines \n]
}
