# the routing congestion of a placed layout by gcell, as the heat map's table of the GUI
source flow/lib/kit.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [expr {[info exists ::env(HEATMAP_LEFS)] ? $::env(HEATMAP_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(HEATMAP_DEF)

# the router draws no picture and writes no map, so the map comes from this tool's own global route
# of the same placement on the same layers
set_routing_layers -signal $::env(HEATMAP_LAYERS) -clock $::env(HEATMAP_CLOCK_LAYERS)
global_route -allow_congestion

gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $::env(HEATMAP_CSV)
