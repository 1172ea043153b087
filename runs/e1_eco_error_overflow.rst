e1: the first metal ECO, ERROR bit 3
====================================

The ECO revision adds ``ERROR`` bit 3, which reads the OR of the eight ``OVERFLOW`` bits. It was
made by ``flow/ccl_top/eco_error_overflow.tcl`` on the base's final database of release 1.5 (t56,
the layout of t55) and signed off with ``signoff/ccl_top_eco.toml`` in the release run (e1). The RTL,
model and bench changes are the patches in ``eco/``.

Spares used
-----------

The script finds the read value's input of the hold mux of ``return_data[3]`` (the one A input of
its AO32 that a logic gate drives), the read mux's decode of ``cap_addr[11:4] == 0`` (the AND5 of
the QN outputs of ``cap_addr[4]`` to ``[7]`` and of the AND4 of ``[8]`` to ``[11]``) and the QN outputs
of ``overflow[7:0]`` and ``cap_addr[3:0]``, each by query from the register names, and takes the
nearest spare of each kind in a group whose flip-flops run on ``clk_pix`` or its gates. It used 11
gates of two groups beside the register port, 9 of ``swath0`` and 2 of ``regs1``, about 13 um apart.

.. list-table::
   :header-rows: 1

   * - spare
     - cell
     - at (um)
     - inputs
     - output net
   * - ``spare_swath0_05``
     - NAND2x1
     - 524.880, 21.87
     - ``overflow[0]``, ``overflow[1]`` (QN)
     - ``eco_overflow_pair0``
   * - ``spare_swath0_04``
     - NAND2x1
     - 524.556, 21.87
     - ``overflow[2]``, ``overflow[3]`` (QN)
     - ``eco_overflow_pair1``
   * - ``spare_swath0_03``
     - NAND2x1
     - 524.232, 21.87
     - ``overflow[4]``, ``overflow[5]`` (QN)
     - ``eco_overflow_pair2``
   * - ``spare_regs1_03``
     - NAND2x1
     - 532.710, 17.01
     - ``overflow[6]``, ``overflow[7]`` (QN)
     - ``eco_overflow_pair3``
   * - ``spare_swath0_06``
     - NOR2x1
     - 525.204, 21.87
     - pairs 0 and 1
     - ``eco_overflow_none_low``
   * - ``spare_swath0_08``
     - NOR2x1
     - 524.340, 21.60
     - pairs 2 and 3
     - ``eco_overflow_none_high``
   * - ``spare_regs1_04``
     - NAND2x1
     - 533.034, 17.01
     - the two NOR2 outputs
     - ``eco_overflow_any``
   * - ``spare_swath0_09``
     - NAND3xp33
     - 524.988, 21.60
     - ``cap_addr[11:4] == 0``, ``cap_addr[2]``, ``cap_addr[3]`` (QN)
     - ``eco_error_upper_n``
   * - ``spare_swath0_10``
     - NOR3xp33
     - 525.258, 21.60
     - ``eco_error_upper_n``, ``cap_addr[0]``, ``cap_addr[1]`` (QN)
     - ``eco_error_select``
   * - ``spare_swath0_11``
     - AOI21xp5
     - 525.528, 21.60
     - select and any (A1, A2), the old read value (B)
     - ``eco_read3_n``
   * - ``spare_swath0_01``
     - INVx2
     - 523.746, 21.87
     - ``eco_read3_n``
     - ``eco_read3``, to the AO32's A1

Nets changed
------------

``make eco-nets`` lists 30 nets whose wiring differs from the base: the 11 new nets (71.9 um), the
14 register and read-path nets that the new gates load or drive (each routed again whole), the
three tie nets of ``swath0`` and ``regs1`` that lost pins, and one neighbour that the router moved
(``_00120_``), with one ``clk_pix`` leaf net (``clknet_leaf_10__08836_``) drawn again at the same
36.0 um. Their wire is 152.0 um in the base and 356.3 um after, all on M2 to M5. Sign-off's frozen
item counts the same 30 as ``nets_rerouted`` and finds no change of any cell, fill cell, port, pin,
the outline or the clock tree, and none on M6 to M9 or V5 to V8.

New paths
---------

``make eco-paths`` times the endpoint ``return_data[3]/D`` and every new net on sign-off's wires of
each revision, in both modes at SS and FF. The new term is ORed into the read value behind the read
mux, so the endpoint's worst setup path (from ``cap_addr[2]`` through the mux) gains the AOI21 and
the inverter; the paths through the new decode and the OVERFLOW OR keep over 500 ps. Its worst hold
path is the hold loop from its own output, which the ECO leaves alone.

.. list-table::
   :header-rows: 1

   * - ``return_data[3]``, worst path
     - base (t56)
     - ECO'd (e1)
     - worst path through a new net (e1)
   * - setup, func, SS
     - +221.2 ps
     - +124.6 ps
     - +124.6 ps (``eco_read3``); +527.5 ps through the decode, +587.4 ps through the OR
   * - setup, func, FF
     - +604.0 ps
     - +561.1 ps
     - +561.1 ps
   * - hold, func, SS
     - +89.9 ps
     - +89.9 ps
     - +159.8 ps
   * - hold, func, FF
     - +38.3 ps
     - +38.3 ps
     - +70.1 ps (from ``cap_addr[0]``), +94.8 ps through the OR
   * - setup, shift, SS and FF
     - +9,221.2 and +9,604.0 ps
     - +9,124.6 and +9,561.0 ps
     - the same paths at the shift clock's 10 ns
   * - hold, shift, SS and FF
     - +89.9 and +38.3 ps
     - +89.9 and +38.3 ps
     - +159.8 and +70.1 ps

The whole ECO'd top keeps the base's worst setup at SS (+27.4 ps) and reads 0.9 ps more hold at FF
(+10.8 ps against +9.8 ps, sign-off of t56 and e1); the cause of that difference was not traced.
The table is the report of ``make eco-paths`` in the release run, on the wires that its sign-off
runs of t56 and e1 extracted.

What failed on the way
----------------------

* The first base with spares read the top's placement DEF at the clock stage, which carries no
  dont_touch, and a tie-fanout repair behind the tree builder then gave each of the 666 spare inputs
  a tie cell of its own (``RSZ-9912``), named after the spare, so that no input was on its group's
  tie net. The spare check found 1,332 faults on that DEF. The top's clock stage now sets the flags
  again on the spares and tie nets (``hold_spares``), and the repair leaves them (``RSZ-9918``).
* With the flags held, the ECO could not take a spare's pin off its tie net (``ODB-0370`` on the
  instance, ``ODB-0372`` on the net). The script clears both flags on each spare that it uses.
* Routed on M2 to M6, the ECO passed a frozen table that held M7 to M9, but one of the held M6 was
  moved (four ``VIA56`` shapes, on ``_00373_``, ``_00375_`` and two new nets). Routed on M2 to M5 it
  holds M6 to M9 and V5 to V8 without a change.
* The first ECO took 9 of its 11 gates from ``host0``, the only group on ``reg_clk`` (finding E10 of
  the design review). It now takes spares only from groups on ``clk_pix`` or its gates.
* A trial check of the patched bench on three wrong ECOs (bit 3 stuck at 0, bit 3 from
  ``overflow[0]`` alone, bit 3 cleared by a write of 1 to ``ERROR``) failed each one in the
  ``test=registers`` run (48, 31 and 40 errors). No drawn mutant of the patched RTL falls on the new
  line, with the configured seed or with seed 2.
* The frozen bench on the patched RTL fails in two runs, as ``make eco-frozen-bench`` records:
  ``test=swaths`` reads ``ERROR`` 0x208 after a framing error on slice 1, where the frozen model
  expects 0x200, and ``test=registers`` reads 0x009 for 0x001 in ``DRAIN``. Both are the new bit
  seen while ``OVERFLOW`` is set.
