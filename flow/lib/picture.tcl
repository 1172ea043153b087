source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros and pins; the grid would hide them
set hidden {Nets/Power Nets/Ground}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend hidden Layers/$layer
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
