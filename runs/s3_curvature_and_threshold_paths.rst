s3 and s4: first slice placement
================================

The first global placement missed by 14.0 ps (TNS -25.2 ps). The worst path ran from the input
port ``cfg_thr_gain[2]`` through about 30 levels of full adders and majority gates to
``u_threshold.scaled_f[18]``, a product taken straight off an input port with a 150 ps input budget.
Timing repair at placement (s4) cleared it with 161 buffers and 1,015 threshold-voltage swaps, for
+39.4 ps.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst endpoint
   * - s3 global placement
     - -14.0
     - -25.2
     - ``u_threshold.scaled_f[18]``
   * - s4 placement
     - +39.4
     - 0
     -
   * - s12 placement, final RTL
     - +18.2
     - 0
     - ``u_curvature.xy_high[17]``

After the final RTL the tightest internal path is the curvature product stage
``u_curvature.gxy_4[2]`` to ``u_curvature.xy_high[17]`` (about 23 levels, +17.5 ps), and the
tightest input path is still ``cfg_thr_gain`` into the threshold product (+24.1 ps). Both are left
as they are while they meet. Registering the threshold configuration inside the slice would remove
the second one, and is the first change to make if the routed slice misses there.
