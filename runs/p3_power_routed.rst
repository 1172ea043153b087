p3 and p4: power ratios on the routed netlists
==============================================

The workload run of the testbench was simulated on the routed netlists of the top (t24) and the
slice (r14), taps, fillers and decaps left out, and standard-cell power at TT was taken over its
three windows with the top's SPEF and the slice's SPEF on each of the eight copies
(``make power-check-routed``). Every driver with a load was annotated (179 without parasitics drive
nothing), and every leaf pin got activity. Macros are left out, as the targets are for standard
cells.

Idle meets its target, at 5.26% of full load. The narrow swath misses, at 62.69% against 60%, and
the check ends in FAIL. The cause is the patch bus. With its wires and clock it draws 16.7 mW in
both windows, 8.7 mW of it switching the 257 nets that cross the row, where the synthesized
netlists gave it 3.99 mW with no wires. One slice's gated power rose less, from 2.28 to 7.43 mW,
so ``P`` alone is now 2.25 S, over the 2 S that the narrow swath allows for ``F + P`` together.
The architecture asks for the patch bus to toggle in the narrow swath as in full load, so no enable
can take it out of that window. ``F`` is 0.58 S against its budget of 0.5 S. Its parts were not
broken down further in this run.

Since ``P`` is the same in both windows, the narrow swath reaches 60% only if ``P`` falls by
5.4 mW, a third of it. The wires alone account for most of the switching part: 257 nets over the
1,092 um row at about 0.2 fF/um, toggling on half the cycles, come to about 7 mW. The rest is the
eight register stages with their clock and the port buffers of each slice. No change was made for
this run, and the miss stays open.

.. list-table::
   :header-rows: 1

   * - figure
     - p2, synthesized
     - p3, routed
     - target
   * - full load (mW)
     - 23.143
     - 80.439
     -
   * - idle (% of full)
     - 4.11
     - 5.26
     - at most 15
   * - narrow swath (% of full)
     - 59.73
     - 62.69
     - at most 60
   * - ``F`` (mW)
     - 0.948
     - 4.302
     - 0.5 S
   * - ``P`` (mW)
     - 3.985
     - 16.706
     -
   * - ``S`` (mW)
     - 2.276
     - 7.429
     -
   * - ``F + P``
     - 2.17 S
     - 2.83 S
     - 2 S
   * - SRAM enables in idle
     - low in all 20 intervals
     - low in all 20 intervals
     - low after the refresh

The check was seen to fail on the slice's SPEF given as the top's (42,267 drivers with loads
unannotated) and on a missing SPEF. The first routed run, on the layout of t21, gave 63.03% for
the narrow swath and 4.97% for idle.

Run p4 is the same check on the top of t26, whose pixel and status registers stand in bands under
their slices: full load 80.94 mW, idle 5.55%, narrow swath 63.01%, ``F`` 4.88 mW (0.66 S), ``P``
16.71 mW and ``S`` 7.42 mW, so ``F + P`` is 2.91 S. The synthesized netlists still give 59.73% and
2.17 S, so the power check of ``make signoff`` already fails there on the plan's ``F + P <= 2 S``
condition. The miss stays open in ``signoff/pending``.
