source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

open_top $route_dir/route/5_2_route.odb
set_route_layers
read_modes 1 [list read_spef $route_dir/route/5_2_route.spef]
file mkdir $route_dir/eco
report_top_stage $route_dir/eco 6_1_eco_before

# slew, setup and hold on the extracted wires; a kind that meets its target is left alone, since
# the repair would otherwise pad every end that meets hold narrowly. Hold cells that the extracted
# wires do not need are taken out first, and hold is then repaired where that left an end short.
set before [net_pins]
global_route -start_incremental
repair_design {*}$repair_design_options
if {[worst_slack max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
puts "hold cells: [recover_hold $hold_recovery_margin $hold_recovered_margin $hold_trade_setup]"
if {[worst_slack min] < $hold_recovered_margin} {
  repair_hold $hold_recovered_margin $hold_missed_only_options
  puts "hold cells: [shorten_hold_cells $hold_recovery_margin $hold_recovered_margin $hold_trade_setup] made shorter after repair"
}
foreach port {scan_en test_mode} {
  puts "$port tree: [size_case_port_tree $port] cells sized up"
}
detailed_placement
check_placement -verbose
puts "eco: [unroute_changed $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $route_dir/eco/6_1_eco.drc.rpt -verbose 1
global_connect

save_stage $route_dir/eco 6_1_eco
extract_parasitics
write_spef $route_dir/eco/6_1_eco.spef
read_modes 1 [list read_spef $route_dir/eco/6_1_eco.spef]
report_top_stage $route_dir/eco 6_1_eco
