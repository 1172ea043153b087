r31, t60 and e3: a whole sign-off run on eight processors
=========================================================

Commit ``64938c8`` was signed off by one whole ``make signoff`` at its default settings, from a clean
checkout with an empty build folder and an empty home folder, on eight processors. It gave r31 (the
slice), t60 (the base top), e3 (the ECO'd top), i10 (the top's drop map and bump currents) and p26
(power on the routed netlists). Before it, ``make test`` passed from a clean checkout on the same
eight processors.

Cause
-----

Every step of the flow and of the project's checks was pinned with ``taskset`` to a fixed set of
processors: the flow's runs to 0 to 7 (``CPUS``), the project's own checks to 12 to 14
(``CHECK_CPUS``), the power runs to 12 to 14 (``POWER_CPUS``, and the power script's own default)
and the size reports to 1 and 2 (``SIZE_CPUS``). ``taskset`` refuses a set that names no processor
that the machine has, so on a machine with eight processors each step pinned to 12 to 14 failed
before it started: ``make test`` at ``make density-check``, and ``make signoff`` at the slice's faults
item (which runs ``make density-check`` in a copy of the project), scan shift, four-state reset, the
spare check and the power steps. On a machine with 15 processors nothing showed it. In a cpuset of
processors 0 to 7 (``nproc`` 8), ``make density-check`` of commit ``4941a3c`` failed with
``taskset: failed to set pid ...'s affinity: Invalid argument``.

Fix
---

``scripts/pin SET COMMAND`` runs the command pinned to those processors of the set that the machine
lets the caller use (its ``Cpus_allowed_list``), and unpinned where the set names none of them. Every
fixed set goes through it (commit ``64938c8``); the sets' defaults stay as they were. The tools'
thread counts are set apart from the sets (``THREADS``, 8), so a narrowed set changes how long a step
takes and not what it gives.

Runs
----

Both runs stood in for a machine with eight processors by a cpuset of processors 0 to 7 of this
15-processor machine, in which ``nproc`` gives 8 and the kernel refuses a ``taskset`` set of 12 to 14
as above. Both ran with ``HOME`` empty and no setting given to ``make``.

``.ci/run`` (which ends in ``make test``) on a clean checkout of ``64938c8`` (m3): 7 of 7 steps passed in
1,513 s. ``make density-check`` ran its set of 12 to 14 unpinned and passed 15,200 windows.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``ci``
     - pass
     - 33
   * - ``density-check``
     - pass, 15,200 windows
     - 4
   * - ``slice-function``
     - pass, bench 14 of 14, mutants survivors 8, 22, 92 and 93, as in r30
     - 487
   * - ``top-function``
     - pass, bench 16 of 16, mutants survivor 18, as in t59
     - 672
   * - ``eco-function``
     - pass, bench 16 of 16
     - 173
   * - ``slice-early-gplace``
     - pass
     - 76
   * - ``top-early``
     - pass
     - 68

``make signoff`` on a second clean checkout of ``64938c8`` (06:40 to 10:30): all 27 steps passed in
13,779 s.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views``
     - pass
     - 83
   * - ``slice-utilization``
     - pass, 53.91% routed
     - 3
   * - ``slice-signoff`` (r31)
     - pass, SIGNOFF PASS, faults 2 of 2, record 22 of 22
     - 1,475
   * - ``top-signoff`` (the top flow and t60)
     - pass, SIGNOFF PASS, faults 1 of 1, record 23 of 23
     - 3,762
   * - ``eco-signoff`` (the ECO, its synthesis and e3)
     - pass, SIGNOFF PASS with its frozen table and goals, record 23 of 23; its configuration lists
       no fault
     - 3,622
   * - ``bump-check``
     - pass, 44 bumps, and each of 7 bad copies failed as it must
     - 15
   * - ``top-ir-map`` (i10)
     - pass, 0.746% VDD and 0.816% VSS at 1.25 times full load; worst bump 51.9 mA, 36.0 mA with the
       slices' power spread; the picture byte for byte i9's
     - 375
   * - ``spare-check``
     - pass, 220 and 360 spares as planned, and each bad copy failed as it must
     - 43
   * - ``flat-timing``
     - pass, func +23.8 / +32.9 ps at SS and +216.6 / +11.6 ps at FF, shift +208.9 / +32.9 ps at SS
       and +551.5 / +11.6 ps at FF
     - 933
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 15
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 13
   * - ``vt-check``
     - pass, SLVT 4.26% of the routed cells (5.29% synthesized)
     - 9
   * - ``sram-idle-check`` (synthesized)
     - pass
     - 117
   * - ``power-check`` (synthesized, estimate)
     - pass, not judged
     - 644
   * - ``sram-idle-check-routed``
     - pass
     - 156
   * - ``power-check-routed`` (p26)
     - pass, full load 77.3 mW, narrow swath 59.74%, idle 3.11%
     - 910
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 3
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 9
   * - ``abstract-check-top``
     - pass, and its bad inputs failed as they must
     - 321
   * - ``eco-flat-timing``
     - pass, func +23.8 / +32.9 ps at SS and +216.8 / +11.6 ps at FF, shift +208.9 / +32.9 ps at SS
       and +551.5 / +11.6 ps at FF
     - 883
   * - ``eco-scan-shift``, ``eco-reset-x``, ``eco-pin-check``, ``eco-abstract-check``,
       ``spare-check-eco``
     - pass, each a step of its own
     - 12, 13, 6, 96, 5
   * - ``eco-paths``
     - pass, a report
     - 29
   * - ``eco-frozen-bench``
     - pass, the frozen bench fails as recorded
     - 197

The run took 13,779 s against r30's 8,960 s on the same eight-thread settings. The slower steps are
the three sign-off runs; the cause was not measured. For part of it (08:21 to 08:36) a rebuild of
release 1.6's commit ran beside it on processors 8 to 14, outside its cpuset.

The layouts
-----------

The run rebuilt both levels from the committed sources. A rebuild of release 1.6's commit
``b3a1e95`` (``make slice-views``, ``make top-final`` and ``make eco-layout`` on processors 8 to 14,
eight threads) wrote the same files: the slice's, the base top's and the ECO'd top's DEFs and the
slice's LEF view match byte for byte, and KLayout's layout comparison finds their GDS files the same
layouts (the files' bytes differ). Every figure of the sign-off runs equals r30's, t59's and e2's:

.. list-table::
   :header-rows: 1

   * - figure
     - r31 (slice)
     - t60 (base top)
     - e3 (ECO'd top)
   * - setup slack, SS
     - +30.9 ps
     - +32.2 ps
     - +30.3 ps
   * - hold slack, FF
     - +11.5 ps
     - +7.2 ps
     - +7.2 ps
   * - synthesized cells
     - 15,774
     - 12,712
     - 12,727
   * - standard cell area
     - 2,801.7 um2
     - 3,579.8 um2
     - 3,579.8 um2
   * - static drop, VDD / VSS
     - 0.344% / 0.359%
     - 0.876% / 0.801%
     - 0.876% / 0.801%
   * - mutants, survivors
     - 8, 22, 92, 93
     - 18
     - 18
   * - DRC windows
     - 36 of 91
     - 216 of 1,080
     - 216 of 1,080
   * - nets rerouted by the ECO
     -
     -
     - 36

The record item compared each run's figures with ``runs/signoff.csv``, which release 1.6's runs
wrote, and found all within 2% (22, 23 and 23 items). The run did not record its figures, so the file
stays as release 1.6 wrote it.

Sign-off
--------

.. code-block:: none

   PASS  faults       2 of 2 items passed, 154 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS ccl_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  faults       1 of 1 items passed, 193 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ccl_top: 31 passed; not applicable: frozen, antenna, rebuilt

   PASS  frozen       14 of 14 items passed, 258 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 36, with no bound
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS ccl_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The whole summaries are ``ccl_slice_signoff.txt``, ``ccl_top_signoff.txt`` and
``ccl_top_eco_signoff.txt``.

Not done
--------

* ``make handoff`` and ``make handoff-sdc-check`` were not run again; the hand-off of release 1.6
  came from the same layouts.
* The ECO'd top's configuration lists no fault, so its faults item had nothing to judge; the base
  top's runs the same bench on the same slices.
* No machine with eight physical processors ran either check; a cpuset of this machine stood in for
  one.
