# the worst setup and hold path into return_data[3], and through each net that the ECO added, in one
# mode at one corner on the given wires; the base is read too, for the same endpoint. Exits 1 on any
# step that can't run or on a path that can't be found.
foreach name {ECO_MODE ECO_CORNER ECO_DB ECO_SPEF ECO_SLICE_LIB ECO_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "eco paths: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

if {[catch {
  source flow/lib/kit.tcl
  foreach lib [concat [cell_libs $corner] $macro_libs [list $::env(ECO_SLICE_LIB)]] {
    read_liberty $lib
  }
  read_db $::env(ECO_DB)
  read_spef $::env(ECO_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/ccl_top_$mode.sdc
} message]} {
  puts "eco paths: FAIL, $message"
  exit 1
}

set endpoint {u_regs.return_data[3]$_DFFE_PP_/D}
if {[get_pins -quiet $endpoint] eq ""} {
  puts "eco paths: FAIL, no pin $endpoint"
  exit 1
}
set out [open $::env(ECO_OUT) w]
puts $out "through\tcheck\tslack_ps\tstartpoint\tendpoint"
set targets [list to $endpoint]
foreach net [lsort [lmap net [get_nets -quiet eco_*] {get_full_name $net}]] {
  lappend targets through $net
}
foreach {kind target} $targets {
  foreach {delay check} {max setup min hold} {
    if {$kind eq "to"} {
      set path [lindex [find_timing_paths -to [get_pins $target] -path_delay $delay -group_path_count 1] 0]
    } else {
      set path [lindex [find_timing_paths -through [get_nets $target] -path_delay $delay -group_path_count 1] 0]
    }
    if {$path eq ""} {
      puts "eco paths: FAIL, no $check path $kind $target"
      exit 1
    }
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" [expr {$kind eq "to" ? "(endpoint)" : $target}] $check \
      [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
}
close $out
puts "eco paths $mode $corner: [expr {[llength $targets] / 2}] targets"
