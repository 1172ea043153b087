lassign $argv top sdc out_dir
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

source flow/lib/kit.tcl
set_thread_count $::env(SYNTH_THREADS)

# libraries at the slow corner, macros last
read_liberty [cell_libs SS]
read_liberty $macro_libs
# hardened blocks by their slow view
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
if {$block_libs ne ""} {
  read_liberty $block_libs
}
read_lef $tech_lef
read_lef $cell_lefs
read_lef $macro_lefs
set_dont_use $dont_use_cells

# registers stay as written, so that sign-off can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -no_loops

set boxes [expr {[info exists ::env(SYNTH_BLOCKS)] ? $::env(SYNTH_BLOCKS) : ""}]
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $rtl_files
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort medium -stages $out_dir/stages -removed $out_dir/removed.txt
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_netlist $out_dir/netlist.v
