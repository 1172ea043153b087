Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV derates and 30 ps setup
uncertainty, with ideal clocks before the clock tree. Area is the standard-cell and macro area of
the level. Runs are named by level (``s`` for ``ccl_slice``, ``t`` for ``ccl_top``) and number, and
the records below give their causes and fixes.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - s2
     - slice synthesis
     - estimate met
     -
     -
     -
     -
     - 16,006 cells, 3,524 registers
   * - s3
     - slice global placement
     - -14.0
     - -25.2
     -
     - density 0.100
     -
     - 4,210
   * - s4
     - slice placement
     - +39.4
     - 0
     -
     -
     -
     - 4,211
   * - s5
     - slice equivalence
     -
     -
     -
     -
     -
     - undecided after 17 min
   * - s7
     - slice global placement with chains
     - -2.0
     - -2.0
     -
     -
     -
     - 4,260
   * - s10
     - slice global placement, patch column
     - +0.4
     - 0
     -
     - density 0.099
     -
     - 4,260
   * - s12
     - slice placement, clean rebuild
     - +18.2
     - 0
     -
     - density 0.099
     -
     - 4,264
   * - s13
     - slice clock tree
     - +18.0
     - 0
     - +10.3
     -
     -
     - 4,308
   * - t1
     - top synthesis
     - estimate met
     -
     -
     -
     -
     - 12,712 cells, 5,956 registers
   * - t2
     - top global placement, spine 25.92 um
     - -249.4
     - -2,100.7
     -
     - global route stopped
     -
     - 73,206 (die)
   * - t4
     - top global route, spine 25.92 um with channel rows
     - -299.6
     - -4,419.3
     -
     - 283 tracks over capacity
     -
     -
   * - t5
     - top global route, spine 30.24 um
     - -269.3
     - -3,491.7
     -
     - none
     -
     -
   * - t7
     - top placement with fenced slice groups
     - -1,654.0
     - -15,233.6
     -
     -
     -
     - 73,550 (die)
   * - t9
     - top placement, spine 34.56 um
     - +39.7
     - 0
     -
     -
     -
     - 73,672 (die)
   * - r13
     - slice routed, sign-off
     - +24.8
     - 0
     - +8.0 (FF)
     - none
     - 0
     - 2,872 cells, 51.4%
   * - t19
     - top routed, GDS, flat timing
     - +9.7
     - 0
     - +10.2 (FF)
     - none
     - 0
     - 75,307 (die)
   * - t21
     - top sign-off, FAIL (gatesim, coverage)
     - +16.5
     - 0
     - +10.3 (FF)
     - none
     - 0
     - 75,307 (die)
   * - t22
     - top sign-off, t21 layout, FAIL (record row only)
     - +16.5
     - 0
     - +10.3 (FF)
     - none
     - 0
     - 5,378 cells
   * - s14
     - slice placement, 129.6 x 64.8 um
     - -24.3
     - -24.3
     -
     -
     -
     - 4,235
   * - r14
     - slice routed, sign-off PASS
     - +32.7
     - 0
     - +7.1 (FF)
     - none
     - 0
     - 2,891 cells, 53.4%
   * - t23
     - top routed on the r14 slice
     - -7.2
     - -7.2
     - +9.1 (FF)
     - none
     - 45, then 0
     - 73,096 (die)
   * - t24
     - top routed, sign-off PASS
     - +11.1
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 5,199 cells
   * - p3
     - power ratios, routed netlists, FAIL (narrow swath)
     -
     -
     -
     -
     -
     - 80.4 mW full load
   * - r15
     - slice sign-off PASS, flush run added
     - +32.7
     - 0
     - +7.1 (FF)
     - none
     - 0
     - 2,891 cells, 53.4%
   * - t25
     - top sign-off PASS, flush run added
     - +11.1
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 5,199 cells
   * - t26
     - top with pixel-register bands, sign-off PASS
     - +19.6
     - 0
     - +10.5 (FF)
     - none
     - 0
     - 5,368 cells
   * - p4
     - power ratios, routed t26, FAIL (narrow swath)
     -
     -
     -
     -
     -
     - 80.9 mW full load
   * - p5
     - power of t26 part by part (p4 again), FAIL (narrow swath 63.01%)
     -
     -
     -
     -
     -
     - 80.9 mW full load
   * - p6
     - power, patch budgets toward the outputs, FAIL (62.75%)
     -
     -
     -
     -
     -
     - 80.4 mW full load
   * - p7
     - power, no patch port buffers, FAIL (64.14%)
     -
     -
     -
     -
     -
     - 85.2 mW full load
   * - p8
     - power, no patch input buffers, FAIL (62.00%)
     -
     -
     -
     -
     -
     - 80.5 mW full load
   * - p9
     - power, p8 with gates by the clock pin and smaller tree buffers, FAIL (61.86%)
     -
     -
     -
     -
     -
     - 78.6 mW full load
   * - p10
     - power, p8 with patch hold after the repeaters, FAIL (62.06%)
     -
     -
     -
     -
     -
     - 80.5 mW full load
   * - p11
     - power, p9 and p10 with delay cells for hold, FAIL (61.09%)
     -
     -
     -
     -
     -
     - 76.0 mW full load
   * - i1
     - power and IR drop of r15 and t26 at the full-load workload, FAIL (both shares)
     -
     -
     -
     -
     -
     - 31.7 and 257.8 mW
   * - m1
     - slice and top function runs with the new reset cases, mutants 96.7% and 90% (slice)
     -
     -
     -
     -
     -
     - 
   * - r16
     - slice of the release run, SIGNOFF OPEN (IR drop)
     - +20.6
     - 0
     - +7.0 (FF)
     - none
     - 0
     - 2,751 cells, 51.7%
   * - t27
     - top of the release run, SIGNOFF OPEN (IR drop, levels)
     - +9.3
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 5,390 cells
   * - p12
     - power of the release run, FAIL (narrow swath 60.77%)
     - 
     - 
     - 
     - 
     - 
     - 77.0 mW full load
   * - i2
     - grid for the IR drop at full load, power and IR only, PASS
     - 
     - 
     - 
     - 
     - 
     - 
   * - r17
     - slice of the second release run, SIGNOFF PASS
     - +28.1
     - 0
     - +6.7 (FF)
     - none
     - 0
     - 2,767 cells, 51.9%
   * - t28
     - top of the second release run, SIGNOFF PASS
     - +12.5
     - 0
     - +10.6 (FF)
     - none
     - 0
     - 5,398 cells
   * - p13
     - power of the second release run, FAIL (narrow swath 60.73%)
     - 
     - 
     - 
     - 
     - 
     - 76.8 mW full load
   * - p14
     - power, slice gate and the top's repair settings, FAIL (narrow swath 60.00%)
     - 
     - 
     - 
     - 
     - 
     - 76.5 mW full load
   * - p15
     - power, control behind the slice gate and the pin source, PASS (narrow swath 59.62%)
     - +9.6 (flow)
     - 0
     - +11.0 (FF, flow)
     - none
     - 0
     - 76.5 mW full load
   * - p16
     - power, the release 1.0 slice under p14's top flow (narrow swath 60.62%)
     - 
     - 
     - 
     - 
     - 
     - 76.4 mW full load
   * - r18
     - slice of the first release 1.1 run, SIGNOFF PASS
     - +26.9
     - 0
     - +8.6 (FF)
     - none
     - 0
     - 2,782 cells, 52.1%
   * - t29
     - top of the first release 1.1 run, SIGNOFF PASS
     - +11.5
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 3,983 cells
   * - p17
     - power of the first release 1.1 run, PASS (narrow swath 59.62%)
     - 
     - 
     - 
     - 
     - 
     - 76.5 mW full load
   * - r19
     - slice of release 1.1, SIGNOFF PASS, the same layout as r18
     - +26.9
     - 0
     - +8.6 (FF)
     - none
     - 0
     - 2,782 cells, 52.1%
   * - t30
     - top of release 1.1, SIGNOFF PASS, the same layout as t29
     - +11.5
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 3,983 cells
   * - p18
     - power of release 1.1, PASS (narrow swath 59.62%)
     - 
     - 
     - 
     - 
     - 
     - 76.5 mW full load
   * - k1 to k4
     - top clock stage, designed clock trunks (four structures)
     - 
     - 
     - 
     - 
     - 
     - 
   * - t31
     - top, trunk to the slices and a tree of the top's own, sign-off's slack item
     - +0.7
     - 0
     - +6.0 (FF)
     - none
     - 
     - 
   * - p19
     - power of t31, PASS (narrow swath 59.79%)
     - 
     - 
     - 
     - 
     - 
     - 76.8 mW full load
   * - t32
     - top, routed stage takes out hold cells (margin 6 ps), sign-off's slack item FAIL
     - +39.1
     - 0
     - -1.0 (FF)
     - none
     - 
     - 
   * - t33
     - top, hold recovery at 12 ps, sign-off's slack item
     - +40.3
     - 0
     - +2.1 (FF)
     - none
     - 
     - 
   * - t34
     - top, hold recovery at 16 ps and repair to 10 ps, sign-off's slack item
     - +39.7
     - 0
     - +4.1 (FF)
     - none
     - 
     - 
   * - t35
     - top, trunk with the top's registers on its taps, stopped at global route
     - -87.6 (global route)
     - 
     - -57.5 (global route)
     - none
     - 
     - 
   * - t36
     - top, t34 with delay cells shortened in the same pass, sign-off's slack item
     - +40.8
     - 0
     - +4.2 (FF)
     - none
     - 
     - 
   * - t37
     - top, t34 with delay cells shortened in a second pass, sign-off's slack item
     - +39.7
     - 0
     - +4.2 (FF)
     - none
     - 
     - 
   * - p20
     - power of t37, PASS (narrow swath 59.62%)
     - 
     - 
     - 
     - 
     - 
     - 76.4 mW full load
   * - r20
     - slice of release 1.2, SIGNOFF PASS, the same layout as r19
     - +26.9
     - 0
     - +8.6 (FF)
     - none
     - 0
     - 2,782 cells, 52.1%
   * - t38
     - top of release 1.2, SIGNOFF PASS, the same layout as t37
     - +39.7
     - 0
     - +4.2 (FF)
     - none
     - 0
     - 3,706 cells
   * - p21
     - power of release 1.2, PASS (narrow swath 59.62%)
     - 
     - 
     - 
     - 
     - 
     - 76.4 mW full load
   * - h1
     - hold cells of r20 and t38 by cause (``make hold-causes``)
     - 
     - 
     - 
     - 
     - 
     - scan hops 311 of 1,120 (slice), 2,394 of 3,615 (top)
   * - r21
     - slice at 2368 x 238 sites, chains by location
     - +27.2
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 4,387 um2, 53.39%
   * - t39
     - top around r21
     - +50.8
     - 0
     - +5.2 (FF)
     - none
     - 0
     - 4,324 hold cells
   * - o1
     - chains ordered on the clock tree, release 1.2's outline, slice and top
     - +34.8 / +29.8
     - 0
     - +9.5 / +8.2 (FF)
     - none
     - 0
     - 839 and 1,551 hold cells
   * - r22
     - r21 with chains ordered on the tree, stopped at the routed check
     - 
     - 
     - 
     - none
     - 0
     - 4,344 um2, 52.87%, under 53%
   * - r23
     - slice at 2368 x 236 sites, chains on the tree
     - +28.1
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 4,363 um2, 53.54%
   * - t40
     - top around r23, chains on the tree
     - +9.1
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 1,116 hold cells
   * - t41
     - t40, routed stage repaired to 40 ps of setup, not kept
     - +12.1
     - 0
     - +9.2 (FF)
     - none
     - 0
     - 1,032 hold cells
   * - t42
     - t40, hold trade on paths short of setup at recovery only
     - +9.1
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 1,116 hold cells
   * - t43
     - t42, and after hold repair too
     - +25.9
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 1,116 hold cells
   * - h2
     - hold cells of r23 and t43 by cause
     - 
     - 
     - 
     - 
     - 
     - scan hops 29 of 967 (slice), 43 of 1,116 (top)
   * - r24
     - slice of release 1.3, SIGNOFF PASS, the same layout as r23
     - +28.1
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 2,772 cells, 53.54%
   * - t44
     - top of release 1.3, SIGNOFF PASS, the same layout as t43
     - +25.9
     - 0
     - +9.7 (FF)
     - none
     - 0
     - 3,578 cells
   * - p22
     - power of release 1.3, PASS (narrow swath 59.72%)
     - 
     - 
     - 
     - 
     - 
     - 76.5 mW full load
   * - i3
     - t44 with two bump rows a rail, 50 um apart both ways, power and IR items only
     - 
     - 
     - 
     - 
     - 
     - 1.88% VDD, 1.47% VSS drop
   * - i4
     - the 50 um array on t44's grid, own analysis, each pad fed on its rail's nearest strap
     - 
     - 
     - 
     - 
     - 
     - 2.55% VDD, 2.34% VSS drop
   * - t45
     - top with the grid drawn for the array
     - +47.5
     - 0
     - +8.1 (FF)
     - none
     - 0
     - slew FAIL, 32 scan enable pins at 0.369 ns
   * - i5
     - t45, own analysis (i3 repeated by it to 0.01%)
     - 
     - 
     - 
     - 
     - 
     - 0.89% VDD, 0.79% VSS drop
   * - t46
     - t45, scan enable tree sized past its port cell
     - +47.5
     - 0
     - +7.6 (FF)
     - none
     - 0
     - slew FAIL, 4 pins at 0.465 ns
   * - t47
     - t46 with the port cell a stronger delay cell
     - +47.5
     - 0
     - +8.3 (FF)
     - none
     - 0
     - slew FAIL, 4 pins at 0.470 ns
   * - t48
     - t46 with the port cell and its loads left as sized
     - +47.5
     - 0
     - +8.0 (FF)
     - none
     - 0
     - slew FAIL, 31 pins at 0.463 ns
   * - t49
     - t46 with the port cell a x4 buffer
     - +47.5
     - 0
     - +7.6 (FF)
     - none
     - 0
     - slew met
   * - i6
     - t49, own analysis with each slice's power spread over its V6 arrays
     - 
     - 
     - 
     - 
     - 
     - 0.62% VDD (east end), 0.66% VSS drop
   * - t50
     - t49 with the end columns' outer straps on the other rail and M9 pins under the pads
     - +48.7
     - 0
     - +6.6 (FF)
     - none
     - 0
     - the release's layout
   * - r25
     - slice of release 1.4, SIGNOFF PASS (r24's layout)
     - +28.1
     - 0
     - +10.8 (FF)
     - none
     - 0
     - 4,363 um2, 53.54%
   * - t51
     - top of release 1.4, SIGNOFF PASS (t50's layout)
     - +48.7
     - 0
     - +6.6 (FF)
     - none
     - 0
     - 0.874% VDD, 0.786% VSS drop, 44 bumps at 50 um
   * - p23
     - power of release 1.4, PASS (narrow swath 59.70%)
     - 
     - 
     - 
     - 
     - 
     - 76.5 mW full load
   * - i7
     - t51, drop map and bump currents at 1.25 times full load
     - 
     - 
     - 
     - 
     - 
     - 0.744% VDD, 0.814% VSS at 1.25x, slices spread; worst bump 51.8 mA
   * - r26
     - slice with the first spare plan (11 groups of 19 on the slice gate's clock), SIGNOFF PASS
     - +26.0
     - 0
     - +8.0 (FF)
     - none
     - 0
     - 209 spares, 1.11% of cells, 0.79% of cell area
   * - t52
     - top with the first spare plan; the tree's tie repair split the spare tie nets (fixed)
     - +10.5
     - 0
     - +7.7 (FF)
     - none
     - 0
     - patch_in_valid's port buffer an HB3 of 78 ps
   * - t53
     - t52 with port buffers shortened like hold cells; all 29 sign-off checks pass but the record
     - +35.2
     - 0
     - +7.7 (FF)
     - none
     - 0
     - 342 spares, 1.54% of cells
   * - r27
     - slice, spare flops on their units' gates, an XNOR2 in each group
     - +26.4
     - 0
     - +5.8 (FF)
     - none
     - 0
     - scan_in[1] into chain 1's head at 5.8 ps
   * - t54
     - top of r27's views
     - +58.8
     - 0
     - +5.4 (FF)
     - none
     - 0
     - patch_in_valid traded down to a 10 ps margin
   * - r28
     - r27 with the slice's hold margin at 8 ps, SIGNOFF PASS; the release's slice
     - +30.9
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 220 spares
   * - t55
     - t54 with the traded hold margin at 12 ps; the release's base top
     - +27.4
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 360 spares
   * - r29
     - slice of release 1.5, SIGNOFF PASS (r28's layout)
     - +30.9
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 4,393 um2, 53.91%, 220 spares
   * - t56
     - base top of release 1.5, SIGNOFF PASS (t55's layout)
     - +27.4
     - 0
     - +9.8 (FF)
     - none
     - 0
     - 0.876% VDD, 0.787% VSS drop, 360 spares
   * - e1
     - ECO'd top of release 1.5 (ERROR bit 3), SIGNOFF PASS with its frozen table
     - +27.4
     - 0
     - +10.8 (FF)
     - none
     - 0
     - no cell changed, 30 nets rerouted on M2 to M5
   * - p24
     - power of release 1.5, PASS (narrow swath 59.70%)
     - 
     - 
     - 
     - 
     - 
     - 77.2 mW full load, idle 3.07%
   * - i8
     - t56, drop map and bump currents at 1.25 times full load
     - 
     - 
     - 
     - 
     - 
     - 0.746% VDD, 0.816% VSS at 1.25x, slices spread; worst bump 51.9 mA
   * - t57
     - rebuild of release 1.5's top (commit ``9309401``), flat func at FF as released; not signed off
     - 
     - 
     - -1.1 (FF, flat)
     - none
     - 0
     - slices' registers 8 to 31 ps (FF) ahead of the top's
   * - t58
     - t57 with clock buffers ahead of the slice pins, sign-off's slack item only
     - +32.2
     - 0
     - +7.2 (FF)
     - none
     - 0
     - 12 slice clock buffers; flat +11.6 ps at FF
   * - r30
     - slice of release 1.6, SIGNOFF PASS (r29's layout)
     - +30.9
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 4,393 um2, 53.91%, 220 spares
   * - t59
     - base top of release 1.6, SIGNOFF PASS (t58's layout); flat timing passes
     - +32.2
     - 0
     - +7.2 (FF)
     - none
     - 0
     - 12 slice clock buffers, 1,337 hold cells; flat +23.8 / +11.6 ps
   * - e2
     - ECO'd top of release 1.6 (ERROR bit 3), SIGNOFF PASS with its frozen table; flat timing passes
     - +30.3
     - 0
     - +7.2 (FF)
     - none
     - 0
     - no cell changed, 36 nets rerouted on M2 to M5
   * - p25
     - power of release 1.6, PASS (narrow swath 59.74%)
     - 
     - 
     - 
     - 
     - 
     - 77.3 mW full load, idle 3.11%
   * - i9
     - t59, drop map and bump currents at 1.25 times full load
     - 
     - 
     - 
     - 
     - 
     - 0.746% VDD, 0.816% VSS at 1.25x, slices spread; worst bump 51.9 mA
   * - m2
     - function runs with ``test=hazards`` at seed 8, the density unit's own check and the planted
       edge magnitude fault, faults PASS at both levels
     - 
     - 
     - 
     - 
     - 
     - mutants 93.3% and 90% (slice), 96.7% and 100% (top)
   * - m3
     - ``.ci/run`` (``make test``) from a clean checkout of ``64938c8`` on eight processors, 7 of 7
     - 
     - 
     - 
     - 
     - 
     - ``make density-check`` 15,200 windows
   * - r31
     - slice, whole ``make signoff`` of ``64938c8`` on eight processors, SIGNOFF PASS, faults 2 of 2
     - +30.9
     - 0
     - +11.5 (FF)
     - none
     - 0
     - 4,393 um2, 53.91%, 220 spares; DEF as release 1.6's
   * - t60
     - base top of the same run, SIGNOFF PASS, faults 1 of 1; flat timing passes
     - +32.2
     - 0
     - +7.2 (FF)
     - none
     - 0
     - DEF as release 1.6's; flat +23.8 / +11.6 ps
   * - e3
     - ECO'd top of the same run, SIGNOFF PASS with its frozen table; flat timing passes
     - +30.3
     - 0
     - +7.2 (FF)
     - none
     - 0
     - DEF as release 1.6's, 36 nets rerouted on M2 to M5
   * - p26
     - power of the same run, PASS (narrow swath 59.74%)
     - 
     - 
     - 
     - 
     - 
     - 77.3 mW full load, idle 3.11%
   * - i10
     - t60, drop map and bump currents at 1.25 times full load
     - 
     - 
     - 
     - 
     - 
     - 0.746% VDD, 0.816% VSS at 1.25x, slices spread; worst bump 51.9 mA

The committed pictures are the slice of run s12 after detailed placement (``ccl_slice_placed.png``),
the routed slice of run r29, whose layout r30 repeats (``ccl_slice_routed.png``), the slice's congestion at global route of
release 1.4 (``ccl_slice_congestion.png``), of run t59 the routed top whole (``ccl_top_routed.png``)
and at the channel between slices 3 and 4 (``ccl_top_spine.png``), of run i9, which i10 drew again byte for byte, the top's static drop on
M9, M8, M7 and M1 at 1.25 times full load with the bumps drawn on it (``ccl_top_ir_map.png``: each
panel named by its rail and layer with its worst drop, one colour scale in mV for all, VDD pads in
cyan and VSS pads in green), and of run t38 the ``clk_pix`` tree as the tree viewer draws it
(``ccl_top_clock_tree.png``) and the clock nets over the cells, whole (``ccl_top_clock_nets.png``)
and at the same channel (``ccl_top_clock_spine.png``). The sign-off summaries of r31, t60 and e3
are ``ccl_slice_signoff.txt``, ``ccl_top_signoff.txt`` and ``ccl_top_eco_signoff.txt``, and
``signoff.csv`` holds the figures that release 1.6's sign-off runs (r30, t59, e2) recorded, which
r31, t60 and e3 matched within 2%.

Records
-------

.. toctree::

   s2_slice_synthesis
   s3_curvature_and_threshold_paths
   s5_equivalence_snapshot
   s7_scan_chain_bands
   s10_patch_column
   t2_top_spine
   t7_top_fences
   p1_power_ratios
   r13_slice_signoff
   t19_top_route
   r14_slice_resize
   t24_top_signoff
   p3_power_routed
   p5_power_attempts
   i1_ir_full_load
   m1_mutants
   r16_release
   i2_ir_grid
   r17_release
   p14_power_recovery
   r19_release
   k1_clock_structure
   r20_release
   r24_release
   r25_release
   e1_eco_error_overflow
   r29_release
   r30_release
   m2_edge_magnitude
   r31_signoff
