s14 and r14: slice outline for 53% routed
=========================================

The routed slice of r13 stood at 51.4% utilization against the 53% that the specification sets for
die cost. Its outline had been sized from the scan netlist plus 20% for the tree, repair and hold
buffers, but routing added only 13% to the scan netlist, and the netlist had shrunk from 16,006 to
15,678 cells before freeze. The outline was sized again from the routed r13 area: 4,478 um2 of
cells, taps and macros at 53% is 8,450 um2, and the nearest 2:1 outline on the site and row grid is
2400 sites by 240 rows, 129.6 x 64.8 um (8,398 um2).

The difference-delay channel, the sparsest part of the macro row in the r13 picture, gave up the
2.16 um of width (10.0 to 7.84 um), so the threshold table keeps its distance from the east patch
strip. The patch columns, the patch band (36.0 to 64.42 um) and the ``rec_*`` pin group (108 to
126 um) follow the new edges. The RTL is unchanged.

At placement (s14) one path missed by 24.3 ps, a patch output bit whose repair left an INVx1 on a
24 fF wire. The tree step's repair closed it, and the slice routed with no violations.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - outline (um)
     - 131.76 x 65.88
     - 129.6 x 64.8
   * - utilization routed (%)
     - 51.4
     - 53.4
   * - cell area (um2)
     - 2,872
     - 2,891
   * - setup at SS (ps)
     - +24.8
     - +32.7
   * - hold at FF (ps)
     - +8.0
     - +7.1
   * - IR drop VDD / VSS (%)
     - 0.222
     - 0.288 / 0.278
   * - port register skew at SS (ps)
     - 10.5
     - 10.5
   * - clock-pin slew at TT (ps)
     - 40.5
     - 41.5
   * - wire length (um)
     - 120,542
     - 119,848
   * - router violations
     - 0
     - 0

Run r14 is ``signoff run`` on the routed slice with ``--record`` at commit 8a09ef6 and gives
SIGNOFF PASS with 27 checks passed (``runs/ccl_slice_signoff.txt``). The drop rose with the
narrower slice but stays under the 0.4% share. The mutant figures are those of r13 (86.7% and 80%,
the same eight survivors), since the RTL and the testbench did not change. Hold at FF is 7.1 ps,
which leaves about one picosecond over the 4 to 6 ps that flat timing can lose inside a block.

Run r15 is the same layout signed off again, from a clean checkout of commit c6d2164, after the
testbench gained its ``flush`` run (a last pixel 30 cycles late, and clk_pix resets with pixels in
flight). It gives SIGNOFF PASS with the same timing, drop and area, and mutants of 96.7% (29 of 30)
and 85% (17 of 20). Four survivors remain, and none changes a port:

* 22 and 93 hold the datapath clock gate open. Every datapath register that matters loads only
  under an enable that already opens the gate, so only power changes.
* 92 loads the difference read address in cycles without a read, which the macro ignores.
* 105 takes an input pixel in the cycle of ``ctl_swath``, which the top never sends while a slice
  is in a swath. A testbench of the slice alone could drive it, but the specification does not
  define that case.
