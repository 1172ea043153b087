source flow/ccl_slice/setup.tcl
source flow/lib/route.tcl

# one corner in this session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
read_db $route_dir/final/6_final.odb
read_views $corner
source $platform_dir/setRC.tcl
read_constraints $route_dir/views/views.sdc 1 [list read_spef $route_dir/final/6_final.spef]

write_timing_model -library_name ${design}_$corner $route_dir/views/${design}_$corner.lib
write_clock_arrival $route_dir/views/${design}_$corner.clock
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $route_dir/views/$design.lef
  write_verilog $route_dir/views/$design.v
}
