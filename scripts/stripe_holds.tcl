# the worst hold and setup path of every stripe input in one mode at one corner, with the delay cells
# on it; the routed top, the slice's view of the corner and the given wires; exits 1 on any step that
# can't run
foreach name {STRIPE_MODE STRIPE_CORNER STRIPE_DB STRIPE_SPEF STRIPE_SLICE_LIB STRIPE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "stripe holds: FAIL, $name is not set"
    exit 1
  }
}
set mode $::env(STRIPE_MODE)
set corner $::env(STRIPE_CORNER)

if {[catch {
  source flow/lib/kit.tcl
  foreach lib [concat [cell_libs $corner] $macro_libs [list $::env(STRIPE_SLICE_LIB)]] {
    read_liberty $lib
  }
  read_db $::env(STRIPE_DB)
  read_spef $::env(STRIPE_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/ccl_top_$mode.sdc
} message]} {
  puts "stripe holds: FAIL, $message"
  exit 1
}

set out [open $::env(STRIPE_OUT) w]
puts $out "port\tcheck\tslack_ps\tendpoint\tcells"
set ports [lsort -dictionary [lmap port [get_ports stripe_*] {get_full_name $port}]]
if {[llength $ports] != 8 * 26} {
  puts "stripe holds: FAIL, [llength $ports] stripe inputs, not 208"
  exit 1
}
foreach port $ports {
  foreach {delay check} {min hold max setup} {
    set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1] 0]
    if {$path eq ""} {
      puts "stripe holds: FAIL, no $check path from $port"
      exit 1
    }
    # each delay cell on the path with its own delay, input to output
    set cells {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      set inst [expr {[get_property $pin is_port] ? "" : [get_full_name [get_cells -of_objects $pin]]}]
      if {[regexp {^hold[0-9]+$} $inst] && $previous ne "" && [lindex $previous 0] eq $inst} {
        lappend cells [format "%s:%s:%.1f" $inst [get_property [get_cells $inst] ref_name] [expr {$arrival - [lindex $previous 1]}]]
      }
      set previous [list $inst $arrival]
    }
    puts $out [format "%s\t%s\t%.1f\t%s\t%s" $port $check [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [join $cells ,]]
  }
}
close $out
puts "stripe holds $mode $corner: [llength $ports] inputs"
