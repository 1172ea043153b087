m2: a fault in the density unit's edge magnitude
================================================

The fault is one line of the density unit's edge flags, in a copy of commit ``c1ae299``: the
magnitude of a negative distance took bit 14 for the sign bit of its 17-bit form, in place of bit 15.

.. code-block:: none

   old: magnitude[p] = 17'd0 - {win_dist[16*p + 15], win_dist[16*p +: 16]};
   new: magnitude[p] = 17'd0 - {win_dist[16*p + 14], win_dist[16*p +: 16]};

For a distance with bit 15 set and bit 14 clear, -32,768 to -16,385, the magnitude becomes 81,921 to
98,304, above every edge level, so that such a pixel is never an edge pixel. Its window's edge count,
density bin and context then differ from the specification's (*Context classifier specification*,
Context), and the context is a field of every defect record at the ports of ``ccl_top``. On a copy
with the fault, the top's bench item passed all 16 of its items before this change.

Why the bench let it through
----------------------------

Only ``test=hazards`` drives distances below -16,384: rows 18 to 23 of its second swath take one
distance a row, drawn for each row modulo 4 from -32,768, 32,767, -32,767 and 0, at an edge level of
32,768. Sign-off runs the bench at the simulator's seed 1, under which the four draws were 32,767,
32,767, 32,767 and -32,768. -32,768 is no edge pixel at that level with the fault or without it, and
-32,767, the one drawn distance that the fault changes, was never drawn. Run at the simulator's
default seed, which sign-off does not use, the same run drew -32,767 and failed with 1,011 record
mismatches.

The testbench and the reference model are locked files, which the project does not change, so the
test that was missing is added in the files that the project holds.

What was added
--------------

* ``test=hazards`` runs at the simulator's seed 8 at both levels (``design.json``,
  ``designs/ccl_slice.json``), under which the four draws are 32,767, -32,768, -32,767 and 0, every
  distance that the run lists. Seeds 8, 11, 15, 19 and 30 of the first 40 draw all four. On a copy
  with the fault, the top's bench item failed on that run alone, with 759 record mismatches, the first
  at 28,458 ns: ``defect_data f0009810e2705f10`` where the model offers ``f0009810f2706a59``, a
  record of slice 7, row 19, column 2 with context 0x0E (density bin 6) for 0x0F (bin 7), since the
  window's row 18 of -32,767 lost its five edge pixels. Without the fault every run passed.
* ``make density-check`` (``scripts/density_check.sh`` and ``scripts/density_check.sv``, in ``make
  test``): the density unit alone against the reference model's density bin, seven cycles after each
  window, described in the specification's test plan. It checks 15,200 windows in about a second.
  With the fault, 4,460 of them differ, the first at an edge level of 16,386 with -16,385 among
  -32,768. Two other one-line changes of the same unit were also planted by hand and failed the check:
  ``<=`` for ``<`` in the edge flag, and the edge level's sign taken from its bit 15. The change of
  ``{1'b0, ...}`` to ``{win_dist[16*p + 15], ...}`` in the branch for positive distances passed,
  and no output can show it: that branch is taken only with bit 15 clear.
* The fault as a patch (``signoff/faults/edge_magnitude_sign.patch``), planted by sign-off's faults
  item: at the slice with the bench's ``test=hazards`` run and with ``make density-check``, and at
  the top with ``test=hazards``. ``signoff run --only faults`` passed 2 of 2 items at the slice
  (449 s) and 1 of 1 at the top (343 s).

Function runs after the change (``make test`` on the working tree of this change): slice bench 14 of 14, coverage 3 of 3, mutants survivors 8, 22, 92 and 93 (93.3% of all
and 90% of control, as in r30); top bench 16 of 16, coverage 3 of 3, mutants survivor 18 (96.7% and
100%, as in t59). The bench runs took 46 s at the slice and 59 s at the top, against sign-off's 40 s
advice for the time of gate-level and mutant runs.

Not done
--------

* The fault stays caught in the bench only while the simulator's random sequence draws -32,767 in
  ``test=hazards`` at seed 8. A change of simulator that moves the draws would let it through the
  bench again; the faults item at both levels then fails, and ``make density-check`` does not
  depend on the seed.
* No gate-level run or layout was made again: no RTL, constraint or layout script changed.
