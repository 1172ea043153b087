k1 to t37: the top's clock structure and its hold cells
=======================================================

Release 1.1 (t30) clocks the top with the tree builder's own tree from the ``clk_pix`` port, with
the eight slice pins as sinks that carry the slices' internal latency. Its two weakest figures were
the worst stripe input, +11.5 ps of setup at SS behind about 257 ps of delay cells, and the tree's
free-running part, 0.955 mW in every window (p18). A designed trunk was built in four forms, each
to the clock stage, one of them through routing to sign-off's timing (t31) and one to global route
(t35). None came out better than the builder's tree. The stripe inputs' delay cells were traced to a different cause, hold padding
put in on estimates before routing, and the routed stage now takes out what the extracted wires do
not need.

Designed structures
-------------------

Every trial started from the same placement. The trunk was built by query in the clock script: a
buffer inserted at each node of an H-tree before the pins that its branch serves (root at the row's
centre, repeaters, half nodes at x = 268.8 and 811.4 um, pair nodes, a tap under each slice's clock
pin), with a rule of double width and spacing on M4 to M7. Its eight pins came out within 1 ps of
each other in every trial.

.. list-table::
   :header-rows: 1

   * - trial
     - top's sinks
     - result
   * - k1
     - on a branch buffer behind each slice's tap, the nearest by x; leaf trees built by the tree
       builder on the branch nets and on every gate's output net
     - the builder does not balance a gated net against the registers beside its gate: at SS the
       free stripe registers came at 504 ps (mean), the configuration registers at 623, the group
       gates' registers at 719 and the record registers at 818
   * - k2
     - as k1, each branch a clock of its own for the builder
     - each branch balanced within itself (1.5 to 20 ps), but the branches' latencies spread from
       8 to 383 ps with the number and spread of their sinks
   * - k3, t31
     - one tree from the port over the top's registers and gates alone, the slices' pins parked
       on a net of their own while it was built; the trunk from the same port to the slice pins
     - the top's registers within 21 ps at the clock stage (555 to 576 ps at SS). Sized on the
       estimates, the trunk put the slices' registers 2.3 ps (SS) and 1.5 ps (FF) after the
       top's mean there, and 72 ps and 56 ps after it once routed; resized, t31 routed at 19.9 ps
       before (SS) and 11.8 ps after (FF)
   * - k4, t35
     - as k2, with each slice's stripe bands, group gate and record register (placed in a band
       under the slice's ``rec_*`` pins) on its slice's tap, each half's FIFOs and merge node on
       a pair node, the rest on a branch at the root, and every side of every tap delayed up to
       the latest branch
     - branch latencies of 234 to 552 ps needed 106 trim buffers (943 clock buffers against 725),
       and the row still spread from 584 to 640 ps. At global route setup was -87.6 ps and hold
       -57.5 ps, so t35 stopped there
   * - (k4)
     - as k4, with each slice's stripe and record registers, and in a first try its FIFO too, in a
       region the width of its slice
     - the regions kept every other cell out of the spine under the slices and pushed 1,729 of the
       top's registers into the channels. With the FIFOs in them, the merge node's choice, which
       reads the count of all four FIFOs of its half in one cycle, missed setup by 164 ps

The scripts of k3 and t31 and of k4 and t35 are kept beside this record as patches against commit
``60b5678`` (``k3_clock_trunk.patch``, ``k4_clock_branches.patch``); t35 ran the second with the
routed stage of commit ``86ec56e``.

t31 was taken through routing, sign-off's slack item, flat timing and the routed power check (p19).
The split at the port leaves about 560 ps of clock path that the slices' registers and the top's do
not share, and the 5% derates on it cost the paths between them what the balance gained.

.. list-table::
   :header-rows: 1

   * - figure
     - t30 (builder's tree)
     - t31 (trunk and separate tree)
   * - setup at SS, sign-off's slack item
     - +11.5 ps (stripe input)
     - +0.7 ps (``cfg_thr_gain[5]`` into slice 0)
   * - hold at FF
     - +10.8 ps
     - +6.0 ps
   * - hold cells in the top
     - 7,896
     - 8,314
   * - top clock tree, full load
     - 0.955 mW (p18)
     - 1.170 mW (p19)
   * - narrow swath
     - 59.62% (p18)
     - 59.79% (p19)

The release keeps the builder's tree. Its free-running part (181 buffers) reaches 71 gates and 280
free-running registers spread over the whole row, which a trunk does not shorten, and a designed
trunk adds its own wire and buffers on top.

Review
------

The plan of k3 was reviewed against the requirements before it was routed, by working the cases of
each gate's branch, shift mode, the patch column, a disabled slice, the host port's crossing and the
port budgets at SS and FF through it. The findings and what became of each are in the design review
(*Review of the clock structure plan*). Its first finding, the derates on the clock path that the
two trees do not share, is the one that t31 measured.

Hold cells
----------

The stripe inputs' delay cells were timed on sign-off's wires of t30 with the project's stripe-holds
report. The worst input, ``stripe_dist[119]``, met setup by 12.5 ps behind five delay cells of
253.8 ps at SS, and met hold at FF by 67.6 ps with 90.6 ps of them there, so the fast corner asked
for about 23 ps of the 91. Of the 687 delay cells on the stripe inputs' setup paths, 21 were asked
for by a hold check (FF, both modes), and 666 could each be taken out with every check still met.
They came from the clock stage (2,587 cells, on placement estimates with a 6 ps margin) and from
the global route stage's setup repair (4,158 cells, the hold that its own moves break), both on
estimated clocks and wires.

The routed stage now times every hold cell of the top on its worst rising and falling paths in all
four scenes and takes it out where its ends keep a margin without it, one cell after the other on
the timing that the earlier removals left. A second pass gives each remaining delay cell the
shortest of the kit's delay cells that keeps the margin. Hold repair then pads only the ends that
miss.

.. list-table::
   :header-rows: 1

   * - run
     - margins (taken out, padded to)
     - taken out
     - hold cells
     - sign-off setup SS
     - sign-off hold FF
     - flat timing hold FF
   * - t30
     - none
     -
     - 7,896
     - +11.5 ps
     - +10.8 ps
     - +8.6 ps
   * - t32
     - 6, 6 (every end near the margin)
     - 4,582
     - 5,302
     - +39.1 ps
     - -1.0 ps (fail)
     -
   * - t33
     - 12, 6 (missing ends only)
     - 3,814
     - 2,938
     - +40.3 ps
     - +2.1 ps
     - +1.7 ps
   * - t34
     - 16, 10
     - 3,449
     - 3,615
     - +39.7 ps
     - +4.1 ps
     -
   * - t37
     - 16, 10, then shortened
     - 3,449 (374 shortened)
     - 3,615
     - +39.7 ps
     - +4.2 ps
     - +5.7 ps

In t32 hold repair padded 3,139 ends that met the margin narrowly, and sign-off's extraction read
one end that the flow left at 5.6 ps at -1.0 ps. In t33 flat timing read slice 0's patch inputs 10 ps
worse than the slice's view did. The margins of t34 cover both. Shortening the kept cells in the
same pass as the removals (t36) took out 349 fewer cells, so the two passes are kept apart.

The setup at SS is now limited by ``patch_in_valid`` into slice 0 (+39.7 ps in t37), whose HB3
cell (81 ps at SS) the top needs for the slice's 60 ps minimum on its patch inputs against the west
port's 0, as the port budgets set. On t37 the worst stripe input met setup by 120.9 ps behind one
delay cell of 71.9 ps at SS, the stripe inputs carry 362 delay cells, and the input with the most
carries 143.0 ps at SS. Of the 362, 268 are asked for by the FF hold check in both modes (73 of
them at SS too), and 94 stand on no input's worst hold path. What FF asks for is the clock path
that the budget's reference register and a slice's stripe register do not share (the derates on
about 320 ps come to 32 ps), the stripe register's offset from the mean (up to 13 ps late at FF),
and the 8 ps of hold uncertainty, less the input's own 15 ps.

Scan chains
-----------

The top's chains are stitched at global placement by location, before the tree exists, and each
clock has chains of its own. With the builder's tree every register of the top lies within 30 ps
(SS) and 28 ps (FF) of the others (t37), so a chain that passes from one gate's branch to another
sees no more skew than two neighbours on one branch, and the chains keep their order by location.
Of the top's 3,615 hold cells, 2,399 stand on scan chains after the recovery (3,816 of 7,896 in t30;
t37's routed power run p20 counts them).

Not done or unchecked
---------------------

* No designed trunk is in the release. The tree builder balances gated branches only in a tree
  that it builds from a clock's source, so a designed structure needs either per-branch latency
  targets from the builder or a placement that keeps each gate's registers together.
* The free-running tree still draws 0.955 mW at full load (p20; aim 0.60 mW).
* The worst stripe input keeps 71.9 ps of delay cells at SS (aim 60 ps), which the FF hold check
  asks for, and the input with the most keeps 143.0 ps.
* The recovery's margins were set from t32 and t33, not from a sweep.
