r25 and t51: the release 1.4 run
================================

Release 1.4 was built from a clean checkout of commit ``ee97ad1`` with an empty build folder, on
eight threads (19:21 to 21:09), by ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and ``make
handoff-sdc-check``. It gave r25 (the slice), t51 (the top), i7 (the top's drop map and bump
currents) and p23 (power on the routed netlists). The slice's layout is r24's, byte for byte in its
DEF, since no input of the slice changed, and the top's is t50's below. The layout pictures and the
reports below that name no step of the run were made from t50's layout in a build of the same
commit, with sign-off's wires of t51, and the top's congestion at global route by ``make
top-congestion``, which a later commit adds.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 47
   * - ``slice-utilization``
     - pass, 53.54% routed
     - 3
   * - ``slice-signoff`` (r25)
     - pass, SIGNOFF PASS
     - 795
   * - ``top-signoff`` (the top flow and t51)
     - pass, SIGNOFF PASS
     - 2,099
   * - ``bump-check``
     - pass, 44 bumps, and each of 7 bad copies failed as it must
     - 8
   * - ``top-ir-map`` (i7)
     - pass, map and bump currents
     - 251
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 379
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 6
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 7
   * - ``vt-check``
     - pass, SLVT 3.61% of the routed cells (5.28% synthesized)
     - 4
   * - ``sram-idle-check`` (synthesized)
     - pass
     - 69
   * - ``power-check`` (synthesized, estimate)
     - pass, not judged
     - 367
   * - ``sram-idle-check-routed``
     - pass
     - 117
   * - ``power-check-routed`` (p23)
     - pass, narrow swath 59.70%, idle 2.72%
     - 509
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 3
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 6

Sign-off
--------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 662 s
   PASS  gatesim      22 of 22 items passed, 700 s
   PASS  mutants      2 of 2 items passed, 787 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1182 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   PASS  gatesim      24 of 24 items passed, 1406 s
   PASS  mutants      2 of 2 items passed, 1912 s
   PASS  drc          3 of 3 items passed, 1918 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r24 (slice)
     - r25 (slice)
     - t44 (top)
     - t51 (top)
   * - setup slack, SS
     - +28.1 ps
     - +28.1 ps
     - +25.9 ps
     - +48.7 ps
   * - hold slack, FF
     - +10.8 ps
     - +10.8 ps
     - +9.7 ps
     - +6.6 ps
   * - die area (goal)
     - 8,148.0 um2 (8,256)
     - 8,148.0 um2 (8,256)
     - 106,015.0 um2 (107,100)
     - 106,015.0 um2 (107,100)
   * - cells placed, and with taps
     - 19,074, 20,862
     - 19,074, 20,862
     - 21,983, 29,260
     - 22,111, 29,388
   * - hold cells
     - 967
     - 967
     - 1,116
     - 1,205
   * - standard cell area
     - 2,771.6 um2
     - 2,771.6 um2
     - 3,578.3 um2
     - 3,631.3 um2
   * - signal wire on M7 (all layers)
     -
     -
     - 4,757.6 um (566,275 um)
     - 4,596.0 um (571,588 um)
   * - power, full-load window
     - 31.30 mW
     - 31.30 mW
     - 253.59 mW
     - 253.60 mW
   * - supply
     - M6 pins
     - M6 pins
     - 129 bumps, 25 um apart
     - 44 bumps at a 50 um pitch
   * - IR drop, VDD and VSS (share)
     - 0.343%, 0.359% (0.4%)
     - 0.343%, 0.359% (0.4%)
     - 1.696%, 1.337% (2.0%)
     - 0.874%, 0.786% (2.0%)
   * - mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%
     - 96.7%, 100%
     - 96.7%, 100%
   * - clock latency, port skew, SS
     - 187 ps, 10.5 ps
     - 187 ps, 10.5 ps
     - 609 ps, 15.1 ps
     - 527 ps, 9.3 ps
   * - global route
     - no overflow left
     - no overflow left
     - no overflow
     - no overflow

The slice's layout and figures are r24's. The top's differ because its whole flow ran again on the
new grid: the tree builder built the ``clk_pix`` tree shallower again (527 ps of insertion at SS,
against 609 ps in t44 and 519 ps in release 1.2's t38), which moved the mean arrival that the port
budgets count from, and the worst setup path, ``patch_in_valid`` into slice 0 in t44, gained. Hold
at FF kept 6.6 ps, 3.1 ps under t44, on a layout with 89 more hold cells; no setting was changed
for it. Flat timing of the top with every slice copy's own netlist and wires gave +23.5 ps of setup
at SS and +5.9 ps of hold at FF in func mode (+23.5 and +10.4 ps in release 1.3), and +242.4 ps and
+9.9 ps in shift mode.

The grid changes M8 and M9, which carry no signal, and the vias from M7 up, which stand on the M7
supply straps, so the top's signal tracks are those of release 1.3. Its signal wire on M7 fell from
4,757.6 to 4,596.0 um. At global route, ``make top-congestion`` finds no gcell over its tracks in
either layout, and 61.8% of the die over 90% against 61.9% in t44, most of it over the slices,
whose area holds no free track below M7.

The bump plan
-------------

Releases 1.1 to 1.3 fed the top at a bump on every M9 strap of each rail at y = 25, 50 and 75 um,
so one rail's bumps stood 25 um apart up the die and the two rails' bumps 25 um apart along it,
129 bumps in all, against the requirements' supply from bumps at a 50 um pitch (A1 of the design
review). Release 1.4 feeds it from a regular array at a 50 um pitch in both directions, 22 columns
by 2 rows centred on the die, with columns alternating VDD and VSS: 44 bumps, every one at least
50 um from every other, 22 a rail. The bump table is written by ``scripts/bump_plan.py`` from the
pitch, the 25 um pad, the first column's rail and the top's outline, and both the grid script and
the sign-off configuration read it.

.. code-block:: none

   # die 1078.704 98.280 pitch 50 pad 25
   bump,net,column,row,x,y
   VDD_0_0,VDD,0,0,14.352,24.140
   VDD_0_1,VDD,0,1,14.352,74.140
   VSS_1_0,VSS,1,0,64.352,24.140
   ...
   VSS_21_1,VSS,21,1,1064.352,74.140

The same array on release 1.3's layout, each pad fed on the nearest M9 strap of its rail, since
that grid had none under half the pads, dropped 2.55% on VDD and 2.34% on VSS at full load (i4),
against 1.696% and 1.337% with the old bumps. Its drop map put 14 of the worst 17.8 mV on M9,
along the 1.6 um straps between a pad and the slices, and most of the rest on M8, whose 1.6 um
straps at a 12.5 um pitch now had to carry each rail up to 50 um from a bump column. So the grid
was drawn again for the array, with M7 kept, since it carries the signals' M7 tracks and reaches
every slice pin already:

* M8 at the kit's widest, 2 um, at a 6 um pitch of each rail (16 straps a rail against 8 of 1.6
  um), to spread each column's current along the row;
* M9 as 16 straps of the column's rail under each column, 2 um wide at a 3 um pitch, so that each
  pad lands on 8 whole straps of its own rail and the columns fill the row;
* a supply pin on M9 on each strap under each pad, where the chip's V9 array lands.

The first layout with this grid (t45) dropped 0.89% on VDD and 0.79% on VSS (i5). i5 is the
project's own analysis of the routed DEF, which repeated sign-off's IR item on t44 to 0.01% (1.878%
and 1.466% against 1.878% and 1.47% of i3). Its maps then put the worst drop at the slices' M6 pins
and the channels' cells, under 5 mV on M9, M8 and M7 alike. The review of the plan (below) showed
that the analysis, like sign-off's, draws a slice's current at one node near its centre. With each
slice's power spread over its V6 arrays instead (i6), the worst VDD drop moved to the east end,
which the last VDD column, clipped by the die edge, reached only along M8, and the west end stood
the same way for VSS. The end columns' straps beyond their pads were then given to the other rail
(t50), which brings each rail's M9 to within 30 um of both ends.

Drop and bump currents
----------------------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 1182 s
           note: static, with ideal supplies: VDD at the 2112 points of power.sources; VSS at the 2112 points of power.sources
   Percentage drop  : 0.87 %
   Percentage drop  : 0.79 %

The last two lines are from the solver's logs of the item, VDD then VSS; the worst nodes are at the
centres of slice 2 on VDD (x = 337.824 um) and slice 0 on VSS (x = 69.984 um).

.. list-table::
   :header-rows: 1

   * - level and rail
     - full load
     - 1.25 times full load
     - limit
   * - slice VDD (r25)
     - 0.343% (2.40 mV)
     - 0.429%
     - 0.4% at full load
   * - slice VSS (r25)
     - 0.359% (2.51 mV)
     - 0.449%
     - 0.4% at full load
   * - top VDD (t51)
     - 0.874% (6.12 mV)
     - 1.093%
     - 2.0% at full load
   * - top VSS (t51)
     - 0.786% (5.50 mV)
     - 0.982%
     - 2.0% at full load
   * - both, VDD
     - 1.217% (8.52 mV)
     - 1.521% (10.65 mV)
     - 3%
   * - both, VSS
     - 1.145% (8.01 mV)
     - 1.431% (10.02 mV)
     - 3%

The margin left at 1.25 times full load for the chip's bumps and package is 1.48% (10.4 mV) on
VDD and 1.57% (11.0 mV) on VSS. Sign-off draws each slice's current at one node of its pins near
the slice's centre, so its worst drop lies at the centre of slice 2 (VDD) and slice 0 (VSS). The
same layout with each slice's power spread evenly over the V6 arrays of its M6 pins (i7, ``make
top-ir-map``) drops 0.744% on VDD and 0.814% on VSS at 1.25 times full load, 0.595% and 0.651% at
full load, worst at the north edge over slice 2, 22 um above the upper row of bumps. No slice pin
drops more than that in either model, so the slice's own grid, pins and share are kept. The drop
map is ``runs/ccl_top_ir_map.png``:

.. image:: ccl_top_ir_map.png
   :width: 720

.. code-block:: none

   top_ir_map: 4572 load cells under the slices
   top_ir_map: 316.998 mW at 1.25 times the workload, 0.000 mW of cells not in this layout left out
   FIGURE top_ir_vdd_pct 0.744 (5.21 mV at ir_load_1225 at (364.4400, 95.8770))
   FIGURE top_ir_vss_pct 0.814 (5.70 mV at ir_load_1621 at (315.2000, 95.4930))

Each bump's current at 1.25 times full load, from the segment currents of sign-off's IR item and of
the analysis with the slices' power spread, is below. A rail's 22 bumps carry its 452.9 mA (the
script fails unless they add up to the rail's current within 2%). The upper row, over the slices,
carries 2 to 3 times the lower row's current in sign-off's model, which puts the worst bumps over
the centres of slice 7 (VDD_20_1) and slice 3 (VSS_9_1). The worst V7 and V6 segments of sign-off's
model are those into the slices' centres.

.. list-table::
   :header-rows: 1

   * - at 1.25 times full load
     - VDD, sign-off's model
     - VSS, sign-off's model
     - VDD, spread
     - VSS, spread
   * - mean bump
     - 20.58 mA
     - 20.58 mA
     - 20.58 mA
     - 20.58 mA
   * - worst bump
     - 42.01 mA (VDD_20_1)
     - 51.76 mA (VSS_9_1)
     - 35.53 mA (VDD_20_1)
     - 35.87 mA (VSS_9_1)
   * - least bump
     - 7.35 mA
     - 7.23 mA
     - 7.25 mA
     - 6.99 mA
   * - worst V8 array under a pad
     - 5.24 mA
     - 7.39 mA
     - 2.96 mA
     - 2.46 mA
   * - worst V7 segment of the model
     - 1.94 mA
     - 2.39 mA
     - 0.56 mA
     - 0.71 mA
   * - worst V6 segment of the model
     - 4.78 mA
     - 7.48 mA
     - 1.31 mA
     - 1.78 mA

The kit gives no current limit for any metal or via, so none of these is judged. The pads, the V9
arrays and the package are the chip's; under each pad the V9 array lands on 8 straps, so a pad's
current spreads over them.

``make bump-check`` held the table to t51 and failed each bad copy, as it must:

.. code-block:: none

   check_bumps: PASS, 44 bumps (22 VDD, 22 VSS) at least 50 um apart, each 25 um pad over its own rail's M9 on build/toproute/final/6_final.def
   two bumps closer than the pitch: fails as it must
   a bump on the other rail's straps: fails as it must
   a landing too narrow for its pad: fails as it must
   a rail without bumps: fails as it must
   a table of another die: fails as it must
   a layout without supply pins at the pads: fails as it must
   a table edited by hand: fails as it must
   check_bumps_selftest: PASS

Scan enable at the top
----------------------

The first layouts with the new grid left scan enable pins over the 0.32 ns slew limit, although
no input of the scan enable tree had changed: the router's sizing had turned the tree's port
buffer into a delay cell, at which the walk that sizes the tree to x4 stopped, and in t45 a x1
inverter of the tree drove 74 um to 10 pins at 0.369 ns. Walking past the delay cell left its own
output at 0.465 ns (t46), a stronger delay cell at 0.470 ns (t47), and the delay cell with its
loads unsized at 0.463 ns (t48). The walk now makes the delay cell a x4 buffer, which met the
limit (t49). Scan enable is held by case analysis in both modes, so no timing check depends on
that cell's delay.

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r25 setup, SS (as r24)
   +28.1 ps  u_threshold.low_c[11] -> u_threshold.mean_square_d[27]  36 cells, slowest SDFHx1 66.5 ps
   +32.5 ps  u_threshold.magnitude_b[3] -> u_threshold.cross_c[18]  25 cells, slowest SDFHx1 73.1 ps
   +33.1 ps  u_window.window[3][1][0] -> u_curvature.gxy[2]  30 cells, slowest SDFHx1 82.9 ps
   r25 hold, FF (as r24)
   +10.8 ps  u_window.new_diff_word[33] -> u_window.new_diff_word[20]  1 cells, slowest SDFHx1 29.0 ps
   +11.0 ps  u_threshold.few_e -> u_threshold.few_f  1 cells, slowest SDFHx1 29.5 ps
   t51 setup, SS
   +48.7 ps  patch_in_valid -> g_slice[0].u_slice  4 cells, slowest BUFx2 27.5 ps
   +48.9 ps  g_slice[3].u_stripe.cfg_thr_gain[2] -> g_slice[3].u_slice  3 cells, slowest SDFHx1 67.7 ps
   +50.1 ps  g_slice[3].u_stripe.cfg_thr_gain[4] -> g_slice[3].u_slice  3 cells, slowest SDFHx1 65.2 ps
   t51 hold, FF
   +6.6 ps  stripe_dist[23] -> g_slice[1].u_stripe.pix_dist[7]  4 cells, slowest HB2xp67 21.8 ps
   +7.0 ps  stripe_diff[15] -> g_slice[1].u_stripe.pix_diff[7]  4 cells, slowest HB2xp67 21.0 ps
   +7.6 ps  g_slice[1].u_slice -> u_merge.g_slice[1].u_fifo.record_data[29]  2 cells, slowest ccl_slice 157.2 ps

The top's setup is still limited by ``patch_in_valid`` into slice 0, now 48.7 ps, and its hold by
stripe inputs, as in t44.

Power on the routed netlists (p23)
----------------------------------

Full load 76.50 mW, idle 2.08 mW (2.72%) and the narrow swath 45.67 mW (59.70%), which meets 60%.
``F`` is 2.11 mW, ``P`` 13.68 mW and ``S`` 7.59 mW, so ``F + P`` is 2.08 S, as in p22 (2.09 S),
above the 2 S that the plan keeps it under, as the check notes.

.. list-table::
   :header-rows: 1

   * - part, full-load window
     - p22 (mW)
     - p23 (mW)
   * - ``F``: top clock tree
     - 0.939
     - 1.007
   * - ``F``: top port buffers
     - 0.086
     - 0.081
   * - ``F``: top's other cells
     - 0.127
     - 0.139
   * - ``P``: wire and pin switching
     - 7.158
     - 7.158
   * - ``P``: hold buffers
     - 0.177
     - 0.177
   * - ``P``: port buffers
     - 0.554
     - 0.515
   * - ``P``: registers' clock pins, internal and data
     - 3.879
     - 3.879
   * - each slice
     - 7.21 to 7.79
     - 7.21 to 7.79
   * - full load, idle, narrow swath
     - 76.497, 2.134, 45.686
     - 76.498, 2.080, 45.667

The slices and the patch bus draw what they drew in p22. The top's clock tree draws 0.068 mW more
at full load and in idle, since the tree builder built it anew on the new layout, and the
top's port buffers 0.044 mW less.

Clock tree and stripe inputs
----------------------------

``make clock-branches`` and ``make stripe-holds`` on sign-off's wires of t51, in a build of the same
commit, give these:

.. code-block:: none

   slice clock pins          -    8     -                     322.4 to 338.8   194.1 to 210.5
   free-running registers    -  280     -                     514.2 to 536.3   307.6 to 326.4
   FIGURE top_registers_SS 5867 mean 526.7 from 512.9 to 543.7
   FIGURE top_registers_FF 5867 mean 318.3 from 304.7 to 332.0
   FIGURE stripe_worst_setup_ss_ps 137.3 (stripe_dist[75] to g_slice[4].u_stripe.pix_dist[11]$_DFF_P_/D, 3 delay cells, 156.4 ps at SS)
   FIGURE stripe_most_delay_ss_ps 164.3 (stripe_dist[77])
   FIGURE stripe_delay_cells 432
   asked by func_FF,shift_FF: 205 cells
   asked by func_SS,func_FF,shift_SS,shift_FF: 37 cells
   asked by none: 190 cells

The tree is 82 ps earlier at SS than in t44 (609 ps), about where release 1.2 had it (519 ps). The
stripe inputs carry 432 delay cells against 452, 190 of them asked for by no hold check on the
sign-off wires (194 in t44), and the input with the least setup slack keeps 156.4 ps of them at SS
(105.5 ps in t44). Why so many cells are asked for by none was not traced in this release.

``make hold-causes`` on the top of t51 gives each of its 1,205 hold cells a cause: 1,008 on ports,
152 functional, 35 on scan hops across branches, 4 across one gate's leaves and 6 on scan ports
(t44: 43 on scan hops and 9 on scan ports). No hop between flops of one leaf buffer has a hold cell,
and the top's 5,952 scan hops run 60,438 um of wire (57,376 um in t44).

Review
------

The bump plan and the grid were reviewed independently of their making, working the array at the
row's east end, a bump over a channel and the slice with the fewest bumps of a rail over it, the
spine under the south row, the mirrored second instance, the worst via stack under one bump at 1.25
times full load and the top's M7 tracks. Its nine findings are in the design review (*Review of
the release 1.4 supply plan*, S1 to S9), three of them medium. S2 and S3 changed the layout (the
end columns and the M9 pins, t50), S1, S4 and S9 the analysis and its report, and the rest the
documents. A1 of the release 1.3 review is closed by this run.

Hand-off
--------

``make handoff`` first held the bump table to the routed top, then wrote 33 files, the bump table
among them as ``ccl_top/ccl_top_bumps.csv``, found every file present and non-empty, each FF
clock-to-output arc faster than at SS, the same 883 and 945 signal pins in each level's netlist,
LEF and Liberty views, and eight slices in the top's GDS. Its manifest names commit ``ee97ad1`` as
dirty, because the sign-off runs had written their figures to ``runs/signoff.csv`` and ``make
top-ir-map`` had put its picture in ``runs/``. The hand-off constraints give the top's
``clk_pix`` arrival as 559.5 ps late and 493.6 ps early at SS (mean 526.5 ps). ``make
handoff-sdc-check`` timed every port of both levels in a timer session without the sign-off
command's script, with the hand-off constraints and with the project's. In all 12 units every
port's slack agreed within 0.002 ps, against a tolerance of 3 ps, and so did sign-off's own recorded
slacks at the outputs. The run took 107 minutes in all, 78 of them for ``make signoff``.

Not run or unchecked
--------------------

* No current limit is judged: the kit states none for any metal or via. The bump, via array and
  segment currents above are reported for the package and the chip's grid.
* The judged drop is sign-off's, with each slice's current at one node near its centre (S1). The
  spread analysis of ``make top-ir-map`` is the project's own, on the same layout and feed points,
  with each slice's power shared evenly among its V6 arrays rather than where its cells draw it.
* The pads, V9 arrays and package are not in any figure; the bump table gives the chip where they
  stand.
* The top's hold at FF is 3.1 ps under release 1.3's (+6.6 ps), and flat hold at FF 4.5 ps under it
  (+5.9 ps), within 5 ps of release 1.3 and above the +5 ps kept; the cause is the new layout's
  tree and repair, and nothing was changed for it.
* Why 190 of the stripe inputs' delay cells are asked for by no hold check on sign-off's wires was
  not traced.
* The top's tree depth follows the tree builder's choice (527 ps of insertion at SS here, 609 ps in
  t44); no setting fixes it.
* ``make hold-causes`` was run on the top of t51 alone (the slice's layout is r24's, whose table
  is h2).
