s2: slice synthesis and the outline
===================================

The first synthesis (s1) mapped the flops to RVT, because the mapper weighed leakage. The plan has
LVT flops and clock buffers, so the RVT and SLVT flops and clock gates were barred, and the flops
now map to LVT. Run s2 is the netlist that the outline is sized from.

.. list-table::
   :header-rows: 1

   * - figure
     - s2
   * - cells
     - 16,006
   * - registers
     - 3,524
   * - standard-cell area before scan
     - 2,283 um2
   * - area of the scan swap
     - 257 um2
   * - macros
     - 1,539 um2

The outline is the scan netlist area (2,540 um2) plus 20% for the tree, repair and hold buffers,
plus the macros, at 53%: 8,647 um2, which rounds on the site and row grid to 131.76 x 65.88 um
(2,440 sites by 244 rows). The plan's first estimate of 155 x 78 um assumed 24,000 cells.

The slice comes to 16,006 cells, against the 24,000 estimated, with every unit at its full size
(four line buffers, the difference delay, the statistics and threshold tables, four-stage
curvature products). The curvature products are 10 by 17 bits after the clamps in the
specification, which is most of the difference. ``SLICES`` is fixed at 8 for the power target (see
the design review, case S1), so the total is about 8 x 16,006 + 12,712 = 140,800 cells, short of the
203,000 planned. The function is neither padded nor cut to reach the plan's count.
