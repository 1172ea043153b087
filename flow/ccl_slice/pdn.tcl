add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, and M5 and M6 straps over the whole slice with its supply pins on M6
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# the northmost pair lies over the macro row, about 2.5 um from the north edge, so that the north
# rows and the threshold table are fed over short M5
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.533
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# the macros' M4 supply bars meet the M5 straps that cross them
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

# the threshold table's current leaves its M4 bars only where M5 straps cross them, so it gets M5
# straps at a quarter of the pitch, of the width whose vias keep M4 at its narrow size; without a halo
# the rows beside it keep the slice's own straps
define_pdn_grid -name table -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid table -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.3
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
