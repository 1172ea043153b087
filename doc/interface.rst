Context classifier interface
============================

This is what ``ccl_top`` and ``ccl_slice`` show at their ports and registers. The function behind
them is given in the *Context classifier specification*. ``SLICES`` is 8, and slice ``s`` owns
bit ``s`` of every per-slice bus (``16 s`` upward for ``stripe_dist`` and ``8 s`` upward for
``stripe_diff``).

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_pix``
     - in
     - 1
     -
     - pixel clock, 1.0 GHz
   * - ``reg_clk``
     - in
     - 1
     -
     - host clock, 100 MHz, asynchronous to ``clk_pix``
   * - ``rst_pix_n``
     - in
     - 1
     - async
     - reset of the ``clk_pix`` domain, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - reset of the ``reg_clk`` domain, active low
   * - ``stripe_valid``
     - in
     - 8
     - ``clk_pix``
     - a pixel is offered to slice ``s``
   * - ``stripe_sol``
     - in
     - 8
     - ``clk_pix``
     - the pixel is column 0 of its row
   * - ``stripe_dist``
     - in
     - 128
     - ``clk_pix``
     - signed distance, 1/32 pixel
   * - ``stripe_diff``
     - in
     - 64
     - ``clk_pix``
     - die minus reference, grey levels
   * - ``defect_valid``
     - out
     - 1
     - ``clk_pix``
     - a defect record is offered
   * - ``defect_data``
     - out
     - 64
     - ``clk_pix``
     - slice number in 63:61, slice record in 60:0
   * - ``defect_ready``
     - in
     - 1
     - ``clk_pix``
     - the record is taken in a cycle in which ``defect_valid`` and ``defect_ready`` are high
   * - ``patch_in_valid``
     - in
     - 1
     - ``clk_pix``
     - patch bus beat from the alignment block (west edge)
   * - ``patch_in_data``
     - in
     - 256
     - ``clk_pix``
     - patch bus data
   * - ``patch_out_valid``
     - out
     - 1
     - ``clk_pix``
     - the beat, 8 cycles later (east edge)
   * - ``patch_out_data``
     - out
     - 256
     - ``clk_pix``
     - the beat's data; holds the last beat while ``patch_out_valid`` is low, and is unknown
       from reset until the first beat
   * - ``host_req``
     - in
     - 1
     - ``reg_clk``
     - request, held until ``host_ack``
   * - ``host_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, held with ``host_req``
   * - ``host_addr``
     - in
     - 12
     - ``reg_clk``
     - register address, held with ``host_req``
   * - ``host_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, held with ``host_req``
   * - ``host_ack``
     - out
     - 1
     - ``reg_clk``
     - high for one cycle when the transfer completes
   * - ``host_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data with the acknowledge of a read, 0 otherwise
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable; opens every clock gate
   * - ``test_mode``
     - in
     - 1
     -
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 36
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - both
     - scan chain outputs

Chains 0 to 31 are the slices' (chain ``4 s + c`` is chain ``c`` of slice ``s``), chains 32 to 34
hold the top's ``clk_pix`` flops and chain 35 its ``reg_clk`` flops. ``scan_out`` is low until
the chains are stitched in the layout.

Stripe ports
~~~~~~~~~~~~

A pixel is offered in every cycle in which ``stripe_valid[s]`` is high, and is taken while slice
``s`` is enabled and in a swath (see the specification's pixel rules). There is no ready, since a
slice takes one pixel every cycle.

Defect stream
~~~~~~~~~~~~~

``defect_data`` is stable and ``defect_valid`` stays high until the record is taken. Records of
several slices in one cycle are all kept (each in its own FIFO) and leave in round-robin order. A
record that arrives at a full FIFO is dropped and counted in ``DROPS`` of its slice.

Patch bus
~~~~~~~~~

A beat offered at ``patch_in_*`` in cycle ``t`` leaves ``patch_out_*`` in cycle ``t + 8``, one
register stage in each slice. Beats keep their order and count, whatever the gaps between them.

Register port
~~~~~~~~~~~~~

The host raises ``host_req`` with ``host_write``, ``host_addr`` and ``host_wdata`` stable, and
holds them until it sees ``host_ack``, which is high for exactly one ``reg_clk`` cycle.
``host_req`` may stay high after ``host_ack``. The next transfer begins only after ``host_req`` has
been low for a cycle. Each transfer is acknowledged once and performed at most once. Transfers are
performed in the order in which they are made, one at a time.

Registers
---------

Addresses are 32-bit word addresses. Unlisted addresses read 0 and ignore writes. Fields not
listed read 0. "Config" registers can be written only in ``IDLE``: a write in any other state is
discarded and sets ``ERROR.BUSY``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - read
     - 0x0CC10108
     - 7:0 ``SLICES``, 31:8 0x0CC101
   * - 0x001
     - ``CTRL``
     - write
     - 0
     - 0 ``START``, 1 ``REFRESH``; reads 0
   * - 0x002
     - ``STATUS``
     - read
     - 0
     - 1:0 sequencer state (0 ``IDLE``, 1 ``SWATH``, 2 ``DRAIN``, 3 ``REFRESH``)
   * - 0x003
     - ``ERROR``
     - read, write 1 to clear
     - 0
     - 0 ``BUSY``, 1 ``TABLE``, 2 ``ROWS``, 3 ``OVERFLOW`` (read only, ECO revision only), 15:8
       framing error of slice 0 to 7
   * - 0x004
     - ``SLICE_EN``
     - config
     - 0xFF
     - 7:0 slices enabled for the next swath or refresh
   * - 0x005
     - ``ROWS``
     - config
     - 16
     - 15:0 rows ``R`` of the next swath
   * - 0x006
     - ``EDGE_LEVEL``
     - config
     - 64
     - 15:0 edge level of ``|d|``
   * - 0x007
     - ``DENSITY_LO``
     - config
     - 0x06040201
     - 4:0, 12:8, 20:16, 28:24 density edges 0 to 3
   * - 0x008
     - ``DENSITY_HI``
     - config
     - 0x00120D09
     - 4:0, 12:8, 20:16 density edges 4 to 6
   * - 0x009
     - ``STATS_CFG``
     - config
     - 4
     - 2:0 weight exponent ``k``
   * - 0x00A
     - ``THR_CFG``
     - config
     - 0x00100090
     - 7:0 ``THR_GAIN``, 31:16 ``THR_MIN_COUNT``
   * - 0x00B
     - ``THR_LIMITS``
     - config
     - 0x3FFF0004
     - 13:0 ``THR_MIN``, 29:16 ``THR_DEFAULT``
   * - 0x00C
     - ``OVERFLOW``
     - read, write 1 to clear
     - 0
     - 7:0 a record of slice ``s`` was dropped
   * - 0x00D
     - ``SWATHS``
     - read
     - 0
     - 15:0 swaths started since reset, wrapping
   * - 0x010 to 0x017
     - ``DROPS0`` to ``DROPS7``
     - read, write clears
     - 0
     - 15:0 records of slice ``s`` dropped, saturating at 65535
   * - 0x020
     - ``TAB_WDATA_LO``
     - read, write
     - 0
     - 31:0 bits 31:0 of the table word to write
   * - 0x021
     - ``TAB_WDATA_HI``
     - read, write
     - 0
     - 31:0 bits 63:32 of the table word to write
   * - 0x022
     - ``TAB_CMD``
     - read, write
     - 0
     - 6:0 word, 8 table (0 statistics, 1 threshold), 9 write, 12:10 slice, 13 broadcast
   * - 0x023
     - ``TAB_RDATA_LO``
     - read
     - 0
     - 31:0 bits 31:0 of the last word read
   * - 0x024
     - ``TAB_RDATA_HI``
     - read
     - 0
     - 31:0 bits 63:32 of the last word read

Commands
~~~~~~~~

Writing ``CTRL`` with ``START`` in ``IDLE`` starts a swath with the current ``ROWS`` and
``SLICE_EN`` and counts it in ``SWATHS``. If ``ROWS`` is below 5 the swath is not started and
``ERROR.ROWS`` is set. Writing ``REFRESH`` in ``IDLE`` runs a refresh of the slices in
``SLICE_EN``. If both bits are written together, ``START`` wins. In any other state a ``CTRL``
write is discarded and sets ``ERROR.BUSY``.

Table access
~~~~~~~~~~~~

Writing ``TAB_CMD`` in ``IDLE`` performs one access to a slice table before the transfer is
acknowledged. A statistics word is 64 bits (``TAB_WDATA_HI`` and ``TAB_WDATA_LO``); a threshold
word is the 28 low bits, and word bit 6 is ignored for it. A write with ``broadcast`` set writes
the same word into every slice, whatever ``slice`` says. A read ignores ``broadcast``. A read sets
``TAB_RDATA_HI`` and ``TAB_RDATA_LO`` (bits above 27 read 0 for a threshold word). In any other
state the access is not performed, ``TAB_RDATA`` keeps its value and ``ERROR.TABLE`` is set.
``TAB_CMD`` reads back the last value written.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``OVERFLOW`` or ``ERROR`` cleared by the host in the cycle in which the hardware sets the
       same bit
     - the bit stays set
   * - ``DROPSs`` written in the cycle in which slice ``s`` drops a record
     - the counter becomes 1
   * - a config register written outside ``IDLE``
     - discarded, ``ERROR.BUSY`` set
   * - ``TAB_CMD`` written outside ``IDLE``
     - not performed, ``ERROR.TABLE`` set
   * - ``CTRL`` written outside ``IDLE``
     - discarded, ``ERROR.BUSY`` set
   * - records of several slices in one cycle
     - each kept in its slice's FIFO, delivered in round-robin order
   * - a record at a full FIFO
     - dropped, counted once in ``DROPSs``, ``OVERFLOW[s]`` set
   * - a write of 1 to ``ERROR`` bit 3 in the cycle in which a slice drops a record (ECO revision)
     - ignored, and the bit reads 1 from that drop on, as ``OVERFLOW`` does
   * - a host transfer cut by ``rst_pix_n`` alone
     - acknowledged once after the reset with ``host_rdata`` 0 and not performed after the reset;
       if it was performed before the reset it is acknowledged with its true read data
   * - a host transfer cut by ``rst_reg_n``, alone or with ``rst_pix_n``
     - not acknowledged; it may have been performed
   * - ``host_req`` high while either reset is seen
     - no acknowledge until both resets have ended; the request is then taken once
   * - a pixel, patch beat or host request while its domain is in reset
     - not taken

Revisions
~~~~~~~~~

``ccl_top`` exists in two revisions. The base revision is the frozen design. The ECO revision was
made from it by a metal-only change of the routed top, and adds ``ERROR.OVERFLOW`` (bit 3) so that
a host that polls ``ERROR`` alone also sees records dropped at a full FIFO. The slices, the ports,
the register map, the reset values and every other field are the same in both.

.. list-table::
   :header-rows: 1

   * - field
     - base revision
     - ECO revision
   * - ``ERROR`` bit 3
     - reads 0, writes ignored
     - named ``OVERFLOW``, reads 1 while any bit of the ``OVERFLOW`` register is 1 and 0
       otherwise, writes ignored

``ERROR.OVERFLOW`` is read only. A write to it is ignored, and it is cleared only by clearing every
set bit of ``OVERFLOW``. Like ``OVERFLOW`` it is cleared by ``rst_pix_n`` and keeps its value
through ``rst_reg_n`` alone.

``ID`` reads 0x0CC10108 in both revisions. The host can tell them apart only by reading ``ERROR``
while ``OVERFLOW`` is not 0, when bit 3 is 1 in the ECO revision and 0 in the base revision. While
``OVERFLOW`` is 0 the two revisions read alike and cannot be told apart.

Slice ports
-----------

Every slice port is on the south edge except the patch bus, which enters on the west edge and
leaves on the east edge at the same heights. All ports are on ``clk_pix``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``clk_pix``
     - in
     - 1
     - pixel clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized in the top
   * - ``pix_valid``, ``pix_sol``, ``pix_dist``, ``pix_diff``
     - in
     - 1, 1, 16, 8
     - pixel from the top's stripe register
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 61
     - defect record, one cycle, no ready
   * - ``patch_in_valid``, ``patch_in_data``
     - in
     - 1, 256
     - patch bus from the west
   * - ``patch_out_valid``, ``patch_out_data``
     - out
     - 1, 256
     - patch bus to the east, one register stage
   * - ``cfg_edge_level``
     - in
     - 16
     - ``EDGE_LEVEL``
   * - ``cfg_density_edges``
     - in
     - 35
     - density edges 0 to 6, 5 bits each, edge 0 in 4:0
   * - ``cfg_weight_k``
     - in
     - 3
     - ``STATS_CFG``
   * - ``cfg_rows``
     - in
     - 16
     - ``ROWS``
   * - ``cfg_thr_gain``, ``cfg_thr_min_count``, ``cfg_thr_min``, ``cfg_thr_default``
     - in
     - 8, 16, 14, 14
     - threshold derivation
   * - ``ctl_swath``
     - in
     - 1
     - one-cycle pulse: start a swath
   * - ``ctl_refresh``
     - in
     - 1
     - one-cycle pulse: start a refresh
   * - ``ctl_swath_id``
     - in
     - 2
     - swath number for the records, static during a swath
   * - ``sts_done``
     - out
     - 1
     - the slice has taken ``256 R`` pixels of the swath; low from ``ctl_swath`` on
   * - ``sts_busy``
     - out
     - 1
     - a pixel or record is in the pipeline
   * - ``sts_refresh_busy``
     - out
     - 1
     - a refresh runs; high from the cycle after ``ctl_refresh``
   * - ``sts_sol_error``
     - out
     - 1
     - one-cycle pulse: ``sol`` on a pixel whose column is not 0
   * - ``tab_req``
     - in
     - 1
     - one-cycle pulse: table access, only while the slice is idle
   * - ``tab_write``, ``tab_table``, ``tab_addr``, ``tab_wdata``
     - in
     - 1, 1, 7, 64
     - access, held from ``tab_req`` to ``tab_ack``
   * - ``tab_ack``, ``tab_rdata``
     - out
     - 1, 64
     - one-cycle pulse ending the access, within 4 cycles of ``tab_req``; read data with it
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains; ``scan_out`` low until stitched

``cfg_*`` are static while the slice is in a swath or refresh, since the top writes them only in
``IDLE``.
