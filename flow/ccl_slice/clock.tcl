source flow/ccl_slice/setup.tcl

open_stage $build_dir/place/3_place.odb $func_sdc
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
# the platform prices clock wires at 51 ohm/um; the tree runs on M5, which has 19
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# one tree of LVT buffers; gated and free branches are balanced within the skew allowed at port registers
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew
set ::clock_tree_built 1

# port budgets now count from the mean arrival at the registers
read_sdc $func_sdc
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage $build_dir/clock 4_clock
report_stage $build_dir/clock 4_clock
report_clock_skew > $build_dir/clock/4_clock.skew.rpt
