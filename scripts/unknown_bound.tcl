# standard cell power of one window, as measured, then with the activity of the unknown nets
# replaced by each variant file (lines of net key, toggle density per second, probability of 1)
set power_procedures_only 1
source scripts/power_ratio.tcl

proc cells_power {} {
  set scene [sta::cmd_scene]
  set sum 0.0
  set children [sta::Instance_child_iterator [sta::top_instance]]
  while {[$children has_next]} {
    set child [$children next]
    if {[sta::Instance_is_leaf $child]} {
      set cells [list $child]
    } else {
      set cells {}
      set inner [sta::Instance_child_iterator $child]
      while {[$inner has_next]} {
        lappend cells [$inner next]
      }
      $inner finish
    }
    foreach cell $cells {
      set lib_cell [sta::Instance_liberty_cell $cell]
      if {$lib_cell eq "NULL" || [string match fake* [get_name $lib_cell]]} {
        continue
      }
      set sum [expr {$sum + [lindex [sta::instance_power $cell $scene] 3]}]
    }
  }
  $children finish
  return $sum
}

set window $::env(POWER_WINDOW)
set bounds [window_bounds $power_dir/sim/workload.log]
set duration_ps [expr {round(([dict get $bounds $window end] - [dict get $bounds $window start]) * 1000)}]
read_netlists $power_dir
read_parasitics $window
set leaf_pins 0
collect_nets [sta::top_instance] ""
lassign [annotate $power_dir/sim/$window.saif $duration_ps {ccl_tb dut}] clock_density unknown_pct
puts [format "unknown_bound: %s measured unknown %.3f%% cells %.4f mW" $window $unknown_pct [expr {1000.0 * [cells_power]}]]

foreach variant $::env(VARIANTS) {
  set chan [open $::env(VARIANT_DIR)/$window.$variant.tsv]
  set count 0
  while {[gets $chan line] >= 0} {
    lassign [split $line \t] key density duty
    foreach pin $net_pins($key) {
      sta::set_power_pin_activity $pin $density $duty
    }
    incr count
  }
  close $chan
  puts [format "unknown_bound: %s %s nets %d cells %.4f mW" $window $variant $count [expr {1000.0 * [cells_power]}]]
}
