source flow/ccl_top/setup.tcl

open_stage $build_dir/gplace/2_gplace.odb $func_sdc $block_libs
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# spare groups, FIXED before repair and legalization
insert_spares flow/ccl_top/spares.csv flow/lib/spare_group.csv $spare_row_sites
estimate_parasitics -placement

# slew, load and fanout; scan_en is held by case analysis but still needs its tree
repair_design {*}$repair_design_options
repair_timing -setup

detailed_placement
improve_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
save_stage $build_dir/place 3_place
report_stage $build_dir/place 3_place
