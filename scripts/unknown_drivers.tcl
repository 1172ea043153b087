# nets of the power runs with their drivers, as power_ratio.tcl keys them against the activity file
set power_procedures_only 1
source scripts/power_ratio.tcl
read_netlists $power_dir
set leaf_pins 0
collect_nets [sta::top_instance] ""

set chan [open $::env(NET_TABLE) w]
puts $chan "net\tpins\tdriver\tcell\tport"
foreach key [lsort [array names net_pins]] {
  set drivers {}
  foreach pin $net_pins($key) {
    if {[sta::Pin_is_driver $pin]} {
      set inst [sta::Pin_instance $pin]
      set cell [sta::Instance_liberty_cell $inst]
      set cell_name [expr {$cell eq "NULL" ? "-" : [get_name $cell]}]
      set name [get_full_name $pin]
      set slash [string last / $name]
      lappend drivers [list [string range $name 0 $slash-1] $cell_name [string range $name $slash+1 end]]
    }
  }
  if {$drivers eq {}} {
    set drivers {{- - -}}
  }
  lassign [lindex $drivers 0] inst cell_name port
  puts $chan "$key\t[llength $net_pins($key)]\t$inst\t$cell_name\t$port"
}
close $chan
puts "leaf pins $leaf_pins, nets [array size net_pins]"
