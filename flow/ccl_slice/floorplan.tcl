source flow/ccl_slice/setup.tcl

read_physical
read_views SS
read_verilog $synth_netlist
link_design $design
read_sdc $func_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# outline
set width [expr {$core_sites * $site_width}]
set height [expr {$core_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# macro row
place_macro_row $macro_row

# taps, and rows cut round the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/ccl_slice/pdn.tcl

# patch bus across the slice over the macro row, and the south pins by interface
place_source_pins pins/ccl_slice.csv

# scan flops
set swapped [swap_scan_flops scan_en]
puts "scan flops: $swapped"

# patch registers in their column
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set region [odb::dbRegion_create $block patch_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}[lmap edge $patch_column {expr {round($edge * $dbu)}}]
set group [odb::dbGroup_create $region patch_column]
foreach inst [$block getInsts] {
  if {[string match u_feedthrough.* [$inst getName]]} {
    $group addInst $inst
  }
}

# a buffer at every port; scan_en is under case analysis, which buffer_ports passes over
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# the patch bus's input buffers are the kit's smallest delay cell: each pin is a few microns from its
# register, and the cell's delay keeps the register's hold without padding, at a fraction of a
# buffer's power
set delay_cell [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set patch_buffers {}
foreach bterm [$block getBTerms] {
  if {[string match patch_in* [$bterm getName]]} {
    foreach iterm [[$bterm getNet] getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        lappend patch_buffers [$iterm getInst]
      }
    }
  }
}
if {[llength $patch_buffers] != 257} {
  error "[llength $patch_buffers] input buffers found on the patch bus, not 257"
}
foreach buffer $patch_buffers {
  $buffer swapMaster $delay_cell
}

# the patch bus's port buffers and logic stay at its edges, so that it crosses the macro row once: the
# input buffers and the reset gates in the column, the output buffers in a strip at the east edge
set east_region [odb::dbRegion_create $block patch_out_column]
$east_region setRegionType INCLUSIVE
odb::dbBox_create $east_region {*}[lmap edge $patch_out_column {expr {round($edge * $dbu)}}]
set east_group [odb::dbGroup_create $east_region patch_out_column]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[string match patch_out* $port]} {
    foreach iterm [[$bterm getNet] getITerms] {
      set buffer [$iterm getInst]
      $east_group addInst $buffer
      foreach driver [[[$buffer findITerm A] getNet] getITerms] {
        set inst [$driver getInst]
        if {[$driver isOutputSignal] && ![[$inst getMaster] isSequential]} {
          $group addInst $inst
        }
      }
    }
  } elseif {[string match patch_in* $port]} {
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || [[$inst getMaster] isSequential] || [$inst getGroup] ne "NULL"} {
          continue
        }
        $group addInst $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}

# the clock gates beside the clock pin, so that the free-running part of the tree stays short and a
# disabled slice clocks little more than the slice gate; the patch bus's gate stays in its column
set gate_region [odb::dbRegion_create $block clock_gates]
$gate_region setRegionType INCLUSIVE
odb::dbBox_create $gate_region {*}[lmap edge $clock_gate_box {expr {round($edge * $dbu)}}]
set gate_group [odb::dbGroup_create $gate_region clock_gates]
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getGroup] eq "NULL"} {
    $gate_group addInst $inst
    incr gates
  }
}
if {$gates != 16} {
  error "$gates clock gates found outside the patch column, not 16"
}

# tie cells next to their loads
repair_tie_fanout -separation 1
global_connect

save_stage $build_dir/floorplan 1_floorplan
report_stage $build_dir/floorplan 1_floorplan
