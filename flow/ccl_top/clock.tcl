source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

# from the DEF, so that the slice is read from the views named for this run
open_top $build_dir/place/3_place.def
hold_spares
set_route_layers
set_clock_wire
read_modes 0 {estimate_parasitics -placement}

# one tree for each clock from its port; the slices' pins are clocked ahead of the top's registers by
# the latency inside the slice that its views give
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] -max_skew $clock_skew

# port budgets now count from the mean arrival at the registers
set_propagated_clock [all_clocks]
read_modes 1 {estimate_parasitics -placement}

# each slice's registers brought to the top's mean arrival
puts "slice clock buffers: [delay_slice_clocks]"
read_modes 1 {estimate_parasitics -placement}

# scan chains again in the order of each tree
order_scan_chains clk_pix {{scan_in[32] scan_out[32]} {scan_in[33] scan_out[33]} {scan_in[34] scan_out[34]}} \
  $scan_avoid_last
order_scan_chains reg_clk {{scan_in[35] scan_out[35]}} $scan_avoid_last
estimate_parasitics -placement

file mkdir $route_dir/clock
report_top_stage $route_dir/clock 4_clock_tree

# setup first, then hold in both modes at both corners
repair_timing -setup
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect

save_stage $route_dir/clock 4_clock
read_modes 1 {estimate_parasitics -placement}
report_top_stage $route_dir/clock 4_clock
