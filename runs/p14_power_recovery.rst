p14 to p16: the narrow swath within 60% by power recovery
========================================================

Release 1.0 drew 60.73% of full load in the narrow swath on the routed netlists (p13): full load
76.75 mW, narrow swath 46.61 mW, idle 3.42 mW of standard cells. The target is met when what both
windows draw falls by 1.4 mW, or what only the narrow window draws (the four disabled slices) by
0.56 mW, or a mix of the two. Each change below was made because the breakdown of p13 put the
power there, and each layout was measured by ``make power-check-routed`` on its routed netlists
with extracted wires. The workload and the bench are the locked ones, unchanged.

Three layouts were measured:

* p14: the slice gate in front of the slice's other gates and macro clocks (control still
  free-running), and at the top no buffering against neighbours' switching and hold at global route
  repaired only where it fails.
* p15: p14 with the slice's control registers behind the slice gate too and both levels' pins
  placed from the pin source. This is the layout that the release was built from.
* p16: the release 1.0 slice (r17) under p14's top flow, to tell the top's share from the slice's.

.. list-table::
   :header-rows: 1

   * - figure (mW, standard cells)
     - p13 (release 1.0)
     - p16 (top changes)
     - p14
     - p15
   * - full load
     - 76.751
     - 76.437
     - 76.485
     - 76.485
   * - narrow swath
     - 46.614
     - 46.337
     - 45.894
     - 45.603
   * - idle
     - 3.423
     - 3.506
     - 2.770
     - 2.118
   * - narrow swath, % of full load
     - 60.73
     - 60.62
     - 60.00 (fails)
     - 59.62
   * - idle, % of full load
     - 4.46
     - 4.59
     - 3.62
     - 2.77
   * - ``F`` / ``P`` / ``S``
     - 4.45 / 13.08 / 7.40
     - 3.92 / 13.26 / 7.41
     - 2.95 / 13.35 / 7.52
     - 2.03 / 13.61 / 7.61

The slice and top layouts of p14 and p15 were built in the working tree with 8 and 7 threads; the
release runs (runs/r19_release.rst) build both levels again from clean checkouts and measure
them as p17 and p18.

A disabled slice
----------------

In p13 a slice that the narrow swath leaves off drew 0.199 mW, and its group in the top 0.06 to
0.09 mW. Of the slice's share, 0.135 mW was its free-running clock tree (15 buffers: 12 leaves, the
root and two above them, 0.126 mW) and the clock pins of its 16 clock gates, and 0.052 mW was the
clock pins of 40 free-running registers (34 in the control). The fifteen unit gates sat in a box
at the clock pin, and the tree still spread its leaves over the slice to reach the control's
registers, each delayed to the latency of the gated branches.

The slice gate (``u_slice_gate``) now stands first in the tree, in the same box. Its enable is the
OR of every enable below it (datapath, threshold, the 13 macro clock enables, taken as the terms
that make them: the window's four requests, ``classify_t9``, ``classify_t12`` and the table
ports), which makes every gated clock below it the same as before. In p15 the control's 34
registers are behind it as well, and the enable adds each term on which one of them can change:
``ctl_swath``, ``ctl_refresh`` and ``tab_req`` at the ports, and ``tab_ack``; the swath, the pixel
input register, the refresh and the table access in flight are already in the datapath, threshold
and table terms. Removing ``tab_ack``, ``ctl_refresh`` or ``tab_req`` from the enable fails the
locked bench in each case (test=registers: a statistics word read wrong, a threshold word read
wrong, a host write not acknowledged), so every added term is seen to be needed.

.. list-table::
   :header-rows: 1

   * - disabled slice, narrow window (mW)
     - p13
     - p14
     - p15
   * - slice 4, in all
     - 0.199
     - 0.129
     - 0.031
   * - clock tree and gates
     - 0.135
     - 0.063
     - 0.009
   * - registers
     - 0.052
     - 0.052
     - 0.009
   * - logic and buffers
     - 0.013
     - 0.014
     - 0.013
   * - group 4 in the top
     - 0.057
     - 0.038
     - 0.033

What stays free-running in a slice is the slice gate, the patch data gate and the patch valid
register, on 8 buffers (p15). An enabled slice draws a little more clock power (1.74 against 1.70
mW at full load), for the second gate in its path and the 40 ps that this adds to its insertion.

The top's other cells
---------------------

"F: top other" drew 0.874 mW at full load, 0.841 in the narrow window and 0.008 in idle. The new
table of added cells (``make power-check-routed`` writes ``added_cells.tsv``) traces each cell
that the layout added back to the net it serves. In t28, 1,527 of the 13,863 slew, capacitance and
length repairs sat on the 6 um nets between abutting slices and drew 0.641 mW in both windows; a
further 201 setup buffers on the same nets drew 0.101 mW. The router had put them there at global
route as cures against neighbours' switching on nets into and over hardened blocks (11,608 buffers
on 11,361 nets, its message RSZ-9972), which no limit asks for. The top's stages now turn these
cures off (tools/README.rst); slew, capacitance and length are still repaired to their limits.

.. list-table::
   :header-rows: 1

   * - top's added cells (count; mW full / narrow / idle)
     - t28 (p13)
     - p15
   * - slew, capacitance and length
     - 13,863; 0.781 / 0.774 / 0.117
     - 711; 0.002 / 0.002 / 0.001
   * - of these, between slices
     - 1,527; 0.641 / 0.641 / 0.000
     - 0
   * - setup
     - 8,489; 0.206 / 0.203 / 0.091
     - 5,965; 0.010 / 0.013 / 0.008
   * - hold
     - 7,327; 0.190 / 0.130 / 0.001
     - 7,896; 0.193 / 0.152 / 0.001
   * - of these, patch ports to slice 0
     - 392; 0.090 / 0.090 / 0.000
     - 458; 0.115 / 0.115 / 0.000
   * - of these, scan chains
     - 4,006; 0.006 / 0.004 / 0.000
     - 3,816; 0.002 / 0.002 / 0.000
   * - port buffers
     - 901; 0.253 / 0.217 / 0.004
     - 901; 0.197 / 0.172 / 0.001
   * - clock tree (gated branches included)
     - 733; 1.759 / 1.518 / 1.148
     - 729; 1.658 / 1.450 / 1.177

The hold cells toggle with their nets: those on the patch inputs in both windows, those on the
stripe and other top ports at the rate of their data, and the 3,816 on scan chains only with the
registers that feed them. "F: top other" is 0.163 / 0.139 / 0.001 mW in p15.

Hold at the global route had been repaired to a margin of 6 ps on the global routes' estimate,
which put a group gate's branch 85 ps later than extraction did at the fast corner. That repair
inserted 3,782 cells in t28, among them delay on stripe inputs that sign-off later found 80 ps
over their hold. The route stage now repairs only what fails there and detailed routing starts
with hold down to -10 ps on that estimate; the routed stage repairs hold to the margin on
extracted wires as before.

The patch bus
-------------

``make power-check-routed`` also writes ``patch_hops_slice.tsv`` and ``patch_hops_top.tsv``: for
every patch net, the cells from pin to register, register to pin, or slice to slice, with their
input capacitance (TT views).

.. list-table::
   :header-rows: 1

   * - hop (cells per net; input fF per net)
     - p13
     - p15
   * - slice, pin to register
     - 1.00; 0.89
     - 1.21; 0.96
   * - slice, register to pin
     - 3.32; 2.20
     - 2.98; 2.18
   * - top, ports to slice 0
     - 2.53; 1.33
     - 2.78; 1.41
   * - top, slice to slice
     - 0.96; 0.51
     - 0.00; 0.00
   * - top, slice 7 to ports
     - 1.00; 0.56
     - 1.00; 0.54

Inside the slice every cell has a reason: the register's only output is QN, so an inverter leads
each output; each output port has its buffer; the delay cell at the end of most outputs holds the
specification's output hold (``patch_out`` -70 ps); the input's delay cell is its port buffer.
The extracted patch nets of the slice (flow extraction, p15) carry 0.433 pF, of which 0.077 pF
(18%) is coupling to other nets, so wider spacing could take at most a few percent of the wire
power; the pins alternate between M4 and M6, 0.192 um apart on each layer, and the bus keeps those
layers across the whole width. Nothing in the bus was cut. ``P`` rose from 13.08 to 13.61 mW: the
patch column's clock branch now carries the delay that matches the slice's other registers behind
two gates (1.02 to 1.25 mW), and the wire and pin switching moved with the new layout (6.83 to
7.09 mW).

The top's clock tree
--------------------

The top's free-running tree drew 0.906 mW in every window in p13, and 0.955 mW in p15. It is the
stock tree: in p15 it has 181 free-running buffers (87 BUFx8, 94 BUFx4) feeding 8 slice clock pins,
63 gates and 280 free-running registers, with a path depth of 6 to 14 and latencies of 312 to 541
ps at SS. The slices' pins are reached at depth 6 or 7 and the top's registers 229 ps later, which is
the slice's own insertion: the tree delays each cluster of the top's sinks on its own branch to
that latency, and most of its buffers do that. In p16 the same flow built a tree of depth 11 to 18
with 271 free-running buffers (latency 434 to 630 ps). A trunk along the row with the slices' pins
on an early tap and one shared delay for the top's sinks was planned but not built in this work,
so the top's tree is not designed and stays the largest part of ``F`` (0.955 of 2.03 mW).

Stripe inputs
-------------

The five worst setup paths of t28 were stripe inputs carrying about 275 ps of delay cells. Each
input's budget counts from the register that sign-off takes as the mean arrival (a register under
the host gate), while the stripe register that captures it is under the slice group's gate. The
two branches scale differently between corners: in t28 the capture register was clocked 61 ps
before the reference at SS and 41 ps after it at FF (sign-off's reports), and 56 ps before it at SS
in p15. Hold at FF, in func and shift alike, then
needs delay on the input, and a delay cell's SS delay is about 2.4 times its FF delay, so each
picosecond of hold costs more than two of setup. The cells came from three repairs: the clock
stage (placement estimate, margin 6 ps), the global route stage (margin 6 ps on an estimate that
overstates these branches, now removed), and the global route stage's setup repair, which mends
the hold that its own moves break.

.. list-table::
   :header-rows: 1

   * - worst stripe input at SS, flow's final report
     - t28 (``stripe_diff[8]``)
     - p15 (``stripe_dist[119]``)
   * - setup slack
     - +10.1 ps
     - +9.6 ps
   * - delay cells on it besides the port buffer
     - 5 (HB4, HB2, BUFx4, two HB1; 276 ps)
     - 5 (BUFx2, HB3, two HB2, HB1; 257 ps)
   * - hold cells in the top
     - 7,327
     - 7,896

The route stage's change took away that stage's margin, but the stripe inputs keep their delay,
so the finding stays open: its cause is the branch structure, which the trunk above would address.
A run with a clock-stage hold margin of -20 ps (p15's tree otherwise) stopped at global route with
setup at -128 ps, because the setup repair there refused every move that cost hold (RSZ-9930), so
negative margins ahead of routing were not kept.

Not done or unchecked
---------------------

* The top's clock trunk (above) was not built.
* Keeping the clock gates at their synthesized size through the tree (ICGx1 rather than the
  ICGx8DC that the tree builder chooses) was tried on the slice's tree alone: latency rose from
  204 to 300 ps and the tree from 186 to 227 buffers, so it was dropped.
* The release runs rebuilt p15's layout, with the scan enable tree sized at the routed stage (307
  cells), and their power run p18 matches p15 within 0.001 mW in every window.
