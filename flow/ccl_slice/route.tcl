source flow/ccl_slice/setup.tcl
source flow/lib/route.tcl

open_corners $route_dir/clock/4_clock.odb
set_route_layers
set_clock_wire
read_constraints $func_sdc 1 {estimate_parasitics -placement}
file mkdir $route_dir/route

# global route; an overflow stops the stage here
global_route -congestion_report_file $route_dir/route/congestion.rpt -verbose
read_constraints $func_sdc 1 {estimate_parasitics -global_routing}
report_route_stage $route_dir/route 5_1_global_before

# repair on the global routes, then route the nets that it changed
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $route_dir/route/congestion_repair.rpt
global_connect

save_stage $route_dir/route 5_1_global
read_constraints $func_sdc 1 {estimate_parasitics -global_routing}
report_route_stage $route_dir/route 5_1_global

# the kit has no antenna rules and no diode, so any repair would be by metal bridges
if {[check_antennas -report_file $route_dir/route/antenna_global.rpt] > 0} {
  repair_antennas -jumper_only
}

detailed_route -output_drc $route_dir/route/5_2_route.drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
check_antennas -report_file $route_dir/route/antenna.rpt
global_connect

save_stage $route_dir/route 5_2_route

# a route that does not close stops the flow here; its DEF and violation report stay for a look
if {$violations > 0} {
  error "$violations routing violations are left, in $route_dir/route/5_2_route.drc.rpt"
}

extract_parasitics
write_spef $route_dir/route/5_2_route.spef
read_constraints $func_sdc 1 [list read_spef $route_dir/route/5_2_route.spef]
report_route_stage $route_dir/route 5_2_route
