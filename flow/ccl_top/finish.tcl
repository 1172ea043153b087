source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

open_top $route_dir/eco/6_1_eco.odb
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
set loose [loose_supply_pins]
if {$loose > 0} {
  error "$loose supply pins are on no net of their kind"
}
check_placement -verbose
drt::check_drc -output_file $route_dir/final/6_final.drc.rpt

save_stage $route_dir/final 6_final
extract_parasitics
write_spef $route_dir/final/6_final.spef
read_modes 1 [list read_spef $route_dir/final/6_final.spef]
report_top_stage $route_dir/final 6_final
