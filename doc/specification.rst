Context classifier specification
================================

The context classifier compares the aligned die-minus-reference difference of each pixel with a
threshold that depends on the mask geometry around the pixel. The geometry is read from the
signed distance that the database renderer supplies with every pixel. The 5x5 window of
distances around a pixel gives a curvature bin (16 values) and an edge-density bin (8 values),
which together form the pixel's context (128 values). Each context keeps a running mean and
mean square of the difference, and a pixel is reported as a defect when its squared deviation
from the context mean exceeds the context threshold. Between swaths the thresholds are derived
again from the statistics.

The block has two levels. ``ccl_slice`` is a hardened partition that classifies one stripe of the
swath at one pixel per ``clk_pix`` cycle. ``ccl_top`` places ``SLICES`` slices in one row from west
to east and holds the stripe input registers, the merge of the slices' records onto one defect
stream, the swath sequencer and the host register port. ``SLICES`` is 8. The ports and registers
are listed in the interface description (*Context classifier interface*).

``SLICES`` is fixed at 8 rather than chosen by cell count. The narrow-swath
power target needs ``F + P <= 2S`` with eight slices (see `Power`_), and with six or seven slices
no gating can meet it, because four enabled slices then carry more than 60% of the gated power.

Stripes and swaths
------------------

A swath is cut into eight stripes of 256 columns. Column 0 and 1 and columns 254 and 255 of a
stripe are guard columns that overlap the neighbouring stripes, so each slice classifies columns 2
to 253, which are 252 columns of the swath. Stripe column ``c`` of slice ``s`` is swath column
``252 * s + c - 2``.

A swath has ``R`` rows (register ``ROWS``, 5 to 65535). Rows 0, 1, ``R-2`` and ``R-1`` are guard
rows. A pixel is *classified* when it is the centre of a window whose row lies in 2 to ``R-3``
and whose column lies in 2 to 253, so each enabled slice classifies exactly ``252 * (R - 4)``
pixels a swath. No classified window reaches outside its own swath, and no window reads a line
buffer word that was not written in the same swath.

Each pixel carries two values:

.. list-table::
   :header-rows: 1

   * - value
     - width
     - format
   * - distance ``d``
     - 16
     - two's complement, 1/32 pixel a step, positive outside the mask pattern
   * - difference ``x``
     - 8
     - two's complement grey levels, die minus reference

Pixels arrive in row order, one row of 256 pixels after another. The first pixel of each row is
marked by ``sol`` (start of line). A slice counts the pixels that it takes in a swath and derives
row and column from that count (``row = n / 256``, ``col = n % 256``). Pixels offered before the
first ``sol`` of a swath are not taken. A ``sol`` on a pixel whose column is not 0 sets the
slice's framing error flag (``ERROR`` bits 15:8) and is otherwise ignored. After ``256 * R`` pixels
the slice takes no more pixels until the next swath. A ``sol`` on a pixel that is not taken is
ignored.

Slice function
--------------

Window
~~~~~~

The window is the 5x5 block of distances ``d[i][j]`` with the centre at ``i = j = 0``, ``i``
counting rows downward (later rows positive) and ``j`` counting columns to the east. When the
pixel at row ``r`` and column ``c`` arrives, the window centred on row ``r - 2`` and column
``c - 2`` is complete. Four line buffers hold the distances of rows ``r - 1`` to ``r - 4``, four
distances to a word at word address ``c / 4``. The difference is delayed by two rows in a fifth
memory, eight differences to a word, and by two columns in registers, so that the difference of
the window centre is classified with its window.

Curvature
~~~~~~~~~

First and second differences over the centre 3x3 of the window:

.. code-block:: none

   gx  = d[0][1] - d[0][-1]
   gy  = d[1][0] - d[-1][0]
   gxx = d[0][1] - 2 d[0][0] + d[0][-1]
   gyy = d[1][0] - 2 d[0][0] + d[-1][0]
   gxy = d[1][1] - d[1][-1] - d[-1][1] + d[-1][-1]

``gx`` and ``gy`` are clamped to -255 to 255, and ``gxx``, ``gyy`` and ``gxy`` to -511 to 511. A
true signed distance at 1/32 pixel gives at most 64 for a first difference and 256 for a second
difference, so the clamps bind only on corrupt data and narrow the products. The curvature is
taken from

.. code-block:: none

   N = 2 gxx gy^2 - gx gy gxy + 2 gyy gx^2
   D = gx^2 + gy^2

``N / (2 D)`` is the level-set curvature ``div(grad d / |grad d|)`` of the distance scaled by 32
pixels. The coefficient of the cross term is 1/2 of the usual 2 (written here as 1 against 2 on
the other terms) because the central first differences are twice the derivative and the
four-point cross difference is four times it. With these stencils the ratio does not depend on
the direction of the edge. ``N`` needs 29 bits and ``D`` 18 bits.

The magnitude level ``L`` is the number of ``k`` in -3 to 3 for which

.. code-block:: none

   8 |N| >= 3 D 2^(k + 3)

holds, so the edges lie at a scaled curvature ``N / 2D`` of 1.5 times a power of two (0.1875 to
12, which is a radius of 171 to 2.7 pixels). The curvature bin is:

.. list-table::
   :header-rows: 1

   * - condition
     - bin
   * - ``D = 0``
     - 0
   * - ``D > 0`` and ``L = 0``
     - 1
   * - ``L > 0`` and ``N > 0`` (convex, such as the outside of a disc)
     - ``1 + L`` (2 to 8)
   * - ``L > 0`` and ``N < 0``
     - ``8 + L`` (9 to 15)

Edge density
~~~~~~~~~~~~

A window pixel is an edge pixel when ``|d| < EDGE_LEVEL`` (``|-32768|`` is 32768). The count
``e`` of edge pixels over the 25 pixels of the window gives the density bin, which is the number
of the seven edges ``DENSITY_EDGE[0..6]`` (5 bits each) for which ``e >= DENSITY_EDGE[i]``.

Context
~~~~~~~

The context is ``{curvature bin, density bin}``, seven bits with the curvature bin in bits 6 to 3.

Statistics
~~~~~~~~~~

The statistics table holds one 64-bit word for each context:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - 63:44
     - ``mean``
     - signed, 12 fraction bits (grey levels)
   * - 43:16
     - ``msq``
     - unsigned, 12 fraction bits (grey levels squared)
   * - 15:0
     - ``count``
     - unsigned, saturates at 65535

Every classified pixel updates its context's word with the weight ``2^-k`` (``k`` from
``STATS_CFG``, 0 to 7), using the word as left by every earlier classified pixel:

.. code-block:: none

   mean'  = mean + ((x * 2^12 - mean) >>> k)
   msq'   = msq  + ((x^2 * 2^12 - msq) >>> k)
   count' = min(count + 1, 65535)

``>>>`` is an arithmetic shift right, which rounds toward minus infinity. The new values lie
between the old value and the target, so neither field can overflow. The table is not cleared by
reset. It is written to zero by the host through the table access before the first swath. A mean
written by the host must lie within -128 to 127 grey levels, the range that updates keep. For a
larger mean the compare is free.

Each update is visible to the next classified pixel of the same context, even the very next
pixel. The statistics unit reads the word of a context ahead of the update and forwards every
update that the read cannot yet see. A read whose context equals that of an update in flight is
not issued, so that a read and a write never meet on one address on one clock edge.

Compare and defect records
~~~~~~~~~~~~~~~~~~~~~~~~~~

The squared deviation uses the mean before the pixel's own update (``mean`` above):

.. code-block:: none

   dq = (x * 2^12 - mean) >>> 10        (quarter grey levels, -1020 to 1020)
   sq = dq^2                            (1/16 grey level squared, 20 bits)

The threshold ``T`` of the context is 14 bits, in grey levels squared. The pixel is a defect when
``sq > 16 T``. A defect gives one 61-bit record:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 60:59
     - swath number, the two low bits of the count of swaths started since reset
   * - 58:43
     - row of the window centre in the swath
   * - 42:35
     - stripe column of the window centre (2 to 253)
   * - 34:28
     - context
   * - 27:20
     - difference ``x``
   * - 19:0
     - ``sq``

The top adds the slice number in bits 63:61 of the defect stream word.

Threshold refresh
~~~~~~~~~~~~~~~~~

The threshold table holds 64 words of 28 bits, each with two thresholds: bits 13:0 for context
``2w`` and bits 27:14 for context ``2w + 1``. A refresh derives every threshold from the
statistics:

.. code-block:: none

   var = max(0, msq - ((mean * mean) >> 12))                (grey levels squared, 12 fraction bits)
   T   = THR_DEFAULT                                         if count < THR_MIN_COUNT
   T   = min(16383, max(THR_MIN, (var * THR_GAIN) >> 16))   otherwise

``THR_GAIN`` is the square of the number of standard deviations, with four fraction bits (144 is
3 sigma). A refresh reads each statistics word exactly once, writes each threshold word exactly
once and ends within 200 ``clk_pix`` cycles.

Pipeline and record latency
---------------------------

A slice takes a pixel in the cycle in which ``pix_valid`` is high at its pins, and the record of
the window completed by that pixel is driven on ``rec_valid`` and ``rec_data`` exactly 17 cycles
later. The limit is 18 cycles, so one stage is left for placement. The pipeline after the window
moves every cycle, whether or not pixels arrive, so the latency does not depend on gaps in the
stripe.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
     - after the pixel
   * - pix input register
     - 1
     - 1
   * - window column and window registers (line buffer words are read ahead of need)
     - 1
     - 2
   * - first and second differences, clamps, edge flags
     - 1
     - 3
   * - curvature products, edge count
     - 4
     - 7
   * - curvature and density bins, context
     - 2
     - 9
   * - statistics and threshold reads, registered
     - 2
     - 11
   * - update and forwarded mean
     - 1
     - 12
   * - squared deviation
     - 2
     - 14
   * - compare
     - 1
     - 15
   * - record format and ``rec`` output register
     - 2
     - 17

In ``ccl_top`` the stripe register adds one cycle ahead of the slice, and the merge adds four
cycles after it when no other record competes and ``defect_ready`` is high: the record register,
the FIFO, node A or B and node C. A record therefore leaves ``defect_valid`` 22 cycles after the
last pixel of its window is taken at ``stripe_valid``.

Statistics loop
~~~~~~~~~~~~~~~

The context of a pixel is registered at cycle 9. The statistics read is issued in that cycle,
its data is registered at cycle 11, the update is computed in cycle 11 and registered at cycle
12, and the write is issued from that register in cycle 12. Three later pixels are then in
flight whose updates the registered read cannot see, so the forwarding network is three deep (the
update register and two delayed copies). Its one-hot selects are registered one cycle ahead from
the context pipeline, so the loop is a register, a four-way one-hot multiplexer, the update
arithmetic and the update register.

Top function
------------

Stripe registers
~~~~~~~~~~~~~~~~

Each slice's stripe inputs (``stripe_valid``, ``stripe_sol``, ``stripe_dist``, ``stripe_diff``)
pass one register stage in the top before the slice's ``pix`` pins. Stripe inputs of a slice
that is not enabled, or that arrive outside ``SWATH``, are not taken.

Record merge
~~~~~~~~~~~~

Each slice's records pass a record register and a four-entry FIFO under the slice, then a
round-robin tree: node A takes slices 0 to 3, node B slices 4 to 7, and the centre node C takes
A and B and drives the defect stream. Every node holds a two-entry output buffer, so that no
ready signal crosses the row in one cycle. All decisions of a cycle use the state at its start:

1. A record in the record register is written to the FIFO if the FIFO holds fewer than four
   records. Otherwise it is dropped: the slice's overflow flag is set and its drop counter,
   which saturates at 65535, counts it.
2. A node whose buffer holds fewer than two records takes one record from the first non-empty
   input after the one that it last took from (round robin; after reset input 0 comes first) and
   adds the slice number (nodes A and B).
3. ``defect_valid`` is high while node C's buffer holds a record, and ``defect_data`` is its
   oldest record. The record leaves when ``defect_ready`` is also high.

Every record is either delivered once or counted once in its slice's drop counter. Records of one
slice leave in their order, and records of different slices interleave by the round robin.

With ``defect_ready`` high, one slice alone can deliver records every cycle without loss, since
the path carries one record a cycle. When every slice produces records in the same cycles (a line
defect across the swath), each slice delivers at least the first four records of its burst and
drops the rest of a long burst. The exact number follows from the rules above and is computed by
the reference model.

Swath sequencer
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - action
     - leaves for
   * - ``IDLE``
     - host table access allowed
     - ``SWATH`` on ``CTRL.START``; ``REFRESH`` on ``CTRL.REFRESH``
   * - ``SWATH``
     - the slices enabled in ``SLICE_EN`` take ``R`` rows each
     - ``DRAIN`` when every enabled slice has taken ``256 R`` pixels
   * - ``DRAIN``
     - records leave
     - ``REFRESH`` when every slice pipeline, record register, FIFO and merge buffer is empty
   * - ``REFRESH``
     - each enabled slice derives its thresholds
     - ``IDLE`` when every enabled slice has finished

``SLICE_EN`` and ``ROWS`` are taken when the swath starts. ``DRAIN`` waits for as long as
``defect_ready`` holds records back, so that no FIFO is stopped while it holds a record.

Host register port
~~~~~~~~~~~~~~~~~~

The host port runs on ``reg_clk``. A transfer crosses to ``clk_pix`` by a four-phase request and
acknowledge through two-stage synchronizers, is performed there, and returns. Address, write data
and read data cross as held data, stable while the request or acknowledge that qualifies them is
high. Register behaviour, the table access and the outcome of every conflict are given in the
interface description.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - drives
   * - ``clk_pix``
     - 1.0 GHz
     - 100 MHz
     - every slice, the stripe registers, the merge, the sequencer, the register file and the
       clk_pix side of the host port
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk_pix``
     - 100 MHz
     - host port capture and return registers

Functional mode is specified at these frequencies, for which the reset lengths and the host port
are derived.

Timing holds at SS (0.63 V, 100 C) for setup and hold and at FF for hold, with 5% derates on
cells and nets, 30 ps setup and 8 ps hold uncertainty. Power and IR drop are judged at TT.

Resets
~~~~~~

``rst_pix_n`` and ``rst_reg_n`` are asynchronous active-low inputs. Each passes a two-stage
synchronizer of plain flip-flops in its own domain, so that both assertion and release reach the
logic on a clock edge. Every other flip-flop takes the synchronized reset as a synchronous reset,
and every clock gate's enable is ORed with the synchronized reset of its domain, so gated flops
see the reset too. A synchronizer that cleared asynchronously would let the reset reach some
flops before an edge and others after it, which corrupts a table write in progress and can
violate the clock gates' enable setup. In ``test_mode`` the synchronizers are bypassed and the
reset inputs act on the next edge in the top and one edge later in the slices. ``ccl_slice``
receives ``rst_n`` from the top's ``clk_pix`` synchronizer through one more register stage in the
spine.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - derivation
   * - ``rst_pix_n``
     - 40 ns (4 ``reg_clk`` periods)
     - 2 ``clk_pix`` cycles of synchronizer, 1 of spine stage and 1 to apply it clear every
       ``clk_pix`` flop, since each clears on the first edge. The host port must also see the
       reset in ``reg_clk`` (2 periods of synchronizer plus 1 of phase) and drop its request
       (1 period) before the ``clk_pix`` side leaves reset.
   * - ``rst_reg_n``
     - 30 ns (3 ``reg_clk`` periods)
     - 2 periods of synchronizer and 1 to apply it.
   * - both together
     - 40 ns
     - the longer of the two

A reset of ``clk_pix`` alone clears the slices, the merge, the sequencer and the registers, and
loses every pixel and record in flight. The statistics, threshold and line buffer memories keep
their contents. While it is seen in ``reg_clk`` the host port acknowledges nothing. A transfer
that it cut is acknowledged once after the reset ends, with ``host_rdata`` 0, and is not performed
after the reset. A transfer that the ``clk_pix`` side had performed before the reset is still
acknowledged once, with its true read data, because the return data register has no reset and
is loaded only by a new transfer. For the same reason the ``clk_pix`` side's acknowledge flop has
no reset: it keeps its value through a ``clk_pix`` reset and falls once the request is seen low,
so that an acknowledge raised just before the reset is not cut too short for ``reg_clk`` to see.

A reset of ``reg_clk`` alone clears the host port. A transfer whose request had reached
``clk_pix`` may be performed there, but it is not acknowledged. The host must start again after
the reset. A request held high through the reset, alone or with ``rst_pix_n``, is taken as a new
transfer when the reset ends.

While a domain is in reset its ports accept nothing: no pixel, no patch beat, no host request,
and ``defect_valid``, ``patch_out_valid`` and ``host_ack`` are low.

Clock gating
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - gate
     - clocks
     - enabled while
   * - slice
     - the control and every gate and macro clock below, all of the slice but the patch column
     - a gate below is enabled, a swath or refresh command or table request is at the ports, a
       swath or refresh runs, or a table access or its acknowledge is in flight
   * - slice datapath
     - window, curvature, density, statistics, compare, record
     - the slice is in a swath or its pipeline holds a pixel or record
   * - slice threshold
     - ``slice_threshold``
     - a refresh runs
   * - macro clocks
     - each read and each write clock of every macro
     - that port's enable is high
   * - patch data
     - the 256 ``patch_out_data`` flops
     - ``patch_in_valid`` is high
   * - top slice group
     - a slice's pixel and status registers, its FIFO's write pointer and the record gate
     - the slice is enabled for the swath and the swath runs, a pixel is offered, or a record is
       held
   * - top record
     - a slice's record register, behind the slice group gate
     - the slice offers a record (``rec_valid``)
   * - top configuration
     - a slice's configuration registers
     - the host loads them
   * - top table return
     - a slice's table return registers
     - the slice acknowledges a table access
   * - FIFO entry
     - each FIFO entry
     - the entry is written
   * - merge node
     - the head and the tail entry of each node's output buffer, one gate each
     - the entry is loaded
   * - register file
     - the registers, drop counters and status flags of the register port
     - a host write, the end of a table read, a dropped record or a framing error

Each enable is also high while its domain is in reset. The slice gate comes first in the slice's
tree and every other slice gate but the patch data gate is behind it, so a slice that is not
enabled for the swath clocks only that gate and its patch column. The ``patch_out_valid`` flop is on
the free-running clock with a reset, so that it falls after the last beat. In ``shift`` mode
``scan_en`` opens every gate through its test enable.

The top's free-running registers are the stripe registers' control, the spine's reset stage of each
slice (one register a slice), the sequencer, the merge nodes' state, the reset synchronizer and the
``clk_pix`` side of the host port with its request synchronizer and acknowledge flop, 280 in all,
and from release 1.5 the 32 spare flip-flops of the 16 top groups on ``clk_pix`` (see `Spare
cells`_), 312 with them. The branch table of `Clock structure`_ is of release 1.4 (t51), before the
spares.

Clock structure
~~~~~~~~~~~~~~~

``clk_pix`` enters at its port on the south edge (x = 487.4 um) and reaches the eight slices' clock
pins and the top's 71 gates and 280 free-running registers through one tree, which the tree builder
builds from the port. The slices are its sinks with the latency of their own tree, which their
timing views give, so their pins are reached earlier than the top's registers. As the builder left
them, the slices' registers saw the edge 8 to 31 ps before the top's at FF and 19 to 49 ps before at
SS (t57), and an input into a slice that met hold against the top's registers missed it against the
mean of both levels. After the tree, clock buffers (LVT BUFx4) ahead of each slice pin, one or two a
slice and 12 in all, bring the mean arrival at the slice's registers, which its views state for each
corner, to within half a buffer's delay of the top's at FF. On the routed top the slices' registers
come 0.0 to 7.3 ps after the top's at FF and within 8.8 ps of them at SS (t59), so the registers of
both levels see the edge together. The builder balances each gate's branch against the registers
beside the gate, so every register of the top, under any gate or none, comes within 31 ps of the
others at SS and 28 ps at FF (t51). The builder chooses the tree's depth itself: in release 1.3 it
built the tree about 90 ps later at SS than in release 1.2, on slice views that differ by at most 4
ps in their clock paths (record of the release 1.3 run, o1), and in release 1.4, on the same slice
views and a new grid, about as early as in release 1.2 (527 ps of insertion at SS against 609 ps and
519 ps). The tree is built of LVT BUFx4 and BUFx8, the cells of the slice's own tree, with the
gates' LVT ICGs. ``reg_clk`` has its own tree from its port.

.. list-table::
   :header-rows: 1

   * - branch
     - gates
     - registers
     - tree cells behind the gates
     - latency, SS (ps)
     - latency, FF (ps)
   * - slice clock pins
     -
     - 8 pins
     -
     - 322.4 to 338.8
     - 194.1 to 210.5
   * - free-running registers
     -
     - 280
     -
     - 514.2 to 536.3
     - 307.6 to 326.4
   * - top slice group (pixel, status, FIFO pointer)
     - 8
     - 272
     - 98 BUFx4, 25 BUFx8
     - 512.9 to 534.6
     - 304.7 to 330.1
   * - top record
     - 8
     - 488
     - 63 BUFx4, 4 BUFx8
     - 518.8 to 538.5
     - 308.8 to 325.0
   * - top configuration
     - 8
     - 1,560
     - 40 BUFx4, 112 BUFx8
     - 523.5 to 534.8
     - 311.3 to 328.8
   * - top table return
     - 8
     - 512
     - 61 BUFx4, 9 BUFx8
     - 524.2 to 543.7
     - 319.0 to 332.0
   * - FIFO entry
     - 32
     - 1,952
     - 248 BUFx4, 39 BUFx8
     - 519.6 to 530.1
     - 306.6 to 323.3
   * - merge node
     - 6
     - 384
     - 40 BUFx4, 9 BUFx8
     - 517.8 to 529.0
     - 307.4 to 323.0
   * - register file
     - 1
     - 419
     - 25 BUFx8
     - 527.6 to 531.0
     - 322.4 to 325.1

The free-running part, from the port to the gates, the free-running registers and the slice pins,
holds 205 buffers (130 BUFx4 and 75 BUFx8). The table comes from ``make clock-branches`` on sign-off's
wires of t51.

A designed trunk, an H-tree from the row's centre to a tap under each slice's pin, was built and
measured in four forms (k1 to k4, t31 and t35) and is not used. The tree builder balances gated
branches only in a tree that it builds from a clock's source. With the top's registers on the
trunk's taps, their gated branches came 100 to 300 ps after the free-running registers, or the
branches' latencies spread from 234 to 552 ps with their sinks. With the top's registers on a tree
of their own beside the trunk, the two trees share only the port, and the derates on the 560 ps of
clock path that they do not share took setup at SS from +11.5 ps to +0.7 ps (t31), while the
free-running clock power rose from 0.955 to 1.170 mW.

Hold is padded before routing on estimated clocks and wires, and the routed stage takes the padding
back where the extracted wires do not need it. Each hold cell of the top is timed on its worst
rising and falling paths in func and shift at SS and FF and taken out where its ends keep 16 ps
without it. Each delay cell that stays is then made the shortest of the kit's delay cells that
keeps 16 ps, and hold repair pads the ends that still miss to 12 ps. The margins cover sign-off's
extraction, which read the flow's ends up to 7 ps worse (t32) and ``patch_in_valid``, padded to
10 ps, at 5.4 ps (t54), and flat timing, which read slice 0's patch inputs 10 ps worse than the
slice's view (t33). On a path with less than 40 ps of setup a hold cell keeps only the 12 ps
margin, both when it is taken out and when it is shortened, also after hold repair: this took
``patch_in_valid`` into slice 0 from +9.1 to +25.9 ps at SS (t40, t43).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - wrapper
     - use
   * - line buffers 0 to 3
     - ``fakeregfile_64x64``
     - ``ram_1r1w_64x64``
     - one row of 256 distances each, four to a word
   * - difference delay
     - ``fakeregfile_64x64``
     - ``ram_1r1w_64x64``
     - two rows of 256 differences, eight to a word
   * - statistics table
     - ``fakeregfile_128x64``
     - ``ram_1r1w_128x64``
     - one word for each context
   * - threshold table
     - ``fakeram7_64x28``
     - ``ram_1rw_64x28``
     - two thresholds to a word

Every enable (``ren_in``, ``wen_in``, ``ce_in``, ``we_in``) is low in any cycle without an access,
and each macro clock is gated by the same enable. After a refresh every enable stays low until the
next swath or host table access. The project's behavioural models of the three macros return an
unknown word for a read that meets a write on the same address and edge, and for a read of the
single-port table in a write cycle.

Power
-----

With ``F`` the power that no slice enable gates, ``P`` the patch bus and ``S`` one slice's gated
power (its own logic and its group in the top), the narrow swath with four of eight slices is
``(F + P + 4S) / (F + P + 8S)``, which is at most 60% when ``F + P <= 2S``. ``F`` is budgeted at
``0.5 S``. Idle power between swaths must be at most 15% of full load. The figures are measured at
TT on the testbench's workloads (full load, idle, narrow swath).

The ratios are judged on the routed netlists of both levels with their extracted wires
(``make power-check-routed``). The same ratios on the synthesized netlists are an early estimate,
and the split into ``F``, ``P`` and ``S`` is a diagnostic that the power record breaks down part by
part: neither is a target. The patch bus's wires and pins alone draw about 7 mW at full load.
Release 1.0 missed the narrow swath at 60.73% (p13). The slice gate (see `Clock gating`_), which
leaves a slice that is not enabled 0.03 mW of its 0.20, and the top's repairs without buffers
against neighbours' switching brought it to 59.62% (p15), and releases 1.1 and 1.2 draw the same
59.62% (p18, p21). Release 1.5, with its spares, draws 59.70% in the narrow swath and 3.07% in idle
(p24), and release 1.6 59.74% and 3.11% (p25: 77.3 mW at full load, 46.2 mW narrow, 2.4 mW idle).
The spare flip-flops stop with the gates of
the registers beside them, and those on the top's free-running clock draw about 0.04 mW by their
Liberty clock-pin power (an estimate, not measured apart).

The static IR drop at 1.25 times full load must be at most 3% per rail, which is 2.4% at the
full-load workload since the drop scales with current. The slice takes 0.4% and the top 2.0%.
Macro power for analysis is 1.5 mW per 1R1W macro and 0.8 mW per threshold table, both estimates.

Unknown net time
~~~~~~~~~~~~~~~~

The gate-level runs that give the window activity start every flip-flop from a random value, yet a
net is still unknown (X) wherever a macro model returns an unknown word and a register takes it. In
the release 1.1 routed power run (p18) the nets are unknown for 6.15% of the net time in the
full-load window, 1.05% in idle and 1.01% in the narrow swath (6.26%, 1.06% and 1.01% in p21, which
has fewer hold cells). A window above 10% is not measured.

.. list-table::
   :header-rows: 1

   * - source of the unknown value
     - owner and nets
     - full load
     - idle
     - narrow swath
   * - line buffers and difference delay, read before their first write
     - read data of every slice's five 64x64 macros (2,560 nets), the slice datapath behind them
       (13,238 register and 64,214 gate outputs) and 70 nets in the top
     - 81.19%
     - 0
     - 0
   * - table return registers, which have no reset
     - ``tab_rdata`` in ``slice_ctrl`` (156 bits in slices 0, 5 and 7), ``table_rdata`` in the
       top's slice groups (156 bits), with their ports and buffers (1,872 nets)
     - 15.31%
     - 89.31%
     - 93.29%
   * - datapath registers without reset, until the first classified pixel
     - ``threshold_t11`` to ``threshold_t14`` in ``slice_compare``, ``read_t11``, ``update_t12``
       and ``mean_t12`` in ``slice_stats`` (687 registers, 1,882 nets)
     - 3.13%
     - 0
     - 0
   * - threshold table read data after the refresh writes
     - read data of the eight 64x28 macros (224 nets)
     - 0.37%
     - 10.69%
     - 6.71%

Each share is of the window's unknown net time, in p18. The line buffers hold no reset value (see
`Memories`_), so the first swath after power-up reads buffer 0 before its first write for one row
(256 ns, 5% of the full-load window) and buffer 3 for four rows (20%). The datapath computes on
that word like on any other until the rows leave the window, and those pixels are not classified.
The narrow swath reads what the full-load swath wrote and has no such nets. The table return
registers are loaded only by a host table read (see `Resets`_), which the workload makes after the
narrow swath. They hold all through the three windows an unknown word taken at power-up from a macro
that had not been read yet. The compare and statistics registers are loaded only when a classified
pixel reaches them.
The single-port model returns an unknown word after a write cycle, and the gated macro clock then
holds it until the next read. The refresh ends in writes, so the threshold table's read data stays
unknown in idle and in the four slices that the narrow swath leaves off.

The activity file gives every net its time at 0 (``T0``), at 1 (``T1``) and unknown (``TX``), and
its count of transitions between 0 and 1 (``TC``). Transitions into or out of X are not counted.
The power analysis sets on every leaf pin of a net a toggle rate of ``TC / (T0 + T1)`` and a
probability of ``T1 / (T0 + T1)``, so an unknown interval is taken to switch as the known rest of
the net does. A net unknown for the whole window gets no toggles and a probability of 0.5. The
timer's own ``read_saif`` divides ``TC`` and ``T1`` by the whole duration instead, which counts an
unknown interval as quiet and at 0. The analysis does not use it. Both rules were checked on a
two-inverter netlist whose input is unknown for half of the window.

Every net that idle and the narrow swath leave unknown is held by a register or by a macro whose
clock is gated, so it draws no switching power whatever its value. Only the full-load window moves
when its unknown intervals are given other activity. The table gives the standard cell power of
p18 under each rule for those intervals.

.. list-table::
   :header-rows: 1

   * - activity of an unknown interval
     - full load (mW)
     - idle (mW)
     - narrow swath (mW)
     - idle, % of full load
     - narrow swath, % of full load
   * - as the known rest of the net (the analysis)
     - 76.485
     - 2.118
     - 45.604
     - 2.77
     - 59.62
   * - as the same net in the active slices where it is known all window
     - 76.351
     - 2.118
     - 45.604
     - 2.77
     - 59.73
   * - no toggles
     - 74.907
     - 2.118
     - 45.604
     - 2.83
     - 60.88

With the activity of their known siblings the narrow swath moves by 0.11 points and idle by less
than 0.01. The bound with no toggles at all is 1.26 points on the narrow swath and 0.06 on idle,
and it would put the narrow swath above its 60% limit. That bound is not plausible for silicon,
where the first rows read the buffers' power-up contents and the datapath switches on them.

IR drop at the required load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is 3% of the 0.7 V supply at TT (21 mV) on each rail, at 1.25 times the full-load
workload with the patch bus toggling, for the drops of the slice and the top added. Each level's
sign-off gives its worst static drop per rail with ideal supplies. The slice is fed at its M6
supply pins. The top is fed only at its bumps, 22 a rail at a 50 um pitch, as the bump table gives
them (see `Top outline`_), and carries each slice as a load at the slice's supply pins, drawing the
power of the slice's own sign-off. The two worst drops are added wherever they lie.

Power and drop are taken over the full-load swath of the testbench's workload run, from
``full_start_ns`` to ``full_end_ns`` (10,994 to 16,113 ns), which the sign-off configurations give
as their power window. Over the whole run of 220.5 us the activity is the mean over reset, the
table set-up, the three windows, the refreshes and the read-back of the statistics. Over it the
slice drew 11.98 mW and the top 98.33 mW in the layouts before the release (r15, t26). A static
drop scales linearly with the currents, so the drop at 1.25 times full load is 1.25 times the drop
at full load.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells (mW)
     - macros, Liberty (mW)
     - macros, added estimate (mW)
     - full load (mW)
   * - slice
     - 9.34
     - 12.16
     - 9.80
     - 31.30
   * - top
     - 3.15
     - 8 x 31.30 (slices)
     -
     - 253.53

Each macro draws its Liberty power in the window and the estimate given under `Power`_ on top of
it, so 70% of the slice's power and every figure below are estimates (r25, t51; the power table
above is of r20 and t38, whose full-load power r25 and t51 repeat to 0.1%).

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - worst drop at full load
     - at
     - share
   * - slice
     - VDD
     - 0.343% (2.40 mV)
     - threshold table
     - 0.4%
   * - slice
     - VSS
     - 0.359% (2.51 mV)
     - threshold table
     - 0.4%
   * - top
     - VDD
     - 0.874% (6.12 mV)
     - slice 2
     - 2.0%
   * - top
     - VSS
     - 0.786% (5.50 mV)
     - slice 0
     - 2.0%

.. list-table::
   :header-rows: 1

   * - rail
     - both at full load
     - both at 1.25 times full load
     - limit
   * - VDD
     - 1.22% (8.52 mV)
     - 1.52% (10.65 mV)
     - 3%
   * - VSS
     - 1.15% (8.01 mV)
     - 1.43% (10.02 mV)
     - 3%

Both levels meet their shares at full load, and both rails meet the limit, with 1.48% (10.4 mV) left on VDD
and 1.57% (11.0 mV) on VSS (r25, t51). In the slice the worst drop still lies at the threshold table,
whose 3.04 mW the sign-off feeds into the middle of its M4 supply bars; in r20 the worst standard
cell dropped 1.44 mV (0.205%) on VDD and 1.62 mV (0.231%) on VSS.

At the top the drop comes mostly between the bumps and the slices' pins. Sign-off draws each
slice's current at one node of its supply pins near its centre, so its worst drop lies at the
centre of slice 2 on VDD (x = 337.8 um) and of slice 0 on VSS (x = 70.0 um). An own analysis of
the same layout, fed at the same points, spreads each slice's power evenly over the V6 arrays that join its M6 pins to the top's M7 straps, and gives 0.595% on
VDD and 0.651% on VSS at full load (i7). ``runs/ccl_top_ir_map.png`` is that analysis's drop
on M9, M8, M7 and M1 at 1.25 times full load, with the pads drawn on it.

Release 1.4 moved the supply from bumps on every M9 strap at three heights, 25 um apart, to the 50
um array. The same array on release 1.3's grid, each pad fed on the nearest strap of its rail,
dropped 2.55% on VDD and 2.34% on VSS (i4, release 1.3's layout), mostly along the 1.6 um M9
straps (14 of the worst 17.8 mV) and the 12.5 um pitch of M8, which then had to carry each rail
between its bump columns, 100 um apart. The grid drawn for the array widens M8 to the kit's 2 um at a 6 um pitch
and fills each column under the pads with 2 um M9 straps of the column's rail, and dropped 0.89%
and 0.79% on its first layout (i5, t45). With each slice's power spread over its V6 arrays (i6),
the worst drop on VDD stood at the east end, which only M8 reached from the last VDD column, so the
end columns' straps beyond their pads were given to the other rail (t50).

The first release run (r16, t27) missed both shares and the limit. The slice dropped 0.852% and the
top 3.251% on VDD, and both levels together 5.13% on VDD and 5.00% on VSS at 1.25 times full load.
The grid of i2 brought every figure within. In the slice it moved the M6 straps so that the
northmost pair lies over the macro row and gave the threshold table its own M5 straps.

Size
----

The architecture estimated 24,000 cells in each slice and 11,000 of the top's own, 203,000 in all
with eight slices. It took flops as 15% of the cells, about 6.7 cells a register. Cells here are
standard cells without taps, fillers and decaps, and macros are counted apart. Each slice holds
seven macros, 56 in all, which keep the 30,464 bits of its line buffers, difference delay and
tables out of flops.

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - synthesized
     - placed
     - placed with taps
     - runs
   * - ``ccl_slice``, each
     - 24,000
     - 15,774
     - 19,074
     - 20,862
     - r25
   * - ``ccl_top``, own cells
     - 11,000
     - 12,736
     - 22,111
     - 29,388
     - t51
   * - eight slices and the top
     - 203,000
     - 138,928
     - 174,703
     - 196,284
     - r25, t51

The placed total is 14% under the estimate, and the two levels miss it in opposite directions. A
slice has the registers that the estimate assumed (3,524 against about 3,600) and less logic
around them. The top has 5,956 registers, over a quarter of its placed cells, and the layout adds
73% to its synthesized cells (12,736, five more than in release 1.2, since the top is synthesized
against the placed slice's timing view), mostly port buffers, repair and hold cells. With the chains ordered on
the clock tree it holds 1,205 hold cells (t51; 1,116 in t44) against 3,615 in release 1.2 (24,422
placed, t38). The synthesized figures are those of the netlists that r25 and t51 were built from. The planned size is
therefore about 19,000 cells a slice and 22,000 at the top as placed, 175,000 in all.

Every unit holds its function as specified, and nothing in the RTL serves only to add cells.

Units
~~~~~

Each unit is synthesized alone, with the parameters that it has in the design and the level's
libraries and settings, its ports given 100 ps of the cycle at its own clock (``make unit-sizes``,
on the frozen RTL). A memory wrapper contains its macro, which counts as one cell. The own row of a
level is the level with every unit left as a black box.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - cells
     - registers
     - cells a register
     - area (um2)
   * - ``slice_ctrl``
     - 1
     - 661
     - 146
     - 4.5
     - 87.7
   * - ``slice_window``
     - 1
     - 4,364
     - 1,250
     - 3.5
     - 637.7
   * - ``slice_curvature``
     - 1
     - 3,358
     - 415
     - 8.1
     - 450.8
   * - ``slice_density``
     - 1
     - 1,722
     - 55
     - 31.3
     - 191.8
   * - ``slice_stats``
     - 1
     - 2,708
     - 669
     - 4.0
     - 390.1
   * - ``slice_compare``
     - 1
     - 1,024
     - 354
     - 2.9
     - 157.0
   * - ``slice_threshold``
     - 1
     - 1,894
     - 378
     - 5.0
     - 275.7
   * - ``slice_feedthrough``
     - 1
     - 518
     - 257
     - 2.0
     - 86.7
   * - ``ram_1r1w_64x64``
     - 5
     - 4
     - 0
     -
     - 229.9
   * - ``ram_1r1w_128x64``
     - 1
     - 4
     - 0
     -
     - 275.8
   * - ``ram_1rw_64x28``
     - 1
     - 2
     - 0
     -
     - 75.5
   * - ``ccl_slice``, own
     - 1
     - 7
     - 0
     -
     - 0.9
   * - slice units, sum
     -
     - 16,282
     - 3,524
     -
     - 3,779.0
   * - ``ccl_slice`` synthesized whole
     -
     - 15,685
     - 3,524
     -
     - 3,752.0
   * - ``top_stripe``
     - 8
     - 617
     - 298
     - 2.1
     - 102.3
   * - ``record_fifo``
     - 8
     - 601
     - 313
     - 1.9
     - 119.2
   * - ``merge_node``, four inputs
     - 2
     - 540
     - 132
     - 4.1
     - 77.1
   * - ``merge_node``, two inputs
     - 1
     - 479
     - 131
     - 3.7
     - 67.2
   * - ``top_merge``, own
     - 1
     - 8
     - 1
     -
     - 0.8
   * - ``top_swath``
     - 1
     - 209
     - 44
     - 4.8
     - 26.9
   * - ``top_regs``
     - 1
     - 2,779
     - 616
     - 4.5
     - 387.6
   * - ``reset_sync``
     - 2
     - 5
     - 2
     -
     - 0.8
   * - ``ccl_top``, own
     - 1
     - 53
     - 8
     -
     - 5.4
   * - top units, sum
     -
     - 14,362
     - 5,956
     -
     - 2,416.3
   * - ``ccl_top`` synthesized whole, own cells (t26)
     -
     - 12,728
     - 5,956
     -
     - 2,324.8

The slice's counts include its seven macros (15,678 standard cells synthesized whole). The
registers of the units add up exactly to those of each level. The cells add up to 3.8% more than
the slice synthesized whole and 12.8% more than the top. Flops are DFFHQN cells, whose output is
inverted, and synthesis keeps the polarity of every register, so a unit alone drives each
registered output port through an inverter that the whole level can fold into the logic reading
the port. The units drive 1,058 port bits of the slice and 3,365 of the top through an inverter or
buffer, and each level lies between the sum less these drivers and the sum. ``make unit-sizes``
fails when a level leaves that range by more than 2% or when the registers differ.

The sizes follow from the RTL as below.

* ``slice_window``: the four line buffers and the difference delay are five 64x64 register files,
  so only the 5x5 window (400 flops), two banked words of each buffer and of the delay (640), the
  words being assembled (128) and the addresses are flops. The logic is mostly the lane choices
  that take a 16-bit distance or an 8-bit difference out of a word.
* ``slice_curvature``: the first differences are clamped to 9 bits and the second to 10 before any
  product, so the squares are 9 by 9 bits and each 10 by 17 bit product is built from two 10 by 9
  halves. The bin comes from seven comparisons of ``8N`` with ``3D`` shifted left by 0 to 6, so
  no divider is built. The six partial products make it the unit with the most logic a register.
* ``slice_density``: 25 comparisons of a 17-bit magnitude with the edge level, a 25-input count and
  seven comparisons with the density edges, behind only 55 registers. The bin is the number of
  edges passed, so neither a table nor a divider is needed.
* ``slice_stats``: the 128 context words are a 128x64 register file. The flops are the side band
  of row, column and difference through the context stages (about 320), the three-deep forwarding
  of 64-bit updates (192) and the registered read (64). The weight ``2^-k`` is a one-hot choice of
  eight shifts of one sum, and the square of the difference is 8 by 8 bits.
* ``slice_compare``: the thresholds are a 64x28 single-port table, two contexts to a word. The
  logic is a 10 by 10 square of the deviation in quarter grey levels, one 20-bit comparison and
  the record with its registers.
* ``slice_threshold``: the square of the 20-bit mean is built from three 10 by 10 products and the
  gain is one 28 by 8 product, over seven stages. The threshold scales the variance, so neither a
  divider nor a square root is built.
* ``slice_ctrl``: the row and column counters, swath framing, the arbitration of the table ports
  between refresh and host and the 64-bit read-back register. Alone it also spends 64 buffers on
  the host write data, which passes straight through it to the statistics table.
* ``slice_feedthrough``: the 256 patch data flops under one clock gate and the valid flop, each
  with its output inverter and no other logic.
* Memory wrappers: each holds its macro and one clock gate a port, and the 384 write-mask pins of
  the register files are tied high.
* ``ccl_slice`` own: the slice, datapath and threshold clock gates, the slice gate's enable and the
  ties of the scan outputs, which the layout stitches.
* ``top_stripe``: each slice has its own copy of the configuration (122 bits), the table command
  and write data (73), the table read data (64), the stripe register (26) and its command and
  status flops, so that every slice is fed from registers under it. The eight copies hold 2,384
  of the top's 5,956 registers and carry almost no logic.
* ``record_fifo``: a record register and four entries of 61 bits under each slice, with its
  pointers and five clock gates. The eight FIFOs hold 2,504 registers.
* ``merge_node`` and ``top_merge``: each node holds two 64-bit entries and its round robin, and
  the choice of one 64-bit input is most of its logic. The merge adds only the busy flag.
* ``top_swath``: the sequencer state, the 16-bit swath count and the pulses to each slice.
* ``top_regs``: the register file, eight 16-bit drop counters, 128 bits of table write and read
  data, the held and captured transfer on each side of the crossing and the read-back choice,
  which takes one of eight 64-bit table words.
* ``reset_sync`` and ``ccl_top`` own: two plain flops for each synchronizer, the eight reset
  registers of the spine stage and 36 buffers that tie the scan outputs.

Layout
~~~~~~

The layout adds buffers to both levels, and to the top far more than the 20% of area that the
estimate allowed. The top's nets run along the 1,078.7 um row (1,092.5 um before release 1.3), so
its slew, capacitance and length repair, hold cells and setup buffers stand mostly in the spine (at
t26, 10,552, 5,612 and 6,838 of them) and the rest in the channels. The slice grows by 19%, mostly
by hold delay cells and port buffers, and its ties are split to one a load. With the scan chains
ordered on the clock tree, release 1.3 holds 153 fewer hold cells in the slice and 2,499 fewer in
the top.

.. list-table::
   :header-rows: 1

   * - cells
     - ``ccl_slice`` (r20)
     - ``ccl_slice`` (r24)
     - ``ccl_top`` (t38)
     - ``ccl_top`` (t44)
   * - from synthesis, ties split
     - 16,016
     - 16,045
     - 12,499
     - 12,484
   * - slew, capacitance and length repair
     - 2
     - 3
     - 711
     - 721
   * - hold buffers and delay cells
     - 1,120
     - 967
     - 3,615
     - 1,116
   * - setup buffers
     - 865
     - 843
     - 5,846
     - 5,916
   * - port buffers
     - 872
     - 872
     - 901
     - 901
   * - clock tree
     - 194
     - 182
     - 729
     - 714
   * - gates rebuilt by timing repair
     - 175
     - 161
     - 119
     - 129
   * - scan enable and test mode buffers
     - 1
     - 1
     - 2
     - 2
   * - placed
     - 19,245
     - 19,074
     - 24,422
     - 21,983
   * - taps
     - 1,805
     - 1,788
     - 7,349
     - 7,277

``make placed-cells`` counts the placed cells, taps, fillers, decaps and macros of each level
from its final DEF. The table is of release 1.3. In release 1.4 the slice is r24's layout, and the
top's flow ran again on the new grid: it places 22,111 cells with 1,205 hold cells and the same
7,277 taps (t51).

Floorplan and budgets
---------------------

The figures below come from the layout runs named in brackets, which are kept with the other run
records. Times are at SS with 5% derates and 30 ps of setup uncertainty, with ideal clocks.

Slice outline
~~~~~~~~~~~~~

The slice was first sized from its synthesized netlist by the rule of the architecture: the
standard-cell area after the scan swap, plus 20% for the clock tree, repair and hold buffers, and the
macros, at 53% of the core. Routing added only 13% to the scan netlist, and that outline routed at
51.4% (r13). The outline was then sized again from the routed area of r13, 4,478 um2 of cells, taps
and macros, to 53% (r14).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells and registers after synthesis (s12)
     - 16,006 and 3,524
   * - standard-cell area after synthesis
     - 2,283 um2
   * - scan swap, SDFHx1 for DFFHQNx1, 0.073 um2 a flop
     - 257 um2
   * - scan netlist plus 20%
     - 3,048 um2
   * - macros (five 8.36 x 28.0, one 8.36 x 33.6, one 14.63 x 6.0 um)
     - 1,539 um2
   * - core at 53%
     - 8,655 um2
   * - first outline, 2440 sites by 244 rows
     - 131.76 x 65.88 um, 8,680 um2, 51.4% routed (r13)
   * - routed cells, taps and macros (r13)
     - 4,478 um2
   * - outline, 2400 sites by 240 rows
     - 129.6 x 64.8 um, 8,398 um2
   * - utilization by cells, taps and macros, routed (r14)
     - 53.4%
   * - the same with the delay cells of p11, in the same outline (r17)
     - 51.9%
   * - the same with the slice gate of release 1.1 (r19, r20)
     - 52.1%, 4,375 um2
   * - outline at 53% of r20, 2368 sites by 238 rows, chains by location (r21)
     - 127.872 x 64.26 um, 8,217.1 um2, 53.39% routed
   * - the same with the chains ordered on the tree (r22)
     - 52.87% routed, 4,344 um2
   * - outline at 53% of r22, 2368 sites by 236 rows (r23, r24)
     - 127.872 x 63.72 um, 8,148.0 um2, 53.54% routed, 4,363 um2

The outline is sized for 53% utilization by cells, taps and macros when routed, for die cost. The
routed slice of release 1.2 was at 52.1% (r20), since its cells fell in the closure and power work
after the outline was set. Release 1.3 sizes it again. The chain order of release 1.3 takes out hold
cells, and with it the first new outline routed at 52.87% (r22), so the outline was sized once more
from that area. The width stays a multiple of 0.432 um, on the sites and on the M5 tracks that the
top relies on, and the row count stays even. At 127.872 x 63.72 um the core is 2.007:1.

The 53% is judged twice. At the floorplan and after global placement it is a ceiling on the placed
cells, taps and macros (51.97% in r24), since the tree, repair and hold cells still to come add to
them. On the routed slice it is a floor on the same count, fill and decap cells left out, since the
outline is sized from it (53.54% in r24). ``make slice-floorplan-check`` judges the first and
``make slice-utilization``, a step of ``make signoff``, the second.

The row of eight slices with its channels and ends is 1,078.7 um long (1,092.5 um in release 1.2).

Macro row
~~~~~~~~~

The macros stand along the north edge in data-flow order. A register file has its pins on its west
long edge, so it faces east in MY and west in R0, and pairs face their pin edges across a channel.
The threshold table has its pins on its short west edge. Each macro keeps 1.0 um free of rows
around it, and macros that stand back to back are 1.0 um apart.

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - west edge (um)
     - channel to its west
   * - line buffer 0
     - MY
     - 8.00
     - patch register column, 8.0 um
   * - line buffer 1
     - R0
     - 28.36
     - 12.0 um, shared with line buffer 0
   * - line buffer 2
     - MY
     - 37.72
     - 1.0 um, backs
   * - line buffer 3
     - R0
     - 58.08
     - 12.0 um, shared with line buffer 2
   * - difference delay
     - R0
     - 74.28
     - 7.84 um, its own pins
   * - statistics table
     - MY
     - 83.64
     - 1.0 um, backs
   * - threshold table
     - R0
     - 106.00
     - 14.0 um, shared with the statistics table

About 290 wires leave a pair of register files on M4 and turn down the channel on M3 and M5, for
which 12 um gives 330 M3 tracks. The channel between the statistics and threshold tables holds the
forwarding and update logic of the statistics loop, and is 2 um wider. The row keeps its west edges
in the outline of release 1.3, and the macros stand 1.08 um lower with the north edge. The 1.728 um
taken from the width comes out of the east end, which is 7.24 um wide beside the threshold table
(8.97 um in release 1.2) and holds the patch bus's output buffers, so no channel loses width. At
global route the worst paths of the statistics loop and of the curvature products met by 20.1 and
21.2 ps (r24, ``make slice-gr-paths``), against 12.4 and 14.4 ps in r20, and no gcell edge was left
short of tracks.

Pins and patch registers
~~~~~~~~~~~~~~~~~~~~~~~~

The patch bus enters on the west edge and leaves on the east edge at the same heights, from 34.67 to
63.12 um (a band of 34.66 to 63.34 um, 0.38 um below the north edge), which is the height of the
macro row, so that the bus crosses the row on M6 and each channel of the top in a straight line. In
release 1.3 the band moved down with the north edge and grew from 28.42 to 28.68 um, because moved
alone it held only 127 M6 heights clear of the straps, one short of the 128 M6 pins (found on the
outline of 238 rows). Its pins alternate between M4 and M6, 0.192 um apart on
each layer and clear of the M6 supply straps. The 257 patch registers and their clock gate are
held in a column 7 um wide at the west edge beside line buffer 0 (s10), where they sit at about
60% density. Every other pin is on the south edge, on M5, grouped by the unit that it serves, in the
order and at the positions of release 1.2, from 15.708 to 118.476 um. The patch bus's output buffers
stand in a column from 120.872 um to the east edge, over the same heights.

The patch inputs pass through the kit's smallest delay cell (HB1xp67) as their port buffer, which
gives the registers their hold time without padding. The slice's other 16 clock gates stand in a box
12 x 3.24 um above the clock pin, and the trees use BUFx4 and BUFx8. Hold is padded with the kit's
HB delay cells, which the platform's list of weak cells otherwise bars. These choices come from the
power runs p6 to p11, which cut the patch bus from 16.7 to 12.8 mW.

.. list-table::
   :header-rows: 1

   * - ports
     - south edge (um)
   * - ``pix_*``, ``rst_n``
     - 6 to 28
   * - ``cfg_edge_level``, ``cfg_density_edges``
     - 28 to 50
   * - ``clk_pix``, ``scan_*``, ``test_mode``, ``ctl_*``, ``sts_*``, ``cfg_rows``
     - 50 to 64
   * - ``cfg_weight_k``, ``cfg_thr_*``
     - 64 to 80
   * - ``tab_*``
     - 80 to 108
   * - ``rec_*``
     - 108 to 126

Power grid and scan
~~~~~~~~~~~~~~~~~~~

The slice has M1 and M2 rails at the row pitch, M5 straps 0.12 um wide at a 2.7 um pitch and M6
straps 0.288 um wide at a 5.4 um pitch over the whole slice, and its supply pins on M6. With M5
pairs at 5.4 um the rows at the edges of the macro channels were fed from up to 5.5 um away, and the
routed slice read 0.395% of drop against its 0.4% share (r11). At 2.7 um the drop was 0.222% (r9).
The denser straps leave fewer M5 slots on the south edge, so the pins there stand three tracks
apart. The macros' M4 supply
bars join the M5 straps that cross them. The M6 straps are offset 1.533 um, so that the northmost
pair lies over the macro row 2.8 um from the north edge (2.613 um on the taller outline of release
1.2), and the threshold table has M5 straps of its own at a 0.675 um pitch, because its current
leaves its M4 bars only where M5 crosses them (i2). The slice routes on M1 to M6.

The flops are swapped to SDFH scan flops after the floorplan and stitched by place after global
placement, which places them, into four chains of 881 flops. Once the clock tree is built, the
chains are ordered on it. Each clock's chains follow a walk down its tree from the port, through
buffers, inverters and clock gates, that steps to the nearest subtree next. The flops of one leaf
buffer follow each other by a short path, and the walk is cut into chains of equal length on the
same ports. A chain never ends on a synchronizer's first stage. The order is chosen for hold on the
scan hops, which the scan inputs check in both modes. Hold on a hop asks for the derates on the
clock path that its two flops do not share, about 2 ps on one leaf and a median of 149 ps at FF
across branches (h1), and no hop on one leaf needed a hold cell in release 1.2. In release 1.3,
3,384 of the slice's 3,520 hops are on one leaf, and its scan hops carry 29 hold cells (h2, 311 in
release 1.2). The top orders its own chains the same way, ``clk_pix`` in chains 32 to 34 and
``reg_clk`` in chain 35, and its scan hops carry 43 hold cells (2,394 in release 1.2). The scan
wire grows from 16,377 to 17,120 um in the slice and falls from 57,863 to 57,376 um at the top.

Top outline
~~~~~~~~~~~

The slices stand in one row on the spine, 6.048 um apart and 6.048 um from the die's west edge,
which keeps every slice on the sites and the M5 tracks (0.432 um). The east end is 7.344 um wide,
because at 6.048 um an M5 supply strap fell on the die edge and its vias pushed 20 patch pins off
their heights (t23). The spine is 34.56 um tall, a multiple of 4.32 um, so that the slices' M4 and
M6 pins lie on the top's tracks. About 560 wires cross the spine at its centre (configuration 122,
table write 72, table read 256, merge 64 and scan and control). A spine of 25.92 um left 283 tracks
over 115% near the quarter node at the first global route (t4), and 30.24 um routed without overflow
(t5). The spine is one step taller again to leave tracks for the tree, repair and hold buffers. The
top die is 1,078.704 x 98.28 um (19976 sites by 364 rows, 106,015 um2), around the slice outline of
release 1.3, with the channels, ends and spine of release 1.2 (1,092.528 x 99.36 um before). The
top's own south pins are laid from the die's centre, so that they move with it and stay within 90
um of it, in the order of release 1.2.

The top is supplied from VDD and VSS bumps at a 50 um pitch in both directions, a 22 by 2 array
centred on the die (centres at x = 14.352 + 50 i um and y = 24.14 and 74.14 um) in which even
columns are VDD and odd columns VSS, 22 bumps a rail. ``scripts/bump_plan.py`` writes the array as
the bump table ``pins/ccl_top_bumps.csv`` from the pitch, the 25 um pad, the first column's rail
and the outline, and the grid and the sign-off configuration read it. Columns of one rail suit
the grid, because M9 runs vertical: each column's M9 carries its rail from the south edge to the
north edge, and M8 spreads the current along the row between the columns. A checkerboard would cut
each column's M9 in two halves of opposite rails, and rows of one rail would feed one rail from the
spine's side only. The pad is the smallest that keeps the kit's Pad layer within its density rule
(20% in every 100 um window) at a 50 um pitch, 22.4 um, rounded up.

The top has M1 and M2 rails and M5 and M6 straps in the spine and the channels, M7 straps 0.544 um
wide at a 5.4 um pitch over the whole row, joined to the slices' M6 pins, M8 straps 2 um wide at a
6 um pitch of each rail over the whole row, and under each bump column 16 M9 straps of its rail, 2
um wide at a 3 um pitch. The kit allows no M7 wider than 0.544 um and no M8 wider than 2 um, and the
flow's DRC deck states 2 um for M9 too (rule M9.W.5), so the grid is drawn as many straps. Under
each 25 um pad lie 8 whole straps of its rail, each a supply pin on M9 over the pad's height. The
two end columns lose straps to the die edge, and their straps beyond the pad are given to the
other rail, which would otherwise reach the last 40 um of the row along M8 alone. ``make
bump-check`` holds the table to the layout: every two bumps 50 um apart or more, each pad inside
the die over M9 and pins of its own rail only, covering at least half its width, a bump on each
rail, and the table that the script writes for the outline.

The top routes signals on M2 to M7. The channels and the ends of the row hold short rows for the
patch bus's port buffers, which otherwise sat in the spine and sent every patch net down and back
(t2, t3). The M6 straps stand at the heights of the slices' own M6 straps (offset 3.693 um in
release 1.3), which the patch bus's M6 pins clear, so that the bus crosses each channel straight. With the straps 2.16 um lower, 24
patch nets shorted to them where an M7 strap drew a channel strap to a slice edge (t23).

Each slice's 26 pixel registers (``pix_*``) and two status registers (``slice_busy``,
``slice_refresh_busy``) stand in bands of four rows in the spine under the slice's ``pix_*`` and
``sts_*`` pins. Placed freely, slice 0's busy register stood 450 um away, toward the centre, and its
path from ``sts_busy`` missed by 7.2 ps (t23), and its ``pix_valid`` register stood 167 um away and
reached the slice's pin 228 ps after its clock, against the 150 ps budget (t24). The other stripe
registers are placed freely, since with all 301 of a slice in a band the global route overflowed.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the registers. The top's tree is balanced to the
slice's clock latency, so the top's registers under a slice and the slice's own registers see the
same edge within the 30 ps allowed at port registers. Timed flat, both levels together count the
budgets from the mean arrival at all their registers, which the slice clock buffers hold 2.5 ps
after the top's own at FF (t59). Where that mean lies before the top's, the top's hold repair moves
the ``clk_pix`` inputs' minimum budgets earlier by the difference, so that an input meets hold in
both views. An SDFHx1 flop of the top gives its output 68 ps after the clock (t8), and its setup
time is 28 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - budget (ps)
     - derivation
   * - ``pix_*``, ``cfg_*``, ``ctl_*``, ``tab_*`` in, ``rst_n``
     - input 150, min 0
     - the top's register under the slice (68), up to 40 um of spine with a buffer (40) and the
       skew (30), rounded up. The minimum is the fastest clock-to-output less the skew.
   * - ``rec_*``, ``sts_*``, ``tab_ack``, ``tab_rdata``
     - output 150, min 0
     - the same wire to a register under the slice, its setup time (28) and the skew.
   * - ``patch_out_*``
     - output 550, min -70
     - the top's east port leaves 500 ps outside, and its buffer and 6 um take 50 ps, so the pin is
       reached by 420 ps. The slice reaches it at 306 ps (s12). The minimum holds the data 78 ps
       past the edge, which the register, the wire across the slice and its buffers give at FF
       (86 ps, p6).
   * - ``patch_in_*``
     - input 560, min 60
     - the later of the west neighbour's pin (420) and a 6 um channel (1, t8), and the top's west
       port at 550 with 6 um and its buffer. The minimum is the west neighbour's 78 ps less 18 ps
       for the skew between two slices' clock pins, which the top's tree holds to 11 ps (t26); flat
       timing gives the bus between slices at least 74.7 ps of hold at FF (r20, t38). It
       covers the patch registers' hold, since they are clocked up to 35 ps (SS) after the mean
       arrival. The top's west port has a minimum of 0, so the top pads slice 0's patch inputs.
   * - ``scan_in``, ``scan_out`` in shift mode
     - 4,500, min 0
     - the top's 4 ns port budget and up to 600 um of the top's wires.

The slice meets every budget with margin (s12): the patch register is reached 682 ps after the edge
against 935, and the tightest input path runs from ``cfg_thr_gain`` into the threshold product with
24 ps to spare.

Spare cells
-----------

Both levels carry spare cells, so that a fault found after the base masks are made can be fixed in
metal alone. The cells stand in groups of one fixed content, placed where a late fix is most likely
to need them, and each group holds its own tie cells. ``flow/lib/spare_group.csv`` gives the
content of a group, and ``flow/ccl_slice/spares.csv`` and ``flow/ccl_top/spares.csv`` give each
level's groups.

.. list-table:: One spare group
   :header-rows: 1

   * - cell
     - count
     - inputs tied
     - use in a fix
   * - ``INVx2_ASAP7_75t_R``
     - 2
     - low
     - polarity, a short repeater
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - low
     - a repeater or a hold delay
   * - ``NAND2x1_ASAP7_75t_R``
     - 3
     - high
     - AND and OR terms, a two-input decode
   * - ``NOR2x1_ASAP7_75t_R``
     - 3
     - low
     - AND and OR terms of inverted outputs
   * - ``NAND3xp33_ASAP7_75t_R``, ``NOR3xp33_ASAP7_75t_R``
     - 1 each
     - high, low
     - a three-input decode of register outputs
   * - ``AOI21xp5_ASAP7_75t_R``, ``OAI21xp5_ASAP7_75t_R``
     - 1 each
     - high
     - a gated term ORed or ANDed into an existing net
   * - ``AOI22xp5_ASAP7_75t_R``, ``OAI22xp5_ASAP7_75t_R``
     - 1 each
     - high
     - a two-way select (the kit has no MUX2), a hold loop for a new register bit
   * - ``XNOR2xp5_ASAP7_75t_R``
     - 1
     - low
     - an equality bit of a compare
   * - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D, SI and SE low
     - a new register bit
   * - ``TIEHIx1_ASAP7_75t_R``, ``TIELOx1_ASAP7_75t_R``
     - 1 each
     - none
     - the group's own tie cells

A group is 20 cells and 2.1 um2, laid in rows of at most 40 sites (2.16 um) with its tie cells in
the middle, so a group spans four rows of about 2 um. The content is sized for the typical late fix
of this design: a decode of a few register bits, a term ORed into a read or next-state path, and
one or two new register bits with their hold and reset loop. A fix of that size (about 11 gates and
up to two flip-flops) fits one to two neighbouring groups. Inputs of NAND, AOI and OAI cells are
tied high and the rest low, so each tie cell holds about 20 pins within the group's 2 um. A fix that
uses part of a gate moves each input that it leaves unused to the group's tie net of the level that
does not control the gate (high on an AND input, low on an OR input), since both tie nets run through
every group.

A fix is within reach when its gate levels at about 45 ps each at SS, and its wires at 0.4 to 2.5 ps
an um by the driving cell (0.4 behind INVx2 and BUFx2, 0.8 behind the x1 gates and a flip-flop,
1.6 to 2.5 behind the xp cells), come to no more than the joined path's setup slack less 30 ps. The
statistics loop (about 20 ps of slack) and the curvature level compare (about 60 ps) take no metal
fix on that rule, and a compare that needs a wide equality needs more XNOR cells than a group holds.

Each spare flip-flop is clocked from its group's clock, named in the level's table, and joins no
scan chain while it is unused (SI and SE are tied low). The tree builder treats it as a sink like any
other, so a fix that uses it keeps the clock tree as built and needs no clock route. Each group takes
the clock of the registers that it stands beside. In the slice these are the datapath gate's output
(``u_datapath_gate``) for the window, curvature, density, statistics and compare groups, the
threshold gate's (``u_threshold_gate``) for the threshold group, and the slice gate's
(``u_slice_gate``) for the control group. At the top they are ``clk_pix`` for the sequencer, merge,
stripe and channel groups and for one register port group, the register file's gate
(``u_regs_gate``) for the other, and ``reg_clk`` for the group beside the host side of the port. A
new bit therefore stops with the registers beside it. The kit's scan flip-flop has no reset pin, and
the design resets its registers synchronously, so a bit that needs a reset or a hold of its own takes
three gates of its group on D (AOI22 or OAI22 for the hold, an inverter and a NAND2 for the reset).
A fix that uses a spare flip-flop may stitch it into a chain through its SI and SE pins, which are
metal too, and the scan checks accept a used spare flip-flop on a chain.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - groups
     - where
     - cells
   * - slice
     - 11
     - beside the registers of each unit, in shares split west to east: window 3, statistics 2,
       curvature 2, density, compare, threshold and control 1 each; none in the macro row
     - 220 (176 gates, 22 flip-flops, 22 tie cells)
   * - top
     - 18
     - register port 3 (on ``clk_pix``, on the register file's gate and, beside the host side, on
       ``reg_clk``), swath sequencer 1, merge 3, stripe registers 4 (one for each pair of slices),
       and one in each of the 7 channels between slices
     - 360 (288 gates, 36 flip-flops, 36 tie cells)

The spares are 1.13% of the slice's 19,384 placed cells and 0.84% of its cell area (23.4 of
2,801.7 um2, r30), and 1.61% of the top's 22,351 cells and 1.07% of its cell area (38.3 of
3,579.8 um2, t59), taps, fill and decaps aside. The whole design carries 2,120 spares beside
175,303 cells of its function.

The spares stage is the first step of each level's placement stage, after global placement and the
scan chains. It finds the anchor of each group by query, as the centre of a share of the named
registers or the middle of a channel, and lays the group's cells on free sites of the nearest rows,
clear of fixed cells, macros, regions and blockages, at most one group width from the anchor. The
cells are placed FIXED, the gates and tie nets are marked dont_touch so that repair leaves them
alone, and the flip-flops stay free for the tree builder, which connects their clocks to its leaves.
The slice's GDS carries the slice's spares once for all eight copies.

``make spare-check`` lists the spares of each routed level by group, kind and place from its DEF,
and fails when a planned group or cell is missing, a spare is not FIXED, a spare input is open or
tied other than to its own group's tie cell of the planned level, a tie net loads anything else, a
spare output drives a net, or a group's flip-flops are clocked from another clock than its plan
names. It is run on a bad copy of each kind, each of which it must fail.

Metal-only ECOs
---------------

A change asked for after the base masks is made as a metal-only ECO of the routed top. The frozen
design's RTL and flow scripts stay as they are, so that make rebuilds the base database, and the
change is held in three places:

* ``eco/`` holds the RTL change and the bench change as patches, which make applies to a copy of
  the sources under the build folder;
* an ECO file of the top's flow (``flow/ccl_top/eco_error_overflow.tcl``) reads the base's final
  database, builds the change from spare cells that it finds by query, takes their inputs off the
  tie nets, routes again the nets that it touched, on M2 to M5, and writes the ECO'd database, DEF,
  netlist, parasitics and GDS beside the base's (the router may move a neighbouring net on those
  layers too, and the sign-off configuration counts every net rerouted);
* ``signoff/ccl_top_eco.toml`` is the ECO's own sign-off configuration, with the same locked limits,
  the patched sources and their synthesis, and a ``[frozen]`` table that holds the ECO'd layout to
  the base's routed top: its cells and fill in their places, ports, pins and their order, outline
  and clock tree, and every shape on M6 to M9 and on the vias V5 to V8. Its goals are no cell added,
  removed, resized or moved, and it records the nets rerouted.

``make signoff`` builds the base, signs it off, applies the ECO and signs the ECO'd top off in the
same run. The ECO adds, removes, moves and resizes no cell, fill and tie cells included, so a chip
team can hold its base layers, V0, M6 to M9 and V5 to V8 to masks already made, and change M1 to M5
and V1 to V4.

ECO revision
~~~~~~~~~~~~

The first ECO adds ``ERROR`` bit 3 (``OVERFLOW``), which reads 1 while any bit of ``OVERFLOW`` is 1
(see the interface's register table). It takes 11 spare gates, the nearest to ``return_data[3]`` in
groups whose flip-flops run on ``clk_pix`` or its gates, so that the ``reg_clk`` group stays whole:

* four NAND2 pair the inverted outputs of the eight ``overflow`` registers, two NOR2 join the pairs
  into fours, and a NAND2 gives any bit set;
* a NAND3 and a NOR3 decode address 0x003 from the read mux's existing decode of
  ``cap_addr[11:4] == 0`` and the inverted outputs of ``cap_addr[3:0]``;
* an AOI21 and an inverter OR the new term into bit 3 of the read value, ahead of the hold mux of
  ``return_data[3]``.

The new logic is in ``clk_pix`` alone, between registers that already feed the read path, so it
adds no crossing. The host sees it through the same qualified crossing of ``return_data`` as every
other read.

RTL freeze
----------

The RTL is frozen at commit ``ac78f92``, with ``SLICES`` at 8. At freeze the slice synthesizes to
15,678 cells and the top to 12,712 cells of its own. The slice's die and core are 129.6 x 64.8 um
at 53.4% utilization routed (run r14), and the top's die is 1,092.5 x 99.36 um (run t24). The outline
change of r14 came after freeze and left the RTL as it was. A later change
to the RTL needs a reason from a report, a review or a failing test, and is recorded with its run.

Release 1.1 changes the RTL once after freeze: the slice gate ahead of every other gate of the slice
and its control registers (see `Clock gating`_). Its reason is the power breakdown of release 1.0,
in which a slice that the narrow swath leaves off still drew 0.199 mW, 0.135 mW of it in its
free-running clock tree (runs p14 to p16). The slice then synthesizes to 15,774 cells (r19).

Release 1.3 changes no RTL. It sizes the slice outline again to 127.872 x 63.72 um and the top die
to 1,078.704 x 98.28 um (see `Slice outline`_ and `Top outline`_).

Test plan
---------

The testbench drives ``ccl_top`` at its ports and compares every defect record, patch beat, host
acknowledge, register and table word with the reference model, cycle by cycle where the
specification fixes the cycle. Beside the top it holds one ``ccl_slice`` of its own, which is
driven at the slice ports on a clock that runs only in the run that uses it, so that pulses,
table accesses and resets that the top never sends together can be applied. A run is named by its
plusargs. A run with a random start begins from random flip-flop and memory contents, which the
simulator sets from its seed.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - run
     - drives
     - checks
   * - ``test=workload``
     - a full swath of 20 rows on eight slices and a narrow one on four, with a patch beat in every
       cycle, and 4,000 idle cycles between them
     - records against the model with the 22-cycle latency, ``252 (R - 4)`` classified pixels a
       slice counted in the statistics, the pixel rate, and the windows for power
   * - ``test=idle_enables``
     - a swath, 4,000 idle cycles, a config write and a register read, then a table read
     - no macro access from the end of the refresh to the next swath or table access
   * - ``test=patch``
     - bursts of 1, 3 and 100 beats with gaps of 1 to 50 cycles, a reset between bursts, and one
       beat in each of the six cycles after ``rst_pix_n`` rises
     - every beat and its data 8 cycles later, the data held between beats, and no beat taken
       while the slices are in reset
   * - ``test=resets``, random start
     - each reset alone at its minimum length from the start, each reset alone and both together
       in a swath with records, beats and a host transfer in flight, requests raised in each reset
       and in the first cycle after it, and a reset in ``test_mode``
     - register reset values, the outcome of every cut transfer, no acknowledge while a reset is
       seen, table contents kept through a ``clk_pix`` reset, and a later swath against the model
   * - ``test=reset_sweep``
     - ``rst_pix_n`` in every ``clk_pix`` cycle of a register read, a register write and a threshold
       table write, ``rst_reg_n`` in every ``clk_pix`` cycle of a read and a write, and both resets
       in every cycle of a write
     - one acknowledge or none as the reset rules give, read data 0 or true, the register old or
       new, threshold word 0 unchanged, and the word written old or new
   * - ``test=swaths``, random start
     - the first swath after the start with discs of radius 4, 8 and 16 and one defect a slice,
       then a swath on four slices with stripes fed to all eight, gaps, late and trailing pixels and
       a framing error
     - records, ``ERROR``, ``DROPS``, ``OVERFLOW``, statistics and thresholds against the model
   * - ``test=hazards``
     - distances that repeat the context in runs and return to it after one and two others, at
       weights 1 and 1/8, and rows of extreme distances at an edge level of 32,768, at the
       simulator's seed 8, under which those rows hold -32,768, -32,767, 0 and 32,767
     - records and every statistics word against the model
   * - ``test=merge``
     - a defect row across every slice and defects across slice boundaries, with ``defect_ready``
       at 50% and held low into ``DRAIN``, and ``DROPS0`` written while slice 0 drops
     - at least four records a slice from the row, ``DROPS``, ``OVERFLOW``, and ``DRAIN`` held
       while records wait
   * - ``test=statistics``
     - four swaths at every weight and threshold setting, words near saturation, and thresholds
       on either side of a step of the gain
     - every statistics and threshold word against the model
   * - ``test=flush``, random start
     - a last pixel 30 cycles late, ``rst_pix_n`` with pixels in flight, then the slice of its own:
       ``rst_n`` for one cycle from the start, a table write in the first cycle after it,
       ``ctl_swath`` in the first cycle after a reset, ``ctl_swath`` with a pixel in a swath that
       has started, and ``rst_n`` for three cycles in a swath
     - the late record and the statistics, no macro access after a reset, and at the slice of its
       own every record, beat and ``tab_ack`` against the model, ``sts_busy`` and ``sts_done``,
       no macro access while idle, and the statistics read back
   * - ``test=long_swath``
     - 2,053 rows on one slice, with defects around row 2,048 (top only)
     - one record on each classified defect row and none from the guard rows
   * - ``test=registers``, random start
     - every register and field, unlisted addresses, table access, and every host access in
       ``SWATH``, ``DRAIN`` and right behind ``REFRESH``
     - reset values after both resets from the start, field widths, and the outcome of every
       access that the interface lists

The ECO revision's bench, a patch of this one, adds to ``test=registers`` the checks of
``ERROR.OVERFLOW``: a drop in each slice alone seen in ``ERROR``, writes of 1 to the bit ignored,
clears of ``OVERFLOW`` one bit at a time with the bit held while any is left, and a read in the first
cycle after each reset alone.

The slice's level runs every run but ``test=long_swath``, through the slice instances in the top
and the slice of its own.

The density unit has a check of its own, ``make density-check``, which ``make test`` runs: the unit
alone against the reference model's density bin, seven cycles after each window. It puts each of 20
distances, on either side of 0, of the 14-bit and 15-bit magnitudes and of the ends of the range, at
each of the 25 pixels of a window among 24 pixels whose edge flag is known, at 16 edge levels on
either side of those magnitudes, with density edges that make the bin show that one pixel's flag;
then 7,200 windows of those and of random distances at 60 random settings, 15,200 windows in all.

Each level's sign-off configuration plants faults in a copy of the project (``signoff/faults/``),
and its faults item passes only if each is caught: a distance from -32,768 to -16,385 that the
density unit never takes as an edge pixel fails ``test=hazards`` at both levels and the density
unit's own check.

Where the interface leaves a slice case open, the runs read it as follows. The slice is in the new
swath from the cycle of ``ctl_swath`` on, as ``sts_done`` is low from that cycle, so a pixel in that
cycle without ``sol`` comes before the swath's first ``sol`` and is not taken, and ``sts_busy`` stays
low. The slice's ``rst_n`` needs one cycle, which is the last step of the ``rst_pix_n`` derivation.

Reset cases
~~~~~~~~~~~

The synchronized ``clk_pix`` reset rises on the second ``clk_pix`` edge after ``rst_pix_n`` rises and
reaches the slices through the spine stage on the third, so the slices first run on the fourth edge.
The first patch beat taken after a reset is the one sampled on that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - case
     - run
     - checked
   * - ``rst_pix_n`` alone in a swath
     - ``test=resets``
     - a read in flight returns 0 or its true data, the registers are at reset values, and the
       memories keep their contents
   * - ``rst_reg_n`` alone in a swath
     - ``test=resets``
     - the swath goes on against the model, and the open transfer is never acknowledged
   * - the slice's ``rst_n`` alone in a swath
     - ``test=flush``
     - no record or beat after the reset edge, ``sts_busy`` and ``sts_done`` low, and no macro
       access
   * - host request in the first cycle after ``rst_pix_n``, ``rst_reg_n`` or both
     - ``test=resets``
     - performed once and acknowledged once
   * - pixel in the first cycle after ``rst_pix_n``
     - ``test=resets``
     - the stripes keep running through and after the reset and no pixel is taken outside
       ``SWATH``
   * - patch beat in the first cycle after ``rst_pix_n``
     - ``test=patch``
     - the beat sampled on the fourth edge leaves 8 cycles later, and earlier ones are not taken
   * - ``ctl_swath``, a pixel, a patch beat or a table access in the first cycle after the slice's
       ``rst_n``
     - ``test=flush``
     - the swath that follows against the model, the pixel not taken, the beat one cycle later,
       and the table word read back
   * - ``rst_reg_n`` (30 ns) then ``rst_pix_n`` (40 ns), each alone from a random start
     - ``test=resets``
     - every register at its reset value, and the rest of the run
   * - both resets together (40 ns) from a random start
     - ``test=registers``, ``test=swaths``
     - every register at its reset value, and the first swath against the model
   * - the slice's ``rst_n`` for one cycle from a random start
     - ``test=flush``
     - every slice output low, and the rest of the slice's run
   * - ``rst_pix_n`` in each cycle of a transfer between clocks
     - ``test=reset_sweep``
     - a read, a write and a threshold table write, as above
   * - ``rst_reg_n`` in each cycle of a transfer between clocks
     - ``test=reset_sweep``
     - a read and a write, swept in ``clk_pix`` steps over every ``reg_clk`` cycle
   * - both resets in each cycle of a transfer between clocks
     - ``test=reset_sweep``
     - a write, with ``ROWS`` back at its reset value
