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

# setup at the slow corner first, then hold at both
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

save_stage $route_dir/clock 4_clock
read_constraints $func_sdc 1 {estimate_parasitics -placement}
report_route_stage $route_dir/clock 4_clock
