source flow/ccl_slice/setup.tcl
source flow/lib/route.tcl

open_corners $route_dir/eco/6_1_eco.odb
set_route_layers
file mkdir $route_dir/final

# every gap in the rows filled, decaps first, in each threshold voltage so that implants stay whole
set fill_cells {}
foreach vt {L SL R} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
drt::check_drc -output_file $route_dir/final/6_final.drc.rpt
set violations [drc_markers $route_dir/final/6_final.drc.rpt]

save_stage $route_dir/final 6_final

# fill must leave the rules whole, since the GDS is streamed from this database
if {$violations > 0} {
  error "$violations violations after fill, in $route_dir/final/6_final.drc.rpt"
}

extract_parasitics
write_spef $route_dir/final/6_final.spef
read_constraints $func_sdc 1 [list read_spef $route_dir/final/6_final.spef]
report_route_stage $route_dir/final 6_final
