source flow/ccl_slice/setup.tcl
source flow/lib/route.tcl

open_corners $build_dir/place/3_place.odb
set_route_layers
set_clock_wire
read_constraints $func_sdc 0 {estimate_parasitics -placement}

# one tree of LVT buffers; gated and free branches are balanced within the skew allowed at port registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew

# port budgets now count from the mean arrival at the registers
set_propagated_clock [all_clocks]
read_constraints $func_sdc 1 {estimate_parasitics -placement}

# scan chains again in the order of the tree
set scan_ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
order_scan_chains clk_pix $scan_ports $scan_avoid_last
estimate_parasitics -placement

# setup at the slow corner first, then hold at both
repair_timing -setup

# the patch bus's hold is repaired at the route stage, once the wire across the slice has its
# repeaters: before them its delay reads short, and delay cells put in here would stay for good
set patch_nets {}
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {![string match patch_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    lappend patch_nets $net
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
        set driver [[$iterm getInst] findITerm A]
      }
    }
    set net [expr {$driver eq "NULL" ? "NULL" : [$driver getNet]}]
  }
}
foreach net $patch_nets {
  $net setDoNotTouch 1
}
repair_hold $hold_margin
foreach net $patch_nets {
  $net setDoNotTouch 0
}
puts "patch bus nets left to the route stage's hold repair: [llength $patch_nets]"
detailed_placement
check_placement -verbose
global_connect

save_stage $route_dir/clock 4_clock
read_constraints $func_sdc 1 {estimate_parasitics -placement}
report_route_stage $route_dir/clock 4_clock
