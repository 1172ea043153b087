ccl_slice pins
==============

This file is generated from build/route/ccl_slice/final/6_final.def by scripts/pin_order.py (make pin-tables).

The die of ``ccl_slice`` is 129.600 x 64.800 um and has 883 signal pins. A position is the centre of
a pin along its edge, measured from the south-west corner of the die, and a box gives x and y of the
lower-left and upper-right corners. Bits of a bus that step evenly in position on one edge and layer
share a row, and the other bits have rows of their own. The pin check compares every pin with the
file of the same name and the suffix csv.

Clock and reset
---------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``rst_n``
     -
     - S
     - M5
     - 26.220
     -
     -
     - 1
     - 26.208 0.000 26.232 0.084
   * - ``clk_pix``
     -
     - S
     - M5
     - 59.916
     -
     -
     - 1
     - 59.904 0.000 59.928 0.084

Pixel
-----

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``pix_dist``
     - 8
     - S
     - M5
     - 15.708
     -
     -
     - 1
     - 15.696 0.000 15.720 0.084
   * - ``pix_dist``
     - 10
     - S
     - M5
     - 15.852
     -
     -
     - 1
     - 15.840 0.000 15.864 0.084
   * - ``pix_dist``
     - 4
     - S
     - M5
     - 15.996
     -
     -
     - 1
     - 15.984 0.000 16.008 0.084
   * - ``pix_dist``
     - 0
     - S
     - M5
     - 16.140
     -
     -
     - 1
     - 16.128 0.000 16.152 0.084
   * - ``pix_dist``
     - 3
     - S
     - M5
     - 16.284
     -
     -
     - 1
     - 16.272 0.000 16.296 0.084
   * - ``pix_dist``
     - 6
     - S
     - M5
     - 16.716
     -
     -
     - 1
     - 16.704 0.000 16.728 0.084
   * - ``pix_dist``
     - 7
     - S
     - M5
     - 16.860
     -
     -
     - 1
     - 16.848 0.000 16.872 0.084
   * - ``pix_dist``
     - 1
     - S
     - M5
     - 17.004
     -
     -
     - 1
     - 16.992 0.000 17.016 0.084
   * - ``pix_dist``
     - 9
     - S
     - M5
     - 17.148
     -
     -
     - 1
     - 17.136 0.000 17.160 0.084
   * - ``pix_dist``
     - 2
     - S
     - M5
     - 17.292
     -
     -
     - 1
     - 17.280 0.000 17.304 0.084
   * - ``pix_dist``
     - 5
     - S
     - M5
     - 17.436
     -
     -
     - 1
     - 17.424 0.000 17.448 0.084
   * - ``pix_dist``
     - 11
     - S
     - M5
     - 17.580
     -
     -
     - 1
     - 17.568 0.000 17.592 0.084
   * - ``pix_dist``
     - 15
     - S
     - M5
     - 17.724
     -
     -
     - 1
     - 17.712 0.000 17.736 0.084
   * - ``pix_dist``
     - 12
     - S
     - M5
     - 17.868
     -
     -
     - 1
     - 17.856 0.000 17.880 0.084
   * - ``pix_dist``
     - 13
     - S
     - M5
     - 18.156
     -
     -
     - 1
     - 18.144 0.000 18.168 0.084
   * - ``pix_dist``
     - 14
     - S
     - M5
     - 18.300
     -
     -
     - 1
     - 18.288 0.000 18.312 0.084
   * - ``pix_valid``
     -
     - S
     - M5
     - 26.364
     -
     -
     - 1
     - 26.352 0.000 26.376 0.084
   * - ``pix_sol``
     -
     - S
     - M5
     - 26.508
     -
     -
     - 1
     - 26.496 0.000 26.520 0.084
   * - ``pix_diff``
     - 4 to 7
     - S
     - M5
     - 27.084
     - 26.652
     - -0.144
     - 4
     - 27.072 0.000 27.096 0.084
   * - ``pix_diff``
     - 3
     - S
     - M5
     - 27.516
     -
     -
     - 1
     - 27.504 0.000 27.528 0.084
   * - ``pix_diff``
     - 2
     - S
     - M5
     - 27.660
     -
     -
     - 1
     - 27.648 0.000 27.672 0.084
   * - ``pix_diff``
     - 1
     - S
     - M5
     - 27.804
     -
     -
     - 1
     - 27.792 0.000 27.816 0.084
   * - ``pix_diff``
     - 0
     - S
     - M5
     - 27.948
     -
     -
     - 1
     - 27.936 0.000 27.960 0.084

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``cfg_edge_level``
     - 10
     - S
     - M5
     - 29.244
     -
     -
     - 1
     - 29.232 0.000 29.256 0.084
   * - ``cfg_edge_level``
     - 9
     - S
     - M5
     - 29.388
     -
     -
     - 1
     - 29.376 0.000 29.400 0.084
   * - ``cfg_edge_level``
     - 4
     - S
     - M5
     - 29.532
     -
     -
     - 1
     - 29.520 0.000 29.544 0.084
   * - ``cfg_edge_level``
     - 7
     - S
     - M5
     - 29.676
     -
     -
     - 1
     - 29.664 0.000 29.688 0.084
   * - ``cfg_edge_level``
     - 11
     - S
     - M5
     - 29.820
     -
     -
     - 1
     - 29.808 0.000 29.832 0.084
   * - ``cfg_edge_level``
     - 5
     - S
     - M5
     - 30.252
     -
     -
     - 1
     - 30.240 0.000 30.264 0.084
   * - ``cfg_edge_level``
     - 8
     - S
     - M5
     - 30.396
     -
     -
     - 1
     - 30.384 0.000 30.408 0.084
   * - ``cfg_edge_level``
     - 2
     - S
     - M5
     - 30.540
     -
     -
     - 1
     - 30.528 0.000 30.552 0.084
   * - ``cfg_edge_level``
     - 6
     - S
     - M5
     - 30.684
     -
     -
     - 1
     - 30.672 0.000 30.696 0.084
   * - ``cfg_edge_level``
     - 3
     - S
     - M5
     - 30.828
     -
     -
     - 1
     - 30.816 0.000 30.840 0.084
   * - ``cfg_edge_level``
     - 1
     - S
     - M5
     - 30.972
     -
     -
     - 1
     - 30.960 0.000 30.984 0.084
   * - ``cfg_edge_level``
     - 12
     - S
     - M5
     - 31.116
     -
     -
     - 1
     - 31.104 0.000 31.128 0.084
   * - ``cfg_edge_level``
     - 13
     - S
     - M5
     - 31.836
     -
     -
     - 1
     - 31.824 0.000 31.848 0.084
   * - ``cfg_edge_level``
     - 14
     - S
     - M5
     - 31.980
     -
     -
     - 1
     - 31.968 0.000 31.992 0.084
   * - ``cfg_edge_level``
     - 15
     - S
     - M5
     - 33.708
     -
     -
     - 1
     - 33.696 0.000 33.720 0.084
   * - ``cfg_edge_level``
     - 0
     - S
     - M5
     - 33.852
     -
     -
     - 1
     - 33.840 0.000 33.864 0.084
   * - ``cfg_density_edges``
     - 27
     - S
     - M5
     - 44.508
     -
     -
     - 1
     - 44.496 0.000 44.520 0.084
   * - ``cfg_density_edges``
     - 28
     - S
     - M5
     - 44.652
     -
     -
     - 1
     - 44.640 0.000 44.664 0.084
   * - ``cfg_density_edges``
     - 2
     - S
     - M5
     - 44.796
     -
     -
     - 1
     - 44.784 0.000 44.808 0.084
   * - ``cfg_density_edges``
     - 30
     - S
     - M5
     - 44.940
     -
     -
     - 1
     - 44.928 0.000 44.952 0.084
   * - ``cfg_density_edges``
     - 31
     - S
     - M5
     - 45.084
     -
     -
     - 1
     - 45.072 0.000 45.096 0.084
   * - ``cfg_density_edges``
     - 32
     - S
     - M5
     - 45.228
     -
     -
     - 1
     - 45.216 0.000 45.240 0.084
   * - ``cfg_density_edges``
     - 33
     - S
     - M5
     - 45.372
     -
     -
     - 1
     - 45.360 0.000 45.384 0.084
   * - ``cfg_density_edges``
     - 3
     - S
     - M5
     - 45.516
     -
     -
     - 1
     - 45.504 0.000 45.528 0.084
   * - ``cfg_density_edges``
     - 5
     - S
     - M5
     - 45.660
     -
     -
     - 1
     - 45.648 0.000 45.672 0.084
   * - ``cfg_density_edges``
     - 6
     - S
     - M5
     - 45.804
     -
     -
     - 1
     - 45.792 0.000 45.816 0.084
   * - ``cfg_density_edges``
     - 7
     - S
     - M5
     - 45.948
     -
     -
     - 1
     - 45.936 0.000 45.960 0.084
   * - ``cfg_density_edges``
     - 8
     - S
     - M5
     - 46.380
     -
     -
     - 1
     - 46.368 0.000 46.392 0.084
   * - ``cfg_density_edges``
     - 23
     - S
     - M5
     - 46.524
     -
     -
     - 1
     - 46.512 0.000 46.536 0.084
   * - ``cfg_density_edges``
     - 15
     - S
     - M5
     - 46.668
     -
     -
     - 1
     - 46.656 0.000 46.680 0.084
   * - ``cfg_density_edges``
     - 12
     - S
     - M5
     - 46.812
     -
     -
     - 1
     - 46.800 0.000 46.824 0.084
   * - ``cfg_density_edges``
     - 17
     - S
     - M5
     - 46.956
     -
     -
     - 1
     - 46.944 0.000 46.968 0.084
   * - ``cfg_density_edges``
     - 11
     - S
     - M5
     - 47.100
     -
     -
     - 1
     - 47.088 0.000 47.112 0.084
   * - ``cfg_density_edges``
     - 1
     - S
     - M5
     - 47.244
     -
     -
     - 1
     - 47.232 0.000 47.256 0.084
   * - ``cfg_density_edges``
     - 21
     - S
     - M5
     - 47.388
     -
     -
     - 1
     - 47.376 0.000 47.400 0.084
   * - ``cfg_density_edges``
     - 26
     - S
     - M5
     - 47.532
     -
     -
     - 1
     - 47.520 0.000 47.544 0.084
   * - ``cfg_density_edges``
     - 16
     - S
     - M5
     - 47.676
     -
     -
     - 1
     - 47.664 0.000 47.688 0.084
   * - ``cfg_density_edges``
     - 22
     - S
     - M5
     - 47.820
     -
     -
     - 1
     - 47.808 0.000 47.832 0.084
   * - ``cfg_density_edges``
     - 0
     - S
     - M5
     - 47.964
     -
     -
     - 1
     - 47.952 0.000 47.976 0.084
   * - ``cfg_density_edges``
     - 20
     - S
     - M5
     - 48.108
     -
     -
     - 1
     - 48.096 0.000 48.120 0.084
   * - ``cfg_density_edges``
     - 25
     - S
     - M5
     - 48.252
     -
     -
     - 1
     - 48.240 0.000 48.264 0.084
   * - ``cfg_density_edges``
     - 10
     - S
     - M5
     - 48.396
     -
     -
     - 1
     - 48.384 0.000 48.408 0.084
   * - ``cfg_density_edges``
     - 13
     - S
     - M5
     - 48.540
     -
     -
     - 1
     - 48.528 0.000 48.552 0.084
   * - ``cfg_density_edges``
     - 18
     - S
     - M5
     - 48.684
     -
     -
     - 1
     - 48.672 0.000 48.696 0.084
   * - ``cfg_density_edges``
     - 24
     - S
     - M5
     - 49.116
     -
     -
     - 1
     - 49.104 0.000 49.128 0.084
   * - ``cfg_density_edges``
     - 29
     - S
     - M5
     - 49.260
     -
     -
     - 1
     - 49.248 0.000 49.272 0.084
   * - ``cfg_density_edges``
     - 19
     - S
     - M5
     - 49.404
     -
     -
     - 1
     - 49.392 0.000 49.416 0.084
   * - ``cfg_density_edges``
     - 4
     - S
     - M5
     - 49.548
     -
     -
     - 1
     - 49.536 0.000 49.560 0.084
   * - ``cfg_density_edges``
     - 14
     - S
     - M5
     - 49.692
     -
     -
     - 1
     - 49.680 0.000 49.704 0.084
   * - ``cfg_density_edges``
     - 9
     - S
     - M5
     - 49.836
     -
     -
     - 1
     - 49.824 0.000 49.848 0.084
   * - ``cfg_density_edges``
     - 34
     - S
     - M5
     - 49.980
     -
     -
     - 1
     - 49.968 0.000 49.992 0.084
   * - ``cfg_rows``
     - 9
     - S
     - M5
     - 60.060
     -
     -
     - 1
     - 60.048 0.000 60.072 0.084
   * - ``cfg_rows``
     - 8
     - S
     - M5
     - 61.644
     -
     -
     - 1
     - 61.632 0.000 61.656 0.084
   * - ``cfg_rows``
     - 7
     - S
     - M5
     - 61.788
     -
     -
     - 1
     - 61.776 0.000 61.800 0.084
   * - ``cfg_rows``
     - 4 to 6
     - S
     - M5
     - 62.220
     - 61.932
     - -0.144
     - 3
     - 62.208 0.000 62.232 0.084
   * - ``cfg_rows``
     - 3
     - S
     - M5
     - 62.652
     -
     -
     - 1
     - 62.640 0.000 62.664 0.084
   * - ``cfg_rows``
     - 2
     - S
     - M5
     - 62.796
     -
     -
     - 1
     - 62.784 0.000 62.808 0.084
   * - ``cfg_rows``
     - 15
     - S
     - M5
     - 62.940
     -
     -
     - 1
     - 62.928 0.000 62.952 0.084
   * - ``cfg_rows``
     - 13
     - S
     - M5
     - 63.084
     -
     -
     - 1
     - 63.072 0.000 63.096 0.084
   * - ``cfg_rows``
     - 14
     - S
     - M5
     - 63.228
     -
     -
     - 1
     - 63.216 0.000 63.240 0.084
   * - ``cfg_rows``
     - 1
     - S
     - M5
     - 63.372
     -
     -
     - 1
     - 63.360 0.000 63.384 0.084
   * - ``cfg_rows``
     - 12
     - S
     - M5
     - 63.516
     -
     -
     - 1
     - 63.504 0.000 63.528 0.084
   * - ``cfg_rows``
     - 11
     - S
     - M5
     - 63.660
     -
     -
     - 1
     - 63.648 0.000 63.672 0.084
   * - ``cfg_rows``
     - 0
     - S
     - M5
     - 63.804
     -
     -
     - 1
     - 63.792 0.000 63.816 0.084
   * - ``cfg_rows``
     - 10
     - S
     - M5
     - 63.948
     -
     -
     - 1
     - 63.936 0.000 63.960 0.084
   * - ``cfg_weight_k``
     - 2
     - S
     - M5
     - 71.436
     -
     -
     - 1
     - 71.424 0.000 71.448 0.084
   * - ``cfg_weight_k``
     - 1
     - S
     - M5
     - 71.580
     -
     -
     - 1
     - 71.568 0.000 71.592 0.084
   * - ``cfg_weight_k``
     - 0
     - S
     - M5
     - 71.724
     -
     -
     - 1
     - 71.712 0.000 71.736 0.084
   * - ``cfg_thr_min_count``
     - 1 to 9
     - S
     - M5
     - 73.020
     - 71.868
     - -0.144
     - 9
     - 73.008 0.000 73.032 0.084
   * - ``cfg_thr_min_count``
     - 10 to 15
     - S
     - M5
     - 74.172
     - 73.452
     - -0.144
     - 6
     - 74.160 0.000 74.184 0.084
   * - ``cfg_thr_min_count``
     - 0
     - S
     - M5
     - 74.316
     -
     -
     - 1
     - 74.304 0.000 74.328 0.084
   * - ``cfg_thr_min``
     - 5 to 9
     - S
     - M5
     - 75.036
     - 74.460
     - -0.144
     - 5
     - 75.024 0.000 75.048 0.084
   * - ``cfg_thr_min``
     - 4
     - S
     - M5
     - 75.180
     -
     -
     - 1
     - 75.168 0.000 75.192 0.084
   * - ``cfg_thr_min``
     - 1 to 3
     - S
     - M5
     - 75.612
     - 75.324
     - -0.144
     - 3
     - 75.600 0.000 75.624 0.084
   * - ``cfg_thr_min``
     - 13
     - S
     - M5
     - 75.756
     -
     -
     - 1
     - 75.744 0.000 75.768 0.084
   * - ``cfg_thr_min``
     - 10 to 12
     - S
     - M5
     - 76.332
     - 76.044
     - -0.144
     - 3
     - 76.320 0.000 76.344 0.084
   * - ``cfg_thr_min``
     - 0
     - S
     - M5
     - 76.476
     -
     -
     - 1
     - 76.464 0.000 76.488 0.084
   * - ``cfg_thr_gain``
     - 5 to 7
     - S
     - M5
     - 76.908
     - 76.620
     - -0.144
     - 3
     - 76.896 0.000 76.920 0.084
   * - ``cfg_thr_gain``
     - 4
     - S
     - M5
     - 77.052
     -
     -
     - 1
     - 77.040 0.000 77.064 0.084
   * - ``cfg_thr_gain``
     - 0 to 3
     - S
     - M5
     - 77.628
     - 77.196
     - -0.144
     - 4
     - 77.616 0.000 77.640 0.084
   * - ``cfg_thr_default``
     - 5 to 9
     - S
     - M5
     - 78.348
     - 77.772
     - -0.144
     - 5
     - 78.336 0.000 78.360 0.084
   * - ``cfg_thr_default``
     - 1 to 4
     - S
     - M5
     - 79.212
     - 78.780
     - -0.144
     - 4
     - 79.200 0.000 79.224 0.084
   * - ``cfg_thr_default``
     - 10 to 13
     - S
     - M5
     - 79.788
     - 79.356
     - -0.144
     - 4
     - 79.776 0.000 79.800 0.084
   * - ``cfg_thr_default``
     - 0
     - S
     - M5
     - 79.932
     -
     -
     - 1
     - 79.920 0.000 79.944 0.084

Control
-------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``ctl_refresh``
     -
     - S
     - M5
     - 60.204
     -
     -
     - 1
     - 60.192 0.000 60.216 0.084
   * - ``ctl_swath``
     -
     - S
     - M5
     - 60.348
     -
     -
     - 1
     - 60.336 0.000 60.360 0.084
   * - ``ctl_swath_id``
     - 0
     - S
     - M5
     - 60.492
     -
     -
     - 1
     - 60.480 0.000 60.504 0.084
   * - ``ctl_swath_id``
     - 1
     - S
     - M5
     - 60.636
     -
     -
     - 1
     - 60.624 0.000 60.648 0.084

Status
------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``sts_busy``
     -
     - S
     - M5
     - 61.068
     -
     -
     - 1
     - 61.056 0.000 61.080 0.084
   * - ``sts_done``
     -
     - S
     - M5
     - 61.212
     -
     -
     - 1
     - 61.200 0.000 61.224 0.084
   * - ``sts_refresh_busy``
     -
     - S
     - M5
     - 61.356
     -
     -
     - 1
     - 61.344 0.000 61.368 0.084
   * - ``sts_sol_error``
     -
     - S
     - M5
     - 61.500
     -
     -
     - 1
     - 61.488 0.000 61.512 0.084

Table access
------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``tab_ack``
     -
     - S
     - M5
     - 80.076
     -
     -
     - 1
     - 80.064 0.000 80.088 0.084
   * - ``tab_write``
     -
     - S
     - M5
     - 86.124
     -
     -
     - 1
     - 86.112 0.000 86.136 0.084
   * - ``tab_wdata``
     - 7 to 9
     - S
     - M5
     - 86.556
     - 86.268
     - -0.144
     - 3
     - 86.544 0.000 86.568 0.084
   * - ``tab_wdata``
     - 6
     - S
     - M5
     - 86.844
     -
     -
     - 1
     - 86.832 0.000 86.856 0.084
   * - ``tab_wdata``
     - 61 to 63
     - S
     - M5
     - 87.276
     - 86.988
     - -0.144
     - 3
     - 87.264 0.000 87.288 0.084
   * - ``tab_wdata``
     - 5
     - S
     - M5
     - 87.420
     -
     -
     - 1
     - 87.408 0.000 87.432 0.084
   * - ``tab_wdata``
     - 59
     - S
     - M5
     - 87.564
     -
     -
     - 1
     - 87.552 0.000 87.576 0.084
   * - ``tab_wdata``
     - 58
     - S
     - M5
     - 87.708
     -
     -
     - 1
     - 87.696 0.000 87.720 0.084
   * - ``tab_wdata``
     - 54 to 56
     - S
     - M5
     - 88.140
     - 87.852
     - -0.144
     - 3
     - 88.128 0.000 88.152 0.084
   * - ``tab_wdata``
     - 52
     - S
     - M5
     - 88.284
     -
     -
     - 1
     - 88.272 0.000 88.296 0.084
   * - ``tab_wdata``
     - 51
     - S
     - M5
     - 88.428
     -
     -
     - 1
     - 88.416 0.000 88.440 0.084
   * - ``tab_wdata``
     - 4
     - S
     - M5
     - 88.572
     -
     -
     - 1
     - 88.560 0.000 88.584 0.084
   * - ``tab_wdata``
     - 49
     - S
     - M5
     - 88.716
     -
     -
     - 1
     - 88.704 0.000 88.728 0.084
   * - ``tab_wdata``
     - 46
     - S
     - M5
     - 88.860
     -
     -
     - 1
     - 88.848 0.000 88.872 0.084
   * - ``tab_wdata``
     - 44
     - S
     - M5
     - 89.004
     -
     -
     - 1
     - 88.992 0.000 89.016 0.084
   * - ``tab_wdata``
     - 42
     - S
     - M5
     - 89.148
     -
     -
     - 1
     - 89.136 0.000 89.160 0.084
   * - ``tab_wdata``
     - 1 to 3
     - S
     - M5
     - 89.868
     - 89.580
     - -0.144
     - 3
     - 89.856 0.000 89.880 0.084
   * - ``tab_wdata``
     - 15
     - S
     - M5
     - 90.012
     -
     -
     - 1
     - 90.000 0.000 90.024 0.084
   * - ``tab_wdata``
     - 14
     - S
     - M5
     - 90.156
     -
     -
     - 1
     - 90.144 0.000 90.168 0.084
   * - ``tab_wdata``
     - 12
     - S
     - M5
     - 90.300
     -
     -
     - 1
     - 90.288 0.000 90.312 0.084
   * - ``tab_wdata``
     - 0
     - S
     - M5
     - 90.444
     -
     -
     - 1
     - 90.432 0.000 90.456 0.084
   * - ``tab_req``
     -
     - S
     - M5
     - 90.588
     -
     -
     - 1
     - 90.576 0.000 90.600 0.084
   * - ``tab_rdata``
     - 62
     - S
     - M5
     - 90.732
     -
     -
     - 1
     - 90.720 0.000 90.744 0.084
   * - ``tab_rdata``
     - 60
     - S
     - M5
     - 90.876
     -
     -
     - 1
     - 90.864 0.000 90.888 0.084
   * - ``tab_rdata``
     - 50
     - S
     - M5
     - 91.020
     -
     -
     - 1
     - 91.008 0.000 91.032 0.084
   * - ``tab_rdata``
     - 46
     - S
     - M5
     - 91.164
     -
     -
     - 1
     - 91.152 0.000 91.176 0.084
   * - ``tab_rdata``
     - 43
     - S
     - M5
     - 91.308
     -
     -
     - 1
     - 91.296 0.000 91.320 0.084
   * - ``tab_rdata``
     - 39 to 42
     - S
     - M5
     - 91.884
     - 91.452
     - -0.144
     - 4
     - 91.872 0.000 91.896 0.084
   * - ``tab_rdata``
     - 33 to 38
     - S
     - M5
     - 93.036
     - 92.316
     - -0.144
     - 6
     - 93.024 0.000 93.048 0.084
   * - ``tab_rdata``
     - 31
     - S
     - M5
     - 93.180
     -
     -
     - 1
     - 93.168 0.000 93.192 0.084
   * - ``tab_rdata``
     - 29
     - S
     - M5
     - 93.324
     -
     -
     - 1
     - 93.312 0.000 93.336 0.084
   * - ``tab_rdata``
     - 32
     - S
     - M5
     - 93.468
     -
     -
     - 1
     - 93.456 0.000 93.480 0.084
   * - ``tab_rdata``
     - 30
     - S
     - M5
     - 93.612
     -
     -
     - 1
     - 93.600 0.000 93.624 0.084
   * - ``tab_rdata``
     - 28
     - S
     - M5
     - 93.756
     -
     -
     - 1
     - 93.744 0.000 93.768 0.084
   * - ``tab_addr``
     - 1 to 6
     - S
     - M5
     - 94.620
     - 93.900
     - -0.144
     - 6
     - 94.608 0.000 94.632 0.084
   * - ``tab_addr``
     - 0
     - S
     - M5
     - 95.052
     -
     -
     - 1
     - 95.040 0.000 95.064 0.084
   * - ``tab_rdata``
     - 47
     - S
     - M5
     - 95.196
     -
     -
     - 1
     - 95.184 0.000 95.208 0.084
   * - ``tab_rdata``
     - 59
     - S
     - M5
     - 95.340
     -
     -
     - 1
     - 95.328 0.000 95.352 0.084
   * - ``tab_rdata``
     - 58
     - S
     - M5
     - 95.484
     -
     -
     - 1
     - 95.472 0.000 95.496 0.084
   * - ``tab_rdata``
     - 49
     - S
     - M5
     - 95.628
     -
     -
     - 1
     - 95.616 0.000 95.640 0.084
   * - ``tab_rdata``
     - 14
     - S
     - M5
     - 95.772
     -
     -
     - 1
     - 95.760 0.000 95.784 0.084
   * - ``tab_rdata``
     - 61
     - S
     - M5
     - 95.916
     -
     -
     - 1
     - 95.904 0.000 95.928 0.084
   * - ``tab_rdata``
     - 56
     - S
     - M5
     - 96.060
     -
     -
     - 1
     - 96.048 0.000 96.072 0.084
   * - ``tab_rdata``
     - 55
     - S
     - M5
     - 96.204
     -
     -
     - 1
     - 96.192 0.000 96.216 0.084
   * - ``tab_rdata``
     - 52
     - S
     - M5
     - 96.348
     -
     -
     - 1
     - 96.336 0.000 96.360 0.084
   * - ``tab_rdata``
     - 45
     - S
     - M5
     - 96.492
     -
     -
     - 1
     - 96.480 0.000 96.504 0.084
   * - ``tab_rdata``
     - 48
     - S
     - M5
     - 96.636
     -
     -
     - 1
     - 96.624 0.000 96.648 0.084
   * - ``tab_rdata``
     - 51
     - S
     - M5
     - 96.780
     -
     -
     - 1
     - 96.768 0.000 96.792 0.084
   * - ``tab_rdata``
     - 63
     - S
     - M5
     - 96.924
     -
     -
     - 1
     - 96.912 0.000 96.936 0.084
   * - ``tab_rdata``
     - 12
     - S
     - M5
     - 97.068
     -
     -
     - 1
     - 97.056 0.000 97.080 0.084
   * - ``tab_rdata``
     - 57
     - S
     - M5
     - 97.212
     -
     -
     - 1
     - 97.200 0.000 97.224 0.084
   * - ``tab_rdata``
     - 15
     - S
     - M5
     - 97.356
     -
     -
     - 1
     - 97.344 0.000 97.368 0.084
   * - ``tab_wdata``
     - 38
     - S
     - M5
     - 97.644
     -
     -
     - 1
     - 97.632 0.000 97.656 0.084
   * - ``tab_wdata``
     - 13
     - S
     - M5
     - 97.788
     -
     -
     - 1
     - 97.776 0.000 97.800 0.084
   * - ``tab_wdata``
     - 35
     - S
     - M5
     - 97.932
     -
     -
     - 1
     - 97.920 0.000 97.944 0.084
   * - ``tab_rdata``
     - 53
     - S
     - M5
     - 98.076
     -
     -
     - 1
     - 98.064 0.000 98.088 0.084
   * - ``tab_wdata``
     - 29
     - S
     - M5
     - 98.220
     -
     -
     - 1
     - 98.208 0.000 98.232 0.084
   * - ``tab_rdata``
     - 2
     - S
     - M5
     - 98.364
     -
     -
     - 1
     - 98.352 0.000 98.376 0.084
   * - ``tab_rdata``
     - 13
     - S
     - M5
     - 98.508
     -
     -
     - 1
     - 98.496 0.000 98.520 0.084
   * - ``tab_wdata``
     - 28
     - S
     - M5
     - 98.652
     -
     -
     - 1
     - 98.640 0.000 98.664 0.084
   * - ``tab_wdata``
     - 11
     - S
     - M5
     - 98.796
     -
     -
     - 1
     - 98.784 0.000 98.808 0.084
   * - ``tab_rdata``
     - 54
     - S
     - M5
     - 98.940
     -
     -
     - 1
     - 98.928 0.000 98.952 0.084
   * - ``tab_wdata``
     - 37
     - S
     - M5
     - 99.084
     -
     -
     - 1
     - 99.072 0.000 99.096 0.084
   * - ``tab_wdata``
     - 31
     - S
     - M5
     - 99.228
     -
     -
     - 1
     - 99.216 0.000 99.240 0.084
   * - ``tab_wdata``
     - 40
     - S
     - M5
     - 99.372
     -
     -
     - 1
     - 99.360 0.000 99.384 0.084
   * - ``tab_wdata``
     - 33
     - S
     - M5
     - 99.516
     -
     -
     - 1
     - 99.504 0.000 99.528 0.084
   * - ``tab_wdata``
     - 47
     - S
     - M5
     - 99.660
     -
     -
     - 1
     - 99.648 0.000 99.672 0.084
   * - ``tab_wdata``
     - 39
     - S
     - M5
     - 99.804
     -
     -
     - 1
     - 99.792 0.000 99.816 0.084
   * - ``tab_rdata``
     - 8
     - S
     - M5
     - 99.948
     -
     -
     - 1
     - 99.936 0.000 99.960 0.084
   * - ``tab_rdata``
     - 44
     - S
     - M5
     - 100.380
     -
     -
     - 1
     - 100.368 0.000 100.392 0.084
   * - ``tab_rdata``
     - 9
     - S
     - M5
     - 100.524
     -
     -
     - 1
     - 100.512 0.000 100.536 0.084
   * - ``tab_rdata``
     - 0
     - S
     - M5
     - 100.668
     -
     -
     - 1
     - 100.656 0.000 100.680 0.084
   * - ``tab_rdata``
     - 5
     - S
     - M5
     - 100.812
     -
     -
     - 1
     - 100.800 0.000 100.824 0.084
   * - ``tab_wdata``
     - 10
     - S
     - M5
     - 100.956
     -
     -
     - 1
     - 100.944 0.000 100.968 0.084
   * - ``tab_wdata``
     - 19
     - S
     - M5
     - 101.100
     -
     -
     - 1
     - 101.088 0.000 101.112 0.084
   * - ``tab_rdata``
     - 1
     - S
     - M5
     - 101.244
     -
     -
     - 1
     - 101.232 0.000 101.256 0.084
   * - ``tab_wdata``
     - 22
     - S
     - M5
     - 101.388
     -
     -
     - 1
     - 101.376 0.000 101.400 0.084
   * - ``tab_rdata``
     - 4
     - S
     - M5
     - 101.532
     -
     -
     - 1
     - 101.520 0.000 101.544 0.084
   * - ``tab_rdata``
     - 7
     - S
     - M5
     - 101.676
     -
     -
     - 1
     - 101.664 0.000 101.688 0.084
   * - ``tab_wdata``
     - 16
     - S
     - M5
     - 101.820
     -
     -
     - 1
     - 101.808 0.000 101.832 0.084
   * - ``tab_rdata``
     - 6
     - S
     - M5
     - 101.964
     -
     -
     - 1
     - 101.952 0.000 101.976 0.084
   * - ``tab_wdata``
     - 23
     - S
     - M5
     - 102.108
     -
     -
     - 1
     - 102.096 0.000 102.120 0.084
   * - ``tab_wdata``
     - 21
     - S
     - M5
     - 102.252
     -
     -
     - 1
     - 102.240 0.000 102.264 0.084
   * - ``tab_wdata``
     - 18
     - S
     - M5
     - 102.396
     -
     -
     - 1
     - 102.384 0.000 102.408 0.084
   * - ``tab_wdata``
     - 17
     - S
     - M5
     - 102.540
     -
     -
     - 1
     - 102.528 0.000 102.552 0.084
   * - ``tab_rdata``
     - 19
     - S
     - M5
     - 102.684
     -
     -
     - 1
     - 102.672 0.000 102.696 0.084
   * - ``tab_rdata``
     - 10
     - S
     - M5
     - 103.116
     -
     -
     - 1
     - 103.104 0.000 103.128 0.084
   * - ``tab_rdata``
     - 23
     - S
     - M5
     - 103.260
     -
     -
     - 1
     - 103.248 0.000 103.272 0.084
   * - ``tab_rdata``
     - 3
     - S
     - M5
     - 103.404
     -
     -
     - 1
     - 103.392 0.000 103.416 0.084
   * - ``tab_rdata``
     - 11
     - S
     - M5
     - 103.548
     -
     -
     - 1
     - 103.536 0.000 103.560 0.084
   * - ``tab_rdata``
     - 18
     - S
     - M5
     - 103.692
     -
     -
     - 1
     - 103.680 0.000 103.704 0.084
   * - ``tab_wdata``
     - 20
     - S
     - M5
     - 103.836
     -
     -
     - 1
     - 103.824 0.000 103.848 0.084
   * - ``tab_wdata``
     - 24
     - S
     - M5
     - 103.980
     -
     -
     - 1
     - 103.968 0.000 103.992 0.084
   * - ``tab_rdata``
     - 24
     - S
     - M5
     - 104.124
     -
     -
     - 1
     - 104.112 0.000 104.136 0.084
   * - ``tab_rdata``
     - 21
     - S
     - M5
     - 104.268
     -
     -
     - 1
     - 104.256 0.000 104.280 0.084
   * - ``tab_rdata``
     - 25
     - S
     - M5
     - 104.412
     -
     -
     - 1
     - 104.400 0.000 104.424 0.084
   * - ``tab_wdata``
     - 25 to 27
     - S
     - M5
     - 104.556
     - 105.132
     - 0.288
     - 3
     - 104.544 0.000 104.568 0.084
   * - ``tab_rdata``
     - 22
     - S
     - M5
     - 104.700
     -
     -
     - 1
     - 104.688 0.000 104.712 0.084
   * - ``tab_table``
     -
     - S
     - M5
     - 104.988
     -
     -
     - 1
     - 104.976 0.000 105.000 0.084
   * - ``tab_rdata``
     - 16
     - S
     - M5
     - 105.276
     -
     -
     - 1
     - 105.264 0.000 105.288 0.084
   * - ``tab_rdata``
     - 17
     - S
     - M5
     - 105.420
     -
     -
     - 1
     - 105.408 0.000 105.432 0.084
   * - ``tab_rdata``
     - 20
     - S
     - M5
     - 105.852
     -
     -
     - 1
     - 105.840 0.000 105.864 0.084
   * - ``tab_rdata``
     - 26
     - S
     - M5
     - 105.996
     -
     -
     - 1
     - 105.984 0.000 106.008 0.084
   * - ``tab_rdata``
     - 27
     - S
     - M5
     - 106.140
     -
     -
     - 1
     - 106.128 0.000 106.152 0.084
   * - ``tab_wdata``
     - 30
     - S
     - M5
     - 106.284
     -
     -
     - 1
     - 106.272 0.000 106.296 0.084
   * - ``tab_wdata``
     - 32
     - S
     - M5
     - 106.428
     -
     -
     - 1
     - 106.416 0.000 106.440 0.084
   * - ``tab_wdata``
     - 34
     - S
     - M5
     - 106.572
     -
     -
     - 1
     - 106.560 0.000 106.584 0.084
   * - ``tab_wdata``
     - 36
     - S
     - M5
     - 106.716
     -
     -
     - 1
     - 106.704 0.000 106.728 0.084
   * - ``tab_wdata``
     - 41
     - S
     - M5
     - 106.860
     -
     -
     - 1
     - 106.848 0.000 106.872 0.084
   * - ``tab_wdata``
     - 43
     - S
     - M5
     - 107.004
     -
     -
     - 1
     - 106.992 0.000 107.016 0.084
   * - ``tab_wdata``
     - 45
     - S
     - M5
     - 107.148
     -
     -
     - 1
     - 107.136 0.000 107.160 0.084
   * - ``tab_wdata``
     - 48
     - S
     - M5
     - 107.292
     -
     -
     - 1
     - 107.280 0.000 107.304 0.084
   * - ``tab_wdata``
     - 50
     - S
     - M5
     - 107.436
     -
     -
     - 1
     - 107.424 0.000 107.448 0.084
   * - ``tab_wdata``
     - 53
     - S
     - M5
     - 107.580
     -
     -
     - 1
     - 107.568 0.000 107.592 0.084
   * - ``tab_wdata``
     - 57
     - S
     - M5
     - 107.724
     -
     -
     - 1
     - 107.712 0.000 107.736 0.084
   * - ``tab_wdata``
     - 60
     - S
     - M5
     - 107.868
     -
     -
     - 1
     - 107.856 0.000 107.880 0.084

Defect record
-------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``rec_data``
     - 59
     - S
     - M5
     - 108.012
     -
     -
     - 1
     - 108.000 0.000 108.024 0.084
   * - ``rec_data``
     - 60
     - S
     - M5
     - 108.156
     -
     -
     - 1
     - 108.144 0.000 108.168 0.084
   * - ``rec_data``
     - 40
     - S
     - M5
     - 108.588
     -
     -
     - 1
     - 108.576 0.000 108.600 0.084
   * - ``rec_data``
     - 30
     - S
     - M5
     - 108.732
     -
     -
     - 1
     - 108.720 0.000 108.744 0.084
   * - ``rec_valid``
     -
     - S
     - M5
     - 108.876
     -
     -
     - 1
     - 108.864 0.000 108.888 0.084
   * - ``rec_data``
     - 33
     - S
     - M5
     - 109.020
     -
     -
     - 1
     - 109.008 0.000 109.032 0.084
   * - ``rec_data``
     - 28
     - S
     - M5
     - 109.164
     -
     -
     - 1
     - 109.152 0.000 109.176 0.084
   * - ``rec_data``
     - 36
     - S
     - M5
     - 109.596
     -
     -
     - 1
     - 109.584 0.000 109.608 0.084
   * - ``rec_data``
     - 42
     - S
     - M5
     - 109.884
     -
     -
     - 1
     - 109.872 0.000 109.896 0.084
   * - ``rec_data``
     - 29
     - S
     - M5
     - 110.604
     -
     -
     - 1
     - 110.592 0.000 110.616 0.084
   * - ``rec_data``
     - 44
     - S
     - M5
     - 110.748
     -
     -
     - 1
     - 110.736 0.000 110.760 0.084
   * - ``rec_data``
     - 41
     - S
     - M5
     - 111.900
     -
     -
     - 1
     - 111.888 0.000 111.912 0.084
   * - ``rec_data``
     - 47
     - S
     - M5
     - 112.044
     -
     -
     - 1
     - 112.032 0.000 112.056 0.084
   * - ``rec_data``
     - 32
     - S
     - M5
     - 112.620
     -
     -
     - 1
     - 112.608 0.000 112.632 0.084
   * - ``rec_data``
     - 35
     - S
     - M5
     - 113.052
     -
     -
     - 1
     - 113.040 0.000 113.064 0.084
   * - ``rec_data``
     - 34
     - S
     - M5
     - 113.916
     -
     -
     - 1
     - 113.904 0.000 113.928 0.084
   * - ``rec_data``
     - 43
     - S
     - M5
     - 114.060
     -
     -
     - 1
     - 114.048 0.000 114.072 0.084
   * - ``rec_data``
     - 31
     - S
     - M5
     - 114.636
     -
     -
     - 1
     - 114.624 0.000 114.648 0.084
   * - ``rec_data``
     - 49
     - S
     - M5
     - 114.780
     -
     -
     - 1
     - 114.768 0.000 114.792 0.084
   * - ``rec_data``
     - 19
     - S
     - M5
     - 115.500
     -
     -
     - 1
     - 115.488 0.000 115.512 0.084
   * - ``rec_data``
     - 18
     - S
     - M5
     - 115.788
     -
     -
     - 1
     - 115.776 0.000 115.800 0.084
   * - ``rec_data``
     - 17
     - S
     - M5
     - 115.932
     -
     -
     - 1
     - 115.920 0.000 115.944 0.084
   * - ``rec_data``
     - 56
     - S
     - M5
     - 116.076
     -
     -
     - 1
     - 116.064 0.000 116.088 0.084
   * - ``rec_data``
     - 55
     - S
     - M5
     - 116.220
     -
     -
     - 1
     - 116.208 0.000 116.232 0.084
   * - ``rec_data``
     - 16
     - S
     - M5
     - 116.652
     -
     -
     - 1
     - 116.640 0.000 116.664 0.084
   * - ``rec_data``
     - 13
     - S
     - M5
     - 116.796
     -
     -
     - 1
     - 116.784 0.000 116.808 0.084
   * - ``rec_data``
     - 54
     - S
     - M5
     - 116.940
     -
     -
     - 1
     - 116.928 0.000 116.952 0.084
   * - ``rec_data``
     - 15
     - S
     - M5
     - 117.084
     -
     -
     - 1
     - 117.072 0.000 117.096 0.084
   * - ``rec_data``
     - 53
     - S
     - M5
     - 117.516
     -
     -
     - 1
     - 117.504 0.000 117.528 0.084
   * - ``rec_data``
     - 14
     - S
     - M5
     - 117.804
     -
     -
     - 1
     - 117.792 0.000 117.816 0.084
   * - ``rec_data``
     - 12
     - S
     - M5
     - 117.948
     -
     -
     - 1
     - 117.936 0.000 117.960 0.084
   * - ``rec_data``
     - 1
     - S
     - M5
     - 118.236
     -
     -
     - 1
     - 118.224 0.000 118.248 0.084
   * - ``rec_data``
     - 50
     - S
     - M5
     - 118.380
     -
     -
     - 1
     - 118.368 0.000 118.392 0.084
   * - ``rec_data``
     - 37 to 39
     - S
     - M5
     - 118.524
     - 108.444
     - -5.040
     - 3
     - 118.512 0.000 118.536 0.084
   * - ``rec_data``
     - 11
     - S
     - M5
     - 118.668
     -
     -
     - 1
     - 118.656 0.000 118.680 0.084
   * - ``rec_data``
     - 10
     - S
     - M5
     - 119.244
     -
     -
     - 1
     - 119.232 0.000 119.256 0.084
   * - ``rec_data``
     - 3
     - S
     - M5
     - 119.388
     -
     -
     - 1
     - 119.376 0.000 119.400 0.084
   * - ``rec_data``
     - 52
     - S
     - M5
     - 119.532
     -
     -
     - 1
     - 119.520 0.000 119.544 0.084
   * - ``rec_data``
     - 9
     - S
     - M5
     - 119.676
     -
     -
     - 1
     - 119.664 0.000 119.688 0.084
   * - ``rec_data``
     - 8
     - S
     - M5
     - 119.820
     -
     -
     - 1
     - 119.808 0.000 119.832 0.084
   * - ``rec_data``
     - 46
     - S
     - M5
     - 120.108
     -
     -
     - 1
     - 120.096 0.000 120.120 0.084
   * - ``rec_data``
     - 6
     - S
     - M5
     - 120.252
     -
     -
     - 1
     - 120.240 0.000 120.264 0.084
   * - ``rec_data``
     - 2
     - S
     - M5
     - 120.396
     -
     -
     - 1
     - 120.384 0.000 120.408 0.084
   * - ``rec_data``
     - 7
     - S
     - M5
     - 120.540
     -
     -
     - 1
     - 120.528 0.000 120.552 0.084
   * - ``rec_data``
     - 45
     - S
     - M5
     - 120.684
     -
     -
     - 1
     - 120.672 0.000 120.696 0.084
   * - ``rec_data``
     - 4
     - S
     - M5
     - 120.828
     -
     -
     - 1
     - 120.816 0.000 120.840 0.084
   * - ``rec_data``
     - 0
     - S
     - M5
     - 120.972
     -
     -
     - 1
     - 120.960 0.000 120.984 0.084
   * - ``rec_data``
     - 5
     - S
     - M5
     - 121.116
     -
     -
     - 1
     - 121.104 0.000 121.128 0.084
   * - ``rec_data``
     - 51
     - S
     - M5
     - 121.260
     -
     -
     - 1
     - 121.248 0.000 121.272 0.084
   * - ``rec_data``
     - 26
     - S
     - M5
     - 121.404
     -
     -
     - 1
     - 121.392 0.000 121.416 0.084
   * - ``rec_data``
     - 25
     - S
     - M5
     - 121.548
     -
     -
     - 1
     - 121.536 0.000 121.560 0.084
   * - ``rec_data``
     - 57
     - S
     - M5
     - 121.980
     -
     -
     - 1
     - 121.968 0.000 121.992 0.084
   * - ``rec_data``
     - 22 to 24
     - S
     - M5
     - 122.124
     - 122.988
     - 0.432
     - 3
     - 122.112 0.000 122.136 0.084
   * - ``rec_data``
     - 27
     - S
     - M5
     - 122.268
     -
     -
     - 1
     - 122.256 0.000 122.280 0.084
   * - ``rec_data``
     - 58
     - S
     - M5
     - 122.412
     -
     -
     - 1
     - 122.400 0.000 122.424 0.084
   * - ``rec_data``
     - 20
     - S
     - M5
     - 122.700
     -
     -
     - 1
     - 122.688 0.000 122.712 0.084
   * - ``rec_data``
     - 21
     - S
     - M5
     - 122.844
     -
     -
     - 1
     - 122.832 0.000 122.856 0.084
   * - ``rec_data``
     - 48
     - S
     - M5
     - 123.132
     -
     -
     - 1
     - 123.120 0.000 123.144 0.084

Patch bus west
--------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``patch_in_valid``
     -
     - W
     - M4
     - 36.012
     -
     -
     - 1
     - 0.000 36.000 0.084 36.024
   * - ``patch_in_data``
     - 0 to 40 by 2
     - W
     - M6
     - 36.048
     - 39.888
     - 0.192
     - 21
     - 0.000 36.032 0.070 36.064
   * - ``patch_in_data``
     - 1 to 29 by 2
     - W
     - M4
     - 36.204
     - 38.892
     - 0.192
     - 15
     - 0.000 36.192 0.084 36.216
   * - ``patch_in_data``
     - 31 to 39 by 2
     - W
     - M4
     - 39.084
     - 39.852
     - 0.192
     - 5
     - 0.000 39.072 0.084 39.096
   * - ``patch_in_data``
     - 41 to 113 by 2
     - W
     - M4
     - 40.044
     - 46.956
     - 0.192
     - 37
     - 0.000 40.032 0.084 40.056
   * - ``patch_in_data``
     - 42
     - W
     - M6
     - 40.080
     -
     -
     - 1
     - 0.000 40.064 0.070 40.096
   * - ``patch_in_data``
     - 44 to 74 by 2
     - W
     - M6
     - 41.040
     - 43.920
     - 0.192
     - 16
     - 0.000 41.024 0.070 41.056
   * - ``patch_in_data``
     - 76 to 90 by 2
     - W
     - M6
     - 44.112
     - 45.456
     - 0.192
     - 8
     - 0.000 44.096 0.070 44.128
   * - ``patch_in_data``
     - 92 to 106 by 2
     - W
     - M6
     - 46.480
     - 47.824
     - 0.192
     - 8
     - 0.000 46.464 0.070 46.496
   * - ``patch_in_data``
     - 115 to 123 by 2
     - W
     - M4
     - 47.148
     - 47.916
     - 0.192
     - 5
     - 0.000 47.136 0.084 47.160
   * - ``patch_in_data``
     - 108 to 138 by 2
     - W
     - M6
     - 48.016
     - 50.896
     - 0.192
     - 16
     - 0.000 48.000 0.070 48.032
   * - ``patch_in_data``
     - 125 to 195 by 2
     - W
     - M4
     - 48.108
     - 54.828
     - 0.192
     - 36
     - 0.000 48.096 0.084 48.120
   * - ``patch_in_data``
     - 140
     - W
     - M6
     - 51.856
     -
     -
     - 1
     - 0.000 51.840 0.070 51.872
   * - ``patch_in_data``
     - 142 to 182 by 2
     - W
     - M6
     - 52.048
     - 55.888
     - 0.192
     - 21
     - 0.000 52.032 0.070 52.064
   * - ``patch_in_data``
     - 197 to 207 by 2
     - W
     - M4
     - 55.020
     - 55.980
     - 0.192
     - 6
     - 0.000 55.008 0.084 55.032
   * - ``patch_in_data``
     - 184
     - W
     - M6
     - 56.080
     -
     -
     - 1
     - 0.000 56.064 0.070 56.096
   * - ``patch_in_data``
     - 209 to 255 by 2
     - W
     - M4
     - 56.172
     - 60.588
     - 0.192
     - 24
     - 0.000 56.160 0.084 56.184
   * - ``patch_in_data``
     - 186
     - W
     - M6
     - 56.272
     -
     -
     - 1
     - 0.000 56.256 0.070 56.288
   * - ``patch_in_data``
     - 188 to 216 by 2
     - W
     - M6
     - 57.296
     - 59.984
     - 0.192
     - 15
     - 0.000 57.280 0.070 57.312
   * - ``patch_in_data``
     - 218 to 234 by 2
     - W
     - M6
     - 60.176
     - 61.712
     - 0.192
     - 9
     - 0.000 60.160 0.070 60.192
   * - ``patch_in_data``
     - 236 to 248 by 2
     - W
     - M6
     - 62.672
     - 63.824
     - 0.192
     - 7
     - 0.000 62.656 0.070 62.688
   * - ``patch_in_data``
     - 250
     - W
     - M6
     - 64.016
     -
     -
     - 1
     - 0.000 64.000 0.070 64.032
   * - ``patch_in_data``
     - 252
     - W
     - M6
     - 64.208
     -
     -
     - 1
     - 0.000 64.192 0.070 64.224
   * - ``patch_in_data``
     - 254
     - W
     - M6
     - 64.400
     -
     -
     - 1
     - 0.000 64.384 0.070 64.416

Patch bus east
--------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``patch_out_valid``
     -
     - E
     - M4
     - 36.012
     -
     -
     - 1
     - 129.516 36.000 129.600 36.024
   * - ``patch_out_data``
     - 0 to 40 by 2
     - E
     - M6
     - 36.048
     - 39.888
     - 0.192
     - 21
     - 129.530 36.032 129.600 36.064
   * - ``patch_out_data``
     - 1 to 29 by 2
     - E
     - M4
     - 36.204
     - 38.892
     - 0.192
     - 15
     - 129.516 36.192 129.600 36.216
   * - ``patch_out_data``
     - 31 to 39 by 2
     - E
     - M4
     - 39.084
     - 39.852
     - 0.192
     - 5
     - 129.516 39.072 129.600 39.096
   * - ``patch_out_data``
     - 41 to 113 by 2
     - E
     - M4
     - 40.044
     - 46.956
     - 0.192
     - 37
     - 129.516 40.032 129.600 40.056
   * - ``patch_out_data``
     - 42
     - E
     - M6
     - 40.080
     -
     -
     - 1
     - 129.530 40.064 129.600 40.096
   * - ``patch_out_data``
     - 44 to 74 by 2
     - E
     - M6
     - 41.040
     - 43.920
     - 0.192
     - 16
     - 129.530 41.024 129.600 41.056
   * - ``patch_out_data``
     - 76 to 90 by 2
     - E
     - M6
     - 44.112
     - 45.456
     - 0.192
     - 8
     - 129.530 44.096 129.600 44.128
   * - ``patch_out_data``
     - 92 to 106 by 2
     - E
     - M6
     - 46.480
     - 47.824
     - 0.192
     - 8
     - 129.530 46.464 129.600 46.496
   * - ``patch_out_data``
     - 115 to 123 by 2
     - E
     - M4
     - 47.148
     - 47.916
     - 0.192
     - 5
     - 129.516 47.136 129.600 47.160
   * - ``patch_out_data``
     - 108 to 138 by 2
     - E
     - M6
     - 48.016
     - 50.896
     - 0.192
     - 16
     - 129.530 48.000 129.600 48.032
   * - ``patch_out_data``
     - 125 to 195 by 2
     - E
     - M4
     - 48.108
     - 54.828
     - 0.192
     - 36
     - 129.516 48.096 129.600 48.120
   * - ``patch_out_data``
     - 140
     - E
     - M6
     - 51.856
     -
     -
     - 1
     - 129.530 51.840 129.600 51.872
   * - ``patch_out_data``
     - 142 to 182 by 2
     - E
     - M6
     - 52.048
     - 55.888
     - 0.192
     - 21
     - 129.530 52.032 129.600 52.064
   * - ``patch_out_data``
     - 197 to 207 by 2
     - E
     - M4
     - 55.020
     - 55.980
     - 0.192
     - 6
     - 129.516 55.008 129.600 55.032
   * - ``patch_out_data``
     - 184
     - E
     - M6
     - 56.080
     -
     -
     - 1
     - 129.530 56.064 129.600 56.096
   * - ``patch_out_data``
     - 209 to 255 by 2
     - E
     - M4
     - 56.172
     - 60.588
     - 0.192
     - 24
     - 129.516 56.160 129.600 56.184
   * - ``patch_out_data``
     - 186
     - E
     - M6
     - 56.272
     -
     -
     - 1
     - 129.530 56.256 129.600 56.288
   * - ``patch_out_data``
     - 188 to 216 by 2
     - E
     - M6
     - 57.296
     - 59.984
     - 0.192
     - 15
     - 129.530 57.280 129.600 57.312
   * - ``patch_out_data``
     - 218 to 234 by 2
     - E
     - M6
     - 60.176
     - 61.712
     - 0.192
     - 9
     - 129.530 60.160 129.600 60.192
   * - ``patch_out_data``
     - 236 to 248 by 2
     - E
     - M6
     - 62.672
     - 63.824
     - 0.192
     - 7
     - 129.530 62.656 129.600 62.688
   * - ``patch_out_data``
     - 250
     - E
     - M6
     - 64.016
     -
     -
     - 1
     - 129.530 64.000 129.600 64.032
   * - ``patch_out_data``
     - 252
     - E
     - M6
     - 64.208
     -
     -
     - 1
     - 129.530 64.192 129.600 64.224
   * - ``patch_out_data``
     - 254
     - E
     - M6
     - 64.400
     -
     -
     - 1
     - 129.530 64.384 129.600 64.416

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - bits
     - edge
     - layer
     - position (um)
     - last (um)
     - pitch (um)
     - count
     - box of the first (um)
   * - ``scan_in``
     - 0 to 3
     - S
     - M5
     - 50.124
     - 50.556
     - 0.144
     - 4
     - 50.112 0.000 50.136 0.084
   * - ``test_mode``
     -
     - S
     - M5
     - 50.700
     -
     -
     - 1
     - 50.688 0.000 50.712 0.084
   * - ``scan_out``
     - 0
     - S
     - M5
     - 51.132
     -
     -
     - 1
     - 51.120 0.000 51.144 0.084
   * - ``scan_out``
     - 1
     - S
     - M5
     - 51.276
     -
     -
     - 1
     - 51.264 0.000 51.288 0.084
   * - ``scan_en``
     -
     - S
     - M5
     - 59.484
     -
     -
     - 1
     - 59.472 0.000 59.496 0.084
   * - ``scan_out``
     - 2
     - S
     - M5
     - 60.780
     -
     -
     - 1
     - 60.768 0.000 60.792 0.084
   * - ``scan_out``
     - 3
     - S
     - M5
     - 60.924
     -
     -
     - 1
     - 60.912 0.000 60.936 0.084

Supply
------

.. list-table::
   :header-rows: 1

   * - port
     - layers
     - edges
     - shapes
   * - ``VDD``
     - M1 M2 M5 M6
     - W/E/N
     - 537
   * - ``VSS``
     - M1 M2 M5 M6
     - S/W/E/N
     - 542

