set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
# the statistics table's M4 supply bars start 0.024 um from its pin edge, where no wire can reach 80
# of its pins, so the flow reads a copy with the bars cut back to those of the 64x64 macro
set macro_lefs [list \
  $lef_dir/fakeregfile_64x64.lef \
  build/flow/kit/fakeregfile_128x64.lef \
  $lef_dir/fakeram7_64x28.lef]
set macro_libs [list \
  $lib_dir/fakeregfile_64x64.lib \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram7_64x28.lib]

# standard cells of one corner, LVT first so that it sets the units and the flops
proc cell_libs {corner} {
  global lib_dir
  set files {}
  foreach vt {LVT SLVT RVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# flops and clock gates are LVT, DFFHQx4 has no scan twin, the xp cells crowd the pins and scan
# flops come in by swap after the floorplan
set dont_use_cells {
  DFFHQx4_ASAP7_75t_* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL ICG*_ASAP7_75t_R ICG*_ASAP7_75t_SL
  DFFLQ* DFFASRHQN* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*
}
