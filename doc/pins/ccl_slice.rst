ccl_slice pins
==============

This file is generated from pins/ccl_slice.csv, with the supply pins of build/route/ccl_slice/final/6_final.def, by scripts/pin_order.py (make pin-tables).

The die of ``ccl_slice`` is 127.872 x 63.720 um and has 883 signal pins, each placed by the
floorplan where the pin source pins/ccl_slice.csv puts it. A position is the centre of a pin along
its edge, measured from the south-west corner of the die, and a box gives x and y of the lower-left
and upper-right corners. Bits of a bus that step evenly in position on one edge and layer share a
row, and the other bits have rows of their own. The pin check compares every signal pin of a layout
with the pin source. The supply pins are drawn by the power grid and are listed from
build/route/ccl_slice/final/6_final.def.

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
     - 25.500
     -
     -
     - 1
     - 25.488 0.000 25.512 0.084
   * - ``clk_pix``
     -
     - S
     - M5
     - 59.244
     -
     -
     - 1
     - 59.232 0.000 59.256 0.084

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
     - 0 to 4
     - S
     - M5
     - 15.708
     - 16.284
     - 0.144
     - 5
     - 15.696 0.000 15.720 0.084
   * - ``pix_dist``
     - 5 to 15
     - S
     - M5
     - 16.860
     - 18.300
     - 0.144
     - 11
     - 16.848 0.000 16.872 0.084
   * - ``pix_valid``
     -
     - S
     - M5
     - 25.644
     -
     -
     - 1
     - 25.632 0.000 25.656 0.084
   * - ``pix_sol``
     -
     - S
     - M5
     - 25.788
     -
     -
     - 1
     - 25.776 0.000 25.800 0.084
   * - ``pix_diff``
     - 0 to 7
     - S
     - M5
     - 25.932
     - 26.940
     - 0.144
     - 8
     - 25.920 0.000 25.944 0.084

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
     - 0 to 4
     - S
     - M5
     - 29.244
     - 29.820
     - 0.144
     - 5
     - 29.232 0.000 29.256 0.084
   * - ``cfg_edge_level``
     - 5 to 15
     - S
     - M5
     - 30.348
     - 31.788
     - 0.144
     - 11
     - 30.336 0.000 30.360 0.084
   * - ``cfg_density_edges``
     - 0 to 15
     - S
     - M5
     - 43.836
     - 45.996
     - 0.144
     - 16
     - 43.824 0.000 43.848 0.084
   * - ``cfg_density_edges``
     - 16 to 31
     - S
     - M5
     - 46.572
     - 48.732
     - 0.144
     - 16
     - 46.560 0.000 46.584 0.084
   * - ``cfg_density_edges``
     - 32 to 34
     - S
     - M5
     - 49.260
     - 49.548
     - 0.144
     - 3
     - 49.248 0.000 49.272 0.084
   * - ``cfg_rows``
     - 0 to 13
     - S
     - M5
     - 60.348
     - 62.220
     - 0.144
     - 14
     - 60.336 0.000 60.360 0.084
   * - ``cfg_rows``
     - 14
     - S
     - M5
     - 62.748
     -
     -
     - 1
     - 62.736 0.000 62.760 0.084
   * - ``cfg_rows``
     - 15
     - S
     - M5
     - 62.892
     -
     -
     - 1
     - 62.880 0.000 62.904 0.084
   * - ``cfg_weight_k``
     - 0 to 2
     - S
     - M5
     - 68.172
     - 68.460
     - 0.144
     - 3
     - 68.160 0.000 68.184 0.084
   * - ``cfg_thr_gain``
     - 0 to 7
     - S
     - M5
     - 68.604
     - 69.612
     - 0.144
     - 8
     - 68.592 0.000 68.616 0.084
   * - ``cfg_thr_min_count``
     - 0 to 4
     - S
     - M5
     - 69.756
     - 70.332
     - 0.144
     - 5
     - 69.744 0.000 69.768 0.084
   * - ``cfg_thr_min_count``
     - 5 to 15
     - S
     - M5
     - 70.860
     - 72.300
     - 0.144
     - 11
     - 70.848 0.000 70.872 0.084
   * - ``cfg_thr_min``
     - 0 to 4
     - S
     - M5
     - 72.444
     - 73.020
     - 0.144
     - 5
     - 72.432 0.000 72.456 0.084
   * - ``cfg_thr_min``
     - 5 to 13
     - S
     - M5
     - 73.548
     - 74.700
     - 0.144
     - 9
     - 73.536 0.000 73.560 0.084
   * - ``cfg_thr_default``
     - 0 to 6
     - S
     - M5
     - 74.844
     - 75.708
     - 0.144
     - 7
     - 74.832 0.000 74.856 0.084
   * - ``cfg_thr_default``
     - 7 to 13
     - S
     - M5
     - 76.236
     - 77.100
     - 0.144
     - 7
     - 76.224 0.000 76.248 0.084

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
     - 58.668
     -
     -
     - 1
     - 58.656 0.000 58.680 0.084
   * - ``ctl_swath``
     -
     - S
     - M5
     - 58.812
     -
     -
     - 1
     - 58.800 0.000 58.824 0.084
   * - ``ctl_swath_id``
     - 0
     - S
     - M5
     - 58.956
     -
     -
     - 1
     - 58.944 0.000 58.968 0.084
   * - ``ctl_swath_id``
     - 1
     - S
     - M5
     - 59.100
     -
     -
     - 1
     - 59.088 0.000 59.112 0.084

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
     - 59.388
     -
     -
     - 1
     - 59.376 0.000 59.400 0.084
   * - ``sts_done``
     -
     - S
     - M5
     - 59.532
     -
     -
     - 1
     - 59.520 0.000 59.544 0.084
   * - ``sts_refresh_busy``
     -
     - S
     - M5
     - 60.060
     -
     -
     - 1
     - 60.048 0.000 60.072 0.084
   * - ``sts_sol_error``
     -
     - S
     - M5
     - 60.204
     -
     -
     - 1
     - 60.192 0.000 60.216 0.084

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
   * - ``tab_req``
     -
     - S
     - M5
     - 80.124
     -
     -
     - 1
     - 80.112 0.000 80.136 0.084
   * - ``tab_write``
     -
     - S
     - M5
     - 80.268
     -
     -
     - 1
     - 80.256 0.000 80.280 0.084
   * - ``tab_table``
     -
     - S
     - M5
     - 80.412
     -
     -
     - 1
     - 80.400 0.000 80.424 0.084
   * - ``tab_addr``
     - 0 to 4
     - S
     - M5
     - 80.556
     - 81.132
     - 0.144
     - 5
     - 80.544 0.000 80.568 0.084
   * - ``tab_addr``
     - 5
     - S
     - M5
     - 81.660
     -
     -
     - 1
     - 81.648 0.000 81.672 0.084
   * - ``tab_addr``
     - 6
     - S
     - M5
     - 81.804
     -
     -
     - 1
     - 81.792 0.000 81.816 0.084
   * - ``tab_wdata``
     - 0 to 13
     - S
     - M5
     - 81.948
     - 83.820
     - 0.144
     - 14
     - 81.936 0.000 81.960 0.084
   * - ``tab_wdata``
     - 14 to 29
     - S
     - M5
     - 84.348
     - 86.508
     - 0.144
     - 16
     - 84.336 0.000 84.360 0.084
   * - ``tab_wdata``
     - 30 to 45
     - S
     - M5
     - 87.036
     - 89.196
     - 0.144
     - 16
     - 87.024 0.000 87.048 0.084
   * - ``tab_wdata``
     - 46 to 61
     - S
     - M5
     - 89.772
     - 91.932
     - 0.144
     - 16
     - 89.760 0.000 89.784 0.084
   * - ``tab_wdata``
     - 62
     - S
     - M5
     - 92.460
     -
     -
     - 1
     - 92.448 0.000 92.472 0.084
   * - ``tab_wdata``
     - 63
     - S
     - M5
     - 92.604
     -
     -
     - 1
     - 92.592 0.000 92.616 0.084
   * - ``tab_ack``
     -
     - S
     - M5
     - 92.748
     -
     -
     - 1
     - 92.736 0.000 92.760 0.084
   * - ``tab_rdata``
     - 0 to 12
     - S
     - M5
     - 92.892
     - 94.620
     - 0.144
     - 13
     - 92.880 0.000 92.904 0.084
   * - ``tab_rdata``
     - 13 to 28
     - S
     - M5
     - 95.148
     - 97.308
     - 0.144
     - 16
     - 95.136 0.000 95.160 0.084
   * - ``tab_rdata``
     - 29 to 44
     - S
     - M5
     - 97.836
     - 99.996
     - 0.144
     - 16
     - 97.824 0.000 97.848 0.084
   * - ``tab_rdata``
     - 45 to 60
     - S
     - M5
     - 100.572
     - 102.732
     - 0.144
     - 16
     - 100.560 0.000 100.584 0.084
   * - ``tab_rdata``
     - 61 to 63
     - S
     - M5
     - 103.260
     - 103.548
     - 0.144
     - 3
     - 103.248 0.000 103.272 0.084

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
   * - ``rec_valid``
     -
     - S
     - M5
     - 108.108
     -
     -
     - 1
     - 108.096 0.000 108.120 0.084
   * - ``rec_data``
     - 0 to 15
     - S
     - M5
     - 108.636
     - 110.796
     - 0.144
     - 16
     - 108.624 0.000 108.648 0.084
   * - ``rec_data``
     - 16 to 31
     - S
     - M5
     - 111.372
     - 113.532
     - 0.144
     - 16
     - 111.360 0.000 111.384 0.084
   * - ``rec_data``
     - 32 to 47
     - S
     - M5
     - 114.060
     - 116.220
     - 0.144
     - 16
     - 114.048 0.000 114.072 0.084
   * - ``rec_data``
     - 48 to 60
     - S
     - M5
     - 116.748
     - 118.476
     - 0.144
     - 13
     - 116.736 0.000 116.760 0.084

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
     - 34.668
     -
     -
     - 1
     - 0.000 34.656 0.084 34.680
   * - ``patch_in_data``
     - 0 to 44 by 2
     - W
     - M6
     - 34.704
     - 38.928
     - 0.192
     - 23
     - 0.000 34.688 0.070 34.720
   * - ``patch_in_data``
     - 1 to 255 by 2
     - W
     - M4
     - 34.860
     - 59.244
     - 0.192
     - 128
     - 0.000 34.848 0.084 34.872
   * - ``patch_in_data``
     - 46 to 92 by 2
     - W
     - M6
     - 40.016
     - 44.432
     - 0.192
     - 24
     - 0.000 40.000 0.070 40.032
   * - ``patch_in_data``
     - 94 to 140 by 2
     - W
     - M6
     - 45.392
     - 49.808
     - 0.192
     - 24
     - 0.000 45.376 0.070 45.408
   * - ``patch_in_data``
     - 142 to 188 by 2
     - W
     - M6
     - 50.768
     - 55.184
     - 0.192
     - 24
     - 0.000 50.752 0.070 50.784
   * - ``patch_in_data``
     - 190 to 236 by 2
     - W
     - M6
     - 56.208
     - 60.624
     - 0.192
     - 24
     - 0.000 56.192 0.070 56.224
   * - ``patch_in_data``
     - 238 to 254 by 2
     - W
     - M6
     - 61.584
     - 63.120
     - 0.192
     - 9
     - 0.000 61.568 0.070 61.600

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
     - 34.668
     -
     -
     - 1
     - 127.788 34.656 127.872 34.680
   * - ``patch_out_data``
     - 0 to 44 by 2
     - E
     - M6
     - 34.704
     - 38.928
     - 0.192
     - 23
     - 127.802 34.688 127.872 34.720
   * - ``patch_out_data``
     - 1 to 255 by 2
     - E
     - M4
     - 34.860
     - 59.244
     - 0.192
     - 128
     - 127.788 34.848 127.872 34.872
   * - ``patch_out_data``
     - 46 to 92 by 2
     - E
     - M6
     - 40.016
     - 44.432
     - 0.192
     - 24
     - 127.802 40.000 127.872 40.032
   * - ``patch_out_data``
     - 94 to 140 by 2
     - E
     - M6
     - 45.392
     - 49.808
     - 0.192
     - 24
     - 127.802 45.376 127.872 45.408
   * - ``patch_out_data``
     - 142 to 188 by 2
     - E
     - M6
     - 50.768
     - 55.184
     - 0.192
     - 24
     - 127.802 50.752 127.872 50.784
   * - ``patch_out_data``
     - 190 to 236 by 2
     - E
     - M6
     - 56.208
     - 60.624
     - 0.192
     - 24
     - 127.802 56.192 127.872 56.224
   * - ``patch_out_data``
     - 238 to 254 by 2
     - E
     - M6
     - 61.584
     - 63.120
     - 0.192
     - 9
     - 127.802 61.568 127.872 61.600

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
     - 0 to 3
     - S
     - M5
     - 50.844
     - 51.276
     - 0.144
     - 4
     - 50.832 0.000 50.856 0.084
   * - ``scan_en``
     -
     - S
     - M5
     - 58.524
     -
     -
     - 1
     - 58.512 0.000 58.536 0.084

Supply
------

.. list-table::
   :header-rows: 1

   * - port
     - layers
     - edges
     - shapes
   * - ``VDD``
     - M1 M2 M6
     - W/E
     - 508
   * - ``VSS``
     - M1 M2 M6
     - S/W/E/N
     - 512

