r16, t27 and p12: the release run
=================================

A clean checkout of commit ``b5e8eb6`` with an empty build folder ran ``make signoff
SIGNOFF_FLAGS=--record`` and then ``make handoff``, on seven cores with seven threads (17:21 to
18:42). It built both levels from the RTL to GDS, and its runs are named r16 (the slice), t27 (the
top) and p12 (power on the routed netlists). The layout is that of p11 in the power record, with the
patch inputs' port buffers as delay cells.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 51
   * - ``slice-signoff`` (r16)
     - pass of the step, SIGNOFF OPEN
     - 957
   * - ``top-signoff`` (the top flow and t27)
     - pass of the step, SIGNOFF OPEN
     - 2,288
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 411
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 5
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 3
   * - ``vt-check``
     - pass, SLVT 4.20% of the synthesized cells
     - 1
   * - ``power-check`` (synthesized, estimate)
     - narrow swath 58.90%, idle 4.15%
     - 375
   * - ``sram-idle-check`` (synthesized)
     - pass, 20 intervals, 0 faults
     - 84
   * - ``power-check-routed`` (p12)
     - **fail**, narrow swath 60.77%, idle 4.55%
     - 539
   * - ``sram-idle-check-routed``
     - pass
     - 130
   * - ``handoff``
     - pass, 24 files
     - 19

The sign-off steps passed because ``signoff`` leaves its exit status at 0 for SIGNOFF OPEN. The
Makefile now fails those steps unless the verdict is SIGNOFF PASS (checked on a log that ends in
SIGNOFF OPEN), so the same run would now count three failed steps. The SRAM enable check of the
routed netlists simulated the workload again, which emptied p12's report folder: p12's figures and
breakdown are taken from the run's log, and the check now runs ahead of the power check. The pin
order and abstract checks were added to ``make signoff`` after the run and were run on its layout
from the later commit: both pins tables match once written from this layout (the top's south pins
moved with the new slice views, 255 of them against t26), and no routed shape of the slice
overlaps the 176 bar pieces that the statistics table's run-time abstract leaves out.

Sign-off
--------

Both levels pass 27 checks each, among them timing, DRC, LVS, routing, power, coverage, mutants and
the outline goals, and stay open on the static IR drop in the full-load window. The top is also open
on ``levels``, since the slice's own run is open.

.. code-block:: none

   OPEN  ir           0 of 2 items passed, 815 s
           fail drop/VDD: 0.85214 % (at most 0.4), 5.96 mV at u_compare.u_table.u_macro (113.315, 61.92)
           fail drop/VSS: 0.82257 % (at most 0.4), 5.76 mV at u_compare.u_table.u_macro (113.315, 61.536)
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN ccl_slice (not signed off): 27 passed; open: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

   OPEN  ir           0 of 2 items passed, 1422 s
           fail drop/VDD: 3.2513 % (at most 2), 22.8 mV at g_slice[4].u_slice (613.44, 66.834)
           fail drop/VSS: 3.1753 % (at most 2), 22.2 mV at g_slice[6].u_slice (884.736, 66.808)
   OPEN  levels       0 of 1 items passed, 0 s
           fail ccl_slice: build/route/so_slice/report.json says OPEN [open: listed at the block's level]
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN ccl_top (not signed off): 27 passed; open: ir, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (slice)
     - t27 (top)
   * - setup slack, SS
     - +20.6 ps
     - +9.3 ps
   * - hold slack, FF
     - +7.0 ps
     - +10.8 ps
   * - die area (goal)
     - 8,398.1 um2 (8,400)
     - 108,553.6 um2 (108,600)
   * - utilization, routed
     - 51.7%
     -
   * - power, full-load window
     - 31.22 mW, 21.96 mW of it macros
     - 254.33 mW
   * - IR drop, VDD and VSS
     - 0.852% and 0.823%
     - 3.251% and 3.175%
   * - mutants, all and control
     - 96.7% and 90%
     - 100% and 100%
   * - clock latency, port skew
     - 168 ps, 10.4 ps
     - 612 ps, 15.8 ps

Flat timing of the top with every slice copy's own netlist and wires gave +17.5 ps of setup at SS and
+8.5 ps of hold at FF in func mode, and +28.6 ps and +10.9 ps of hold in shift mode at SS and FF.
The patch bus between neighbouring slices has 89.9 ps of hold at FF, and no port register stands more
than 30 ps from the mean arrival.

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r16 setup, SS
   +20.6 ps  u_curvature.xy_product[1] -> u_curvature.numerator[28]  26 cells, slowest SDFHx1 67.4 ps
   +23.9 ps  u_window.window[1][1][0] -> u_curvature.gxy[8]  27 cells, slowest SDFHx1 82.5 ps
   +24.3 ps  u_window.window[1][1][0] -> u_curvature.gxy[5]  27 cells, slowest SDFHx1 82.5 ps
   +26.1 ps  u_window.window[1][1][0] -> u_curvature.gxy[0]  27 cells, slowest SDFHx1 82.5 ps
   +26.2 ps  u_curvature.gy_square[10] -> u_curvature.xx_high[16]  21 cells, slowest SDFHx1 85.7 ps
   r16 hold, FF
   +7.0 ps  pix_diff[1] -> u_ctrl.in_diff[1]  2 cells, slowest BUFx2 15.5 ps
   +7.7 ps  pix_diff[0] -> u_ctrl.in_diff[0]  2 cells, slowest BUFx2 15.9 ps
   +8.1 ps  u_feedthrough.patch_out_data[156] -> u_feedthrough.patch_out_data[191]  1 cells, slowest SDFHx1 31.8 ps
   +8.4 ps  u_stats.update_t12[61] -> u_compare.threshold_t11[12]  1 cells, slowest SDFHx1 30.2 ps
   +8.5 ps  u_stats.band_pipe[6][5] -> u_stats.band_pipe[6][7]  1 cells, slowest SDFHx1 29.6 ps
   t27 setup, SS
   +9.3 ps  patch_in_valid -> g_slice[0].u_slice  4 cells, slowest BUFx4 33.3 ps
   +11.1 ps  stripe_dist[18] -> g_slice[1].u_stripe.pix_dist[2]  6 cells, slowest HB3xp67 80.4 ps
   +11.2 ps  stripe_dist[10] -> g_slice[0].u_stripe.pix_dist[10]  6 cells, slowest HB3xp67 81.5 ps
   +12.8 ps  stripe_dist[22] -> g_slice[1].u_stripe.pix_dist[6]  6 cells, slowest HB3xp67 80.5 ps
   +12.9 ps  patch_in_data[164] -> g_slice[0].u_slice  6 cells, slowest HB3xp67 78.8 ps
   t27 hold, FF
   +10.8 ps  u_regs.cap_wdata[18] -> u_regs.cap_wdata[17]  1 cells, slowest SDFHx1 27.4 ps
   +10.9 ps  g_slice[3].u_stripe.cfg_thr_min_count[11] -> g_slice[3].u_stripe.cfg_thr_min_count[9]  1 cells, slowest SDFHx1 30.6 ps
   +10.9 ps  u_regs.cap_wdata[16] -> u_regs.cap_wdata[22]  1 cells, slowest SDFHx1 27.5 ps
   +10.9 ps  u_merge.u_node_c.tail[56] -> u_merge.u_node_c.tail[9]  1 cells, slowest SDFHx1 29.1 ps
   +11.0 ps  g_slice[7].u_stripe.cfg_density_edges[7] -> g_slice[7].u_stripe.cfg_thr_min[12]  1 cells, slowest SDFHx1 29.0 ps

In the slice, the curvature unit's product and gradient sums set the clock: 21 to 27 cells between
registers, each path starting from a flop whose clock-to-output is the slowest stage. Its hold is
limited by the pixel inputs, which the top's registers under the slice drive with a minimum budget
of 0, and by neighbours in a scan chain, whose scan input takes the previous flop's output with no
cell between. In the top, setup is limited by the input ports' budgets: the west port's patch bus
and the stripe inputs carry delay cells that the hold repair put in for their minimum of 0, and
those cells take the setup margin. Hold is limited by neighbours in the scan chains, as in the
slice.

Power on the routed netlists (p12)
----------------------------------

Full load 76.97 mW, idle 3.50 mW (4.55%) and the narrow swath 46.77 mW (60.77%), which misses 60%.
``F`` is 4.54 mW, ``P`` 12.89 mW and ``S`` 7.44 mW, so ``F + P`` is 2.34 S. The breakdown in the
full-load window:

.. list-table::
   :header-rows: 1

   * - part
     - mW
   * - ``P``: wire and pin switching
     - 7.04
   * - ``P``: registers, clock pins
     - 2.10
   * - ``P``: registers, internal and data
     - 1.78
   * - ``P``: clock branch, nets and cells
     - 1.09
   * - ``P``: port buffers
     - 0.53
   * - ``P``: repeaters and inverters
     - 0.24
   * - ``P``: hold cells
     - 0.12
   * - ``F``: top's other cells
     - 1.06
   * - ``F``: top clock tree
     - 0.96
   * - a disabled slice, slice only (idle window)
     - 0.20

Hand-off
--------

``make handoff`` wrote 24 files, two of each kind for the two levels, and found every file present
and non-empty, each FF clock-to-output arc faster than at SS (1,568 arcs in the slice, 1,564 in the
top), the same 883 and 945 signal pins in each level's netlist, LEF and Liberty views, and eight
slices in the top's GDS. Its manifest names commit ``b5e8eb6`` as dirty, because the sign-off runs
had written their figures to ``runs/signoff.csv``. Sign-off extracts one set of parasitics, so
the SPEF of each level is the same file at SS, TT and FF.
