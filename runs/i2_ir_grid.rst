i2: a grid for the IR drop at full load
=======================================

The release layout (r16, t27) dropped 0.852% in the slice and 3.251% in the top at the full-load
workload, against shares of 0.4% and 2.0%. The drop was read where sign-off put it and solved again
with the grid changed.

In the slice, the threshold table's current leaves its M4 supply bars only where an M5 strap
crosses them, and the nearest M6 pin stood 4.5 um south of the north rows. Most of the drop was in
the M4 bars and their V4 cuts, not in the single M6 pin that i1 named: denser M5 over the table
alone took the table from 5.97 to 2.66 mV on VDD. In the top, the slices' current runs along the
row in M7 and M8, and no single layer made ideal brought the drop within its share (M8 to 0.60 of
it, M7 to 0.65, M9 to 0.85). The study of i1 asked for M7 straps 1.088 um wide and M8 straps
3.2 um wide, which the kit does not allow: M7 takes at most 0.544 um and M8 at most 2.0 um. The
same metal was therefore drawn as more straps at the allowed widths.

.. list-table::
   :header-rows: 1

   * - grid
     - r16 and t27
     - i2
   * - slice M6 straps, offset
     - 0.513 um
     - 2.613 um, the northmost pair over the macro row
   * - slice M5 over the threshold table
     - the slice's 0.12 um at 2.7 um
     - a grid of its own, 0.12 um at 0.675 um, no halo
   * - top M6 straps, offset
     - 2.673 um
     - 4.773 um, at the slices' strap heights
   * - top M7 straps
     - 0.544 um at 10.8 um
     - 0.544 um at 5.4 um
   * - top M8 straps
     - 1.6 um at 25 um
     - 1.6 um at 12.5 um
   * - bump rows a rail
     - 2, at y = 25 and 75 um
     - 3, at y = 25, 50 and 75 um

A first build with M5 straps of 0.216 um at 1.35 um over the table gave, with sign-off's power and
IR checks alone in the full-load window, 0.328% on VDD and 0.318% on VSS in the slice and 1.393%
and 1.511% in the top, so 2.15% and 2.29% for both levels at 1.25 times the load. Its top failed
sign-off's DRC on M4.W.3 (344 markers in slice copies): the vias of 0.216 um straps leave M4 pads
0.096 um tall, an even multiple of M4's minimum width, where the slice's 0.12 um straps leave
0.024 um. The slice's own DRC had sampled 36 of its 91 windows and missed them. The table's straps
were therefore made 0.12 um wide at a quarter of the slice's pitch, which a quick solve on the
release layout put at about 0.35% on VDD. That grid went into the second release run, where the
slice drops 0.344% on VDD and 0.358% on VSS (r17) and the top 1.397% and 1.516% (t28), so 2.18%
and 2.34% for both levels at 1.25 times the load, and both levels give SIGNOFF PASS.

The slice's floorplan stopped with the M6 offset at 3.213 um, since the patch band then held 127 M6
slots for its 128 pins. At 2.613 um the floorplan check passes. The top's global and detailed
routes stayed clean, with 4,209 um of M7 signal wire against 4,017 um.
