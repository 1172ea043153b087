r17, t28 and p13: the second release run
========================================

The first release run (r16, t27) missed the IR drop at both levels, and run i2 found a grid that
brings it within. A clean checkout of commit ``88439c6``, which adds that grid, ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff`` with an empty build folder, on seven cores with
seven threads (19:10 to 20:29). Its runs are r17 (the slice), t28 (the top) and p13 (power on the
routed netlists), and its layout is release 1.0.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 41
   * - ``slice-signoff`` (r17)
     - pass, SIGNOFF PASS
     - 834
   * - ``top-signoff`` (the top flow and t28)
     - pass, SIGNOFF PASS
     - 2,266
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 469
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 6
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 4
   * - ``vt-check``
     - pass, SLVT 4.19% of the synthesized cells
     - 1
   * - ``sram-idle-check`` (synthesized)
     - pass, 20 intervals, 0 faults
     - 90
   * - ``power-check`` (synthesized, estimate)
     - narrow swath 58.90%, idle 4.15%
     - 404
   * - ``sram-idle-check-routed``
     - pass
     - 132
   * - ``power-check-routed`` (p13)
     - **fail**, narrow swath 60.73%, idle 4.46%
     - 584
   * - ``pin-check``
     - **fail**, against the tables of the first release run
     - 1
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 3
   * - ``handoff``
     - pass, 24 files
     - 22

The pin check compared the new layout with the tables written from t27. The grid moved the slice's
supply pins and some of its south pins, and the top's south pins moved with the new slice views
(290 of them). The tables were then written from this run's DEFs, and both levels match them
(885 and 947 pins).

Sign-off
--------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 770 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 723 s
   PASS  drc          3 of 3 items passed, 2103 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (slice)
     - t28 (top)
   * - setup slack, SS
     - +28.1 ps
     - +12.5 ps
   * - hold slack, FF
     - +6.7 ps
     - +10.6 ps
   * - die area (goal)
     - 8,398.1 um2 (8,400)
     - 108,553.6 um2 (108,600)
   * - utilization, routed
     - 51.9%
     - 
   * - power, full-load window
     - 31.22 mW, 21.96 mW of it macros
     - 254.07 mW
   * - IR drop, VDD (share)
     - 0.344%, 2.4 mV at the threshold table (0.4%)
     - 1.397%, 9.78 mV at slice 1 (2.0%)
   * - IR drop, VSS (share)
     - 0.358%, 2.51 mV at the threshold table (0.4%)
     - 1.516%, 10.6 mV at slice 6 (2.0%)
   * - mutants, all and control
     - 96.7% and 90%
     - 100% and 100%
   * - clock latency, port skew
     - 162 ps, 8.7 ps
     - 514 ps, 14.8 ps

Both levels together at 1.25 times the full-load workload drop 2.18% on VDD and 2.34% on VSS
against 3%. These figures rest on the specification's macro power estimates.

Flat timing of the top with every slice copy's own netlist and wires gave +14.3 ps of setup at SS
and +6.7 ps of hold at FF in func mode, and +32.3 ps and +11.0 ps of hold in shift mode at SS and FF.
The patch bus between neighbouring slices has 85.8 ps of hold at FF, and no port register stands
more than 30 ps from the mean arrival.

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r17 setup, SS
   +28.1 ps  u_curvature.gxy_4[2] -> u_curvature.xy_high[17]  22 cells, slowest SDFHx1 100.2 ps
   +31.3 ps  u_window.window[1][1][0] -> u_curvature.gxy[4]  24 cells, slowest SDFHx1 82.8 ps
   +31.5 ps  u_curvature.gxy_4[3] -> u_curvature.xy_high[16]  22 cells, slowest SDFHx1 94.2 ps
   +31.5 ps  u_window.window[1][1][0] -> u_curvature.gxy[8]  24 cells, slowest SDFHx1 82.8 ps
   +32.4 ps  u_stats.select_t11[1] -> u_stats.update_t12[53]  21 cells, slowest FAx1 137.2 ps
   r17 hold, FF
   +6.7 ps  u_stats.update_t12[52] -> u_stats.update_t14[58]  1 cells, slowest SDFHx1 30.0 ps
   +8.3 ps  u_stats.row_t12[0] -> u_stats.col_t12[6]  1 cells, slowest SDFHx1 29.5 ps
   +8.3 ps  u_window.x_near[3] -> u_window.diff_word[1][7]  1 cells, slowest SDFHx1 29.5 ps
   +8.5 ps  u_window.line_word[1][104] -> u_window.line_word[1][47]  1 cells, slowest SDFHx1 32.9 ps
   +8.5 ps  pix_diff[3] -> u_ctrl.in_diff[3]  2 cells, slowest BUFx2 15.8 ps
   t28 setup, SS
   +12.5 ps  stripe_dist[19] -> g_slice[1].u_stripe.pix_dist[3]  6 cells, slowest HB4xp67 106.6 ps
   +13.9 ps  stripe_diff[8] -> g_slice[1].u_stripe.pix_diff[0]  6 cells, slowest HB4xp67 106.3 ps
   +14.6 ps  stripe_dist[28] -> g_slice[1].u_stripe.pix_dist[12]  6 cells, slowest HB4xp67 107.0 ps
   +17.0 ps  stripe_dist[29] -> g_slice[1].u_stripe.pix_dist[13]  6 cells, slowest HB3xp67 78.3 ps
   +18.4 ps  stripe_dist[27] -> g_slice[1].u_stripe.pix_dist[11]  6 cells, slowest HB3xp67 82.9 ps
   t28 hold, FF
   +10.6 ps  g_slice[3].u_stripe.cfg_rows[14] -> g_slice[3].u_stripe.cfg_rows[5]  1 cells, slowest SDFHx1 30.0 ps
   +10.7 ps  u_merge.g_slice[1].u_fifo.entry0[36] -> u_merge.g_slice[1].u_fifo.entry3[36]  1 cells, slowest SDFHx1 28.3 ps
   +10.7 ps  g_slice[7].u_stripe.cfg_density_edges[32] -> g_slice[7].u_stripe.cfg_edge_level[12]  1 cells, slowest SDFHx1 29.4 ps
   +10.9 ps  u_merge.g_slice[1].u_fifo.entry0[39] -> u_merge.g_slice[1].u_fifo.entry3[39]  1 cells, slowest SDFHx1 28.6 ps
   +10.9 ps  u_merge.g_slice[2].u_fifo.entry1[56] -> u_merge.g_slice[2].u_fifo.entry3[14]  1 cells, slowest SDFHx1 29.7 ps

In the slice, the curvature unit's products and gradient sums and the statistics update set the
clock: 21 to 24 cells between registers, each starting from a flop whose clock-to-output is among
the slowest stages. Its hold is limited by neighbours in a scan chain, whose scan input takes the
previous flop's output with no cell between, and by the pixel inputs, which the top's registers
under the slice drive with a minimum budget of 0. In the top, setup is limited by the stripe inputs:
their budget's minimum of 0 made the hold repair put delay cells of up to 107 ps on them, which take
the setup margin. Hold is limited by neighbours in the scan chains.

Power on the routed netlists (p13)
----------------------------------

Full load 76.75 mW, idle 3.42 mW (4.46%) and the narrow swath 46.61 mW (60.73%), which misses 60%.
``F`` is 4.45 mW, ``P`` 13.08 mW and ``S`` 7.40 mW, so ``F + P`` is 2.37 S. The breakdown in the
full-load window:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - ``P``: wire and pin switching
     - 6.83
   * - ``P``: registers, clock pins
     - 2.10
   * - ``P``: registers, internal and data
     - 1.78
   * - ``P``: clock branch, nets and cells
     - 1.02
   * - ``P``: repeaters and inverters
     - 0.73
   * - ``P``: port buffers
     - 0.55
   * - ``P``: hold cells
     - 0.07
   * - ``F``: top clock tree
     - 0.91
   * - ``F``: top's other cells
     - 0.87

Hand-off
--------

``make handoff`` wrote 24 files, found every file present and non-empty, each FF clock-to-output arc
faster than at SS (1,568 in the slice, 1,564 in the top), the same 883 and 945 signal pins in each
level's netlist, LEF and Liberty views, and eight slices in the top's GDS. Its manifest names commit
``88439c6`` as dirty, because the sign-off runs had written their figures to ``runs/signoff.csv``.
Sign-off extracts one set of parasitics, so the SPEF of each level is the same file at SS, TT and FF.
