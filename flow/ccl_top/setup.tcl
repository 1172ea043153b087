source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/spares.tcl

set design ccl_top
set build_dir build/flow/ccl_top
set synth_netlist $build_dir/synth/netlist.v
set func_sdc constraints/ccl_top_func.sdc

# the slice as a block, from its placed abstract
set slice_dir build/flow/ccl_slice/abstract
set block_lefs [list $slice_dir/ccl_slice.lef]
set block_libs [list $slice_dir/ccl_slice_SS.lib]

# outline: the slices in a row over the spine, with channels between them and at both ends; the
# channel keeps each slice on the sites and the M5 tracks (0.432 um), the spine keeps the slices'
# M4 and M6 pins on the top's tracks (4.32 um); the east end is 1.296 um wider than a channel, since
# at 6.048 um an M5 supply strap fell on the die edge and its vias pushed 20 patch pins off their
# tracks
set site_width 0.054
set row_height 0.27
set slices 8
set channel 6.048
set spine_rows 128
set core_sites 19976
set core_rows 364
set macro_halo 1.08

set min_routing_layer M2
set max_routing_layer M7
set scan_chains 4

# placement; spare groups in rows of at most 40 sites (2.16 um)
set place_density 0.60
set spare_row_sites 40
set scan_band 2.16
set scan_avoid_last {*stage1*}

# checks
set macro_count 8
set macro_orientations {R0}
