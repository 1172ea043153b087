r20 and t38: the release 1.2 run
================================

Release 1.2 was built from a clean checkout of commit ``80fd4fe`` with an empty build folder, on
eight threads (06:26 to 07:47), by ``make signoff SIGNOFF_FLAGS=--record``, ``make handoff``, ``make
handoff-sdc-check`` and then the reports ``make stripe-holds clock-branches``. It gave r20 (the
slice), t38 (the top) and p21 (power on the routed netlists). The slice's layout is byte for byte
that of r19, and the top's that of t37 (runs/k1_clock_structure.rst), whose routed stage takes out
the hold cells that the extracted wires do not need.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - ``slice-views`` (the slice flow and its views)
     - pass
     - 46
   * - ``slice-signoff`` (r20)
     - pass, SIGNOFF PASS
     - 812
   * - ``top-signoff`` (the top flow and t38)
     - pass, SIGNOFF PASS
     - 1,960
   * - ``flat-timing``
     - pass in func and shift at SS and FF
     - 379
   * - ``scan-shift``
     - pass, 4 slice chains and 36 top chains
     - 6
   * - ``reset-x``
     - pass on the RTL and the routed netlists
     - 5
   * - ``vt-check``
     - pass, SLVT 3.65% of the routed cells (5.32% synthesized)
     - 3
   * - ``sram-idle-check`` (synthesized)
     - pass, 20 intervals, 0 faults
     - 74
   * - ``power-check`` (synthesized, estimate)
     - narrow swath 58.09%, idle 2.48% (not judged)
     - 363
   * - ``sram-idle-check-routed``
     - pass
     - 121
   * - ``power-check-routed`` (p21)
     - pass, narrow swath 59.62%, idle 2.77%
     - 498
   * - ``pin-check``
     - pass, 883 and 945 signal pins match the pin source
     - 3
   * - ``abstract-check``
     - pass, no routed shape in the 176 bar pieces
     - 4

Sign-off
--------

.. code-block:: none

   PASS  ir           2 of 2 items passed, 707 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS ccl_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   PASS  ir           2 of 2 items passed, 1032 s
   PASS  gatesim      24 of 24 items passed, 1222 s
   PASS  mutants      2 of 2 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1777 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ccl_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - r20 (slice)
     - t38 (top)
     - t30 (top, release 1.1)
   * - setup slack, SS
     - +26.9 ps
     - +39.7 ps
     - +11.5 ps
   * - hold slack, FF
     - +8.6 ps
     - +4.2 ps
     - +10.8 ps
   * - die area (goal)
     - 8,398.1 um2 (8,400)
     - 108,553.6 um2 (108,600)
     - 108,553.6 um2
   * - cells placed (sign-off's count)
     - 19,245
     - 24,422
     - 28,703
   * - standard cell area
     - 2,782.1 um2
     - 3,706.5 um2
     - 3,983.1 um2
   * - power, full-load window
     - 31.30 mW, 21.96 mW of it macros
     - 253.53 mW
     - 253.58 mW
   * - IR drop, VDD and VSS (share)
     - 0.344% and 0.358% (0.4%)
     - 1.399% and 1.517% (2.0%)
     - the same
   * - mutants, all and control
     - 93.3% and 90% (survivors 8, 22; 92, 93)
     - 96.7% and 100% (survivor 18)
     - the same
   * - clock latency, port skew
     - 185 ps, 15.2 ps
     - 519 ps, 13.6 ps
     - 519 ps, 13.6 ps

Both levels together at 1.25 times the full-load workload drop 2.18% on VDD and 2.34% on VSS
against 3%, as in release 1.1. These figures rest on the specification's macro power estimates.

Flat timing of the top with every slice copy's own netlist and wires gave +19.6 ps of setup at SS
and +5.7 ps of hold at FF in func mode, and +191.0 ps of setup at SS and +10.4 ps of hold at FF in
shift mode. The tightest hold is the patch bus from the west port into slice 0, which the top pads
for the slice's 60 ps minimum; the bus between slices keeps at least 74.7 ps of hold at FF.

Clock tree
----------

The top's ``clk_pix`` tree is the tree builder's, as in release 1.1, and the hold recovery changes
no clock cell. ``make clock-branches`` on sign-off's wires:

.. code-block:: none

   branch  |  gates  |  sinks  |  tree cells  |  latency SS  |  latency FF
   slice clock pins  |  -  |  8  |  -  |  309.9 to 329.1  |  195.7 to 210.6
   free-running registers  |  -  |  280  |  -  |  507.9 to 533.8  |  307.1 to 325.7
   slice group gates  |  8  |  272  |  81 BUFx4, 22 BUFx8  |  508.6 to 533.7  |  307.2 to 328.1
   configuration gates  |  8  |  1560  |  18 BUFx4, 66 BUFx8  |  515.0 to 529.4  |  306.3 to 322.1
   table return gates  |  8  |  512  |  51 BUFx4, 13 BUFx8  |  513.6 to 537.8  |  310.9 to 334.2
   record register gates  |  8  |  488  |  38 BUFx4, 5 BUFx8  |  511.4 to 532.8  |  310.9 to 320.9
   FIFO entry gates  |  32  |  1952  |  162 BUFx4, 20 BUFx8  |  508.9 to 523.6  |  311.9 to 321.0
   merge node gates  |  6  |  384  |  48 BUFx4, 4 BUFx8  |  512.0 to 524.8  |  309.8 to 324.0
   register file gate  |  1  |  419  |  15 BUFx8  |  516.5 to 520.3  |  311.2 to 315.9
   shared tree  |  -  |  -  |  94 BUFx4, 87 BUFx8  |  -  |  -
   FIGURE top_registers_SS 5867 mean 519.4 from 507.9 to 537.8
   FIGURE top_registers_FF 5867 mean 315.5 from 306.3 to 334.2

The latency is 519 ps at SS from the port to the mean of the top's registers, and the registers on
port paths lie within 13.6 ps of that mean (sign-off's figures). The free-running part holds 181
buffers and draws 0.955 mW at full load (p21, against 0.955 mW in p18), over the aim of 0.60 mW.
``runs/ccl_top_clock_tree.png`` is the tree as the tree viewer draws it, and
``runs/ccl_top_clock_nets.png`` and ``runs/ccl_top_clock_spine.png`` its wires.

Stripe inputs
-------------

``make stripe-holds`` times every stripe input on sign-off's wires in both modes at SS and FF and
names, for each delay cell on its setup path, the hold checks whose worst path through the cell
would miss without it.

.. code-block:: none

   FIGURE stripe_worst_setup_ss_ps 120.9 (stripe_valid[2] to g_slice[2].u_stripe.pix_valid$_DFF_P_/D, 1 delay cells, 71.9 ps at SS)
   FIGURE stripe_most_delay_ss_ps 143.0 (stripe_dist[118])
   FIGURE stripe_delay_cells 362
   asked by func_FF,shift_FF: 195 cells
   asked by func_SS,func_FF,shift_SS,shift_FF: 73 cells
   asked by none: 94 cells

Before and after, on sign-off's wires of each top run:

.. list-table::
   :header-rows: 1

   * - figure
     - t30
     - t38
   * - worst stripe input, setup at SS
     - +12.5 ps (``stripe_dist[119]``)
     - +120.9 ps (``stripe_valid[2]``)
   * - its delay cells at SS
     - 5, 253.8 ps
     - 1, 71.9 ps
   * - most delay on one stripe input, SS
     - 279.6 ps
     - 143.0 ps
   * - delay cells on the stripe inputs
     - 687, 21 asked for by a hold check
     - 362, 268 asked for by a hold check
   * - hold cells in the top (on scan chains)
     - 7,896 (3,816)
     - 3,615 (2,399)

What the hold check at FF still asks for is given in runs/k1_clock_structure.rst (hold cells).

Worst paths
-----------

From the sign-off timing reports of func mode, by ``scripts/worst_paths.py`` (cells counted without
the clock tree, and the slowest of them).

.. code-block:: none

   r20 setup, SS
   +26.9 ps  u_curvature.xx_high[0] -> u_curvature.xx_product[25]  33 cells, slowest SDFHx1 74.0 ps
   +27.1 ps  u_stats.select_t11[2] -> u_stats.update_t12[32]  21 cells, slowest SDFHx1 70.9 ps
   +27.6 ps  u_threshold.cross_c[0] -> u_threshold.mean_square_d[27]  36 cells, slowest SDFHx1 66.3 ps
   +30.0 ps  u_threshold.magnitude_b[3] -> u_threshold.cross_c[19]  24 cells, slowest FAx1 97.6 ps
   +31.0 ps  u_stats.select_t11[2] -> u_stats.update_t12[39]  23 cells, slowest SDFHx1 70.9 ps
   r20 hold, FF
   +8.6 ps  u_compare.record_t16[6] -> u_compare.record_t16[5]  1 cells, slowest SDFHx1 29.6 ps
   +8.7 ps  u_window.new_diff_word[18] -> u_window.new_diff_word[24]  1 cells, slowest SDFHx1 29.5 ps
   +8.8 ps  u_stats.band_t10[21] -> u_stats.band_pipe[9][20]  1 cells, slowest SDFHx1 29.7 ps
   +8.8 ps  u_window.new_diff_word[47] -> u_window.new_diff_word[41]  1 cells, slowest SDFHx1 30.0 ps
   +9.0 ps  u_window.new_diff_word[27] -> u_window.new_diff_word[31]  1 cells, slowest SDFHx1 30.1 ps
   t38 setup, SS
   +39.7 ps  patch_in_valid -> g_slice[0].u_slice  3 cells, slowest HB3xp67 80.8 ps
   +47.8 ps  scan_in[31] -> g_slice[7].u_slice  2 cells, slowest HB1xp67 72.7 ps
   +48.6 ps  scan_in[14] -> g_slice[3].u_slice  2 cells, slowest HB1xp67 74.8 ps
   +60.3 ps  scan_in[30] -> g_slice[7].u_slice  2 cells, slowest HB1xp67 70.8 ps
   +64.3 ps  g_slice[0].u_stripe.cfg_thr_gain[5] -> g_slice[0].u_slice  4 cells, slowest SDFHx1 67.5 ps
   t38 hold, FF
   +4.2 ps  g_slice[6].u_stripe.table_rdata[21] -> g_slice[7].u_stripe.table_rdata[48]  2 cells, slowest SDFHx1 40.9 ps
   +6.4 ps  g_slice[3].u_stripe.table_rdata[10] -> g_slice[7].u_stripe.table_rdata[36]  4 cells, slowest SDFHx1 31.1 ps
   +6.8 ps  u_regs.tab_rdata_hi[26] -> g_slice[7].u_stripe.table_rdata[6]  3 cells, slowest SDFHx1 35.4 ps
   +7.2 ps  u_regs.tab_wdata_lo[17] -> g_slice[7].u_stripe.table_rdata[56]  2 cells, slowest SDFHx1 44.1 ps
   +7.8 ps  g_slice[4].u_stripe.table_rdata[59] -> g_slice[7].u_stripe.table_rdata[44]  3 cells, slowest SDFHx1 31.5 ps

The slice is unchanged. The top's setup is now limited by the patch inputs of slice 0, whose delay
cell the slice's 60 ps minimum asks for, and by scan inputs, and its hold by scan hops between the
table return registers of different slices, which stand together near the register port.

Power on the routed netlists (p21)
----------------------------------

Full load 76.43 mW, idle 2.12 mW (2.77%) and the narrow swath 45.57 mW (59.62%), which meets 60%.
``F`` is 2.02 mW, ``P`` 13.61 mW and ``S`` 7.60 mW, so ``F + P`` is 2.06 S. The top's hold cells draw
0.125 mW at full load against 0.193 mW in p18; every other part is within 0.02 mW of p18.

.. list-table::
   :header-rows: 1

   * - part, full-load window
     - p18 (mW)
     - p21 (mW)
   * - ``F``: top clock tree
     - 0.955
     - 0.955
   * - ``F``: top's other cells
     - 0.162
     - 0.129
   * - ``F``: top port buffers
     - 0.062
     - 0.079
   * - ``P``: wire and pin switching
     - 7.09
     - 7.09
   * - hold cells of the top, all parts
     - 0.193 (7,896 cells)
     - 0.125 (3,615 cells)

Unknown net time
----------------

The release 1.1 routed power run (p18) leaves nets unknown for 6.15% of the net time in the
full-load window, 1.05% in idle and 1.01% in the narrow swath (``unknown for 6.15% of the net
time`` in the full window's log). The full-load share comes from the first swath after power-up.
It reads the line buffers and the difference delay before their first write, for one row in buffer
0 and for four rows (20% of the window) in buffer 3, and the slice datapath carries that word until
the rows leave the window. This is 81.19% of the unknown time there (80,082 nets). The table return
registers, which have no reset and are loaded only by a host table read, hold an unknown word
through all three windows (312 registers in slices 0, 5 and 7 and in the top, 1,872 nets with
their buffers). They are 15.31% of the full-load share, 89.31% of idle and 93.29% of the narrow
swath. The rest are compare and statistics registers without reset that stay unknown until the
first classified pixel (3.13%), and the threshold table's read data after the refresh writes
(0.37%, 10.69% and 6.71%).

The power analysis gives an unknown interval the toggle rate and probability of the known rest of
the net, and a net unknown all window no toggles and a probability of 0.5. The timer's own
``read_saif``, which the flow does not use, counts unknown time as quiet and at 0. Both were
confirmed on a two-inverter netlist. The unknown nets of idle and the narrow swath are held, so
only full load moves when the unknown intervals take other activity.

.. list-table::
   :header-rows: 1

   * - activity of an unknown interval (p18)
     - full load (mW)
     - narrow swath, % of full load
     - idle, % of full load
   * - as the known rest of the net (measured)
     - 76.485
     - 59.62
     - 2.77
   * - as the known siblings in the active slices
     - 76.351
     - 59.73
     - 2.77
   * - no toggles
     - 74.907
     - 60.88
     - 2.83

The plausible bound is 0.11 points on the narrow swath. The bound with no toggles, 1.26 points,
exceeds the swath's 0.38 points of margin, so a full-load window free of unknown time would remove
the question. The time at which the return registers took their unknown word was inferred from the
RTL and the bench and not traced in a simulation.

In p21 the shares are 6.26%, 1.06% and 1.01%, since the nets of the hold cells that the top no
longer has are gone, and ``make unknown-nets`` on p21 gives the same sources and bounds: full load
76.434 mW as measured, 76.299 mW with the siblings' activity (narrow swath 59.73%) and 74.856 mW with
no toggles (60.88%). The report was seen failing on a folder without activity files.

Hand-off
--------

``make handoff`` wrote 32 files, found every file present and non-empty, each FF clock-to-output arc
faster than at SS (1,568 in the slice, 1,564 in the top), the same 883 and 945 signal pins in each
level's netlist, LEF and Liberty views, and eight slices in the top's GDS. Its manifest names commit
``80fd4fe`` as dirty, because the sign-off runs had written their figures to ``runs/signoff.csv``.
The hand-off constraints give the top's insertion delay as 519.2, 389.8 and 315.5 ps at SS, TT and
FF (the mean of the late and early arrivals at the reference register).

``make handoff-sdc-check`` timed every port of both levels in a timer session without the sign-off
command's script, with the hand-off constraints and with the project's. In all 12 units every port's
slack agreed within 0.002 ps, against a tolerance of 3 ps, and so did sign-off's own recorded slacks
at the outputs (391 in the top, 392 in the slice).

Not run or unchecked
--------------------

* The clock-structure aims that the run misses (tree power, the worst stripe input's delay) are
  given with their causes in runs/k1_clock_structure.rst.
* The IR and power figures rest on the specification's macro power estimates.
