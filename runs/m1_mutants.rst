m1: slice mutant survivors
==========================

Run r15 left four mutants of ``ccl_slice`` alive: 22 and 93, which hold the datapath clock gate
enable high, 92, which loads the difference delay's read address in cycles without a read, and 105,
which passes a pixel offered in the cycle of ``ctl_swath`` into the pipeline.

Mutant 105 needs ``ctl_swath`` in a swath that has started, with a pixel at the pins in the same
cycle. The top sends ``ctl_swath`` only from ``IDLE``, when every slice has ended its swath, so no run
through the top reaches it. The testbench now holds a slice of its own, driven at the slice ports in
``test=flush``. Once a swath has taken two rows and its pipeline has drained, that run sends
``ctl_swath`` together with a pixel without ``sol``. The interface gives ``sts_done`` low from
``ctl_swath`` on, so the slice is in the new swath from that cycle, and by the pixel rules of the
specification (*Context classifier specification*, Stripes and swaths) a pixel before the swath's
first ``sol`` is not taken. ``sts_busy`` must then stay low and no macro may be accessed. The
mutant takes the pixel:

.. code-block:: none

   ERROR at 8845.000 ns: single slice: sts_busy 1, sts_refresh_busy 0, sts_sol_error 0, tab_ack 0 with nothing in the slice
   BENCH FAIL 16 errors in flush

Mutant 92 reloads ``diff_read_address`` on every datapath clock. The row and column it is formed
from change only with a pixel taken, and the register loads them under ``in_valid`` on the next
edge, so the two designs differ only where a pixel is taken without ``in_valid`` (the cycle of
``ctl_swath`` above, or the edge on which ``rst_n`` falls). In those cycles ``ren`` is low, the
macro's read clock is gated by the same enable, and the next read loads its own address on the edge
that raises ``ren``. No slice port, read word or record changes, and the specification sets the
macro enables in cycles without an access but not the address pins (*Context classifier
specification*, Memories). The mutant is equivalent at the ports and stays.

Mutants 22 and 93 keep the datapath clock running outside a swath. Every datapath register that
drives a port, a macro enable or a later record loads under a valid bit or an enable that is low in
idle, or has a reset, and the free-running pipeline registers recompute from inputs that hold. The
outputs of the two designs are equal in every cycle. What changes is the gate enable itself, which
the Clock gating table of the specification sets, and with it the address pins of the statistics
and threshold tables after a configuration write in ``IDLE`` (the context pipeline recomputes). The
testbench sees the ports and the macro accesses only, and does not reach inside the design, so no
run can observe the enable. The idle power ratio of the power check is the figure that would move.
It was not run on these mutants. Both stay listed as survivors that change specified internal
behaviour, not as equivalent mutants.

.. list-table::
   :header-rows: 1

   * - level
     - figure
     - r15
     - m1
   * - ``ccl_slice``
     - mutants caught, all modules
     - 96.7% (29 of 30)
     - 96.7% (29 of 30)
   * - ``ccl_slice``
     - mutants caught, control logic
     - 85% (17 of 20)
     - 90% (18 of 20)
   * - ``ccl_slice``
     - survivors
     - 22, 92, 93, 105
     - 22, 92, 93
   * - ``ccl_slice``
     - lines and branches covered
     - 100%, 100%
     - 100%, 100%
   * - ``ccl_top``
     - mutants caught, all modules and control logic
     - 100%, 100%
     - 100% (30 of 30), 100% (20 of 20)

The figures are from ``signoff run signoff/ccl_slice.toml --only lock,design,bench,coverage,mutants``
on the RTL at freeze with the testbench of this record, which gave SIGNOFF PARTIAL with lock,
design, bench, coverage and mutants passed. The same run on ``signoff/ccl_top.toml`` passed the same
checks, with 100% of lines and branches covered and the twelve runs taking 27.6 s together. The
slice's notes:

.. code-block:: none

   PASS  mutants      2 of 2 items passed, 528 s
           note: survivor 22 (all): rtl/slice_ctrl.v:167: u_ctrl.datapath_enable stuck at 1
           note: survivor 92 (control): rtl/slice_window.v:84: u_ctrl.in_valid stuck at 1 as the condition of 'if (in_valid) begin', in the logic of u_window.diff_read_address
           note: survivor 93 (control): rtl/slice_ctrl.v:167: '~rst_n | swath | sts_busy' stuck at 1, in the logic of u_ctrl.datapath_enable

The checks added with this record were each run once against a fault. Mutant 105 fails
``test=flush`` as above. A patch stage whose valid flop ignores its reset fails ``test=patch`` (beats
offered in the last cycles of a reset leave the bus) and ``test=flush`` (a beat leaves the slice of
its own after ``rst_n``). A host port whose ``reg_clk`` state survives ``rst_reg_n`` fails
``test=reset_sweep`` with an acknowledge after the reset. A threshold table address that a
``clk_pix`` reset clears while the write enable is still held fails ``test=reset_sweep``:

.. code-block:: none

   ERROR at 44933.000 ns: threshold word 0 reads 00000000005680a5 after rst_pix_n 18 cycles into a write of word 9

Not run: gate-level simulation of the new runs and the power check on mutants 22 and 93.
