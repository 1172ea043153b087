r24 and t44: the release 1.3 run
================================

Release 1.3 was built from a clean checkout of commit ``4373b42`` with an empty build folder, on
eight threads (13:36 to 15:25), by ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and
``make handoff-sdc-check``. It gave r24 (the slice), t44 (the top) and p22 (power on the routed
netlists). Both layouts are byte for byte those of r23 and t43 below. The reports ``make
stripe-holds clock-branches hold-causes slice-gr-paths slice-congestion`` and the pictures were made
from that layout in a build of the same commit, on sign-off's wires of the same layout.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 44
   * - ``slice-utilization``
     - pass, 53.54% routed
     - 2
   * - ``slice-signoff`` (r24)
     - pass, SIGNOFF PASS
     - 802
   * - ``top-signoff`` (the top flow and t44)
     - pass, SIGNOFF PASS
     - 2,121
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 453
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 8
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 7
   * - ``vt-check``
     - pass, SLVT 4.03% of the routed cells (5.28% synthesized)
     - 4
   * - ``sram-idle-check`` (synthesized)
     - pass
     - 92
   * - ``power-check`` (synthesized, estimate)
     - pass, not judged
     - 432
   * - ``sram-idle-check-routed``
     - pass
     - 126
   * - ``power-check-routed`` (p22)
     - pass, narrow swath 59.72%, idle 2.79%
     - 578
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 3
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 5

Sign-off
--------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 651 s
   PASS  gatesim      22 of 22 items passed, 720 s
   PASS  mutants      2 of 2 items passed, 795 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1144 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (slice)
     - r24 (slice)
     - t38 (top)
     - t44 (top)
   * - setup slack, SS
     - +26.9 ps
     - +28.1 ps
     - +39.7 ps
     - +25.9 ps
   * - hold slack, FF
     - +8.6 ps
     - +10.8 ps
     - +4.2 ps
     - +9.7 ps
   * - die area (goal)
     - 8,398.1 um2
     - 8,148.0 um2 (8,256)
     - 108,553.6 um2
     - 106,015.0 um2 (107,100)
   * - outline
     - 129.6 x 64.8 um
     - 127.872 x 63.72 um
     - 1,092.528 x 99.36 um
     - 1,078.704 x 98.28 um
   * - utilization by cells, taps and macros, routed
     - 52.08%
     - 53.54%
     -
     -
   * - cells placed, and with taps
     - 19,245, 21,050
     - 19,074, 20,862
     - 24,422, 31,771
     - 21,983, 29,260
   * - hold cells
     - 1,120
     - 967
     - 3,615
     - 1,116
   * - standard cell area
     - 2,782.1 um2
     - 2,771.6 um2
     - 3,706.5 um2
     - 3,578.3 um2
   * - scan wire (hop nets, routed)
     - 16,377 um
     - 17,120 um
     - 57,863 um
     - 57,376 um
   * - power, full-load window
     - 31.30 mW
     - 31.30 mW
     - 253.53 mW
     - 253.59 mW
   * - IR drop, VDD and VSS (share)
     - 0.344%, 0.358% (0.4%)
     - 0.343%, 0.359% (0.4%)
     - 1.399%, 1.517% (2.0%)
     - 1.696%, 1.337% (2.0%)
   * - mutants, all and control
     - 93.3%, 90%
     - 93.3%, 90%
     - 96.7%, 100%
     - 96.7%, 100%
   * - clock latency, port skew, SS
     - 185 ps, 15.2 ps
     - 187 ps, 10.5 ps
     - 519 ps, 13.6 ps
     - 609 ps, 15.1 ps
   * - global route
     - no overflow left
     - no overflow left
     - no overflow
     - no overflow

The row of eight slices is 1,078.7 um long against 1,092.5 um. The cells of both levels by kind,
before and after, are in the specification's table (section Size, Layout). Both levels together at 1.25 times
the full-load workload drop 2.55% on VDD and 2.12% on VSS against 3% (2.18% and 2.34% in release
1.2). The top's VDD drop rose because the shorter row ends before a 22nd VDD strap on M9, so VDD has
63 bumps and VSS 66. These figures rest on the specification's macro power estimates.

Flat timing of the top with every slice copy's own netlist and wires gave +23.5 ps of setup at SS
and +10.4 ps of hold at FF in func mode, and +234.6 ps and +11.9 ps in shift mode (+19.6 and +5.7
ps in func mode in release 1.2). The patch bus from the west port into slice 0 keeps 46.3 ps of
hold at FF and the bus between slices at least 72.0 ps.

Hold cells by cause (h1, h2)
----------------------------

``make hold-causes`` times both levels on sign-off's wires in both modes at SS and FF, follows every
hold cell (``hold*``) to the sinks that it serves and gives it the cause of its worst hold path. A
scan hop is classed by the clock path that its two flops do not share: the launch and capture
branches below their last common tree cell. A run asks for a cell where the path's slack less the
delay of its hold cells is negative. func and shift give the same hold slacks at each corner, since
their early clocks, delays and hold uncertainty are the same. h1 is release 1.2 (r20, t38) and h2
the layout of this release (r23, t43, the same as r24 and t44).

.. list-table::
   :header-rows: 1

   * - cause
     - slice h1
     - slice h2
     - top h1
     - top h2
   * - scan hop, flops on one leaf buffer
     - 0 (2,599 hops)
     - 0 (3,384 hops)
     - 0 (2,649 hops)
     - 0 (5,450 hops)
   * - scan hop, leaves of one gate's branch
     - 122 (753 hops)
     - 23 (132 hops)
     - 9 (504 hops)
     - 10 (383 hops)
   * - scan hop, across branches
     - 189 (168 hops)
     - 6 (4 hops)
     - 2,385 (2,797 hops)
     - 33 (119 hops)
   * - scan port
     - 3
     - 8
     - 8
     - 9
   * - functional path
     - 544
     - 494
     - 152
     - 187
   * - port
     - 262
     - 436
     - 1,061
     - 877
   * - all
     - 1,120
     - 967
     - 3,615
     - 1,116

.. list-table::
   :header-rows: 1

   * - unshared clock path, median (max), ps
     - slice SS
     - slice FF
     - top SS
     - top FF
   * - one leaf buffer, hops without hold cells (h1)
     - 2.0
     - 2.4
     - 1.4
     - 1.6
   * - leaves of one gate, padded hops (h1)
     - 197.1 (281.2)
     - 119.7 (160.1)
     - 89.8 (233.3)
     - 50.9 (143.3)
   * - across branches, padded hops (h1)
     - 258.5 (316.8)
     - 149.3 (186.9)
     - 257.6 (991.9)
     - 146.9 (619.0)

In h1 no hop between flops on one leaf buffer has a hold cell, and every scan-hop cell stands on a hop
between leaves. In the slice none of the 122 cells between leaves of one gate is asked for by any
run, and 104 of the 189 across branches are asked for at FF, none at SS. At the top, 870 of the 2,385
cells across branches are asked for at FF and 434 at SS too. The chains of release 1.2 cross between
leaves 921 times in the slice and 3,301 times at the top, against 159 and 577 for a chain that takes
each leaf's flops in turn, so reordering pays at both levels, most at the top. The h1 table of the
top links its hops into six pieces, not four chains: two scan inputs in a FIFO entry of slice 6's
merge are reached through logic that the report does not follow, so two hops are missing. The h2
table links 5,952 hops, the top's flops less its chains.

Chains ordered on the clock tree (o1)
-------------------------------------

The clock stage of each level orders its chains after the tree is built (``order_scan_chains`` in
the flow's scan procedures). It walks the tree from the clock's port through buffers, inverters and
clock gates, stepping to the subtree whose nearest flop is closest, takes each leaf's flops by a
nearest-neighbour path that a 2-opt pass shortens, and cuts the walk into the level's chains on the
same ports, equal within one flop, with no chain ending on a synchronizer's first stage. Each clock
keeps its chains. On release 1.2's outline (o1) it gave:

.. list-table::
   :header-rows: 1

   * - figure
     - r20 / t38
     - o1 slice / top
   * - hops on one leaf, between leaves of one gate, across branches (slice)
     - 2,599 / 753 / 168
     - 3,385 / 131 / 4
   * - hops across branches (top, ``clk_pix``)
     - 2,747
     - 84
   * - hold cells, all (on scan hops)
     - 1,120 (314) / 3,615 (2,399)
     - 839 (14) / 1,551 (57)
   * - setup at SS, hold at FF (sign-off's slack item)
     - +26.9, +8.6 / +39.7, +4.2
     - +34.8, +9.5 / +29.8, +8.2

``make scan-shift`` traced and flushed every chain of o1. The top's scan links are 26% longer, since
the tree's leaves spread wider than bands by location, and its routes showed no trouble from it. The
top's clock tree came out three levels deeper in o1 (9 to 17 against 6 to 14, 407 to 632 ps at the
clock stage against 312 to 541), although its placement was byte for byte that of t38 and only the
slice's views differed, by up to 4 ps in their clock paths. The tree builder judged the release 1.2
tree deep and joined far cells in twos to fours (CTS-0995), and did not in o1. The deeper tree costs
the top's worst port path, ``patch_in_valid`` into slice 0, whose budget counts from the mean
arrival at the top's registers.

Slice outline (r21 to r23)
--------------------------

Each outline was judged at global route, by the router's congestion summary, the congestion map
(``make slice-congestion``) and the worst paths of the statistics loop and the curvature products on
the global routes (``make slice-gr-paths``), and then routed and signed off for slack.

.. list-table::
   :header-rows: 1

   * - run
     - outline
     - chains
     - global route
     - statistics, curvature at GR (ps)
     - routed
     - setup SS, hold FF (sign-off)
   * - r20
     - 2400 x 240, 129.6 x 64.8 um
     - by location
     - no overflow left, 7.3% of the die over 100%, worst 120%
     - +12.4, +14.4
     - 52.08%
     - +26.9, +8.6
   * - r21
     - 2368 x 238, 127.872 x 64.26 um
     - by location
     - no overflow left, 7.6%, worst 120%
     - +30.3, +18.3
     - 53.39%, 4,387 um2
     - +27.2, +9.7
   * - r22
     - 2368 x 238
     - on the tree
     - not judged
     - 
     - 52.87%, 4,344 um2, under the floor
     - not run
   * - r23
     - 2368 x 236, 127.872 x 63.72 um
     - on the tree
     - no overflow left, 6.4%, worst 119%
     - +20.1, +21.2
     - 53.54%, 4,363 um2
     - +28.1, +10.8

The outline keeps the floorplan's design. The macro row keeps its order, orientations and gaps and
moves down with the north edge, so the 1.728 um taken from the width comes out of the east end beside
the threshold table (7.24 um, 8.97 um before), where the patch bus's output buffers stand. The patch
band moves down with the north edge and grows from 28.42 to 28.68 um, because moved alone it held
127 M6 heights clear of the straps for 128 M6 pins, and the M6 straps keep their place against the
north edge and the macro row (offset 1.533 um). The south pins keep their order and positions. The pin source was written
again by ``scripts/pin_order.py`` from the new settings. Only the width's multiple of 0.432 um and an
even row count were held fixed, and 236 rows is the tallest such outline that routes at 53% or more with
the chains ordered.

The congestion map (``runs/ccl_slice_congestion.png``, r24) shows the macros at 80% to 100% of their
tracks, where only M5 and M6 pass over them and the patch bus takes M6, and the channels and the
logic below the row under 80%. The router's tightest area is 119% of what detailed routing can fill,
at (60.4, 53.6) um in the channel between line buffers 2 and 3, and 6.4% of the die is over 100%
(7.3% in r20). Detailed routing closed with no violation at every outline.

Top around the new slice (t39 to t43)
-------------------------------------

The top keeps its channels, ends and spine, so the die is 19976 sites by 364 rows. Its M6 straps
follow the slices' (offset 3.693 um) and its own south pins are laid from the die's centre.

.. list-table::
   :header-rows: 1

   * - run
     - slice
     - change at the top
     - setup SS, hold FF (sign-off)
     - hold cells (on scan hops)
   * - t38
     - r20
     - release 1.2
     - +39.7, +4.2
     - 3,615 (2,394)
   * - t39
     - r21
     - new outline, chains by location
     - +50.8, +5.2
     - 4,324 (3,028)
   * - t40
     - r23
     - chains on the tree
     - +9.1, +9.7
     - 1,116 (43)
   * - t41
     - r23
     - routed stage repaired to 40 ps of setup, not kept
     - +12.1, +9.2
     - 1,032
   * - t42
     - r23
     - hold cells on paths under 40 ps of setup keep 10 ps of hold, not 16, when taken out
     - +9.1, +9.7
     - 1,116
   * - t43
     - r23
     - the same for cells that hold repair lengthened
     - +25.9, +9.7
     - 1,116 (43)

In t40 the top's worst path is ``patch_in_valid`` into slice 0 at +9.1 ps, behind a BUFx2 and an
HB2 delay cell that the slice's hold on its patch inputs asks for. With two BUFx2 hold cells the
path was 1.3 ps short of the 10 ps hold margin at FF on the flow's wires, and hold repair lengthened
one of them to HB2, which costs 26 ps at SS. Repair to a larger setup margin (t41) could not reach the path past its
hold cells. The rule of t42, under which a cell on a path short of setup may leave its ends only the
recovered 10 ps margin, took nothing out, since the flow read the path at 47.8 ps before repair
lengthened the cell. t43 applies the rule once more after hold repair, which shortens that cell to
HB1 and gives +25.9 ps at sign-off with hold at FF unchanged. The loss against release 1.2 (+39.7
ps) is the deeper clock tree of o1 and a slice view 5 ps slower at ``patch_in_valid``. The next
worst path of t43 meets by 55.6 ps.

Clock tree and stripe inputs
----------------------------

The top's ``clk_pix`` tree is the tree builder's. ``make clock-branches`` on sign-off's wires:

.. code-block:: none

   branch  |  gates  |  sinks  |  tree cells  |  latency SS  |  latency FF
   slice clock pins  |  -  |  8  |  -  |  404.6 to 421.0  |  240.6 to 252.5
   free-running registers  |  -  |  280  |  -  |  598.2 to 624.0  |  352.9 to 368.1
   slice group gates  |  8  |  272  |  86 BUFx4, 12 BUFx8  |  593.4 to 618.6  |  344.1 to 366.7
   configuration gates  |  8  |  1560  |  6 BUFx4, 73 BUFx8  |  601.1 to 624.2  |  352.2 to 367.6
   table return gates  |  8  |  512  |  47 BUFx4, 12 BUFx8  |  604.3 to 619.5  |  354.1 to 366.8
   record register gates  |  8  |  488  |  38 BUFx4, 4 BUFx8  |  598.6 to 620.9  |  345.4 to 365.1
   FIFO entry gates  |  32  |  1952  |  125 BUFx4, 49 BUFx8  |  595.3 to 619.9  |  349.9 to 364.8
   merge node gates  |  6  |  384  |  29 BUFx4, 12 BUFx8  |  589.1 to 617.1  |  347.6 to 361.1
   register file gate  |  1  |  419  |  4 BUFx4, 12 BUFx8  |  599.7 to 603.1  |  353.7 to 357.1
   shared tree  |  -  |  -  |  105 BUFx4, 93 BUFx8  |  -  |  -
   FIGURE top_registers_SS 5867 mean 609.1 from 589.1 to 624.2
   FIGURE top_registers_FF 5867 mean 358.0 from 344.1 to 368.1

The tree is 90 ps later than in release 1.2 (519.4 ps at SS), for the reason given under o1, and its
free-running part draws 0.939 mW at full load (0.955 mW in p21). ``make stripe-holds``:

.. code-block:: none

   FIGURE stripe_worst_setup_ss_ps 127.6 (stripe_sol[6] to g_slice[6].u_stripe.pix_sol$_DFF_P_/D, 1 delay cells, 105.5 ps at SS)
   FIGURE stripe_most_delay_ss_ps 167.3 (stripe_dist[64])
   FIGURE stripe_delay_cells 452
   asked by func_FF,shift_FF: 163 cells
   asked by func_SS,func_FF,shift_SS,shift_FF: 95 cells
   asked by none: 194 cells

The stripe inputs hold 452 delay cells against 362 in t38, and the worst keeps 105.5 ps of them at
SS against 71.9 ps, since the later tree puts the stripe registers further after the mean arrival
that their budget counts from.

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r24 setup, SS
   +28.1 ps  u_threshold.low_c[11] -> u_threshold.mean_square_d[27]  36 cells, slowest SDFHx1 66.5 ps
   +32.5 ps  u_threshold.magnitude_b[3] -> u_threshold.cross_c[18]  25 cells, slowest SDFHx1 73.1 ps
   +33.1 ps  u_window.window[3][1][0] -> u_curvature.gxy[2]  30 cells, slowest SDFHx1 82.9 ps
   r24 hold, FF
   +10.8 ps  u_window.new_diff_word[33] -> u_window.new_diff_word[20]  1 cells, slowest SDFHx1 29.0 ps
   +11.0 ps  u_threshold.few_e -> u_threshold.few_f  1 cells, slowest SDFHx1 29.5 ps
   t44 setup, SS
   +25.9 ps  patch_in_valid -> g_slice[0].u_slice  4 cells, slowest HB1xp67 34.4 ps
   +55.6 ps  g_slice[0].u_stripe.cfg_thr_min[2] -> g_slice[0].u_slice  4 cells, slowest SDFHx1 67.5 ps
   +57.0 ps  g_slice[0].u_stripe.cfg_thr_gain[4] -> g_slice[0].u_slice  3 cells, slowest SDFHx1 71.4 ps
   t44 hold, FF
   +9.7 ps  stripe_dist[69] -> g_slice[4].u_stripe.pix_dist[5]  3 cells, slowest HB4xp67 42.9 ps
   +9.8 ps  stripe_dist[77] -> g_slice[4].u_stripe.pix_dist[13]  3 cells, slowest HB3xp67 38.2 ps
   +10.2 ps  u_merge.g_slice[3].u_fifo.record_data[56] -> u_merge.g_slice[3].u_fifo.entry3[30]  1 cells, slowest SDFHx1 33.4 ps

The statistics loop and the curvature products meet by 20.1 and 21.2 ps on the global routes of
r24 and by more once routed; neither is the slice's worst path. The top's setup is limited by
``patch_in_valid`` into slice 0 (see t40 to t43) and its hold by stripe inputs.

Power on the routed netlists (p22)
----------------------------------

Full load 76.50 mW, idle 2.13 mW (2.79%) and the narrow swath 45.69 mW (59.72%), which meets 60%.
``F`` is 2.14 mW, ``P`` 13.72 mW and ``S`` 7.58 mW, so ``F + P`` is 2.09 S.

.. list-table::
   :header-rows: 1

   * - part, full-load window
     - p21 (mW)
     - p22 (mW)
   * - ``F``: top clock tree
     - 0.955
     - 0.939
   * - ``F``: top port buffers
     - 0.079
     - 0.086
   * - ``F``: top's other cells
     - 0.129
     - 0.127
   * - ``P``: wire and pin switching
     - 7.090
     - 7.158
   * - ``P``: hold buffers
     - 0.067
     - 0.177
   * - ``P``: port buffers
     - 0.596
     - 0.554
   * - ``P``: registers' clock pins, internal and data
     - 3.877
     - 3.879
   * - each slice
     - 7.23 to 7.80
     - 7.21 to 7.79
   * - full load, idle, narrow swath
     - 76.434, 2.118, 45.570
     - 76.497, 2.134, 45.686

The narrow swath rose by 0.10 points, most of it in the hold cells on the patch bus at the top,
which draw 0.110 mW more. Those cells serve the slice's 60 ps minimum on its patch inputs, and the
top's other hold cells, fewer by 2,499, are not on the bus.

Hand-off
--------

``make handoff`` wrote 32 files, found every file present and non-empty, each FF clock-to-output arc
faster than at SS, the same 883 and 945 signal pins in each level's netlist, LEF and Liberty views,
and eight slices in the top's GDS. Its manifest names commit ``4373b42`` as dirty, because the
sign-off runs had written their figures to ``runs/signoff.csv``. The hand-off constraints give the
top's insertion delay as 609.2, 450.3 and 358.0 ps at SS, TT and FF. ``make handoff-sdc-check``
timed every port of both levels in a timer session
without the sign-off command's script, with the hand-off constraints and with the project's. In all
12 units every port's slack agreed within 0.001 ps, against a tolerance of 3 ps, and so did
sign-off's own recorded slacks at the outputs (391 in the top, 392 in the slice). The run took 108
minutes in all, 78 of them for ``make signoff``.

Review
------

The plan of the chain order, the slice outline and the top around it was reviewed independently of
its making, working the patch bus across the shorter slice, the macro row at the new width, chain hops in shift mode at FF, the grid under
the threshold table, the top's spine under the shorter row and the utilization rule. Its ten
findings are in the design review (*Review of the release 1.3 layout plan*, A1 to A10). A1, the bump
plan against the requirements' 50 um pitch, is open.

Not run or unchecked
--------------------

* A bump plan with each rail's bumps 50 um apart both ways (A1) was run after the release run
  (i3), by sign-off's bench, gate simulation, power and IR items alone on t44's layout, with the
  two rows at y = 25 and 75 um: 1.88% on VDD and 1.47% on VSS at the top (1.696% and 1.337% with
  three rows), 2.78% and 2.29% with the slice at 1.25 times full load. It is not in release 1.3.
* The top's tree depth follows the tree builder's choice, which flipped between t38 and o1 on a
  change of up to 4 ps in the slice's views; no setting was found that fixes it, and none was swept.
* The hold-cause table of release 1.2 misses two scan hops in a FIFO entry of slice 6's merge (A7).
* The top keeps +25.9 ps of setup at SS against the +30 ps kept from release 1.2.
