source flow/ccl_slice/setup.tcl

# one corner in this session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
read_db $build_dir/place/3_place.odb
read_views $corner
read_sdc $build_dir/abstract/views.sdc
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner $build_dir/abstract/${design}_$corner.lib
write_clock_arrival $build_dir/abstract/${design}_$corner.clock
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/abstract/$design.lef
}
