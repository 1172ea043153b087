source flow/ccl_top/setup.tcl
source flow/lib/route.tcl
source flow/lib/top.tcl

# ERROR bit 3 reads the OR of the OVERFLOW bits, as a metal-only change of the routed top: the logic
# is made of spare cells, their inputs taken off the tie nets and their outputs joined to the read
# path, and only the nets that this touches are routed again. No cell is added, removed, moved or
# resized, fill included.
set eco_dir $route_dir/eco_overflow
file mkdir $eco_dir
open_top $route_dir/final/6_final.odb
set_route_layers

# the rerouted nets stay on M5 and below, so that M6 and M7 keep their masks
set_routing_layers -signal M2-M5
set block [ord::get_db_block]

proc cells_as_placed {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return [lsort $cells]
}

proc register_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name"
  }
  return [[$inst findITerm QN] getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc input_nets {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend names [[$iterm getNet] getName]
    }
  }
  return $names
}

# the nearest spare of a kind that no earlier step took, in a group whose flops the plan puts on the
# change's own clock, so that the groups of another clock stay whole for fixes of their own
proc take_spare {master place} {
  global taken groups
  set best ""
  set distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(.+)_[0-9]+$} [$inst getName] -> group] || [[$inst getMaster] getName] ne $master
        || [dict exists $taken [$inst getName]] || $group ni $groups} {
      continue
    }
    lassign [$inst getLocation] x y
    set here [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]
    if {$best eq "" || $here < $distance} {
      set best $inst
      set distance $here
    }
  }
  if {$best eq ""} {
    error "eco: no spare $master left"
  }
  dict set taken [$best getName] 1
  return $best
}

# one gate: a spare of the kind, its inputs on the given nets and its output on a new net
proc spare_gate {master inputs output} {
  global centre used
  set inst [take_spare $master $centre]
  set block [ord::get_db_block]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
  }
  set net [odb::dbNet_create $block $output]
  [$inst findITerm Y] connect $net
  lappend used [list [$inst getName] $master $inputs $output]
  return $net
}

# registers that the new bit reads, and the return register that it reaches
set overflow_n [lmap bit {0 1 2 3 4 5 6 7} {register_output "u_regs.overflow\[$bit\]\$_DFF_P_"}]
set address_n [lmap bit {0 1 2 3} {register_output "u_regs.cap_addr\[$bit\]\$_DFFE_PP_"}]
set return_register [$block findInst {u_regs.return_data[3]$_DFFE_PP_}]
set hold_mux [driver [[$return_register findITerm D] getNet]]
if {[[$hold_mux getMaster] getName] ne "AO32x1_ASAP7_75t_R"} {
  error "eco: return_data\[3\] is loaded through [[$hold_mux getMaster] getName], not the AO32 of the base"
}

# the hold mux takes the read value, the access strobe and the write flag on A1 to A3; the read value
# is the one input that a logic gate drives, the other two come from a register and a buffer tree
set read_pins {}
foreach pin {A1 A2 A3} {
  set source [driver [[$hold_mux findITerm $pin] getNet]]
  set kind [[$source getMaster] getName]
  if {![[$source getMaster] isSequential] && ![regexp {^(INV|BUF|CKINV|HB)} $kind]} {
    lappend read_pins $pin
  }
}
if {[llength $read_pins] != 1} {
  error "eco: the hold mux of return_data\[3\] has read value inputs $read_pins"
}
set read_pin [lindex $read_pins 0]
set read_value [[$hold_mux findITerm $read_pin] getNet]

# the read mux's decode of cap_addr[11:4] == 0: the AND gate of the QN outputs of cap_addr[4] to [7]
# and of the gate that takes those of cap_addr[8] to [11]
set upper_n [lmap bit {4 5 6 7} {register_output "u_regs.cap_addr\[$bit\]\$_DFFE_PP_"}]
set top_n [lmap bit {8 9 10 11} {register_output "u_regs.cap_addr\[$bit\]\$_DFFE_PP_"}]
set upper_names [lsort [lmap net $upper_n {$net getName}]]
set top_names [lsort [lmap net $top_n {$net getName}]]
set high_zero ""
foreach iterm [[lindex $upper_n 0] getITerms] {
  set gate [$iterm getInst]
  if {![string match AND5* [[$gate getMaster] getName]]} {
    continue
  }
  set rest {}
  foreach net [input_nets $gate] {
    if {$net ni $upper_names} {
      lappend rest $net
    }
  }
  if {[llength $rest] != 1} {
    continue
  }
  set inner [driver [$block findNet [lindex $rest 0]]]
  if {[string match AND4* [[$inner getMaster] getName]] && [lsort [input_nets $inner]] eq $top_names} {
    set high_zero [[$gate findITerm Y] getNet]
  }
}
if {$high_zero eq ""} {
  error "eco: no decode of cap_addr\[11:4\] == 0 in the read mux"
}

# groups of the spare plan whose flops run on clk_pix or one of its gates, as the new logic does
set groups {}
set plan [open flow/ccl_top/spares.csv]
foreach line [lrange [split [string trim [read $plan]] \n] 1 end] {
  lassign [split $line ,] group unit clock
  if {$clock ne "reg_clk"} {
    lappend groups $group
  }
}
close $plan

set before [net_pins]
set cells [cells_as_placed]
set taken [dict create]
set used {}
lassign [$return_register getLocation] x y
set centre [list $x $y]
global_route -start_incremental

# any OVERFLOW bit set, from the registers' inverted outputs in pairs and fours
set pairs {}
foreach {low high} $overflow_n index {0 1 2 3} {
  lappend pairs [spare_gate NAND2x1_ASAP7_75t_R [list A $low B $high] eco_overflow_pair$index]
}
set quad0 [spare_gate NOR2x1_ASAP7_75t_R [list A [lindex $pairs 0] B [lindex $pairs 1]] eco_overflow_none_low]
set quad1 [spare_gate NOR2x1_ASAP7_75t_R [list A [lindex $pairs 2] B [lindex $pairs 3]] eco_overflow_none_high]
set any [spare_gate NAND2x1_ASAP7_75t_R [list A $quad0 B $quad1] eco_overflow_any]

# address 0x003: cap_addr[11:4] zero, [3:2] zero, [1:0] one
set upper [spare_gate NAND3xp33_ASAP7_75t_R [list A $high_zero B [lindex $address_n 2] C [lindex $address_n 3]] \
  eco_error_upper_n]
set select [spare_gate NOR3xp33_ASAP7_75t_R [list A $upper B [lindex $address_n 0] C [lindex $address_n 1]] \
  eco_error_select]

# bit 3 of the read value, ORed ahead of the hold mux
set read_n [spare_gate AOI21xp5_ASAP7_75t_R [list A1 $select A2 $any B $read_value] eco_read3_n]
set read_new [spare_gate INVx2_ASAP7_75t_R [list A $read_n] eco_read3]
[$hold_mux findITerm $read_pin] disconnect
[$hold_mux findITerm $read_pin] connect $read_new

foreach entry $used {
  puts "eco: spare [lindex $entry 0] [lindex $entry 1] inputs [lmap {pin net} [lindex $entry 2] {list $pin [$net getName]}]\
    output [lindex $entry 3]"
}
puts "eco: [unroute_changed $before] nets to route again"
global_route -end_incremental
detailed_route -output_drc $eco_dir/eco.drc.rpt -verbose 1
global_connect

# nothing placed may differ from the base
if {[cells_as_placed] ne $cells} {
  error "eco: the cells differ from the base's"
}
set channel [open $eco_dir/spares_used.txt w]
foreach entry $used {
  puts $channel [lindex $entry 0]
}
close $channel

save_stage $eco_dir ccl_top_eco
extract_parasitics
write_spef $eco_dir/ccl_top_eco.spef
read_modes 1 [list read_spef $eco_dir/ccl_top_eco.spef]
report_top_stage $eco_dir ccl_top_eco
