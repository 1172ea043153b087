source flow/lib/session.tcl
source flow/lib/scan.tcl
source flow/lib/floorplan.tcl
source flow/lib/spares.tcl

set design ccl_slice
set build_dir build/flow/ccl_slice
set synth_netlist $build_dir/synth/netlist.v
set func_sdc constraints/ccl_slice_func.sdc

# outline: 2368 sites by 236 rows, 127.872 by 63.72 um; the width stays on the sites and the M5
# tracks (0.432 um), and the rows stay even
set site_width 0.054
set row_height 0.27
set core_sites 2368
set core_rows 236

# macros west to east along the north edge, as {name pattern, orientation, gap to the west}
# pairs face their pin edges across a channel that holds the logic they serve
set macro_row {
  {*line?0?.u_buffer.u_macro  MY   8.0}
  {*line?1?.u_buffer.u_macro  R0  12.0}
  {*line?2?.u_buffer.u_macro  MY   1.0}
  {*line?3?.u_buffer.u_macro  R0  12.0}
  {*u_diff_delay.u_macro      R0   7.84}
  {*u_stats.u_table.u_macro   MY   1.0}
  {*u_compare.u_table.u_macro R0  14.0}
}
set macro_halo 1.0

# patch bus on the west and east edges at the heights of the macro row, with its registers in a
# column at the west edge beside the first line buffer
set patch_band {34.66 63.34}
set patch_column {0.0 34.66 7.0 63.72}
set patch_out_column {120.872 34.66 127.872 63.72}

# clock gates in a box above the clock pin
set clock_gate_box {54.0 1.08 66.0 4.32}

# regions of the pin source's south pins by interface, west to east, as {ports, from x, to x}
set south_pins {
  {{pix_* rst_n}                                                          6.0  28.0}
  {{cfg_edge_level* cfg_density_edges*}                                  28.0  50.0}
  {{clk_pix scan_en test_mode scan_in* scan_out* ctl_* sts_* cfg_rows*}  50.0  64.0}
  {{cfg_weight_k* cfg_thr_*}                                             64.0  80.0}
  {{tab_*}                                                               80.0 108.0}
  {{rec_*}                                                              108.0 126.0}
}

set min_routing_layer M2
set max_routing_layer M6
set scan_chains 4

# placement; spare groups in rows of at most 40 sites (2.16 um)
set place_density 0.60
set spare_row_sites 40
set scan_band 2.16
set scan_avoid_last {}

# checks
set macro_count 7
set macro_orientations {R0 MY}

# clock tree
set min_clock_layer M4
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_skew 30
# hold inside a block reads a few ps worse in flat timing than alone, and sign-off read the scan input
# of chain 1 at 5.8 ps on a margin of 6 (r27)
set hold_margin 8
