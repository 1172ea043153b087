t22 to t26: top sign-off, and the top on the resized slice
===========================================================

Run t22 is the whole sign-off of the routed top of t21 with the landed testbench, taken from a clean
checkout of commit 7aed30f. Every check passed, gatesim (22 runs from four starts each) and coverage
(100% of lines and branches) among them, and the run ended SIGNOFF FAIL on ``record`` alone: the
pending row that held the top's record open had nothing left under it, and sign-off asks for such a
row to be removed. It took 49 minutes on six threads.

The slice was then resized to 129.6 x 64.8 um for 53% (r14), and the top was built again on its
views (t23). Three faults appeared in turn.

* The top's floorplan check found 20 ``patch_out`` pins one M4 track off the heights of their
  ``patch_in`` pins. With the shorter row, an M5 strap of the east end fell 0.13 um from the die
  edge, and the via stacks from the rails up to it blocked those tracks at the edge. The east end is
  now 7.344 um wide, 1.296 um more than a channel, which puts the last strap 1.1 um inside the edge.
* The first detailed route left 45 violations: 24 shorts and 11 end-of-line faults between patch
  nets and VDD on M6, and 10 M4 spacing faults, all at the two edges of slice 3. The channels' M6
  straps stood 2.16 um below the slices' own M6 straps, so some of the bus's M6 pins faced a strap
  across each channel, and where an M7 strap stands over a slice edge (slice 3, at 412.4 and 542.0
  um) the channel strap ran on to its via and left the pin no room to turn. The extraction refused
  the shorted layout (RCX-0577). The top's M6 straps now stand at the slices' strap heights, which
  the patch pins clear.
* The routed top missed setup by 7.2 ps on one path, from slice 0's ``sts_busy`` to its busy register
  in the top's stripe logic, which the placer had drawn 450 um toward the centre through 14 buffers.
  A band under each slice for all 301 stripe registers first left too few sites in the spine for
  detailed placement, and at 12 rows it sent the table read bus through congested spine, so that
  global route missed by 374.8 ps with an overflow of 1,373 tracks. Only the two status registers
  of each slice now stand in a four-row band under the slice's ``sts_*`` pins (t24).

.. list-table::
   :header-rows: 1

   * - figure
     - t22 (t21 layout)
     - t23, last
     - t24
   * - top die (um)
     - 1,108.5 x 100.4
     - 1,091.2 x 99.36
     - 1,092.5 x 99.36
   * - setup at SS, flow (ps)
     - +10.0
     - -7.2
     - +9.6
   * - hold at FF, flow (ps)
     - +10.4
     - +9.1
     - +10.1
   * - router violations
     - 0
     - 0
     - 0
   * - setup / hold, sign-off (ps)
     - +16.5 / +10.3
     - not run
     - +11.1 / +9.7
   * - static drop VDD / VSS, sign-off (%)
     - 1.18 / 1.27
     - not run
     - 1.25 / 1.22
   * - flat timing, func SS setup / FF hold (ps)
     - +18.7 / +8.6 (t21)
     - not run
     - +13.2 / +7.0

Flat timing of t24 passes in func and shift at SS and FF. The patch bus from slice to slice keeps at
least +462 ps of setup and +93 ps of hold at FF, the port registers of each slice, inside it and in
the top and its neighbours, stand from 17.9 ps before to 20.3 ps after their mean at SS, and the
paths between a slice and the top keep +53.6 ps of setup at SS and +13.9 ps of hold at FF. The own checks ran on
the t24 netlists and passed: scan shift through the 4 slice chains and the 36 top chains, the
four-state reset runs on the RTL and on the routed netlists, and the Vt mix (7.44% SLVT over the
201,600 cells of the routed top with its eight slices).

Run t24 is ``signoff run`` on the routed top with ``--record``, from a clean checkout of commit
0321674 with the slice of r14, and gives SIGNOFF PASS with 29 checks passed in 39 minutes on eight
threads (``runs/ccl_top_signoff.txt``): setup +11.1 ps at SS, hold +9.7 ps at FF, port register
skew 13.2 ps at SS, clock-pin slew 30.7 ps at TT, static drop 1.25% (VDD) and 1.22% (VSS), 98.07 mW
at TT on the workload with each slice at its own figure, coverage 100% of lines and branches,
mutants 30 of 30 and 20 of 20, gatesim on 22 runs, and no DRC or LVS fault. The top's synthesis on
the resized slice's views gives 12,728 cells, 16 more than at freeze.

Outside the status registers the stripe registers were placed freely in t24, and slice 0's
``pix_valid`` register stood at x = 302 um, 167 um east of its slice. Its data reached the slice's
pin 228 ps after the register's clock at SS, against the 150 ps input budget that the slice was
closed against, though flat timing met on that path with +109.7 ps. Run t26 puts each slice's 26
pixel registers in a second four-row band under its ``pix_*`` pins.

Run t25 signs off the same layout again from a clean checkout of commit c6d2164, with the
testbench's new ``flush`` run, and gives SIGNOFF PASS with 29 checks passed and the same figures
(gatesim on 24 runs, mutants 30 of 30 and 20 of 20). It took 49 minutes on six threads.

Run t26 (commit 4433058) is the top with both bands, signed off from a clean checkout with
``--record`` on four threads in 63 minutes: SIGNOFF PASS with 29 checks passed, setup +19.6 ps at
SS, hold +10.5 ps at FF, port register skew 14.0 ps at SS, static drop 1.25% and 1.22%, 98.33 mW,
coverage 100%, mutants 30 of 30 and 20 of 20, and no DRC or LVS fault. Slice 0's ``pix_valid``
register now stands at x = 33 um and reaches the pin 132 ps after its clock, 139 ps after the mean
arrival of the top's port registers, within the budget, and flat slack on that path is +212.6 ps.

The t26 layout was also rebuilt by ``make signoff`` from a clean checkout of commit 8695d18 with
eight threads in place of four, and came out with the same final DEF. That run's top sign-off
passed every check but ``record``, since the figures of t26 were not yet in ``runs/signoff.csv``,
and its figures equal those of t26. Its flat timing passes in func and shift at SS and FF (+10.2 ps
setup at SS, +7.0 ps hold at FF; slice to slice at least +444.2 ps and +85.7 ps; port registers
from 16.7 ps before to 19.6 ps after their mean), and scan shift (4 and 36 chains), the four-state
reset runs and the Vt mix (7.55% SLVT) pass on its netlists. Two faults of ``make signoff`` itself
were found on the way and fixed: the slice's sign-off copy named its GDS twice, and the top was
built against the placed slice's abstract, because the routed views were not yet written when the
top's make started (global route then missed by 59.4 ps).
