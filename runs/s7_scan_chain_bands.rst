s7 and s8: scan chain order
===========================

Stitching the four chains added 31,000 um of estimated wire (HPWL 101k to 132k um) and cost 12 ps
of slack. The chains are ordered in horizontal bands, and the band height was compared in database
units against a value in microns, so each flop formed a band of its own and the chains zig-zagged
across the slice.

With the band computed in database units the chains add 6,000 um (HPWL 101k to 107k um), and the
second global placement after stitching was dropped, since the stitch now follows the first.

.. list-table::
   :header-rows: 1

   * - run
     - HPWL with chains
     - WNS at global placement (ps)
   * - s7
     - 132k um
     - -2.0
   * - s8
     - 107k um
     - +9.9
