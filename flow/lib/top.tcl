set route_dir build/toproute
set shift_sdc constraints/ccl_top_shift.sdc

# the slice's views: the routed slice's once they exist, the placed slice's abstract until then; its
# obstructions reach 23 nm past the outline, which leaves no way into the south pins on M5, so the top
# reads a copy with the M5 obstruction held to the outline (the slice draws M5 out there only at its
# supply straps, clear of the pins)
set slice_dir $::env(SLICE_VIEWS)
set block_lefs [list $route_dir/kit/ccl_slice.lef]
set block_libs [list $slice_dir/ccl_slice_SS.lib]

# clock trees and repair
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_skew 30
set hold_margin 6
# the routed stage takes out a hold cell only where its ends keep this much without it, and pads
# the ends that then miss to a margin of their own: sign-off's extraction read ends that the flow
# left at the plain margin up to 7 ps worse (t32), flat timing read slice 0's patch inputs 10 ps
# worse than the slice's view did (t33), and sign-off read patch_in_valid, traded down to a margin of
# 10, at 5.4 ps (t54)
set hold_recovery_margin 16
set hold_recovered_margin 12
# the routed top is repaired to this much setup slack, since sign-off extracts the wires afresh
set setup_margin 10
# a hold cell on a path with less setup slack than this is taken out where its ends keep the
# recovered margin: the release's aim of +30 ps, and the 10 ps by which sign-off read the worst port
# path (patch_in_valid into slice 0) below the flow
set hold_trade_setup 40

# detailed routing gives back some setup on the global routes' estimate; hold is judged there with a
# small allowance, since that estimate puts the gated branches late, and is repaired on extracted wires
set global_setup_floor -20
set global_hold_floor -10

# func and shift at the slow and the fast corner, the slice by its view of each corner
proc open_top {source} {
  global platform_dir dont_use_cells macro_libs slice_dir block_lefs
  if {[file extension $source] eq ".def"} {
    read_physical $block_lefs
    read_def $source
    # a DEF carries no supply rules, and every cell added from here on needs them
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  } else {
    read_db $source
  }
  router_settings
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  source $platform_dir/setRC.tcl
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  set_dont_use $dont_use_cells
}

proc corner_libs {corner} {
  global macro_libs slice_dir
  concat [cell_libs $corner] $macro_libs [list $slice_dir/ccl_slice_$corner.lib]
}

# both modes, each at both corners; the shift scenes are made once, after the first reading
proc read_modes {tree_built parasitics} {
  global func_sdc shift_sdc
  set ::clock_tree_built $tree_built
  {*}$parasitics
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  set scenes [lmap scene [sta::scenes] {$scene name}]
  foreach corner {SS FF} {
    if {"${corner}_shift" ni $scenes} {
      define_scene ${corner}_shift -mode shift -liberty [corner_libs $corner]
    }
  }
  {*}$parasitics
  if {$tree_built} {
    puts [format "clk_pix inputs' hold budgets moved %.1f ps earlier" [hold_inputs_from_both_levels]]
  }
}

# Flat timing counts the port budgets from the mean clock arrival at the registers of both levels.
# Whatever the slice clock buffers leave between that mean and the top's own is taken off the
# clk_pix inputs' minimum budgets in both modes, the larger of the two corners, so that hold repair
# covers both views.
proc hold_inputs_from_both_levels {} {
  global slice_dir
  set copies [get_cells -filter "ref_name == ccl_slice" *]
  if {[llength $copies] != 8} {
    error "[llength $copies] slice copies found, not 8"
  }
  set top_count [llength [clock_sinks clk_pix]]
  set offset 0.0
  foreach corner {SS FF} {
    set channel [open $slice_dir/ccl_slice_$corner.clock]
    lassign [gets $channel] slice_count slice_mean
    close $channel
    set top_mean [mean_clock_arrival clk_pix $corner]
    set sum [expr {$top_count * $top_mean}]
    foreach copy $copies {
      set arrival [clock_pin_arrival [get_pins [get_full_name $copy]/clk_pix] clk_pix $corner]
      set sum [expr {$sum + $slice_count * ($arrival + $slice_mean)}]
    }
    set mean [expr {$sum / ($top_count + [llength $copies] * $slice_count)}]
    puts [format "clk_pix mean arrival at %s: top %.1f ps, both levels %.1f ps" $corner $top_mean $mean]
    set offset [expr {max($offset, $top_mean - $mean)}]
  }
  set names {stripe_* defect_ready patch_in_*}
  for {set chain 0} {$chain < 35} {incr chain} {
    lappend names "scan_in\[$chain\]"
  }
  set mode [sta::cmd_mode_name]
  foreach other {func shift} {
    set_mode $other
    set_input_delay {*}[at_mean_arrival clk_pix] -min [expr {-$offset}] [get_ports $names]
  }
  set_mode $mode
  return $offset
}

# After the tree the slices' registers were clocked 19 to 49 ps (SS) and 8 to 31 ps (FF) ahead of the
# top's own (t56), so that an input into a slice met hold in the top alone and missed it in flat
# timing. Clock buffers ahead of each slice pin bring the mean arrival at its registers to the
# top's at the fast corner, where hold binds.
proc delay_slice_clocks {} {
  global slice_dir clock_buffers
  foreach corner {SS FF} {
    set channel [open $slice_dir/ccl_slice_$corner.clock]
    lassign [gets $channel] slice_count slice_mean($corner)
    close $channel
    set top_mean($corner) [mean_clock_arrival clk_pix $corner]
  }
  # the placed slice's views have no tree to balance against
  if {$slice_count == 0} {
    return 0
  }
  set block [ord::get_db_block]
  set count 0
  foreach copy [get_cells -filter "ref_name == ccl_slice" *] {
    set name [get_full_name $copy]
    set pin [get_pins $name/clk_pix]
    lassign [[[$block findInst $name] findITerm clk_pix] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set step 12.0
    while {1} {
      set arrival [clock_pin_arrival $pin clk_pix FF]
      if {$top_mean(FF) - $arrival - $slice_mean(FF) < $step / 2} {
        break
      }
      insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $pin -buffer_name slice_clock \
        -net_name slice_clock -location $location
      estimate_parasitics -placement
      set step [expr {[clock_pin_arrival $pin clk_pix FF] - $arrival}]
      incr count
    }
    set gaps {}
    foreach corner {SS FF} {
      set gap [expr {$top_mean($corner) - [clock_pin_arrival $pin clk_pix $corner] - $slice_mean($corner)}]
      lappend gaps [format "%+.1f ps at %s" $gap $corner]
    }
    puts "$name: slice registers behind the top's by [join $gaps {, }]"
  }
  return $count
}

# a clock's rising arrival at a pin, midway between early and late, in ps
proc clock_pin_arrival {pin clock corner} {
  set head "($clock ^) r "
  with_output_to_variable text {
    report_arrival -scene $corner -digits 6 $pin
  }
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

# worst setup and hold of every scene, and their sums
proc scene_slacks {} {
  set lines {}
  foreach scene {SS FF SS_shift FF_shift} {
    foreach {delay kind} {max setup min hold} {
      with_output_to_variable ends {
        report_checks -path_delay $delay -scenes $scene -group_path_count 100000 -format end
      }
      lappend lines [format "%-8s %-5s %s" $scene $kind [sum_slacks $ends]]
    }
  }
  return [join $lines \n]
}

# latency of an edge at a pin in one scene, midway between early and late, as the constraints take it
proc pin_latency {pin scene} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 3 $pin
  }
  if {![regexp {\(clk_pix \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clk_pix arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2}
}

# each slice's clock pin, with the latency inside the slice that its view gives, against the mean of
# the top's clk_pix registers; the view is read at the slowest slew of the session
proc slice_balance {} {
  set lines {}
  foreach scene {SS FF} {
    set top_pins {}
    foreach pin [all_registers -clock clk_pix -edge_triggered -clock_pins] {
      if {![string match g_slice*u_slice/* [get_full_name $pin]]} {
        lappend top_pins [pin_latency $pin $scene]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$top_pins] / [llength $top_pins]}]
    lappend lines [format "%s: %d top registers, mean %.1f, from %.1f to %.1f" $scene [llength $top_pins] $mean \
      [tcl::mathfunc::min {*}$top_pins] [tcl::mathfunc::max {*}$top_pins]]
    foreach inst [lsort [lmap cell [get_cells -hierarchical g_slice*u_slice] {get_full_name $cell}]] {
      set pin [get_pins $inst/clk_pix]
      set at [pin_latency $pin $scene]
      set inside [slice_latency $scene [get_property $pin slew_max_rise]]
      lappend lines [format "  %-22s pin %6.1f  inside %6.1f  registers %6.1f  from mean %+6.1f" $inst $at $inside \
        [expr {$at + $inside}] [expr {$at + $inside - $mean}]]
    }
  }
  return [join $lines \n]
}

# the slice's clock tree delay from its view, the mean of its shortest and longest rising edge at the
# clock pin's slew
proc slice_latency {scene slew} {
  global slice_dir
  set corner [string map {_shift {}} $scene]
  set channel [open $slice_dir/ccl_slice_$corner.lib]
  set text [read $channel]
  close $channel
  set times {}
  foreach kind {min max} {
    set at [string first "timing_type : ${kind}_clock_tree_path;" $text]
    if {$at < 0 || ![regexp {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} [string range $text $at end] -> template values]} {
      error "no ${kind}_clock_tree_path in the $corner view of the slice"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
      lappend times [lindex $values 0]
      continue
    }
    set head [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"\)} [string range $text $head end] -> index
    lappend times [interpolate [split $index ,] $values $slew]
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2}
}

proc interpolate {index values x} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc report_top_stage {dir name} {
  report_route_stage $dir $name
  set channel [open $dir/$name.summary.rpt a]
  puts $channel [scene_slacks]
  close $channel
  set channel [open $dir/$name.skew.rpt a]
  puts $channel [slice_balance]
  close $channel
  report_clock_skew -include_internal_latency -digits 1 >> $dir/$name.skew.rpt
  report_clock_latency -include_internal_latency -digits 1 >> $dir/$name.skew.rpt
}

# supply pins that are on no net of their kind
proc loose_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr count
      }
    }
  }
  return $count
}

# scan_en and test_mode are held by case analysis in both modes, so repair never sees the slews of
# their trees: every buffer and inverter of a tree is sized to drive at least as a x4 cell. Sizing
# for area can turn a buffer of the tree into a delay cell (HB), which becomes a x4 buffer again.
proc size_case_port_tree {port} {
  set block [ord::get_db_block]
  set sized 0
  set nets [list [[$block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^HB[0-9]xp67_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
        replace_cell [$inst getName] BUFx4_ASAP7_75t_$vt
        incr sized
        lappend nets [[$inst findITerm Y] getNet]
        continue
      }
      if {![regexp {^(BUF|INV)x(p?[0-9]+)[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> kind size vt]} {
        continue
      }
      lappend nets [[$inst findITerm Y] getNet]
      if {[string match p* $size] || $size < 4} {
        replace_cell [$inst getName] ${kind}x4_ASAP7_75t_$vt
        incr sized
      }
    }
  }
  return $sized
}

# the least of hold slack less the cell's own delay over the worst paths through a hold cell, rising
# and falling, in every scene: what the ends behind it keep if the cell is taken out
proc hold_cell_spare {name} {
  set input [get_pins $name/A]
  set output [get_pins $name/Y]
  set spare 1e9
  foreach scene {SS FF SS_shift FF_shift} {
    foreach edge {min_rise min_fall} {
      set path [lindex [find_timing_paths -through $output -path_delay $edge -scenes $scene -group_path_count 1] 0]
      if {$path eq ""} {
        continue
      }
      set arrivals {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$pin eq $input || $pin eq $output} {
          lappend arrivals [get_property $point arrival]
        }
      }
      if {[llength $arrivals] != 2} {
        error "the worst $edge path through $name in $scene does not pass the cell"
      }
      set spare [expr {min($spare, [get_property $path slack] - ([lindex $arrivals 1] - [lindex $arrivals 0]))}]
    }
  }
  return $spare
}

# hold cells that the stages before routing padded on estimated wires and clocks, and that the
# extracted wires no longer need, are taken out one after the other, each judged on the timing that
# the earlier removals left
proc recover_hold {margin {short_margin {}} {short_setup {}}} {
  set removed 0
  foreach name [lsort -dictionary [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]] {
    if {[hold_cell_spare $name] >= $margin} {
      remove_buffers [list $name]
      incr removed
    }
  }

  # on a path short of setup, the ends keep only the smaller margin
  set traded 0
  if {$short_margin ne ""} {
    foreach name [lsort -dictionary [lmap inst [get_cells -quiet hold*] {get_full_name $inst}]] {
      if {[get_property [get_pins $name/Y] slack_max] < $short_setup && [hold_cell_spare $name] >= $short_margin} {
        remove_buffers [list $name]
        incr traded
      }
    }
  }

  set shortened [shorten_hold_cells $margin $short_margin $short_setup]
  return "$removed taken out, $traded more on paths short of setup, $shortened made shorter"
}

# a delay cell gives way to a shorter one of the kit's wherever its ends keep the margin, or the
# smaller margin on a path short of setup; port buffers that hold repair made delay cells are
# shortened too (patch_in_valid's had become an HB3 of 78 ps at SS, t52)
proc shorten_hold_cells {margin {short_margin {}} {short_setup {}}} {
  set shortened 0
  foreach name [lsort -dictionary [lmap inst [get_cells -quiet {hold* input* output*}] {get_full_name $inst}]] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^HB([2-4])xp67_ASAP7_75t_R$} $master -> size]} {
      continue
    }
    set keep $margin
    if {$short_margin ne "" && [get_property [get_pins $name/Y] slack_max] < $short_setup} {
      set keep $short_margin
    }
    for {set shorter [expr {$size - 1}]} {$shorter >= 1} {incr shorter -1} {
      replace_cell $name HB${shorter}xp67_ASAP7_75t_R
      if {[get_property [get_pins $name/Y] slack_min] < $keep} {
        replace_cell $name HB[expr {$shorter + 1}]xp67_ASAP7_75t_R
        break
      }
    }
    if {[get_property [get_cells $name] ref_name] ne $master} {
      incr shortened
    }
  }
  return $shortened
}
