source flow/ccl_top/setup.tcl

read_physical $block_lefs
read_views SS $block_libs
read_verilog $synth_netlist
link_design $design
router_settings
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# outline
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# slices west to east over the spine, slice s at the s-th place of the row
set block [ord::get_db_block]
set spine [expr {$spine_rows * $row_height}]
set x $channel
for {set slice 0} {$slice < $slices} {incr slice} {
  set inst [find_macro "g_slice?$slice?.u_slice"]
  place_macro -macro_name [$inst getName] -location [list $x $spine] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel}]
}

# taps, and rows cut round the slices; the short rows in the channels and at both ends hold the patch
# bus's port buffers beside the slices' pins
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/ccl_top/pdn.tcl

# patch bus in at the first slice's pins and out at the last slice's, stripes and the slices' scan
# chains under their slices, everything else at the centre of the south edge
place_source_pins pins/ccl_top.csv

# scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# a buffer at every port; scan_en and test_mode are under case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# each slice's pixel and status registers in bands of the spine under its pix_* and sts_* pins, as
# the port budgets assume. Left free, the placer drew slice 0's busy register 450 um and its
# pix_valid register 167 um toward the centre, beyond the slice's budgets. The bands stay below the
# slices' halo. Other cells may not stand in a band, and with every stripe register in them the
# global route overflowed, so only these registers go there.
set bands {
  {pixel  pix_*  4.0 30.0}
  {status *busy* 40.0 74.0}
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set band_top [expr {round(($spine - $macro_halo) * $dbu)}]
set band_bottom [expr {$band_top - round(4 * $row_height * $dbu)}]
for {set slice 0} {$slice < $slices} {incr slice} {
  set box [[find_macro "g_slice?$slice?.u_slice"] getBBox]
  foreach band $bands {
    lassign $band name pattern from to
    set region [odb::dbRegion_create $block "stripe_${slice}_$name"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$box xMin] + round($from * $dbu)}] $band_bottom \
      [expr {[$box xMin] + round($to * $dbu)}] $band_top
    set group [odb::dbGroup_create $region "stripe_${slice}_$name"]
    foreach inst [$block getInsts] {
      if {[string match "g_slice?$slice?.u_stripe.$pattern" [string map {\\ {}} [$inst getName]]] &&
          [[$inst getMaster] isSequential]} {
        $group addInst $inst
      }
    }
    puts "stripe $slice: [llength [$group getInsts]] $name registers under its slice"
  }
}

repair_tie_fanout -separation 1
global_connect

save_stage $build_dir/floorplan 1_floorplan
report_stage $build_dir/floorplan 1_floorplan
