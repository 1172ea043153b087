source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

# one corner in this session, so that each view keeps its own clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_db $::env(VIEW_DB)
read_views $corner [list $slice_dir/ccl_slice_$corner.lib]
source $platform_dir/setRC.tcl
read_constraints $view_dir/views.sdc 1 [list read_spef $::env(VIEW_SPEF)]

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
