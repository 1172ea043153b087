t2 to t6: top spine height
==========================

With the spine at 25.92 um (t2), global routing stopped at the west end. The 514 patch nets had to
cross a 6 um margin with 355 tracks, because the buffers of the patch ports had been placed in the
spine and every patch net went down and back up. A taller spine alone (t3) did not help. Rows were
then kept in the channels and in the end margins, so that port buffers stand beside the slices'
patch pins, and the spine was sized again from the global route.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - global route
     - WNS at global placement (ps)
   * - t4
     - 25.92
     - 283 tracks over capacity near the quarter node
     - -299.6
   * - t5
     - 30.24
     - no overflow
     - -269.3
   * - t6
     - 34.56
     - no overflow
     - +40.2 after placement

About 560 wires cross the spine's centre. The spine is one 4.32 um step above the first height that
routes (30.24 um), to leave room for the tree and repair buffers.
