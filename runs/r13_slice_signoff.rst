r10 to r13: routed slice and its sign-off
=========================================

The slice was taken from placement through the clock tree, global and detailed routing, fill and
GDS (``make slice-views``), and signed off with ``signoff run signoff/ccl_slice.toml --record``.
Three placement faults stopped the first routes, and one grid fault the first sign-off.

* The patch bus's port buffers, reset gates and output inverters were placed away from the patch
  registers, so every bit crossed line buffer 0 two or three times on M6, and global routing could
  not carry the 735 nets across the column edge (726 tracks). The whole patch cone now stays in the
  west column and the output buffers in an east strip: 289 nets cross, with no overflow.
* The macros stood flush with the north edge, which put their M4 pins off the M4 tracks, and
  detailed routing found no access point for 1,315 pins. Macro origins are now snapped to the pin
  tracks.
* The statistics table's M4 supply bars start 0.024 um from its pin edge, where no wire can reach
  80 of its pins (458 violations). The flow reads a run-time copy of its abstract with the bars cut
  back to those of the 64x64 macro, and sign-off names the same copy.
* With M5 straps at 5.4 um the slice read 0.432% and then 0.395% of static drop against its 0.4%
  share (r6, r11). With M5 at 2.7 um it reads 0.222%, and the south pins stand three tracks apart to
  keep enough M5 slots.

.. list-table::
   :header-rows: 1

   * - figure
     - r6
     - r11
     - r13
   * - setup at SS (ps)
     - +20.4
     - +24.2
     - +24.8
   * - hold at FF (ps)
     - +4.6
     - +7.2
     - +8.0
   * - IR drop (%)
     - 0.432
     - 0.395
     - 0.222
   * - utilization (%)
     -
     - 51.6
     - 51.4
   * - router violations
     - 0
     - 0
     - 0

Run r13 gives SIGNOFF PASS (``runs/ccl_slice_signoff.txt``): clock latency 173 ps at SS, skew
19.5 ps, port registers within 10.5 ps of the mean, clock-pin slew 40.5 ps at TT, 2,872 um2 of
cells, mutants 86.7% and 80% of the control draw. The routed slice is at 51.4% utilization, under
the 53% planned, because its outline was sized before the netlist shrank from 16,006 to 15,678
cells. Eight mutants survive, listed in the sign-off report; they need better tests.
