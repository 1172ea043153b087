Context classifier integration notes
====================================

``ccl_top`` is a hard block that classifies the pixels of one imaging channel. The chip holds two
instances, one per channel, and each is a closed layout with its own eight slices, power grid,
clock trees, reset synchronizers and scan chains. These notes give what the chip must provide
around an instance and what it can rely on. The function, ports and registers are given in the
*Context classifier specification* and the *Context classifier interface*.

Each figure names the run that gave it, as the run records keep them. Release 1.3 gave r24
(the routed slice and its sign-off), t44 (the routed top and its sign-off) and p22 (the power of
the routed netlists). Both sign-offs take power and IR drop on the
full-load swath of the workload. The few figures that only earlier runs gave keep those runs' names.
Figures marked as estimates rest on the estimated power or the typical-only timing views of the
SRAM macros (see `Memories`_).

Views
-----

``make handoff`` collects the views of both routed levels into ``build/handoff/``, one folder a
level, without running a layout step again. Each level has the following views (``LEVEL`` is
``ccl_slice`` or ``ccl_top``), 32 files in all.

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

``MANIFEST.txt`` beside the folders gives the commit and each file's size, SHA-256 and source. The
hand-off refuses a sign-off run that did not judge the layout that is there, and fails on any
missing or empty file. For release 1.3 (r24, t44) it also found each clock-to-output arc
faster at FF than at SS, the same 883 signal pins (slice) and 945 (top) in each level's netlist,
abstract and Liberty views, and eight slices in the top's GDS. That manifest names commit
``4373b42`` as dirty, because both sign-off runs had recorded their figures in the repository.

The pin order of each level, with the layer and position of every pin, is given in *ccl_slice pins*
and *ccl_top pins*, which are generated from the level's pin source (``pins/ccl_slice.csv`` and
``pins/ccl_top.csv``).

Outline and pins
----------------

The block is 1,078.704 x 98.28 um with its origin at the lower left, and was signed off in R0
(t44). The eight slices stand in one row along the north edge, from y = 34.56 um to the edge, and
the spine below them holds the top's logic and clock trees. Slice ``s`` stands at
x = 6.048 + 133.92 s um and is 127.872 x 63.72 um, so the channels between slices and at the west
end are 6.048 um and the east end is 7.344 um. Release 1.2 was 1,092.528 x 99.36 um with slices of
129.6 x 64.8 um, so every pin below has moved. The pins stand as follows (t44).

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
and reach its pins from the south, west and east. The straps above M6 are these (t38).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - place
   * - M7
     - vertical
     - 0.544
     - both rails at a 5.4 um pitch over the whole outline, joined to each slice's M6 supply pins
   * - M8
     - horizontal
     - 1.6
     - VSS at y = 5 + 12.5 k um, k from 0 to 7, VDD 2.6 um above each
   * - M9
     - vertical
     - 1.6
     - VSS at x = 10 + 50 k um, k from 0 to 21, and VDD at x = 35 + 50 k um, k from 0 to 20, from
       y = 4.2 (VSS) or 6.8 (VDD) to 93.3 or 95.9 um

Sign-off fed each rail at ideal bumps over its own M9 straps. Every strap has a bump at y = 25, 50
and 75 um, so each rail's bumps stand 50 um apart across and 25 um up, and the columns of the two
rails alternate 25 um apart. The requirements give bumps at a 50 um pitch, and whether this plan
keeps to it is open (see A1 in the design review). With two rows a rail, at y = 25 and 75 um, the
top dropped 1.88% on VDD and 1.47% on VSS (i3, t44's layout), within its 2.0% share. VSS has 66 bumps and VDD 63, since the shorter
row of release 1.3 ends before a 22nd VDD strap. A bump is taken as a 16 um pad, fed every 2 um along
16 um of its strap, which gives 594 points on VSS and 567 on VDD (t44). The supply is 0.7 V at TT. The slice was signed off
with its M6 supply pins as ideal sources, and the top with each slice drawing its own sign-off power
at those pins, so the drops of the two levels add. The drop in the bumps, the package and any
die-level grid is outside these figures and is the chip's own.

The static drop at the required load is given in the *Context classifier specification* (section
Power, IR drop at the required load). Measured on the full-load swath, each level meets its own
share, and the two levels together drop 2.55% on VDD and 2.12% on VSS at 1.25 times full load,
within the 3% limit. That leaves 0.45% (3.2 mV) on VDD and 0.88% (6.2 mV) on VSS for the chip's
bumps and package (r24 and t44, estimates). VDD drops more than in release 1.2 (2.18%), since the
shorter row has one VDD strap on M9 less.

.. list-table::
   :header-rows: 1

   * - power at TT, one instance
     - value
     - source
   * - standard cells at full load, patch bus toggling
     - 77.9 mW
     - r24, t44
   * - 56 macros at full load, estimate
     - 175.7 mW
     - r24, 97.3 mW of Liberty power with 1.5 mW a 1R1W macro and 0.8 mW a threshold table added
       (specification, Power)
   * - full load, estimate
     - 253.6 mW, 362 mA a rail
     - t44
   * - 1.25 times full load, estimate
     - 317.0 mW, 453 mA a rail, 7.2 mA a VDD bump and 6.9 mA a VSS bump
     - t44
   * - standard cells in idle between swaths
     - 2.1 mW
     - p22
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
     - 609, 450, 358
     - 15.1 over 280 registers (12.7 at FF), 50 allowed
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk_pix``
     - 100 MHz
     - 75, 54, 42
     - 0.5 over 83 registers

The insertion delay is the mean arrival of the clock at the top's registers after its port (t44;
519, 390 and 315 ps for ``clk_pix`` in release 1.2, whose tree the tree builder built three levels
shallower), and every port budget counts from it. The top's tree is balanced to the slices. Their clock pins
are reached 405 to 421 ps after the port at SS and the slice's own tree adds 187 ps (r24), so the
slices' registers and the top's see one edge. The chip's tree must bring the clock to the partner
registers of each interface (the renderer, the alignment block, the review-image buffer, the
defect consumer and the host) at that arrival, within a skew that the chip keeps for itself,
because the budgets below hold no clock skew between the block and its partners. The slew at the
clock pins is at most 28.6 ps at TT (t44). The crossings between ``reg_clk`` and ``clk_pix`` are
inside the block.

The project's constraints set each port delay against a register near the mean arrival, through a
procedure of the sign-off command. The hand-off constraints need no such procedure. They are
generated from the project's constraints and the sign-off runs, and give each port delay against the
clock at the port, with that register's arrival in the file's corner added to an input delay and
taken from an output delay. The arrival is the late one for the max delays and the early one for the
min delays, as the sign-off timer takes it, so each corner has its own file, which names its run and
its arrivals in its head. With the clocks propagated, as the file sets them, a timer finds at every
port the slack of the sign-off (r24 and t44, within 0.001 ps in both modes and all three corners),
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
reset pins act on the next clock edge. While a domain is in reset its ports take nothing.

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

An instance has 34,148 scan flops (t44, the scan shift run on its netlists). The chains are ordered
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

Two instances on one die
------------------------

Each instance signs off on its own, and the two share no signal of the block. With two on the die
the following changes.

* Bumps. Each instance needs its own bumps (66 on VSS and 63 on VDD) over its own M9 straps, at the
  points given under `Layers and supply`_ in the block's coordinates. Two instances in R0 share one bump grid
  when their offset is a multiple of 50 um across and 25 um up. The upper instance can also be
  mirrored (MX) so that the two north edges, which carry no pins, face each other. Its bump rows
  then fall at 23.28, 48.28 and 73.28 um from its origin, so an origin 101.72 um above the lower
  instance's keeps both on one grid and leaves 3.44 um between the north edges. Two instances in
  R0 stacked at a 150 um pitch leave a 51.72 um channel for the upper one's south pins.
* Supply. The drop inside each instance is unchanged, since each draws only through its own bumps,
  but the two instances' current through the package adds. At TT the two draw 507.2 mW at full
  load and 634.0 mW at 1.25 times full load, estimates (t44).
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
