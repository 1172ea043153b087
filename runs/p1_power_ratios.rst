p1 and p2: power ratios on the synthesized netlists
===================================================

The workload run of the testbench was simulated on the synthesized netlists of the top and its
eight slices, and standard-cell power at TT was taken over its three windows (``make power-check``).
Macros are left out, as the targets are for standard cells. These netlists have no clock tree and
no wire capacitance.

In p1 the narrow swath came to 60.85% of full load, and the split gave ``F + P = 2.46 S`` against
the plan's ``2 S``. The patch bus was the largest share (4.66 mW against 2.29 mW for one slice),
and each of its 256 data bits carried a reset gate that served no function, since the data is
qualified by the valid. The reset was removed from the patch data flops (p2).

.. list-table::
   :header-rows: 1

   * - figure
     - p1
     - p2
     - target
   * - full load (mW)
     - 23.899
     - 23.143
     -
   * - idle (% of full)
     - 4.01
     - 4.11
     - at most 15
   * - narrow swath (% of full)
     - 60.85
     - 59.73
     - at most 60
   * - F (mW)
     - 0.951
     - 0.948
     - 0.5 S
   * - P (mW)
     - 4.662
     - 3.985
     -
   * - S (mW)
     - 2.286
     - 2.276
     -
   * - (F + P) / S
     - 2.46
     - 2.17
     - at most 2

The measured narrow swath passes with 0.27 points to spare, while the split of F, P and S predicts
60.66%. The split assigns unnamed cells by what they drive and counts a switched-off slice in
``F``, so the direct measurement is the figure judged. The margin is small, and the ratio is
measured again on the routed netlists with the clock tree.

IR estimates on the placed databases (``make ir-slice``, ``make ir-top``) gave 1.17% for the slice,
with each macro's estimated power drawn at one point, and 1.82% for the top with bumps at a 50 um
pitch. The sign-off run on the routed slice is the judged figure for the slice.
