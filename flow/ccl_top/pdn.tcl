add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bump columns and pads from the bump table
set bump_columns {}
set bump_pads {}
set chan [open pins/ccl_top_bumps.csv]
while {[gets $chan line] >= 0} {
  if {[regexp {^# die \S+ \S+ pitch \S+ pad (\S+)$} $line -> pad]} {
    continue
  }
  if {[string match #* $line] || [string match bump,* $line]} {
    continue
  }
  lassign [split $line ,] bump net column row x y
  lappend bump_pads [list $net $x $y]
  if {![dict exists $bump_columns $x]} {
    dict set bump_columns $x $net
  } elseif {[dict get $bump_columns $x] ne $net} {
    error "bump column at x $x holds both rails"
  }
}
close $chan
if {[dict size $bump_columns] == 0 || ![info exists pad]} {
  error "no bumps or no pad size in pins/ccl_top_bumps.csv"
}
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
set m8_offset 1.5
set m9_width 2.0
set m9_pitch 3.0
set m9_straps 16

# rails and M5 and M6 straps in the spine, M7 straps over the whole row, an M8 and M9 mesh
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 at the slices' own strap heights, which the patch bus's M6 pins clear, so that the strap
# segments in the channels leave the bus a straight path
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.693
# M7 carries the slices' current up the die to their M6 pins; the kit allows no M7 wider than
# 0.544 um, so its straps come at a short pitch
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
# M8 spreads each column's current along the row, at the widest strap that the kit allows
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
# M9 under each bump column, of the column's rail, in straps no wider than the 2 um that the deck's
# rule M9.W.5 states, as many as the column's width holds, so that each pad's V9 array lands on its
# own rail only. The two end columns are clipped by the die edge, so their straps beyond the pad go
# to the other rail, which would otherwise reach the end of the row only along M8.
set other {VDD VSS VSS VDD}
set end_columns [list [lindex [lsort -real [dict keys $bump_columns]] 0] [lindex [lsort -real [dict keys $bump_columns]] end]]
foreach {x net} $bump_columns {
  set straps {}
  for {set index 0} {$index < $m9_straps} {incr index} {
    set centre [expr {$x + ($index - ($m9_straps - 1) / 2.0) * $m9_pitch}]
    if {$centre - $m9_width / 2.0 < 0 || $centre + $m9_width / 2.0 > $width} {
      continue
    }
    set strap_net $net
    if {$x in $end_columns && abs($centre - $x) > $pad / 2.0} {
      # the strap next to the pad's is left out, since two rails' wide straps need more than a
      # pitch's gap
      if {abs($centre - $x) < $pad / 2.0 + $m9_pitch} {
        continue
      }
      set strap_net [dict get $other $net]
    }
    lappend straps [list $centre $strap_net]
  }
  # one stripe command for each run of straps on one net
  set run {}
  foreach strap [concat $straps {{{} {}}}] {
    lassign $strap centre strap_net
    if {$run ne {} && $strap_net ne [lindex $run 0 1]} {
      add_pdn_stripe -grid top -layer M9 -nets [lindex $run 0 1] -width $m9_width \
        -spacing [expr {$m9_pitch - $m9_width}] -pitch $m9_pitch -offset [lindex $run 0 0] -number_of_straps [llength $run]
      set run {}
    }
    lappend run $strap
  }
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the deck wants wider via spacing above M6 than pdngen's arrays give
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# each slice's M6 supply pins meet the M7 straps over it
define_pdn_grid -name slices -macro -cells ccl_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# supply pins on M9 under each pad, where the chip's V9 arrays land
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
foreach bump $bump_pads {
  lassign $bump net x y
  set term [[ord::get_db_block] findBTerm $net]
  set bottom [expr {round(($y - $pad / 2.0) * $dbu)}]
  set top [expr {round(($y + $pad / 2.0) * $dbu)}]
  set left [expr {round(($x - $pad / 2.0) * $dbu)}]
  set right [expr {round(($x + $pad / 2.0) * $dbu)}]
  set pins 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box yMin] > $bottom || [$box yMax] < $top} {
        continue
      }
      if {[$box xMin] >= $left && [$box xMax] <= $right} {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m9 [$box xMin] $bottom [$box xMax] $top
        $pin setPlacementStatus FIRM
        incr pins
      }
    }
  }
  if {$pins == 0} {
    error "no $net strap under the pad at ($x, $y)"
  }
}
