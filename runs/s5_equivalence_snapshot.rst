s5: equivalence on one snapshot
===============================

The first equivalence check of the placed slice ran 17 minutes without an answer. The netlist had
been synthesized from RTL older than the reference that the check built, and the register
``u_stats.weight`` had changed between them. An undecided check is a failure, not a pass.

Make now rebuilds the reference and the netlist from the same sources, and stamps the check with
the content of both. Run s6 then proved the placed and stitched netlist equal to the RTL in 5 s,
with ``rst_n`` as the reset, ``scan_en`` held at 0 and the scan outputs removed from both sides.
