r18 to r19: the release 1.1 runs
=================================

Release 1.1 was built twice from clean checkouts with an empty build folder, by ``make signoff
SIGNOFF_FLAGS=--record`` and ``make handoff``. Both runs wrote byte-identical routed DEFs of both
levels, and their sign-off figures and power figures are equal but for the simulators' run times.

* The first run, on commit ``34edd3b`` with eight threads (00:02 to 01:26), gave r18 (the slice),
  t29 (the top) and p17 (power on the routed netlists). Twelve of its 13 steps passed. Scan shift
  failed: setup repair had put one of the kit's clock inverters (CKINVDCx20) on the top's chain 34,
  and the project's chain tracer, which knew only ``INV`` cells as inverters, stopped there. With
  the tracer corrected (commit ``2051359``), all 36 top chains shift on that layout.
* The second run, on commit ``dc9b16a`` with seven threads (01:11 to 02:37), is release 1.1. It
  gave r19, t30 and p18, and its steps are listed below.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 48
   * - ``slice-signoff`` (r19)
     - pass, SIGNOFF PASS
     - 952
   * - ``top-signoff`` (the top flow and t30)
     - pass, SIGNOFF PASS
     - 2,322
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 418
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 6
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 6
   * - ``vt-check``
     - pass, SLVT 5.32% of the synthesized cells
     - 3
   * - ``sram-idle-check`` (synthesized)
     - pass, 20 intervals, 0 faults
     - 90
   * - ``power-check`` (synthesized, estimate)
     - narrow swath 58.09%, idle 2.48% (not judged)
     - 413
   * - ``sram-idle-check-routed``
     - pass
     - 122
   * - ``power-check-routed`` (p18)
     - pass, narrow swath 59.62%, idle 2.77%
     - 520
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 2
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 5

Sign-off
--------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 841 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1284 s
   PASS  drc          3 of 3 items passed, 2163 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (slice)
     - t30 (top)
   * - setup slack, SS
     - +26.9 ps
     - +11.5 ps
   * - hold slack, FF
     - +8.6 ps
     - +10.8 ps
   * - die area (goal)
     - 8,398.1 um2 (8,400)
     - 108,553.6 um2 (108,600)
   * - cells placed (sign-off's count)
     - 19,245
     - 28,703
   * - utilization, routed
     - 52.1%
     - 
   * - power, full-load window
     - 31.30 mW, 21.96 mW of it macros
     - 253.58 mW
   * - IR drop, VDD (share)
     - 0.344%, 2.4 mV at the threshold table (0.4%)
     - 1.399%, 9.79 mV at slice 1 (2.0%)
   * - IR drop, VSS (share)
     - 0.358%, 2.51 mV at the threshold table (0.4%)
     - 1.517%, 10.6 mV at slice 6 (2.0%)
   * - mutants, all and control
     - 93.3% and 90% (survivors 8, 22; 92, 93)
     - 96.7% and 100% (survivor 18)
   * - clock latency, port skew
     - 185 ps, 15.2 ps
     - 519 ps, 13.6 ps

Both levels together at 1.25 times the full-load workload drop 2.18% on VDD and 2.34% on VSS
against 3%. These figures rest on the specification's macro power estimates.

The slice's new survivor 8 holds the whole slice-gate enable high, and the top's survivor 18 one of
its terms; both change only power, like survivors 22 and 93 of the datapath gate (design review,
V5). Removing any of the enable's added terms fails the locked bench (runs/p14_power_recovery.rst).

Flat timing of the top with every slice copy's own netlist and wires gave +19.6 ps of setup at SS
and +8.6 ps of hold at FF in func mode, and +120.3 ps of setup at SS and +11.5 ps of hold at FF in
shift mode. The patch bus from the ports to slice 0 has 73.2 ps of hold at SS, and no port register
stands more than 30 ps from the mean arrival.

Before the first run, a top sign-off on the working tree's layout failed the electrical check: 9
scan enable pins of the first slice's stripe registers had 0.365 ns of slew against 0.32. The
router's buffers against neighbours' switching had been the only repair of that tree, since case
analysis hides its slews. The routed stage now sizes every buffer and inverter of the tree to x4 at
least (307 cells in t30), and the check passes.

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r19 setup, SS
   +26.9 ps  u_curvature.xx_high[0] -> u_curvature.xx_product[25]  33 cells, slowest SDFHx1 74.0 ps
   +27.1 ps  u_stats.select_t11[2] -> u_stats.update_t12[32]  21 cells, slowest SDFHx1 70.9 ps
   +27.6 ps  u_threshold.cross_c[0] -> u_threshold.mean_square_d[27]  36 cells, slowest SDFHx1 66.3 ps
   +30.0 ps  u_threshold.magnitude_b[3] -> u_threshold.cross_c[19]  24 cells, slowest FAx1 97.6 ps
   +31.0 ps  u_stats.select_t11[2] -> u_stats.update_t12[39]  23 cells, slowest SDFHx1 70.9 ps
   r19 hold, FF
   +8.6 ps  u_compare.record_t16[6] -> u_compare.record_t16[5]  1 cells, slowest SDFHx1 29.6 ps
   +8.7 ps  u_window.new_diff_word[18] -> u_window.new_diff_word[24]  1 cells, slowest SDFHx1 29.5 ps
   +8.8 ps  u_stats.band_t10[21] -> u_stats.band_pipe[9][20]  1 cells, slowest SDFHx1 29.7 ps
   +8.8 ps  u_window.new_diff_word[47] -> u_window.new_diff_word[41]  1 cells, slowest SDFHx1 30.0 ps
   +9.0 ps  u_window.new_diff_word[27] -> u_window.new_diff_word[31]  1 cells, slowest SDFHx1 30.1 ps
   t30 setup, SS
   +11.5 ps  stripe_dist[119] -> g_slice[7].u_stripe.pix_dist[7]  6 cells, slowest HB3xp67 80.5 ps
   +18.0 ps  stripe_diff[31] -> g_slice[3].u_stripe.pix_diff[7]  5 cells, slowest HB3xp67 106.9 ps
   +18.5 ps  stripe_dist[118] -> g_slice[7].u_stripe.pix_dist[6]  6 cells, slowest HB3xp67 75.6 ps
   +20.5 ps  stripe_dist[121] -> g_slice[7].u_stripe.pix_dist[9]  5 cells, slowest HB3xp67 84.5 ps
   +20.6 ps  stripe_dist[117] -> g_slice[7].u_stripe.pix_dist[5]  6 cells, slowest HB3xp67 87.0 ps
   t30 hold, FF
   +10.8 ps  g_slice[0].u_stripe.table_rdata[50] -> g_slice[0].u_stripe.table_rdata[40]  1 cells, slowest SDFHx1 28.9 ps
   +10.9 ps  g_slice[5].u_stripe.tab_wdata[2] -> g_slice[5].u_stripe.tab_wdata[1]  1 cells, slowest SDFHx1 29.4 ps
   +11.0 ps  g_slice[2].u_stripe.cfg_density_edges[25] -> g_slice[2].u_stripe.cfg_density_edges[27]  1 cells, slowest SDFHx1 30.9 ps
   +11.0 ps  g_slice[5].u_stripe.cfg_density_edges[14] -> g_slice[5].u_stripe.cfg_density_edges[16]  1 cells, slowest SDFHx1 30.1 ps
   +11.0 ps  u_merge.u_node_c.tail[44] -> u_merge.u_node_c.tail[46]  1 cells, slowest SDFHx1 29.3 ps

The slice is set by the curvature products, the statistics update and the threshold's square, 21 to
36 cells between registers. Its hold is limited by neighbours in a scan chain. The top's setup is
limited by the stripe inputs, which carry about 260 ps of delay cells for their hold at FF (design
review, V2), and its hold by neighbours in the scan chains.

Power on the routed netlists (p18)
----------------------------------

Full load 76.49 mW, idle 2.12 mW (2.77%) and the narrow swath 45.60 mW (59.62%), which meets 60%.
``F`` is 2.03 mW, ``P`` 13.61 mW and ``S`` 7.61 mW, so ``F + P`` is 2.06 S. A slice that the narrow
swath leaves off draws 0.031 mW. The parts that moved since release 1.0 are in
runs/p14_power_recovery.rst; the breakdown in the full-load window:

.. list-table::
   :header-rows: 1

   * - part
     - p13 (mW)
     - p18 (mW)
   * - ``P``: wire and pin switching
     - 6.83
     - 7.09
   * - ``P``: registers, clock pins
     - 2.10
     - 2.10
   * - ``P``: registers, internal and data
     - 1.78
     - 1.78
   * - ``P``: clock branch, nets and cells
     - 1.02
     - 1.25
   * - ``P``: repeaters and inverters
     - 0.73
     - 0.72
   * - ``P``: port buffers
     - 0.55
     - 0.60
   * - ``P``: hold cells
     - 0.07
     - 0.07
   * - ``F``: top clock tree
     - 0.91
     - 0.96
   * - ``F``: top's other cells
     - 0.87
     - 0.16
   * - a disabled slice, narrow window
     - 0.199
     - 0.031

Hand-off
--------

``make handoff`` wrote 32 files, found every file present and non-empty, each FF clock-to-output arc
faster than at SS (1,568 in the slice, 1,564 in the top), the same 883 and 945 signal pins in each
level's netlist, LEF and Liberty views, and eight slices in the top's GDS. Each of the 12 hand-off
constraint files, one a level, mode and corner, stands alone. Its manifest names commit ``dc9b16a``
as dirty, because the sign-off runs had written their figures to ``runs/signoff.csv``.

``make handoff-sdc-check`` timed every port of both levels in a timer session without the sign-off
command's script, with the hand-off constraints and with the project's. In all 12 units (two levels, two
modes, three corners, setup and hold) every port's slack agreed within 0.001 ps, against a
tolerance of 3 ps, and so did sign-off's own recorded slacks at the outputs (391 in the top, 392 in
the slice); 941 of the top's 945 ports and 880 of the slice's 883 are timed. The check took 7
minutes on 15 cores (``make -j7``).
