# four chains of equal length, stitched by location from scan_in to scan_out
set flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set ports {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set lengths [stitch_scan_chains $flops $ports $scan_band $scan_avoid_last]
puts "scan chains: $lengths"
