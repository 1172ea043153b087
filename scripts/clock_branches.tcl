# every sink of the top's clk_pix tree at one corner, with the gate that it stands behind, its latency
# and the tree cells on its way from the port; exits 1 on any step that can't run
foreach name {BRANCH_CORNER BRANCH_DB BRANCH_SPEF BRANCH_SLICE_LIB BRANCH_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock branches: FAIL, $name is not set"
    exit 1
  }
}
set corner $::env(BRANCH_CORNER)
if {[catch {
  source flow/lib/kit.tcl
  foreach lib [concat [cell_libs $corner] $macro_libs [list $::env(BRANCH_SLICE_LIB)]] {
    read_liberty $lib
  }
  read_db $::env(BRANCH_DB)
  read_spef $::env(BRANCH_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/ccl_top_func.sdc
} message]} {
  puts "clock branches: FAIL, $message"
  exit 1
}

proc latency {pin} {
  with_output_to_variable text {
    report_arrival -digits 3 $pin
  }
  if {![regexp {\(clk_pix \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no clk_pix arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# down the tree from the port: buffers and inverters are passed, gates open a branch of their own
set out [open $::env(BRANCH_OUT) w]
puts $out "kind\tsink\tmaster\tgate\tdepth\tlatency_ps\tx_um"
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set queue [list [list [[$block findBTerm clk_pix] getNet] - 0]]
set sinks 0
while {[llength $queue]} {
  lassign [lindex $queue 0] net gate depth
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set x [expr {[lindex [$inst getLocation] 0] / double($dbu)}]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      puts $out [format "tree\t%s\t%s\t%s\t%d\t%.1f\t%.1f" [$inst getName] $master $gate $depth [latency $pin] $x]
      lappend queue [list [[$inst findITerm Y] getNet] $gate [expr {$depth + 1}]]
    } elseif {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      puts $out [format "gate\t%s\t%s\t%s\t%d\t%.1f\t%.1f" [$inst getName] $master $gate $depth [latency $pin] $x]
      lappend queue [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]]
    } else {
      set kind [expr {[[$inst getMaster] isBlock] ? "slice" : "register"}]
      puts $out [format "%s\t%s\t%s\t%s\t%d\t%.1f\t%.1f" $kind [$inst getName] $master $gate $depth [latency $pin] $x]
      incr sinks
    }
  }
}
close $out
puts "clock branches $corner: $sinks sinks"
