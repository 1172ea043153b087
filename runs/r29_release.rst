r29, t56 and e1: the release 1.5 run
====================================

Release 1.5 was built from a clean checkout of commit ``0618d1a`` with an empty build folder, on
eight threads (00:59 to 04:08), by ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff`` and ``make
handoff-sdc-check``. It gave r29 (the slice), t56 (the base top), e1 (the ECO'd top), i8 (the top's
drop map and bump currents) and p24 (power on the routed netlists). The slice's layout is r28's and
the top's t55's, byte for byte in their DEFs, and the ECO'd top is the one that the same script gave
on t55 in a build of the same content. A second build of the same commit, signed off beside it on
the other cores to try the hand-off and the ECO's checks early, slowed the run, so its step times
are longer than release 1.4's.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 79
   * - ``slice-utilization``
     - pass, 53.91% routed
     - 3
   * - ``slice-signoff`` (r29)
     - pass, SIGNOFF PASS
     - 1,042
   * - ``top-signoff`` (the top flow and t56)
     - pass, SIGNOFF PASS
     - 2,548
   * - ``eco-signoff`` (the ECO, its synthesis and e1)
     - pass, SIGNOFF PASS with its frozen table and goals
     - 2,316
   * - ``bump-check``
     - pass, 44 bumps, and each of 7 bad copies failed as it must
     - 10
   * - ``top-ir-map`` (i8)
     - pass, map and bump currents
     - 309
   * - ``spare-check``
     - pass, 220 and 360 spares as planned, and each of 11 bad copies a level failed as it must
     - 30
   * - ``flat-timing``
     - FAIL: func at SS passed (+23.8 / +18.2 ps); func at FF missed hold by 1.1 ps; shift not run
     - 298
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 11
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 9
   * - ``vt-check``
     - pass, SLVT 4.05% of the routed cells (5.29% synthesized)
     - 6
   * - ``sram-idle-check`` (synthesized)
     - pass
     - 118
   * - ``power-check`` (synthesized, estimate)
     - pass, not judged (narrow 58.09%, idle 2.48%)
     - 556
   * - ``sram-idle-check-routed``
     - pass
     - 172
   * - ``power-check-routed`` (p24)
     - pass, narrow swath 59.70%, idle 3.07%
     - 725
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 4
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 5
   * - ``abstract-check-top``
     - pass, 560 slice edge shapes clear of the top's routing, and 5 bad inputs failed as they must
     - 212
   * - ``eco-checks``
     - FAIL at its flat timing, as ``flat-timing``; the checks after it did not run
     - 317
   * - ``eco-paths``
     - pass, the report in the ECO's record
     - 14
   * - ``eco-frozen-bench``
     - pass, the frozen bench fails in test=swaths and test=registers as recorded
     - 129
   * - ``make handoff``
     - pass, 34 files, the top as its ECO revision with ``ccl_top_base.gds`` beside it; the manifest
       names commit ``0618d1a`` as dirty (the recorded figures and the drop map)
     - 357
   * - ``make handoff-sdc-check``
     - pass, all 12 units within 0.002 ps of the project's constraints and of sign-off's output
       slacks
     - 2,065

Sign-off
--------

.. code-block:: none

   PASS  lvs          7 of 7 items passed, 88 s
   PASS  drc          3 of 3 items passed, 778 s
           note: the deck ran on 36 of the die's 91 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 892 s
   PASS  gatesim      22 of 22 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 1033 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1570 s
   PASS  gatesim      24 of 24 items passed, 1585 s
   PASS  drc          3 of 3 items passed, 2260 s
           note: the deck ran on 216 of the die's 1080 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2339 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

   PASS  frozen       14 of 14 items passed, 157 s
   PASS  ir           2 of 2 items passed, 1515 s
   PASS  gatesim      24 of 24 items passed, 1715 s
   PASS  drc          3 of 3 items passed, 2244 s
   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 30, with no bound
   SIGNOFF PASS ccl_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r25 (slice, 1.4)
     - r29 (slice)
     - t51 (top, 1.4)
     - t56 (base top)
     - e1 (ECO'd top)
   * - setup slack, SS
     - +28.1 ps
     - +30.9 ps
     - +48.7 ps
     - +27.4 ps
     - +27.4 ps
   * - hold slack, FF
     - +10.8 ps
     - +11.5 ps
     - +6.6 ps
     - +9.8 ps
     - +10.8 ps
   * - die area (goal)
     - 8,148.0 um2 (8,256)
     - 8,148.0 um2 (8,256)
     - 106,015.0 um2 (107,100)
     - 106,015.0 um2 (107,100)
     - 106,015.0 um2 (107,100)
   * - cells placed (spares)
     - 19,074
     - 19,384 (220)
     - 22,111
     - 22,178 (360)
     - 22,178 (360, 11 used)
   * - hold cells
     - 967
     - 1,066
     - 1,205
     - 1,349
     - 1,349
   * - standard cell area
     - 2,771.6 um2
     - 2,801.7 um2
     - 3,631.3 um2
     - 3,685.4 um2
     - 3,685.4 um2
   * - signal wire (on M7)
     - 
     - 121,694 um
     - 571,588 um (4,596.0)
     - 566,069 um (5,621.6)
     - 566,274 um (5,621.6)
   * - power, full-load window
     - 31.30 mW
     - 31.36 mW
     - 253.60 mW
     - 254.28 mW
     - 254.28 mW
   * - IR drop, VDD and VSS
     - 0.343%, 0.359%
     - 0.344%, 0.359%
     - 0.874%, 0.786%
     - 0.876%, 0.787%
     - 0.876%, 0.787%

Spares and the ECO
------------------

Each slice carries 220 spares in 11 groups and the top 360 in 18 (``make spare-check``, which also
failed each of its 11 bad copies). They are 1.13% of the slice's placed cells and 1.62% of the
top's. The ECO took 11 gates of ``swath0`` and ``regs1`` (``e1_eco_error_overflow``), rerouted
30 nets on M2 to M5, and held every cell, fill cell, port, pin, the outline, the clock tree and
every shape on M6 to M9 and V5 to V8 of the base (sign-off's frozen item, e1). Its goals of no cell
added, removed, resized or moved passed, and nets_rerouted is recorded as 30.

The new read path's slack at SS and FF in both modes is given against the base in the ECO's record
(``make eco-paths``, a step of the run).

Kept from release 1.4
---------------------

.. list-table::
   :header-rows: 1

   * - target
     - release 1.4
     - release 1.5
   * - setup at SS, slice and top (at least +20 ps)
     - +28.1, +48.7 ps
     - +30.9, +27.4 ps (base and ECO'd)
   * - hold at FF, slice and top (at least +5 ps)
     - +10.8, +6.6 ps
     - +11.5, +9.8 ps (base), +10.8 ps (ECO'd)
   * - flat timing, func at SS and FF
     - +23.5 / +5.9 ps
     - +23.8 ps setup at SS; hold -1.1 ps at FF, missed
   * - flat timing, shift at SS and FF
     - +242.4 / +9.9 ps
     - +308.4 / +11.6 ps, both revisions (run after the release, see below)
   * - top global route and detailed route
     - no overflow, clean
     - no overflow, clean (t56); the ECO's route clean
   * - Vt mix (SLVT, at most 32%)
     - 3.61% routed
     - 4.05% routed (5.29% synthesized)
   * - idle and narrow swath (15% and 60%)
     - 2.72%, 59.70%
     - 3.07%, 59.70% (p24)
   * - SRAM enables after the refresh
     - low in all 20 intervals
     - low in all 20 intervals, synthesized and routed
   * - IR at full load (slice 0.4%, top 2.0%), VDD and VSS
     - 0.343/0.359%, 0.874/0.786%
     - 0.344/0.359%, 0.876/0.787% (the same in e1)
   * - IR at 1.25 times, both levels (3%)
     - 1.52%, 1.43%
     - 1.52%, 1.43%
   * - bumps, worst at 1.25 times (sign-off's model, spread)
     - 42.0 / 51.8 mA, 35.5 / 35.9 mA
     - 42.1 / 51.9 mA, 35.6 / 36.0 mA (i8)
   * - mutants, slice and top (85% and 70%)
     - 93.3/90%, 96.7/100%
     - 93.3/90%, 96.7/100% (both revisions)

The top's setup at SS is 21.3 ps under release 1.4's. Its worst path now runs from slice 0's
``cfg_thr_gain[2]`` stripe register into the slice, whose view asks for 594 ps of setup before the
slice's clock pin, and the tree reaches that pin 279 ps before the register (316 against 595 ps at
SS). In release 1.4 the worst path was ``patch_in_valid`` into slice 0. The spares and the review's
changes moved the slice's views and the tree builder's tree (556 ps of insertion at the port
registers at SS, against 527 ps).

What failed or went unchecked
-----------------------------

* Flat timing at FF in functional mode missed hold on three port paths by up to 1.1 ps (-2.1 ps
  in all): ``scan_in[14]`` into a chain head of slice 3, ``stripe_dist[100]`` into slice 6's stripe
  register and ``scan_in[9]`` into slice 2. Sign-off gives the same inputs +11.6 to +15.4 ps
  (t56). The flat run counts the port budgets from the mean arrival at every register of both
  levels (305.4 ps at FF), sign-off from the top's port registers (335.2 ps), so an input reads
  about 12 ps worse flat. The top's hold repair of its input ports leaves no margin for that
  difference. The same run on the ECO'd top gave the same three paths.
* ``flat-timing`` and ``eco-checks`` each stopped at that failure, so the shift runs of flat timing
  and the ECO'd top's scan shift, four-state reset, pin, edge and spare checks did not run in the
  release run. They were run afterwards, on the release's build folder or on a build of the same
  commit whose DEFs, netlists and wires are byte for byte the release's, and passed: flat shift
  +308.4 / +32.1 ps at SS and +607.9 / +11.6 ps at FF on both revisions, the ECO'd top's 36 chains
  traced and flushed, no unknown control output from the patched RTL or the ECO'd netlist, its 945
  pins in order, its routing clear of the slices' edge metal, and its spares as planned with 11 used.
  ``make signoff`` now runs each of those checks as a step of its own.
* Sign-off's DRC ran on 216 of the top's 1,080 windows and 36 of the slice's 91, drawn by its seed,
  with no violation; whether the top's windows hold the ECO's rerouted nets is not reported.
* The clock branch table, the hold causes, the stripe holds and the congestion maps were not made
  again for this release; the documents give them from release 1.4's runs.
