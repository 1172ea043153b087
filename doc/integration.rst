Context classifier integration notes
====================================

``ccl_top`` is a hard block that classifies the pixels of one imaging channel. The chip holds two
instances, one per channel, and each is a closed layout with its own eight slices, power grid,
clock trees, reset synchronizers and scan chains. These notes give what the chip must provide
around an instance and what it can rely on. The function, ports and registers are given in the
*Context classifier specification* and the *Context classifier interface*.

Each figure names the run that gave it, as the run records keep them. Release 1.6 gave r30 (the
routed slice and its sign-off), t59 (the routed base top and its sign-off), e2 (the ECO'd top and
its sign-off), i9 (the top's drop map and bump currents) and p25 (the power of the routed netlists).
Both sign-offs take power and IR drop on the full-load swath of the workload. The few figures that
only earlier runs gave keep those runs' names. Figures marked as estimates rest on the estimated
power or the typical-only timing views of the SRAM macros (see `Memories`_).

Views
-----

``make handoff`` collects the views of both routed levels into ``build/handoff/``, one folder a
level, without running a layout step again. Each level has the following views (``LEVEL`` is
``ccl_slice`` or ``ccl_top``), 34 files in all. The top's views are those of its ECO revision (see
`Revisions and spare cells`_).

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - layout
     - ``LEVEL.gds``
     - the routed level, macros as empty cells, the top with its eight slices
   * - abstract
     - ``LEVEL.lef``
     - pins and obstructions
   * - timing
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Liberty of each corner, written from the functional constraints without their input drive
   * - netlist
     - ``LEVEL.v``
     - the routed netlist with taps, fillers and decaps
   * - logic netlist
     - ``LEVEL_logic.v``
     - the routed netlist without physical-only cells
   * - parasitics
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - the sign-off extraction, one file copied to each corner
   * - constraints
     - ``LEVEL_func_SS.sdc`` to ``LEVEL_shift_FF.sdc``
     - functional and scan shift modes, one file for each corner (see `Clocks`_)
   * - base layout (top only)
     - ``ccl_top_base.gds``
     - the base revision's routed top, whose cells, fill and M6 to M9 the ECO revision keeps
   * - bumps (top only)
     - ``ccl_top_bumps.csv``
     - each supply bump's centre and rail, and the pad size (see `Layers and supply`_)

``MANIFEST.txt`` beside the folders gives the commit and each file's size, SHA-256 and source. The
hand-off refuses a sign-off run that did not judge the layout that is there, and fails on any
missing or empty file. For release 1.6 (r30, t59, e2) it also held the ECO's sign-off run and the
base's each to the layout that it judged, the ECO to the base that it was made on, and the bump table
to the ECO'd top, and found each clock-to-output arc faster at FF than at SS, the same 883 signal
pins (slice) and 945 (top) in each level's netlist, abstract and Liberty views, and eight slices in
the top's GDS. The manifest names both top layouts and both top sign-off runs. It names commit
``b3a1e95`` as dirty, because the sign-off runs had recorded their figures in the repository and the
drop map had been written to it.

The pin order of each level, with the layer and position of every pin, is given in *ccl_slice pins*
and *ccl_top pins*, which are generated from the level's pin source (``pins/ccl_slice.csv`` and
``pins/ccl_top.csv``).

Outline and pins
----------------

The block is 1,078.704 x 98.28 um with its origin at the lower left, and was signed off in R0
(t51). The eight slices stand in one row along the north edge, from y = 34.56 um to the edge, and
the spine below them holds the top's logic and clock trees. Slice ``s`` stands at
x = 6.048 + 133.92 s um and is 127.872 x 63.72 um, so the channels between slices and at the west
end are 6.048 um and the east end is 7.344 um. Release 1.2 was 1,092.528 x 99.36 um with slices of
129.6 x 64.8 um, so every pin below has moved. The pins stand as follows (t51, as in t44).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position (um)
   * - ``patch_in_valid``, ``patch_in_data``
     - west
     - M4 and M6, bits alternating
     - y = 69.23 to 97.68
   * - ``patch_out_valid``, ``patch_out_data``
     - east
     - M4 and M6
     - each bit at the height of the same bit of ``patch_in``
   * - ``stripe_*`` of slice ``s``, ``scan_in`` and ``scan_out`` 4 s to 4 s + 3
     - south
     - M5
     - under slice ``s``
   * - ``clk_pix``, ``reg_clk``, ``rst_pix_n``, ``rst_reg_n``, ``host_*``, ``defect_*``,
       ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` 32 to 35
     - south
     - M5
     - x = 449 to 613, laid from the die's centre

The north edge has no pin. Each floorplan places every signal pin where the level's pin source
puts it and stops on any pin that lands elsewhere, so the pins no longer move with the slice's
views or the power grid (290 south pins moved between t27 and t28, when the pin placer still chose
them). The bits of each bus ascend from west to east. The stripe and scan pins of slice ``s`` stand
under the slice pins that they feed or come from, at the same x for 216 of the 272 and at most
0.432 um to the east where an M5 strap of the grid stands at that x. They keep the slice's own
spacing of three M5 tracks (0.144 um), and the other south pins are four tracks apart. Every south
pin keeps at least 72 nm from the M5 straps, so that it leaves the edge on a free track. ``make
pin-check`` and the floorplan check fail a layout whose signal pins differ from the pin source.

The layout reaches 23 nm past the south and north edges (M5 furthest), where the rails at the row
edges and the via stacks of the straps stand (t38; the rails and straps of t44 are drawn alike). A
neighbour must keep its spacing from those shapes, or share the rails' nets where it abuts.

Layers and supply
-----------------

The top routes signals on M2 to M7 over its whole outline and has rails on M1 and M2, so the block
is a routing blockage on M1 to M7 for the chip. M8 and M9 hold only the block's supply mesh, and no
signal of the chip may cross the block on them. The chip's signals therefore go round the block
and reach its pins from the south, west and east. The straps above M6 are these (t51).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - place
   * - M7
     - vertical
     - 0.544
     - VSS at x = 2.0 + 5.4 k um and VDD 0.64 um east of each, over the whole outline, joined to
       each slice's M6 supply pins
   * - M8
     - horizontal
     - 2.0
     - VSS at y = 1.5 + 6 k um and VDD at y = 4.5 + 6 k um, k from 0 to 15, the whole row
   * - M9
     - vertical
     - 2.0
     - a group of straps at a 3 um pitch under each bump column, of the column's rail: 16 straps
       from x - 22.5 to x + 22.5 um around the column's x, and at the two end columns the 8 under
       the pad with 3 straps of the other rail beyond them; VDD from y = 3.5 to 95.5 um, VSS from
       0.5 to 92.5 um, 171 straps a rail

The block is supplied from VDD and VSS bumps at a 50 um pitch in both directions. The bump table
``ccl_top_bumps.csv`` of the hand-off gives each bump's centre and rail in the block's
coordinates, written by ``scripts/bump_plan.py`` from the pitch, the pad size and the outline. It
is a 22 by 2 array centred on the die: centres at x = 14.352 + 50 i um (i from 0 to 21) and y =
24.14 and 74.14 um, even columns VDD and odd columns VSS, so each rail has 22 bumps, 100 um apart
along the row and 50 um apart up the die. Every bump is 50 um from its neighbours whatever their
rails. Alternate columns suit the grid, because M9 runs vertical: each column's straps carry one
rail from the south edge to the north edge, and M8 spreads the current between columns. A pad is
taken as 25 um square, the smallest that keeps the kit's Pad layer within its density rule (20% in
every 100 um window) at this pitch. The Pad layer and V9 are the chip's and are not drawn in the
block. Under each pad lie 8 whole M9 straps of its rail (16 um of the pad's 25 um width), and each
of them is a supply pin on M9 over the pad's height, where the chip's V9 array lands. The block's
other supply pins, on M1, M2, M6 and M8 at the west and east edges, are the ends of its grid and
are not meant for connection. ``make bump-check`` fails the flow when two bumps stand closer than
50 um, a pad reaches outside the die, another rail's M9 lies under a pad, the straps or pins of its
rail under a pad cover less than half its width, a rail has no bump, or the table is not the one
that its script writes for the layout's outline.

Sign-off fed each rail at its bumps only, at a point every 2 um along each of the 8 straps under
each pad (2,112 points a rail), as ideal sources at 0.7 V at TT. The slice was signed off with its
M6 supply pins as ideal sources, and the top with each slice drawing its own sign-off power at
those pins, so the drops of the two levels add. The drop in the bumps, the package and any
die-level grid is outside these figures and is the chip's own.

The static drop at the required load is given in the *Context classifier specification* (section
Power, IR drop at the required load). Measured on the full-load swath, with the patch bus toggling,
the top drops 0.876% on VDD and 0.801% on VSS against its 2.0% share, and the two levels
together drop 1.52% on VDD and 1.45% on VSS at 1.25 times full load, within the 3% limit.
That leaves 1.48% (10.3 mV) on VDD and 1.55% (10.8 mV) on VSS for the chip's bumps and package (r30
and t59, estimates). The ECO revision drops the same (e2).

.. list-table::
   :header-rows: 1

   * - bump currents at 1.25 times full load, one instance
     - VDD
     - VSS
   * - mean of the 22 bumps
     - 20.6 mA
     - 20.6 mA
   * - worst bump, sign-off's model (each slice drawing its power at one node)
     - 42.1 mA (VDD_20_1)
     - 51.9 mA (VSS_9_1)
   * - worst bump, each slice's power spread over the V6 arrays of its M6 pins (276 to 288 a slice a rail)
     - 35.6 mA
     - 36.0 mA
   * - least bump, sign-off's model
     - 7.4 mA
     - 7.3 mA
   * - worst M8 to M9 via array under a pad (one M8 strap across one M9 strap)
     - 5.3 mA (3.0 spread)
     - 7.4 mA (2.5 spread)

The upper row, over the slices, carries two to three times the current of the lower row, which
feeds the spine and reaches the slices through M9. The kit gives no current limit for any metal or via, so none is
judged, and the package's own limits per bump are the chip's (``make top-ir-map``, i9).

.. list-table::
   :header-rows: 1

   * - power at TT, one instance
     - value
     - source
   * - standard cells at full load, patch bus toggling
     - 78.7 mW
     - r30, t59
   * - 56 macros at full load, estimate
     - 175.7 mW
     - r25, 97.3 mW of Liberty power with 1.5 mW a 1R1W macro and 0.8 mW a threshold table added
       (specification, Power)
   * - full load, estimate
     - 254.4 mW, 363 mA a rail
     - t59, e2
   * - 1.25 times full load, estimate
     - 318.0 mW, 454 mA a rail, 20.6 mA a bump on average
     - t59
   * - standard cells in idle between swaths
     - 2.4 mW
     - p25
   * - power over the whole workload run, estimate
     - 98.3 mW
     - t26, a layout before the release runs, whose sign-off took the whole run

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - shift
     - insertion delay at SS, TT, FF (ps)
     - skew at port registers, SS (ps)
   * - ``clk_pix``
     - 1.0 GHz
     - 100 MHz
     - 551, 412, 332
     - 13.7 over 280 registers (8.5 at FF), 50 allowed
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk_pix``
     - 100 MHz
     - 72, 52, 41
     - 0.5 over 83 registers

The insertion delay is the mean arrival of the clock at the top's port registers after its port
(t59, the same in e2; 556, 416 and 335 ps in release 1.5, 527, 394 and 318 ps in release 1.4, 609,
450 and 358 ps in release 1.3, whose tree the tree builder built deeper, and 519, 390 and 315 ps in
release 1.2), and every port budget counts from it. The top's tree is balanced to the slices. Their
clock pins are reached 350 to 367 ps after the port at SS (t59), the slice's own tree adds 176 ps on
average (r30), and clock buffers ahead of each slice pin hold the mean arrival at each slice's
registers within 8.8 ps of the top's at SS and 7.3 ps at FF (t59), so the slices' registers and the
top's see one edge. The chip's tree must bring the clock to the partner registers of each interface
(the renderer, the alignment block, the review-image buffer, the defect consumer and the host) at
that arrival, within a skew that the chip keeps for itself, because the budgets below hold no clock
skew between the block and its partners. The slew at the clock pins is at most 29.8 ps at TT (t59).
The crossings between ``reg_clk`` and ``clk_pix`` are inside the block.

The project's constraints set each port delay against a register near the mean arrival, through a
procedure of the sign-off command. The hand-off constraints need no such procedure. They are
generated from the project's constraints and the sign-off runs, and give each port delay against the
clock at the port, with that register's arrival in the file's corner added to an input delay and
taken from an output delay. The arrival is the late one for the max delays and the early one for the
min delays, as the sign-off timer takes it, so each corner has its own file, which names its run and
its arrivals in its head. With the clocks propagated, as the file sets them, a timer finds at every
port the slack of the sign-off (r25 and t51, within 0.002 ps in both modes and all three corners),
and ``make handoff-sdc-check`` fails on a difference of more than 3 ps.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
   * - ``rst_pix_n``
     - 40 ns
   * - ``rst_reg_n``
     - 30 ns
   * - both together
     - 40 ns

Both resets are asynchronous and active low, and each passes a two-stage synchronizer in its own
domain, so the chip can drive them from any clock or none. The minimum lengths are derived in the
*Context classifier specification* (section Resets). They count clock periods, so both clocks must
run while a reset is low. The 40 ns of ``rst_pix_n`` are four ``reg_clk`` periods, which the host
port needs to see the reset and drop its request. The path from each reset pin to its synchronizer
is bounded to 1 ns and has no hold check. In ``test_mode`` the synchronizers are bypassed and the
reset pins act on the next clock edge in the top and one edge later in the slices. While a domain
is in reset its ports take nothing.

Scan
----

.. list-table::
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - shifted out
   * - 0 to 31 (chain 4 s + c is chain c of slice s)
     - 881
     - ``clk_pix``
     - inverted
   * - 32
     - 1,955
     - ``clk_pix``
     - inverted
   * - 33 and 34
     - 1,956
     - ``clk_pix``
     - as shifted in
   * - 35
     - 89
     - ``reg_clk``
     - inverted

An instance has 34,148 scan flops (t51, the scan shift run on its netlists). The chains are ordered
on the clock tree, so consecutive flops share a leaf buffer where they can. An inverted chain
returns the complement of the bits shifted in. Chains shift at 100 MHz on both clocks, so a load of
the longest chain takes 1,956 cycles, 19.56 us. ``scan_en`` high opens every clock gate and selects
the scan inputs, and ``test_mode`` high bypasses the reset synchronizers. Both are constants in each
signed-off mode (low in functional mode, high in shift), so the switch between shift and capture is
not timed and needs a margin of the chip's own. The modes signed off are functional and scan shift.

Port budgets
------------

Every budget counts from the mean clock arrival at the top's registers, with each input driven by a
``BUFx2_ASAP7_75t_R`` and each output loaded with 5 fF. Every port has its own buffer in the top.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input max, min (ps)
     - output max, min (ps)
   * - ``stripe_*``
     - ``clk_pix``
     - 550, 0
     -
   * - ``defect_ready``
     - ``clk_pix``
     - 400, 0
     -
   * - ``defect_valid``, ``defect_data``
     - ``clk_pix``
     -
     - 400, 0
   * - ``patch_in_*``
     - ``clk_pix``
     - 550, 0
     -
   * - ``patch_out_*``
     - ``clk_pix``
     -
     - 500, 0
   * - ``host_req``, ``host_write``, ``host_addr``, ``host_wdata``
     - ``reg_clk``
     - 4,000, 0
     -
   * - ``host_ack``, ``host_rdata``
     - ``reg_clk``
     -
     - 4,000, 0
   * - ``scan_in`` and ``scan_out`` 0 to 34, functional mode
     - ``clk_pix``
     - 550, 0
     - 400, 0
   * - ``scan_in`` and ``scan_out`` 35, functional mode
     - ``reg_clk``
     - 550, 0
     - 400, 0
   * - ``scan_in``, ``scan_out``, shift mode
     - the chain's clock
     - 4,000, 0
     - 4,000, 0
   * - ``rst_pix_n``, ``rst_reg_n``
     - none
     - 1,000 to the synchronizer
     -

In shift mode every other port keeps its functional budget at the 10 ns period. The slice's
budgets against the top are derived in the *Context classifier specification* (section Floorplan
and budgets, Port budgets) and are met inside the block, so the chip needs them only if it places a
slice on its own.

Memories
--------

Each slice holds five ``fakeregfile_64x64``, one ``fakeregfile_128x64`` and one
``fakeram7_64x28``, so an instance holds 56 macros and the die 112. The kit gives them an abstract
and a typical Liberty view, and no layout. The block's GDS holds them as empty cells, so the chip
must merge their layouts before DRC and LVS of the die. Their timing at SS and FF is the typical
view with 10% derates, so every slack through a macro is an estimate. Their power for analysis is
1.5 mW for each 1R1W macro and 0.8 mW for each threshold table at full rate, which is an estimate
too, and every power and IR figure of the block rests on it.

Views that differ from the kit's
--------------------------------

Statistics table abstract
~~~~~~~~~~~~~~~~~~~~~~~~~

The flow reads ``fakeregfile_128x64`` from a run-time copy of the kit's abstract in which each of its
88 M4 supply bars is cut back by 0.048 um at both ends, to x = 0.096 to 8.264 um in place of 0.048
to 8.312 um. At full length the bars stood so near the signal pins on the macro's pin edge that the
router could not reach 80 of them. The M5 straps meet the bars on the shortened part, so the supply
holds with the full bars. The router's M4 wires at the pin edge were checked only against the
shortened bars, and the empty macro cell kept them out of DRC. When the real layout is merged, the
M4 spacing between the bar ends and the wires into the pins must be checked, in each of the eight
slices.

Slice abstract in the top
~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's abstract obstructs M1 to M6 from 23 nm below its outline to 23 nm above it, where the
via stacks of its straps reach. With that abstract the M5 obstruction covered every south pin of
the slice, so the top routes against a copy whose M5 obstruction stops at the outline (t12). The
slice's GDS is merged into the top's unchanged, and DRC of the merged layout, run on 220 of the
die's 1,100 windows, found no fault beyond those of a stock block (t38), so nothing changes inside
the block. A chip that places a slice on its own must read the slice's hand-off abstract, not the
top's copy. Along the block's north edge the same 23 nm is the overhang given under `Outline and
pins`_.

Revisions and spare cells
-------------------------

``ccl_top`` comes in two revisions. The base revision is the layout of the frozen design. The ECO
revision adds ``ERROR.OVERFLOW`` (bit 3, see the interface's *Revisions*) as a metal-only change of
the base's routed top, and is the revision that ``make handoff`` gives as ``ccl_top.gds``, ``.lef``,
``.lib``, ``.v``, ``.spef`` and the constraints. ``ccl_top_base.gds`` beside it is the base revision,
so that the layers that the two share can be held to masks already made.

.. list-table::
   :header-rows: 1

   * - layers
     - base and ECO revision
   * - cells, fill, taps and the front-end layers under them, V0
     - the same: no cell is added, removed, moved or resized (sign-off's frozen item, e2)
   * - M1 to M5, V1 to V4
     - changed on 36 nets: 11 spare gates take their inputs off their groups' tie nets and drive
       11 new nets, and 25 nets are drawn again, 637.1 um of wire against 437.5 um (e2)
   * - M6 to M9, V5 to V8, ports, pins and outline
     - the same (sign-off's frozen item, e2)

The slices are the same in both revisions, so ``ccl_slice`` has one set of views. The ECO revision's
Liberty differs from the base's only inside: its ports, pins and budgets are the same. The host can
tell the revisions apart only by reading ``ERROR`` while ``OVERFLOW`` is not 0, since ``ID`` is the
same in both.

Each level carries spare cells for later metal fixes: 11 groups of 20 cells in each slice (220, in
the slice's GDS once for all eight copies) and 18 groups at the top (360), each with its own tie
cells, placed FIXED and in no scan chain while unused (the specification's *Spare cells*). The ECO
revision uses 11 gates of two top groups. ``make spare-check`` lists the groups by kind and place
for each routed level, and a fix that uses spares is held to the same rules for the ones it leaves.

Two instances on one die
------------------------

Each instance signs off on its own, and the two share no signal of the block. With two on the die
the following changes.

* Bumps. Each instance needs its own 44 bumps, 22 on VDD and 22 on VSS, at the centres of its bump
  table, on the chip's bump array at the same 50 um pitch with the same alternate columns. An
  instance in R0 at origin (X, Y) puts its bumps at (X + 14.352 + 50 i, Y + 24.14 + 50 j) um, so X
  and Y must land them on the array, with the block's column 0 on a VDD column. The second instance
  can be mirrored (MX) so that the two north edges, which carry no signal pins, face each other.
  Its rows are centred on its die, so they fall again at 24.14 and 74.14 um from its lower edge and
  its columns and rails are unchanged: the same rule holds. An MX instance whose lower edge is 100
  um above the first one's origin leaves 1.72 um between the two north edges. Two instances in R0
  stacked at a 150 um pitch leave a 51.72 um channel for the upper one's south pins. Mirroring
  about the y axis (MY) or turning by 180 degrees would swap the rails of every column, since the
  array has an even number of columns. The two instances' rows lie on one 0.27 um grid only when
  their offset up the die is a multiple of it, which 100 um is not, so the chip abuts no rows of
  its own to the west and east edges of both.
* Supply. The drop inside each instance is unchanged, since each draws only through its own bumps,
  but the two instances' current through the package adds. At TT the two draw 508.8 mW at full
  load and 636.0 mW at 1.25 times full load, estimates (t59).
* Clocks. Each ``clk_pix`` and ``reg_clk`` port is a sink with the insertion delay given above.
  No data passes between the instances, so their clocks need be balanced only to their own
  partners. A partner shared by both, such as one host on ``reg_clk``, must meet the budgets of
  both.
* Resets. The instances can share their reset pins. Each synchronizes on its own, so the two can
  leave reset one clock cycle apart, which neither depends on.
* Host port. Each instance has its own port with the same address map and the same ``ID`` value
  (0x0CC10108), so the chip's decoding must tell them apart.
* Scan. The die has 72 chains and 68,296 scan flops. The chip can join chains, and an inverted
  chain stays inverted.
