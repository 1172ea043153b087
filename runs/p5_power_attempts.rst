p5 to p13: the narrow swath's power, part by part
=================================================

The narrow swath missed its target at 63.01% of full load on the routed netlists of t26 (p4). Run p5
repeats p4 on the same layout and writes each cell's power, and ``scripts/power_breakdown.py`` sorts
it into parts (``make power-check-routed`` now writes ``breakdown.tsv`` ahead of the summary). The
register rows split each flop's internal power into the part that its clock pin draws, measured with
its data pins held still, and the rest. The workload is unchanged in every run: four slices enabled
in the narrow swath, and the patch bus valid on every cycle with random data in the full-load and
narrow windows.

Breakdown of t26 (p5)
---------------------

``P`` is 16.71 mW and the same in both windows. ``F`` is 4.88 mW, of which eight disabled slices'
residue (0.35 mW each, slice and group) make 2.8 mW and the top's clock tree 1.28 mW.

.. list-table::
   :header-rows: 1

   * - part (full-load window, mW)
     - p5, t26
     - p8
     - p11
   * - ``P``: wire and pin switching of the patch nets
     - 7.96
     - 7.43
     - 6.71
   * - ``P``: registers, clock pins
     - 2.11
     - 2.10
     - 2.10
   * - ``P``: registers, internal and data
     - 1.79
     - 1.78
     - 1.78
   * - ``P``: hold buffers
     - 1.71
     - 1.68
     - 0.09
   * - ``P``: port buffers
     - 1.29
     - 0.70
     - 0.30
   * - ``P``: repeaters and inverters
     - 0.74
     - 0.73
     - 0.79
   * - ``P``: clock branch, nets and cells
     - 1.08
     - 1.12
     - 1.07
   * - ``F``: top clock tree
     - 1.28
     - 1.10
     - 0.82
   * - ``F``: top's other cells (repair, hold and logic outside the units below)
     - 0.33
     - 0.49
     - 1.04
   * - ``F``: register port, stripe registers, sequencer, merge, FIFOs, resets, port buffers
     - 0.48
     - 0.59
     - 0.47
   * - a disabled slice in the narrow window, slice and group
     - 0.35
     - 0.24
     - 0.27
   * - of it, the slice's free-running clock tree and gates
     - 0.19
     - 0.15
     - 0.14

The largest parts are the switching of the 257 nets that cross the row, which is fixed by the
wires' length and the data, the patch registers' clock pins and data, and the delay and port
buffers that the layout put on every bit. The wires do not run at minimum spacing over the macro
row: at x = 100 um of slice 0, 96 of 159 gaps between M6 wires in the band are two tracks and only
17 are one, so a spacing rule on the bus has little to take. The slice's 257 patch nets carry
6,988 fF of wire and 1,786 fF of pins (slice 0 and the top's nets to it).

Attempts
--------

Each attempt was laid out from the committed flow of its time in a tree of its own and measured
by ``make power-check-routed``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - ``F`` (mW)
     - ``P`` (mW)
     - ``S`` (mW)
     - narrow swath
   * - p5
     - t26 as it stands
     - 4.88
     - 16.71
     - 7.42
     - 63.01%
   * - p6
     - patch budgets split toward the output (input minimum 50 ps, output minimum -80 ps)
     - 4.56
     - 16.36
     - 7.43
     - 62.75%
   * - p7
     - p6, with no port buffer on the patch inputs or outputs
     - 9.20
     - 15.53
     - 7.56
     - 64.14%
   * - p8
     - no port buffer on the patch inputs, budgets 45 and -70 ps
     - 4.21
     - 15.55
     - 7.59
     - 62.00%
   * - p9
     - p8, clock gates beside the clock pin and trees of BUFx4 and BUFx8
     - 4.22
     - 15.01
     - 7.42
     - 61.86%
   * - p10
     - p8, patch hold repaired after the route stage's repeaters, budgets 60 and -70 ps
     - 4.72
     - 15.23
     - 7.57
     - 62.06%
   * - p11
     - p10 and p9, with the kit's delay cells for every hold repair
     - 4.59
     - 12.84
     - 7.32
     - 61.09%

p6 moved the hold margin between slices from the patch inputs to the outputs, since the wire and
buffers across the slice give the output 86 ps after the mean clock at FF, while the patch
registers are clocked 20 ps (FF) to 35 ps (SS) after the mean. The inputs lost their delay cells,
but half the outputs gained one, because the clock stage repaired hold before the route stage
placed the output repeaters. The hold buffers' power did not fall.

p7 dropped both port buffers. The slice's timing model then carried the 25 fF of wire across the
slice as the output pin's capacitance, and the top answered with 3,990 BUFx12f in the channels, so
``F`` doubled. It was not kept.

p8 kept the output buffers and dropped the input ones, which saved 0.6 mW of port buffers, but
the inputs were padded again at SS. p10 left the patch nets out of the clock stage's hold repair
and repaired them at the route stage, and still padded 208 inputs with a BUFx2 and 181 outputs
with a BUFx4.

p9 put the slice's clock gates beside its clock pin, as the architecture plans, and built the
trees of BUFx4 and BUFx8 without BUFx12f. The top's tree fell from 1.10 to 0.81 mW, and a disabled
slice's free-running tree from 0.15 to 0.14 mW, since that tree still reaches the control registers
and the patch bus's valid register across the slice.

p11 joins p9 and p10 and pads hold with the kit's HB delay cells (RVT), which the platform's list
of weak cells bars. A delay cell pads as much as two or three buffers at a fraction of their
power: the patch bus's hold power fell from 1.49 to 0.09 mW, and the slice has 1,300 fewer cells.
The narrow swath is 61.09%, the best of the seven, and the miss stays open.

Sign-off then failed the kept slice of p11 on ``electrical``: 224 patch inputs met a register with
no buffer between. The patch inputs therefore keep a port buffer in the release run, which is the
kit's smallest delay cell (HB1xp67), so that no hold padding is needed behind it. The release runs
measured the narrow swath at 60.77% (p12) and, with the grid of i2, 60.73% (p13).

What limits it
--------------

With ``P`` equal in both windows, the target needs ``F + P <= 2 S``. In p11 that is 17.43 mW
against 14.65 mW. The wires and pins of the bus alone (6.7 mW) and the patch registers' clock and
data (3.9 mW) make 10.6 mW, and the top's clock tree and a disabled slice's residue add about 3 mW
to ``F``. Without fewer registers on the bus, lower activity on it, or a slice that draws more
when enabled, the narrow swath stays near 60%.
