Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault
below was shown with a failing case, and the plan was fixed before the RTL was written. The last
column names the testbench run or layout run that covers the case, or says that none does yet.
Testbench runs are named by their plusargs.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The clock gate enabled by ``patch_in_valid`` also clocked the valid flop. After a beat and
       one quiet cycle the gate closes with ``patch_out_valid`` still high, so every later slice
       repeats the beat each cycle until the next one.
     - high
     - Only the 256 data flops are gated. The valid flop is on the free-running clock with a
       reset.
     - ``test=patch``
   * - R2
     - A gate enabled only by the swath, an access or a valid stays shut through reset, so gated
       flops keep their power-up state. A ``rec_valid`` that wakes at 1 fills the FIFO, and a
       statistics write enable that wakes at 1 rewrites the table in idle.
     - high
     - Every gate enable is ORed with its domain's synchronized reset, and the minimum reset
       length covers the deepest gated pipeline.
     - ``test=resets`` (each reset alone from a random start), ``test=registers`` and ``test=swaths``
       (both resets together from a random start), ``test=flush`` (the slice's ``rst_n`` for one cycle
       from a random start), ``make reset-x``
   * - R3
     - With ``rst_pix_n`` low alone the ``reg_clk`` side still took requests, and a reset just
       after the acknowledge was raised cut it to about 1 ns, so the access ran again after the
       reset or returned the reset value.
     - high
     - The ``clk_pix`` reset is synchronized into ``reg_clk``, the port acknowledges nothing while
       it is seen, and a cut transfer is acknowledged afterwards with ``host_rdata`` 0 and not
       performed again. ``rst_pix_n`` lasts at least four ``reg_clk`` periods.
     - ``test=resets`` (requests raised in and after a ``clk_pix`` reset), ``test=reset_sweep``
       (``rst_pix_n`` in every ``clk_pix`` cycle of a read and a write)
   * - R4
     - With ``F`` 14 mW, ``P`` 13 mW and ``2S`` 20 to 26 mW the narrow swath came to 60.3 to
       62.6%, over the 60% target, and a refresh under the datapath gate added 6 points to a
       short idle run.
     - high
     - Each slice's stripe, record and FIFO group in the top is gated by the slice enable, FIFO
       entries are gated on write, ``slice_threshold`` has its own gate, and ``F`` is budgeted at
       ``0.5 S``.
     - ``make power-check`` on the synthesized netlists (runs p1, p2: 59.73%) and
       ``make power-check-routed`` on the routed ones (runs p3, p4: 62.69% and 63.01%, open, the patch bus
       alone is 2.25 S)
   * - R5
     - At 2.5 to 2.8 W/mm2 over the slices, a top drop of 1.5 to 2.3% against a 1.6% share.
     - high
     - Slice 0.4% and top 2.0% at the workload, several source points under each bump, M7 pitch
       and M9 width set from the first IR run.
     - slice sign-off (r14, 0.288%); top runs t19 (2.31%, over its share), t20 (1.18%) and t24
       (1.25%, sign-off)
   * - R6
     - Centres in a swath's last two rows wait for rows of the next swath, so the next swath's
       first windows mix two geometries, and the first swath after reset reads line buffer words
       never written.
     - medium
     - Two guard rows at each end of a swath. Only centres in rows 2 to ``R-3`` and columns 2 to
       253 are classified.
     - ``test=swaths`` (the first swath after a random start, whose line buffers hold no written word),
       ``test=long_swath`` (no record from the guard rows) and ``test=workload`` (``252 (R - 4)``
       classified pixels a slice, counted in the statistics)
   * - R7
     - Counting classified pixels gives at most 252/256 a cycle, so a limit of 1.0 always failed.
     - medium
     - The figure counts pixels taken in per cycle while ``stripe_valid`` is high, and the run
       checks ``252 (R - 4)`` classified pixels a slice separately.
     - ``test=workload``
   * - R8
     - A cross-term coefficient of 2 with central first differences and the four-point cross
       difference made a disc of radius 8 read 1.00/r on the axis and 2.49/r at 45 degrees, and
       ``D = 0`` left the bin to a comparator's tie rule.
     - medium
     - The specification fixes the stencils with the coefficient 1/2, and ``D = 0`` has bin 0.
     - ``test=swaths`` (discs of radius 4, 8 and 16, each octant of the contour binned)
   * - R9
     - Equal defects in two identical slices gave equal records, since the record filled the
       stream word.
     - medium
     - The slice sends 61 bits and the merge adds the slice number.
     - ``test=swaths`` (one defect per slice on a row of its own, slice number and column checked)
   * - R10
     - In a flat region one context lasts a whole row, so a read and a write of the statistics
       table meet on one address on one edge, which the macro leaves undefined.
     - medium
     - The read is not issued when its context matches an update in flight, and the macro model
       returns an unknown word on such a collision.
     - ``test=hazards`` (runs such as A,A,A,A and returns such as A,B,A and A,B,C,A, with the
       statistics read back), where a collision would read the macro model's unknown word
   * - R11
     - A line defect across every stripe gives eight records a cycle against one out.
     - medium
     - Every record is delivered or counted in its slice's drop counter, and the specification
       states the loss-free burst.
     - ``test=merge``
   * - R12
     - The plan's 0.14 um2 a cell implied 4% flops where about 15% are named, so the 137 x 68 um
       slice would land at 62 to 68%.
     - medium
     - The outline is sized from the scan netlist's area plus 20% for the tree, repair and hold
       buffers, with 53% measured on the routed slice. That outline routed at 51.4% (r13), and was
       sized again from the routed area.
     - slice sign-off runs r13 (51.4% routed) and r14 (53.4% routed)
   * - R13
     - Two chained products and a 54-bit sum take about 48 gate levels, which three stages cannot
       hold at SS.
     - medium
     - Four product stages (latency 17 of 18), delay-mapped synthesis, and clamped differences,
       which cut the products to 10 by 17 bits.
     - placement runs s3, s12 and sign-off r13 (curvature stages meet at SS)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Choosing ``SLICES`` by cell count can pick 6 or 7. With four slices enabled the narrow
       swath is then at least 66.7% (six) or needs ``F + P <= 0.5 S`` (seven), and no gating
       recovers it.
     - high
     - ``SLICES`` is fixed at 8. The size is set by the slice's own logic, and ``F + P <= 2S``
       stays the check.
     - ``make power-check`` (run p2: narrow swath 59.73%); routed, runs p3 and p4 miss at 62.69% and 63.01%
   * - S2
     - A reset synchronizer that asserts asynchronously reaches some flops before a
       ``clk_pix`` edge and others after it. A host threshold write in progress then clears its
       address but keeps its write enable and corrupts word 0, and clock gate enables see an
       unclocked change.
     - high
     - Plain two-flop synchronizers without an asynchronous clear, so both assertion and release
       are synchronous. Their delay is in the minimum reset length.
     - ``test=reset_sweep`` (``rst_pix_n`` in every cycle of a threshold table write, word 0 read
       back), and the timing run (no asynchronous reset arc is left to time)
   * - S3
     - ``DRAIN`` had no exit condition. Leaving it on the slices' status alone stops a FIFO's
       clock while it still holds records behind a low ``defect_ready``, so its head record is
       delivered again and again and the others are stuck.
     - high
     - ``DRAIN`` ends only when every slice pipeline, record register, FIFO and merge buffer is
       empty, and each FIFO group's clock stays enabled while it holds a record.
     - ``test=merge`` (backpressure across the end of a swath)
   * - S4
     - A ``clk_pix`` reset late in a host read cleared the return data while ``reg_clk`` was
       capturing it, so a mixed word was acknowledged as valid.
     - high
     - The ``clk_pix`` return data register has no reset and is loaded only by a new transfer.
     - ``test=reset_sweep`` (``rst_pix_n`` swept over every cycle of a host read)

Review of release 1.0
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The pin placer chose both levels' pins from connectivity, so the top's south pins moved
       with each new slice view (290 between t27 and t28) and the slice's with the grid. A chip
       team that has placed its blocks around this one cannot take that.
     - high
     - The pin order is a committed source for each level (``pins/``). Both floorplans place
       every signal pin from it and stop on any pin that lands elsewhere, and the pin tables are
       generated from it. The supply pins still follow the power grid's script.
     - floorplan checks and ``make pin-check``, each seen failing on a pin moved 0.192 um
   * - V2
     - The worst setup paths of the top are stripe inputs with about 275 ps of delay cells. The
       input budget counts from a register under the host gate, while the stripe register is
       under the group gate, and the two branches scale differently from SS to FF, so hold at FF
       asks for delay that costs more than twice as much setup at SS.
     - medium
     - Partly fixed. Timed on sign-off's wires, the fast corner asked for 23 of the 91 ps (FF) on
       the worst input, and 666 of the 687 delay cells on the stripe inputs were asked for by no
       hold check: they were padding put in before routing on estimated clocks and wires. The
       routed stage now takes out every hold cell that the extracted wires do not need and
       shortens the rest, and the worst stripe input meets setup by 120.9 ps behind 71.9 ps of
       delay (t38). What stays is asked for by hold at FF: the derates on the clock path that the
       budget's reference register and a stripe register do not share, and the stripe register's
       offset from the mean.
     - ``make stripe-holds`` on each release run
   * - V3
     - The handed-off constraints sourced the sign-off command's own script for their port
       budgets, which the chip team's timer does not have.
     - medium
     - ``make handoff`` writes standalone constraints for each level, mode and corner, with the
       reference register's arrival of the sign-off run folded into each port delay.
     - ``make handoff-sdc-check``: every port's slack in a timer session without the script
       against sign-off's, seen failing on a budget moved by 20 ps
   * - V4
     - The routed slice is at 51.9% utilization (r17) against the 53% that the specification
       plans for die cost.
     - low
     - Fixed in release 1.3: the outline was sized again from the routed area that the chain order
       leaves, to 127.872 x 63.72 um, which routes at 53.54% (r24), and the top, the pin sources
       and the grid were built again around it.
     - ``make slice-utilization`` (a step of ``make signoff``)
   * - V5
     - The slice gate added by this release is open whenever any gate below it is, and a mutant
       that holds its enable or one of its terms high (survivor 8 of the slice's mutants, the
       whole enable stuck at 1; survivor 18 of the top's, ``memory_enable`` stuck at 1) changes
       only power. The bench sees no clock gate's enable without reaching inside the design.
     - low
     - Listed as a weakness of the bench, with the earlier survivors 22 and 93 of the same kind.
       Each term that a control register needs was seen to be needed: removing ``tab_ack``,
       ``ctl_refresh`` or ``tab_req`` from the enable fails the locked bench.
     - ``test=registers`` (the three removals)
   * - V6
     - With the slice gate ahead of the other gates, the equivalence checker's control rule finds
       no partner in the reference for that gate, and the slice's equivalence check of the placed
       netlist ends inconclusive.
     - low
     - The check runs without the control rule and proves the netlist equal to the RTL; pulses on
       the gated clocks that the reference lacks are no longer looked for by it (tools' notes).
       Listed as a weakness of the check.
     - ``make slice-equiv`` (inconclusive with the rule, equal without it); sign-off's ``equiv``
       on the routed netlist

Review of the clock structure plan
----------------------------------

A designed structure for the top's ``clk_pix`` tree, a trunk from the port to the slices' pins and
a tree of the top's own registers beside it (trial k3), was reviewed against the requirements before
it was routed, by working each gate's branch, shift mode, the patch column, a disabled slice, the
host port's crossing and the port budgets at SS and FF through it. The structure was then routed
(t31) and is not used (see `Clock structure` in the specification); each finding's fix says what
became of it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - The two trees share only the port, so a path between a top register and a slice register,
       or between two gates' branches, has about 560 ps of clock path on each side that the
       derates charge in full. ``cfg_thr_gain`` into a slice keeps about 8 ps of setup.
     - high
     - Shown by t31: setup at SS fell from +11.5 to +0.7 ps, on ``cfg_thr_gain[5]`` into slice 0.
       The structure is not used; the release keeps one tree for both levels, whose upper levels
       the slices and the top's registers share.
     - sign-off's slack item of t31 and of the release run
   * - K2
     - Chains stitched by location would mix ``reg_clk`` and ``clk_pix`` flops, and a hop between
       the two clocks in shift needs about 500 ps of hold delay.
     - high
     - Not a fault: each clock has chains of its own (35 on ``clk_pix``, one on ``reg_clk``),
       as the shift constraints list them.
     - ``make scan-shift`` (36 top chains traced and flushed)
   * - K3
     - A scan hop between two gates' branches, or into a slice, needs hold delay that no budget
       gives.
     - medium
     - Each hop is padded by hold repair as the extracted wires need it, and the routed stage
       takes out what they do not. The order by location was kept in release 1.2 on the grounds
       that every register of the top lies within 30 ps of the others, which was the wrong
       measure. The hold cells of release 1.2 by cause (h1) show that hold on a hop asks for the
       derates on the clock path that its two flops do not share. No hop between flops on one
       leaf buffer (unshared path about 2 ps) has a hold cell. Hops between leaves of one gate
       carry 122 cells in the slice and 9 at the top, and hops across branches (median unshared
       path 149 ps at FF) carry 189 and 2,385. Since release 1.3 the chains are ordered on the
       tree after it is built (see `Power grid and scan` in the specification), and the top's
       scan hops carry 43 hold cells and the slice's 29 (h2).
     - ``make hold-causes`` (h1, h2); hold in shift mode at SS and FF, sign-off and flat timing
   * - K4
     - The trunk's delay was sized on estimates, so the slices' registers match the top's only by
       chance once routed.
     - medium
     - Shown: balanced to 2.3 ps at the clock stage, the slices' registers came 72 ps (SS) and
       56 ps (FF) late after routing, and 19.9 ps early and 11.8 ps late once resized (t31). The
       structure is not used. In the release the builder balances the slices' pins against the
       top's registers in one tree.
     - ``slice_balance`` in the top's stage reports
   * - K5
     - Slices 3 and 4 part at the trunk's root, so the patch bus between them sees the derates on
       the whole trunk against the 18 ps that ``patch_in`` allows for skew.
     - medium
     - Measured rather than assumed: flat timing times every bus hop and the west port's inputs
       at SS and FF in both modes.
     - ``make flat-timing`` (bus hops at FF of the release run)
   * - K6
     - The crossings between ``reg_clk`` and ``clk_pix`` keep a hold check under
       ``set_max_delay -ignore_clock_latency``.
     - medium
     - Not a fault: both modes' constraints cut hold both ways with ``set_false_path -hold``, and
       bound setup at one ``clk_pix`` period, each with its reason written.
     - sign-off's ``constrained`` and ``exceptions`` items
   * - K7
     - One reset stage in the spine cannot reach eight slices within 150 ps.
     - low
     - Not a fault: the spine holds one reset register for each slice (``slice_rst_n``).
     - sign-off's slack item
   * - K8
     - Nothing keeps the tree builder from taking the trunk's first buffer as a sink or from
       rebuilding the trunk.
     - low
     - In k3 and t31 the trunk was inserted after the tree was built, its cells and nets kept from
       change, and the slices' offset from the top's mean checked after routing.
     - not in the release
   * - K9
     - The clock gating table listed neither the top's configuration, table return, record, merge
       and register file gates nor the free-running registers, and put the FIFO under the slice
       group gate.
     - low
     - The table lists every gate of the top with what it clocks and its enable, and the
       free-running registers are named; the FIFO's entries have gates of their own on the free
       clock.
     - clock branches report of the release run
   * - K10
     - The plan gave no power figure for idle or full load.
     - low
     - t31 was measured (p19: 1.170 mW for the free-running tree against 0.955 mW in p18), and the
       release's routed power run gives the tree's figure.
     - ``make power-check-routed``
   * - K11
     - The budgets' reference moves by about 240 ps between SS and FF, and a chip tree balanced to
       one corner misreads the other.
     - low
     - The integration notes give the insertion delay at each corner from the release run.
     - integration notes

Review of the release 1.3 layout plan
-------------------------------------

The plan of release 1.3, scan chains ordered on the clock tree, the slice outline at 53% and the
top around it, was reviewed against the requirements before the release run by working the patch
bus across the shorter slice, the macro row at the new width, chain hops in shift mode at FF, the
grid under the threshold table, the top's spine under the shorter row and the utilization rule
through it. The reviewed plan had the first outline of 238 rows, which the chain order then left at
52.87% (r22); the outline of 236 rows that replaced it is judged in the last column.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - Each rail's bumps stand on every M9 strap at y = 25, 50 and 75 um, so bumps of one rail are
       25 um apart up the die and the two rails' bumps 25 um apart along it, against the
       requirements' supply from bumps at a 50 um pitch. The IR figures of releases 1.1 to 1.3
       rest on that bump plan.
     - high
     - Closed by release 1.4. The plan (i2) read the 50 um pitch as that of each rail along the
       row, and two rows a rail (i3) still kept the two rails' columns 25 um apart. Release 1.4
       feeds the top from a 22 by 2 array at a 50 um pitch in both directions, columns
       alternating VDD and VSS, written as the bump table, with the top's M8 and M9 drawn for it
       (*Review of the release 1.4 supply plan*). The top drops 0.874% on VDD and 0.786% on
       VSS against its 2.0% share, and both levels 1.52% and 1.43% at 1.25 times full
       load against 3% (r25, t51).
     - t51; ``make bump-check``
   * - A2
     - The routed utilization is judged as a floor of 53%, and the chain order takes out hold
       cells, so the outline sized from release 1.2's area could fall below it.
     - medium
     - Shown: with the chains ordered, 238 rows routed at 52.87% (r22). The outline was sized
       again from that area, 236 rows, and routes at 53.54% (r23). The floor is kept, as the
       specification's rule asks, and the routed check fails the release if it is missed.
     - ``make slice-utilization`` (a step of ``make signoff``)
   * - A3
     - The plan gave the outline as 2:1 within 0.5%, and 127.872 by 64.26 um is 0.504% off.
     - medium
     - The outline of the release, 127.872 by 63.72 um, is 2.0068:1, 0.34% off. The floorplan
       check holds the core within 0.02 of 2:1.
     - ``make slice-floorplan-check``, ``make slice-utilization``
   * - A4
     - The chain rules (equal lengths, one clock a chain) were checked only at global placement,
       on chains that the clock stage then replaces.
     - medium
     - The floorplan check runs on the routed slice too and counts the chain lengths there, and
       the scan shift check traces every chain from its port in the routed netlists of both
       levels and flushes it.
     - ``make slice-utilization``, ``make scan-shift``
   * - A5
     - The rule against a synchronizer's first stage covers chain ends only, while a first
       stage's output may drive the next flop's scan input anywhere in a chain, as
       ``u_ack_sync.stage1`` did in release 1.2.
     - medium
     - Not changed. In functional mode the scan input is held off by case analysis, and sign-off's
       crossings item, which searches each mode with its case analysis, passes in both modes. A
       chain end is kept off a first stage as before.
     - sign-off's crossings item of the release run
   * - A6
     - Equal lengths over the top's four chains cannot hold while each clock keeps its own chains,
       and a chain cut from a walk of the whole tree can end far from the scan ports.
     - low
     - The lengths are equal within one clock (1,955 to 1,956 on ``clk_pix``, 89 on ``reg_clk``),
       as the specification now says. The scan ports' nets are buffered like other long nets and
       meet shift timing.
     - ``make scan-shift``; sign-off's slack item in shift mode
   * - A7
     - The hold-cause table of release 1.2 links the top's hops into six pieces, not four chains,
       so two hops are missing from it.
     - low
     - Open as a weakness of the report on release 1.2's layout, where two scan inputs in a FIFO
       entry are reached through logic that the trace does not follow. On the release 1.3
       layout the table links 5,952 hops, the flops less the chains.
     - ``make hold-causes`` (h2)
   * - A8
     - The patch output column starts at 120.872 um, inside the threshold table's halo, which
       reaches 121.63 um, so for its north 7 um the column holds blocked sites.
     - low
     - Not changed. The column is a region for the output buffers, which find room below the
       table, and blocked sites take no cell.
     - ``make slice-floorplan-check``
   * - A9
     - The top's own south pins, laid from the die's centre, move 1.728 um against slice 3's pins.
     - low
     - The pin source takes each pin's track only where no other pin is within the spacing, and the
       pin check holds every routed pin to the source.
     - ``make pin-check``
   * - A10
     - The channels' M5 straps stand at new distances from the slice edges, and in t23 a strap at
       an edge pushed 20 patch pins off their heights.
     - low
     - The floorplan stops on any pin that lands off its track or within spacing of a supply wire
       of its layer, and the top's routed pins match the source.
     - top floorplan stage; ``make pin-check``


Review of the release 1.4 supply plan
-------------------------------------

The plan of release 1.4, the block's bumps as a 50 um array and the top's M8 and M9 drawn for it,
was reviewed against the requirements before the release run, on the first layout with the grid
(t45, t46) and its own analysis (i5), by working through it the array at the row's east end, the bumps
over channels and the slice with the fewest bumps of a rail, the spine under the south row, the
mirrored second instance, the worst via stack under one bump at 1.25 times full load and the top's
M7 tracks and M8 and M9 rules.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The IR analysis draws each slice's current at one node of its M6 pins near the slice's
       centre: in i5, 37.6 of slice 3's 47.1 mA on VSS entered through the V6 arrays of the one M7
       strap at x = 471.8 um, and the median V6 array of the slice carried 0.007 mA. The slices'
       ends are never loaded, and the worst bump, via and drop follow the slices' centres.
     - medium
     - Sign-off's IR item draws a hardened block the same way and keeps its figure, which is the
       one judged. ``make top-ir-map`` analyses the same layout with each slice's power spread
       evenly over the V6 arrays of its M6 pins, and the documents give both figures and both sets
       of bump currents.
     - i7 (``make top-ir-map``)
   * - S2
     - With 22 columns the west end column is VDD and the east end column VSS, so VSS reached the
       first 40.85 um of the row and VDD the last 40.85 um along M8 alone, against 26.5 um inside
       the row. The plan did not derive that drop.
     - medium
     - The end columns' straps beyond their pads go to the other rail (3 straps each, after a
       gap of one strap), which cuts the one-sided run to 30 um. With the slices' power spread,
       the worst VDD drop had stood at the east end (i6, 0.623%).
     - t50, i7
   * - S3
     - The block had supply pins only at its west and east edges, on M1, M2, M6 and M8, so an
       abstract of it gave the chip's V9 arrays no pin to land on, and the bump table alone said
       where the bumps go.
     - medium
     - Each of the 8 straps under a pad is a supply pin on M9 over the pad's height (352 pins).
       ``make bump-check`` fails a pad whose pins of its rail cover less than half its width, and
       was seen failing on t49, which had none.
     - ``make bump-check``; the hand-off abstract
   * - S4
     - No current limit is checked for the via stack under a bump, and the plan gave V8 only.
       Under VSS_9_1 at 1.25 times full load in i5: V9 about 1.3 uA a cut, V8 24 uA, V7 43 uA
       and V6 into the slice's pin 0.27 mA a cut, the last from the load of S1.
     - low
     - The kit states no current limit for any metal or via, so none is judged, as the
       integration notes say. ``make top-ir-map`` gives each bump's current, the worst V8 array
       under a pad and the worst V7 and V6 segments of both analyses.
     - i7
   * - S5
     - The plan gave the deck's M9.W.5 as the reason for 2 um straps, but the deck's code flags
       only M9 wider than 4 um, and the technology LEF gives M9 no maximum width.
     - low
     - The text says that the rule states 2 um, which the straps keep to, as M8 keeps to its
       LEF maximum. No wider strap is drawn.
     - sign-off's drc item of t51
   * - S6
     - A strap that only touched a pad's edge was taken as under the pad, so VSS_5_0 and VSS_5_1
       were fed on 9 straps (2,136 VSS points against 2,112 on VDD).
     - low
     - A strap counts only where it overlaps a pad by 1 nm or more; every pad has 8 straps and
       each rail 2,112 points.
     - ``make bump-check``; the sign-off configuration of t51
   * - S7
     - The rule for two instances left out the row grid: 100 um is no whole number of 0.27 um
       rows, so the edge rails of two instances cannot both meet chip rows, and under MX the
       table's row 0 becomes the outer row.
     - low
     - The integration notes say that the edge pins are not for connection, that the chip abuts
       no rows to both instances' west and east edges, and that under MX the rows fall at the same
       heights from the instance's lower edge.
     - integration notes
   * - S8
     - The plan's text of the grid did not match the layout: M7 has VSS at x = 2.0 + 5.4 k um
       and VDD 0.64 um east, and the M9 straps run from y = 0.5 (VSS) or 3.5 um (VDD).
     - low
     - The integration notes and the specification give the straps as the DEF has them.
     - integration notes
   * - S9
     - The plan did not say that the workload's power has the patch bus toggling, and i5 left out
       0.629 mW of cells that its power table, from release 1.3's layout, did not hold.
     - low
     - The full-load window of the workload drives the patch bus, as the specification's power
       section says. The analysis of ``make top-ir-map`` reads the power table of the same
       layout's sign-off and fails when cells of over 1% of the power are missing.
     - i7

Review of the spare cells and the first metal ECO
-------------------------------------------------

The spare plan of both levels and the plan of the first metal ECO (``ERROR`` bit 3) were reviewed
against the requirements on the first layouts with spares (r26, t53) and the first ECO'd top, by
working through them a fix of about ten gates and one or two register bits in each slice unit, the
clock and reset of a spare flip-flop used on ``clk_pix``, a gated clock and ``reg_clk``, the new read
path at SS and FF in both modes, the crossings, the scan coverage and the equivalence of the ECO'd
netlist, and the tie cells' fanout. The ECO fits its spares, meets timing (106.4 ps at
``return_data[3]`` at SS against 187.9 ps in the base) and was proved equal to the patched function
by a separate satisfiability run; its new logic adds no crossing and every input and the observing
register are on chains. Eleven faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The slice's spare flip-flops were on the slice gate's clock, while 3,233 of its 3,267 unit
       registers stand behind the datapath or threshold gate, so a new bit in the compare unit
       would clock through a refresh in which its neighbours hold. At the top both register port
       groups ran on free ``clk_pix`` beside 419 registers of the register file's gate.
     - medium
     - Each group's flip-flops take the clock of the registers beside it (the datapath, threshold
       or slice gate in the slice, the register file's gate for one register port group at the
       top). The specification gives the reset and hold of a new bit as three gates.
     - ``make spare-check`` (the clock of each group is traced to the gate that its plan names)
   * - E2
     - An 11-gate fix did not fit in four of seven unit cases: inside the statistics loop
       (+19.7 ps), at the curvature level compare (+61.2 ps), a minimum-count term into the
       threshold select (about 267 ps needed, 198.6 ps there), and a compare that needs an 18-bit
       equality, for which no group had an XOR or XNOR.
     - medium
     - The specification gives the reach rule and names the logic that takes no metal fix. An
       XNOR2 is added to every group. A wide equality stays beyond one group.
     - the specification's spare section; r28, t55
   * - E3
     - Anchors at the centre of a unit's registers put groups far from its control registers (the
       compare unit's valid pipeline is 50 um from its group), and the seven channel groups stand
       27 to 43 um from any top register.
     - low
     - Not changed. The shares split each unit's registers west to east, so the groups follow the
       bulk of its logic. The channel groups serve the patch bus's port buffers and the slices'
       edge pins, which is what a fix in a channel would join.
     - the spare report of ``make spare-check``
   * - E4
     - Tie levels for a partly used gate: an AOI or OAI input left on its tie-high net can hold
       the gate's output, and the check took any pin of a used spare as right. A copy of the ECO'd
       DEF with the AOI21's B pin on the tie-high net, which makes bit 3 read 1 at every address,
       and one with an input on no net both passed.
     - medium
     - The specification gives the level for an unused input of a used gate, and the check now
       holds used spares too: every input on a net, a remaining tie only on the group's own tie
       nets, the output driving a net. The function itself rests on sign-off's equivalence.
     - ``make spare-check-eco``; its self-test (a used spare with an input on no net); sign-off's
       equiv and rtl items of the ECO
   * - E5
     - A used spare flip-flop could not be stitched into a chain: the floorplan and scan trace
       checks failed any spare flip-flop on a chain.
     - medium
     - The checks skip only spare flip-flops that are on no chain.
     - ``make scan-shift``, ``make eco-scan-shift``
   * - E6
     - Flat timing in shift mode timed almost nothing behind clock gates: with ``scan_en`` held at
       1 by case analysis, the timer passes no rising edge through the kit's clock gate, so 756
       endpoints had a hold path in shift against 72,887 once the gates pass the clock, and the
       run still passed.
     - medium
     - In shift mode, flat timing holds the scan flip-flops' SE pins at 1 and leaves the gates'
       own SE pins free, and fails when fewer endpoints than registers have a hold path.
     - ``make flat-timing``, ``make eco-flat-timing``
   * - E7
     - There is no procedure for a metal fix of the slice, although each slice carries its own
       spares and most of the unit cases are slice logic.
     - medium
     - Open. A slice ECO would follow the top's steps on the slice's final database, with its own
       sign-off configuration and ``[frozen]`` table, new views and abstract, and the top signed
       off again on them; this release makes none.
     - none
   * - E8
     - The plan said that the ECO routes again only the nets that it touched, but the router moved
       one more net (an OR3 output) to clear M2 spacing, and it named V0 among the changed masks.
     - low
     - Worded as it is: the router may move a neighbouring net on M2 to M5, every rerouted net is
       counted by the sign-off figure, and the masks that change are M1 to M5 and V1 to V4.
     - sign-off's frozen item and nets_rerouted figure of the ECO
   * - E9
     - The host cannot tell the two revisions apart while ``OVERFLOW`` is 0, since ``ID`` is the
       same in both.
     - low
     - Not changed: the request asks that nothing else changes. The interface and the integration
       notes say how far the host can tell them apart.
     - the interface's revision section
   * - E10
     - The ECO took 9 of the 15 gates of the only ``reg_clk`` group for ``clk_pix`` logic.
     - low
     - The ECO takes spares only from groups whose flip-flops run on ``clk_pix`` or its gates.
     - the ECO's spare list in its record
   * - E11
     - Counts left from before the spares: the top's free-running ``clk_pix`` sinks, and power
       figures from before the spares.
     - low
     - Counts and power are given from the release 1.5 run.
     - the release run's power step
