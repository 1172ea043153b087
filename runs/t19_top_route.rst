t10 to t20: routed top
======================

The top was taken through its clock tree, routing, ECO, fill and GDS with the slice's views
(``make top-final``), timed flat across both levels (``make flat-timing``) and run through
``signoff``. Each slice is a block of the top, timed by its Liberty views and merged from its own
GDS.

* The slice's abstract obstructed M1 to M6 from 23 nm below its outline, where its strap via stacks
  reach, which covered every south pin: the first detailed route ended with 6,057 violations (t11).
  The top routes against a run-time copy whose M5 obstruction stops at the outline (t12).
* With the tree balanced to the slices' latency (slice pins at 291 to 307 ps, registers at 480 ps
  inside), the scan ports of slices 0, 1, 6 and 7 at the centre of the south edge missed their
  functional budget by up to 93 ps at global route (t14, t16). Each slice's scan ports now stand
  under the slice (t17).
* The clock stage read a DEF without the global connection rules, so 285,972 supply pins of the
  tree, repair, hold and fill cells were on no net, and the first sign-off failed ``grid`` (t17).
  The rules are declared again after the DEF is read, and the finish stage fails on any loose supply
  pin (t18).
* With the slices' own power, the static drop was 2.31% (VDD) and 2.20% (VSS) against 2.0% (t19).
  The two rails' M9 straps stood 2.6 um apart, so each rail had one row of bumps along the die. With
  the VSS straps 25 um from VDD's, bumps sit in two rows a rail at a 50 um pitch both ways, and the
  same netlist reads 1.18% and 1.27% (t20).

.. list-table::
   :header-rows: 1

   * - figure
     - t19
     - t20
   * - setup at SS after the ECO (ps)
     - +9.7
     - +10.0
   * - hold at FF (ps)
     - +10.2
     - +10.4
   * - router violations
     - 0
     - 0
   * - flat timing, func SS setup / FF hold (ps)
     - +10.3 / +8.6
     - not run
   * - static drop VDD / VSS (%)
     - 2.31 / 2.20
     - 1.18 / 1.27

Flat timing (t19) reads both levels' netlists and parasitics, with each of the eight slices
annotated from the slice's SPEF, and passes in func and shift at SS and FF. The patch bus from
slice to slice has at least +73.4 ps of setup and +24.9 ps of hold. Thirteen port registers of the
top (the stripe registers of slices 0 and 1) arrive 30.2 to 32.1 ps after the mean at SS, where
sign-off's limit at the top is 50 ps. The check was seen to fail on a SPEF with ten times the
capacitance and on a missing SPEF.

Run t21 is the committed flow with the grid of t20 (setup +10.0 ps, hold +10.4 ps, 0 violations;
flat timing passes, func SS +18.7 ps and FF hold +8.6 ps). Its whole sign-off run ended SIGNOFF
FAIL with 26 checks passed, among them slack (setup +16.5 ps, hold +10.3 ps), drc, lvs, routing,
levels, mutants and power (97.86 mW with each slice at its own 11.97 mW). IR passed at 1.18% (VDD)
and 1.27% (VSS). Gatesim and coverage failed on the ``registers`` run, which the run took from a
revision of the testbench that was being edited at the time and did not land. The landed testbench
passes that run on the RTL, but gatesim and coverage of the top have not been run again with it.
