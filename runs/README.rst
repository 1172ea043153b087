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

The committed pictures are the slice of run s12 after detailed placement (``ccl_slice_placed.png``)
and the routed slice of run r13 (``ccl_slice_routed.png``).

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
