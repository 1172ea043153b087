# the slices' chains, chain c of slice s on scan_out[4 s + c]
for {set slice 0} {$slice < $slices} {incr slice} {
  set inst [find_macro "g_slice?$slice?.u_slice"]
  for {set chain 0} {$chain < 4} {incr chain} {
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    drive_scan_output "scan_out\[[expr {4 * $slice + $chain}]\]" $net $inst
  }
}

# the top's own flops: three chains of clk_pix flops and one of reg_clk flops, never mixed
set pix_flops {}
set reg_flops {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_root $inst] {
    clk_pix { lappend pix_flops $inst }
    reg_clk { lappend reg_flops $inst }
    default { error "scan flop [$inst getName] has no clock from a port" }
  }
}
set pix_ports {}
foreach chain {32 33 34} {
  lappend pix_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set pix_lengths [stitch_scan_chains $pix_flops $pix_ports $scan_band $scan_avoid_last]
set reg_lengths [stitch_scan_chains $reg_flops {{scan_in[35] scan_out[35]}} $scan_band $scan_avoid_last]
puts "scan chains: clk_pix $pix_lengths, reg_clk $reg_lengths"
