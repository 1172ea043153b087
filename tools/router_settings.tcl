# The router's own settings, read at the start of every stage once the design is loaded.

# repairs also buffer the nets of ports under case analysis (scan_en, test_mode), which would
# otherwise keep all their loads
set ::repair_design_options {-case_ports}

# The router's repairs also buffer nets into and over hardened blocks against their neighbours'
# switching, which no limit of the specification or of sign-off asks for: at the top that put about
# 11,600 buffers on the global routes, most on the short nets between abutting slices and on the
# slices' inputs. Slew, capacitance and length are still repaired to their limits.
if {$::design eq "ccl_top"} {
  set_signoff_parts -noise_cures 0
}

# once the routed stage has taken out the hold cells that the extracted wires do not need, hold
# repair pads only the ends that then miss, rather than every end near the margin
set ::hold_missed_only_options {-hold_missed_only}
