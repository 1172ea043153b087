r30, t59 and e2: the release 1.6 run
====================================

Release 1.6 was built from a clean checkout of commit ``b3a1e95`` with an empty build folder, on
eight threads (11:28 to 14:30), by ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and ``make
handoff-sdc-check``. It gave r30 (the slice), t59 (the base top), e2 (the ECO'd top), i9 (the top's
drop map and bump currents) and p25 (power on the routed netlists). The slice's DEF is byte for
byte that of a rebuild of release 1.5's commit, and its sign-off figures are r29's; the top's DEF is
that of the trial build t58.

Cause
-----

In release 1.5 flat timing missed hold at FF in functional mode on three input paths into slices 2,
3 and 6, by up to 1.1 ps (-2.1 ps in all), while sign-off of the top alone gave the same inputs
+11.6 to +15.4 ps (t56). Flat timing counts the port budgets from the mean clock arrival at the
registers of both levels, sign-off of the top from the top's own. A rebuild of release 1.5 (t57),
whose flat timing gave the release's figures to the tenth of a picosecond, showed why the two means
differ: the tree builder had clocked each slice's registers ahead of the top's, on average by 36 ps
at SS and 19 ps at FF, and by 7.8 to 31.0 ps at FF from slice to slice. The slices hold 28,424 of
the 34,325 ``clk_pix`` registers, so the mean of both levels lay 16.1 ps before the top's own at FF
(303.7 against 319.8 ps in the router's timer, 305.4 ps in flat timing), and each input met hold by
about that much less in flat timing than in the top alone.

Fix
---

The slice's timing views now carry, for each corner, the count of its ``clk_pix`` registers and
their mean clock arrival (3,553 registers, 176.1 ps at SS and 102.6 ps at FF). After the tree the
top's clock stage puts LVT BUFx4 clock buffers ahead of each slice's clock pin until the mean arrival
at the slice's registers comes within half a buffer's delay of the top's at FF: 12 buffers, one or
two a slice. Whatever remains between the mean of both levels and the top's is taken off the
``clk_pix`` inputs' minimum budgets in the flow's own timing, so that hold repair covers both
views; on the routed top nothing remains (the mean of both levels lies 2.5 ps after the top's at
FF). A first trial that only moved the input budgets (32.2 ps at the clock stage, 40.7 ps at global
route) padded ``patch_in_valid`` into slice 0 until it missed setup by 28.9 ps at global route, and
the stage stopped before detailed routing, as it must: the inputs' window between setup against
the top's registers and hold against the slices' was too narrow while the two were 20 to 50 ps
apart.

.. list-table::
   :header-rows: 1

   * - slice registers behind the top's (ps)
     - t57, SS
     - t57, FF
     - t59, SS
     - t59, FF
   * - slice 0
     - -44.6
     - -27.0
     - +6.6
     - +3.2
   * - slice 1
     - -48.8
     - -31.0
     - +4.3
     - +1.0
   * - slice 2
     - -24.1
     - -12.2
     - +0.3
     - +2.2
   * - slice 3
     - -19.4
     - -7.8
     - +2.2
     - +3.9
   * - slice 4
     - -34.0
     - -15.6
     - -7.8
     - 0.0
   * - slice 5
     - -43.6
     - -22.1
     - +6.7
     - +7.3
   * - slice 6
     - -43.2
     - -26.1
     - +8.8
     - +4.9
   * - slice 7
     - -30.1
     - -13.2
     - -3.9
     - +2.1

The offsets count the mean arrival at each slice's registers, from its pin's arrival on the top's
extracted wires and the views' mean, against the mean arrival at the top's 5,901 ``clk_pix``
registers, in the router's own timer on the final database (for t59, on that of t58, whose DEF is
t59's byte for byte).

Run
---

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 63
   * - ``slice-utilization``
     - pass, 53.91% routed
     - 3
   * - ``slice-signoff`` (r30)
     - pass, SIGNOFF PASS, the lock compared
     - 919
   * - ``top-signoff`` (the top flow and t59)
     - pass, SIGNOFF PASS
     - 2,628
   * - ``eco-signoff`` (the ECO, its synthesis and e2)
     - pass, SIGNOFF PASS with its frozen table and goals
     - 2,319
   * - ``bump-check``
     - pass, 44 bumps, and each of 7 bad copies failed as it must
     - 11
   * - ``top-ir-map`` (i9)
     - pass, map and bump currents
     - 332
   * - ``spare-check``
     - pass, 220 and 360 spares as planned, and each bad copy failed as it must
     - 23
   * - ``flat-timing``
     - pass, func +23.8 / +32.9 ps at SS and +216.6 / +11.6 ps at FF, shift +208.9 / +32.9 ps at SS
       and +551.5 / +11.6 ps at FF
     - 542
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 8
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 6
   * - ``vt-check``
     - pass, SLVT 4.26% of the routed cells (5.29% synthesized)
     - 4
   * - ``sram-idle-check`` (synthesized)
     - pass
     - 124
   * - ``power-check`` (synthesized, estimate)
     - pass, not judged
     - 427
   * - ``sram-idle-check-routed``
     - pass, 20 intervals
     - 153
   * - ``power-check-routed`` (p25)
     - pass, narrow swath 59.74%, idle 3.11%
     - 624
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 2
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 4
   * - ``abstract-check-top``
     - pass, and its bad inputs failed as they must
     - 151
   * - ``eco-flat-timing``
     - pass, func +23.8 / +32.9 ps at SS and +216.8 / +11.6 ps at FF, shift +208.9 / +32.9 ps at SS
       and +551.5 / +11.6 ps at FF
     - 450
   * - ``eco-scan-shift``, ``eco-reset-x``, ``eco-pin-check``, ``eco-abstract-check``,
       ``spare-check-eco``
     - pass, each a step of its own
     - 7, 7, 3, 39, 3
   * - ``eco-paths``
     - pass, the report below
     - 12
   * - ``eco-frozen-bench``
     - pass, the frozen bench fails in test=swaths and test=registers as recorded
     - 94
   * - ``make handoff``
     - pass, 34 files, the top as its ECO revision with ``ccl_top_base.gds`` beside it; the manifest
       names commit ``b3a1e95`` as dirty (the recorded figures and the drop map)
     - 261
   * - ``make handoff-sdc-check``
     - pass, all 12 units within 0.002 ps of the project's constraints and of sign-off's output
       slacks
     - 1,660

All 27 steps of ``make signoff`` passed (8,960 s).

Sign-off
--------

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 97 s
   PASS  drc          3 of 3 items passed, 677 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   PASS  gatesim      22 of 22 items passed, 784 s
   PASS  ir           2 of 2 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 911 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed, 0 s
   PASS  ir           2 of 2 items passed, 1130 s
   PASS  gatesim      24 of 24 items passed, 1501 s
   PASS  mutants      2 of 2 items passed, 2200 s
   PASS  drc          3 of 3 items passed, 2297 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       14 of 14 items passed, 160 s
   PASS  ir           2 of 2 items passed, 1282 s
   PASS  gatesim      24 of 24 items passed, 1503 s
   PASS  mutants      2 of 2 items passed, 2206 s
   PASS  drc          3 of 3 items passed, 2247 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 36, with no bound
   SIGNOFF PASS ccl_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r29 (slice, 1.5)
     - r30 (slice)
     - t56 (top, 1.5)
     - t59 (base top)
     - e2 (ECO'd top)
   * - setup slack, SS
     - +30.9 ps
     - +30.9 ps
     - +27.4 ps
     - +32.2 ps
     - +30.3 ps
   * - hold slack, FF
     - +11.5 ps
     - +11.5 ps
     - +9.8 ps
     - +7.2 ps
     - +7.2 ps
   * - flat timing, func hold at FF
     -
     -
     - -1.1 ps
     - +11.6 ps
     - +11.6 ps
   * - cells placed (spares)
     - 19,384 (220)
     - 19,384 (220)
     - 22,178 (360)
     - 22,351 (360)
     - 22,351 (360, 11 used)
   * - hold cells
     - 1,066
     - 1,066
     - 1,349
     - 1,337
     - 1,337
   * - standard cell area
     - 2,801.7 um2
     - 2,801.7 um2
     - 3,685.4 um2
     - 3,579.8 um2
     - 3,579.8 um2
   * - signal wire
     - 121,694 um
     - 121,694 um
     - 566,069 um
     - 568,149 um
     - 568,349 um
   * - power, full-load window
     - 31.36 mW
     - 31.36 mW
     - 254.28 mW
     - 254.39 mW
     - 254.39 mW
   * - IR drop, VDD and VSS
     - 0.344%, 0.359%
     - 0.344%, 0.359%
     - 0.876%, 0.787%
     - 0.876%, 0.801%
     - 0.876%, 0.801%

The base top's worst setup path is now ``patch_in_valid`` into slice 0 (+32.2 ps), as in release
1.4: the later slice clocks gave slice 0's ``cfg_thr_gain`` path, release 1.5's worst, the time it
lacked. Sign-off's worst hold is ``stripe_dist[68]`` into slice 4's stripe register (+7.2 ps at FF),
2.6 ps under release 1.5's worst, where the flow's own extraction read no end under its 12 ps
margin (12.0 ps at FF in the final stage). The slice and its views are release 1.5's; the ECO took the same 11 spare gates on the
new base, and the router drew 36 nets again (30 in e1), 637.1 um of wire against 437.5 um in the
base (``make eco-nets``). The new read path at ``return_data[3]`` has +123.3 ps of setup at SS
(+218.8 ps in the base) and +38.3 ps of hold at FF in both (``make eco-paths``).

What failed or went unchecked
-----------------------------

* Nothing failed in the release run. The first launch of the same run was stopped in its top
  sign-off and started again from an empty build folder, because its checkout stood where the
  sign-off command found no lock to compare (lock not applicable in its slice run).
* Sign-off's DRC ran on 216 of the top's 1,080 windows and 36 of the slice's 91, drawn by its seed,
  with no violation; whether the top's windows hold the ECO's rerouted nets is not reported.
* The clock branch table, the hold causes, the stripe holds and the congestion maps were not made
  again for this release; the documents give them from release 1.4's runs.
