source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

open_top $route_dir/clock/4_clock.odb
set_route_layers
set_clock_wire
read_modes 1 {estimate_parasitics -placement}
file mkdir $route_dir/route

# global route; an overflow stops the stage here
global_route -congestion_report_file $route_dir/route/congestion.rpt
read_modes 1 {estimate_parasitics -global_routing}
report_top_stage $route_dir/route 5_1_global_before

# repair on the global routes, then route the nets that it changed
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
# Hold is repaired here only where it fails. The global routes' estimate put a group gate's branch
# 85 ps later than extraction did at the fast corner, and a margin here padded 3,782 ends, among them
# stripe inputs that met hold by 80 ps at sign-off; the routed stage repairs hold to the margin on
# extracted wires.
repair_hold 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $route_dir/route/congestion_repair.rpt
global_connect

save_stage $route_dir/route 5_1_global
read_modes 1 {estimate_parasitics -global_routing}
report_top_stage $route_dir/route 5_1_global

# judged here: detailed routing is not started on a layout that misses setup or hold by more than
# the extracted wires usually give back
set setup [worst_slack max]
set hold [worst_slack min]
puts "global route: setup $setup, hold $hold"
if {$setup < $global_setup_floor || $hold < $global_hold_floor} {
  error "global route misses timing (setup $setup, hold $hold): detailed routing not started"
}

detailed_route -output_drc $route_dir/route/5_2_route.drc.rpt -verbose 1
global_connect

save_stage $route_dir/route 5_2_route
extract_parasitics
write_spef $route_dir/route/5_2_route.spef
read_modes 1 [list read_spef $route_dir/route/5_2_route.spef]
report_top_stage $route_dir/route 5_2_route
