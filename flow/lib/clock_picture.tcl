source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(PICTURE_LEFS)] {
  read_lef $lef
}
foreach lib [concat [cell_libs SS] $macro_libs $::env(PICTURE_LIBS)] {
  read_liberty $lib
}
read_def $::env(PICTURE_DEF)

# the clk_pix tree as the tree viewer draws it, latency against the sinks; the viewer needs the GUI
if {[info exists ::env(PICTURE_TREE)]} {
  read_spef $::env(PICTURE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(PICTURE_SDC)
  save_clocktree_image -width 1600 -height 900 -clock clk_pix $::env(PICTURE_TREE)
}

# the clock nets over the cells, with every other net and the grid hidden
if {[info exists ::env(PICTURE_LAYOUT)]} {
  set options {}
  foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset} {
    lappend options -display_option [list $control false]
  }
  save_image -width 1600 {*}$options $::env(PICTURE_LAYOUT)
  if {[info exists ::env(PICTURE_CLOSE)]} {
    save_image -width 1600 -area $::env(PICTURE_AREA) {*}$options $::env(PICTURE_CLOSE)
  }
}
