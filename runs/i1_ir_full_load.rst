i1: IR drop at the full-load workload
=====================================

The power and IR checks of sign-off were run alone for both levels, on the layouts of r15 and t26
and the committed testbench, with the power window set to the full-load swath of the workload run.
The window is given by name in each configuration, and the testbench prints both figures
(10,994 and 16,113 ns):

.. code-block:: none

   [power]
   from_ns = "full_start_ns"
   to_ns = "full_end_ns"

The slice ran first and the top then drew 31.66 mW for each slice. The slice's run checked only
power and IR, so its report holds no digest of the slice's GDS, and the top's default for a
hardened block (the power of its own run) found no run. The first top run therefore counted each
slice at 0 mW. It gave 4.49 mW for the top's own cells and a drop of 0.653% on VDD at the
``patch_in`` buffers in the west channel. The second run states the slice's power as
``power.macro_mw.ccl_slice = 31.6631``, which is the figure that the default takes from a whole
run. A whole run of the slice with the window needs no such entry.

Both levels miss their shares, and the sum misses the 3% limit on both rails.

.. list-table::
   :header-rows: 1

   * - figure
     - r15 and t26, whole run
     - i1, full load
   * - slice power (mW)
     - 11.98
     - 31.66
   * - slice standard cells (mW)
     - 0.74
     - 9.70
   * - slice macros, Liberty and added estimate (mW)
     - 1.44 and 9.80
     - 12.16 and 9.80
   * - slice drop, VDD
     - 0.288% (2.02 mV)
     - 0.852% (5.96 mV)
   * - slice drop, VSS
     - 0.278% (1.95 mV)
     - 0.822% (5.76 mV)
   * - top power (mW)
     - 98.33
     - 257.79
   * - top's own standard cells (mW)
     - 2.47
     - 4.49
   * - top drop, VDD
     - 1.251% (8.76 mV)
     - 3.295% (23.07 mV)
   * - top drop, VSS
     - 1.217% (8.52 mV)
     - 3.214% (22.50 mV)
   * - both at 1.25 times the load, VDD
     - 1.92%
     - 5.18% (36.29 mV)
   * - both at 1.25 times the load, VSS
     - 1.87%
     - 5.05% (35.32 mV)

.. code-block:: none

   ccl_slice
   PASS  power        3 of 3 items passed, 518 s
           note: activity is counted from 10994 to 16113 ns of the run's 220493
   FAIL  ir           0 of 2 items passed, 572 s
           fail drop/VDD: 0.85214 % (at most 0.4), 5.96 mV at u_compare.u_table.u_macro (113.315, 61.92)
           fail drop/VSS: 0.82243 % (at most 0.4), 5.76 mV at u_compare.u_table.u_macro (113.315, 61.536)
   figures: power_mw=31.663

   ccl_top
   PASS  power        4 of 4 items passed, 505 s
           note: activity is counted from 10994 to 16113 ns of the run's 220493
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.2953 % (at most 2), 23.1 mV at g_slice[4].u_slice (613.44, 66.834)
           fail drop/VSS: 3.2143 % (at most 2), 22.5 mV at g_slice[6].u_slice (884.736, 66.808)
   figures: power_mw=257.79

The earlier estimate scaled the sign-off drops by the ratio of full-load to whole-run power and
came to 3.13% and 3.04%. It took the macros at the added estimate alone. In the window the
macros' own Liberty power rises from 1.44 to 12.16 mW a slice, and the estimate comes on top of
it, so the slice draws 31.66 mW where 19.63 mW was assumed. Every figure here rests on the macro
estimates.

Worst places
------------

In the slice the worst drop on both rails is at the threshold table (``fakeram7_64x28``, placed at
106.0, 58.8 um, 14.63 x 6 um). Sign-off feeds its 3.04 mW into the middle of each of its M4 supply
bars (x = 113.315 um), from where the current reaches the M5 straps 0.58 and 2.12 um away and the
M6 supply pin at y = 60.3 um, the only one over the macro. The worst standard cell drops
2.48 mV (0.354%) on VDD and 2.22 mV (0.318%) on VSS, in the rows above that pin (at 17.98,
62.91 um), so the slice's grid meets its share everywhere but at the table.

In the top the worst drop is that of a slice as a whole. Sign-off draws each slice's current at the
middle of each of its twelve M6 supply pins a rail. Which slice drops most follows where the bump
columns and the M7 straps fall against its centre line (slice 4 on VDD, slice 6 on VSS). The eight
slices drop
13.9 to 23.1 mV on VDD and 16.2 to 22.5 mV on VSS, so the drop is spread over the whole row.

Grid study
----------

The top's VDD solver script of t26 was run again with other layer resistances, other bumps, or
added straps, one thread each. Halving a layer's resistance stands for doubling its straps' width,
and a quarter for doubling the width and halving the pitch. The load is that of t26, whose spread
over the slices is the same as at full load, so the ratios carry over closely. At full load the top's drop
must fall to 0.61 times (14.0 of 23.07 mV).

.. list-table::
   :header-rows: 1

   * - change
     - worst VDD drop (mV)
     - ratio
   * - none (t26)
     - 8.76
     - 1.00
   * - M1 to M5 and their vias ideal
     - 8.52
     - 0.97
   * - M6 ideal
     - 2.86
     - 0.33
   * - M7 ideal
     - 5.71
     - 0.65
   * - M8 ideal
     - 5.22
     - 0.60
   * - M9 and the M8 to M9 vias ideal
     - 7.46
     - 0.85
   * - vias M6 to M7 and M7 to M8 ideal
     - 8.49
     - 0.97
   * - M6 at half
     - 6.58
     - 0.75
   * - M7 at half
     - 7.91
     - 0.90
   * - M8 at half
     - 7.29
     - 0.83
   * - M8 at a quarter
     - 6.35
     - 0.72
   * - M9 at half
     - 8.37
     - 0.96
   * - M7, M8 and M9 at half
     - 6.25
     - 0.71
   * - an M7 strap on each slice's centre line
     - 8.24
     - 0.94
   * - a third bump row at y = 50 um
     - 7.62
     - 0.87
   * - an M9 column with two bumps midway between the VDD columns
     - 6.23
     - 0.71
   * - M7 at half, M8 at a quarter
     - 5.51
     - 0.63
   * - M7 at half, M8 at a quarter, a third bump row
     - 4.80
     - 0.55
   * - M7 at half, M8 at a quarter, midway columns
     - 4.55
     - 0.52

The current runs along the row in the slices' M6 pins, which the top's M6 joins across the
channels, and in the two VDD M8 straps over the slices, and M7 takes it between the two. No single
layer of the top brings the drop to 0.61, even when ideal. The smallest set studied that does is
M8 straps of 3.2 um at a 12.5 um pitch a rail, M7 straps of 1.088 um at the present 10.8 um pitch,
and a third bump row at y = 50 um, which gives 0.55 (about 12.6 mV, 1.81%, at full load). M8
carries no signal, so the wider straps there cost no routing. The M7 straps then take 21% of the
layer against 11% now, which the top's signal routing on M7 must absorb. The third row makes 66
bumps a rail at 25 um apart in y. If the chip's bumps cannot stand that close, an M9 column with
bumps midway between the present ones gives 0.52 with the same M7 and M8.

The top alone at 1.81% still leaves 0.59% for the slice in the 2.4% at full load, so the slice must
also fall, to about 0.7 of its drop. Its drop is set by the threshold table's current, fed over
the pin at y = 60.3 um. An M6 supply pin nearer the north edge over the table, or M5 straps at
half the pitch over it, are the candidates. Neither was studied here.

Not checked: the VSS rail in the study (its grid is the same shape and drops within 3% of VDD),
the via counts of wider straps, the M7 routing with wider straps, and DRC of any of the changes.
Only power and IR were run, so these runs sign off nothing.
