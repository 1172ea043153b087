source flow/ccl_top/setup.tcl

open_stage $build_dir/floorplan/1_floorplan.odb $func_sdc $block_libs
set_routing_layers -signal $min_routing_layer-$max_routing_layer

global_placement -timing_driven -routability_driven -density $place_density

# chains in the order of the placement; their buffers sit on their last flops
source flow/ccl_top/scan.tcl
global_connect

save_stage $build_dir/gplace 2_gplace
report_stage $build_dir/gplace 2_gplace
