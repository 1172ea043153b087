# the worst setup path into each named group of registers at SS, on the global routes of a stage's
# database; exits 1 on any step that can't run
foreach name {PATHS_SETUP PATHS_DB PATHS_GROUPS PATHS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "gr paths: FAIL, $name is not set"
    exit 1
  }
}
if {[catch {
  source $::env(PATHS_SETUP)
  source flow/lib/route.tcl
  open_corners $::env(PATHS_DB)
  set_route_layers
  set_clock_wire
  global_route -start_incremental
  global_route -end_incremental
  read_constraints $func_sdc 1 {estimate_parasitics -global_routing}
} message]} {
  puts "gr paths: FAIL, $message"
  exit 1
}

set out [open $::env(PATHS_OUT) w]
foreach {group pattern} $::env(PATHS_GROUPS) {
  set ends [get_pins -hierarchical $pattern]
  if {![llength $ends]} {
    puts "gr paths: FAIL, no pins match $pattern"
    exit 1
  }
  puts $out "== $group ($pattern)"
  with_output_to_variable text {
    report_checks -path_delay max -corner SS -to $ends -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew}
  }
  puts $out $text
}
close $out
puts "gr paths: [expr {[llength $::env(PATHS_GROUPS)] / 2}] groups into $::env(PATHS_OUT)"
