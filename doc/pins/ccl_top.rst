ccl_top pins
============

This file is generated from pins/ccl_top.csv, with the supply pins of build/toproute/final/6_final.def, by scripts/pin_order.py (make pin-tables).

The die of ``ccl_top`` is 1078.704 x 98.280 um and has 945 signal pins, each placed by the floorplan
where the pin source pins/ccl_top.csv puts it. A position is the centre of a pin along its edge,
measured from the south-west corner of the die, and a box gives x and y of the lower-left and upper-
right corners. Bits of a bus that step evenly in position on one edge and layer share a row, and the
other bits have rows of their own. The pin check compares every signal pin of a layout with the pin
source. The supply pins are drawn by the power grid and are listed from
build/toproute/final/6_final.def.

Stripe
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
   * - ``stripe_dist``
     - 0
     - S
     - M5
     - 21.756
     -
     -
     - 1
     - 21.744 0.000 21.768 0.084
   * - ``stripe_dist``
     - 1 to 4
     - S
     - M5
     - 22.236
     - 22.668
     - 0.144
     - 4
     - 22.224 0.000 22.248 0.084
   * - ``stripe_dist``
     - 5 to 15
     - S
     - M5
     - 22.908
     - 24.348
     - 0.144
     - 11
     - 22.896 0.000 22.920 0.084
   * - ``stripe_valid``
     - 0 to 3
     - S
     - M5
     - 31.692
     - 433.452
     - 133.920
     - 4
     - 31.680 0.000 31.704 0.084
   * - ``stripe_sol``
     - 0 to 3
     - S
     - M5
     - 31.836
     - 433.596
     - 133.920
     - 4
     - 31.824 0.000 31.848 0.084
   * - ``stripe_diff``
     - 0 to 4
     - S
     - M5
     - 31.980
     - 32.556
     - 0.144
     - 5
     - 31.968 0.000 31.992 0.084
   * - ``stripe_diff``
     - 5 to 7
     - S
     - M5
     - 33.036
     - 33.324
     - 0.144
     - 3
     - 33.024 0.000 33.048 0.084
   * - ``stripe_dist``
     - 16 to 20
     - S
     - M5
     - 155.676
     - 156.252
     - 0.144
     - 5
     - 155.664 0.000 155.688 0.084
   * - ``stripe_dist``
     - 21 to 31
     - S
     - M5
     - 157.260
     - 158.700
     - 0.144
     - 11
     - 157.248 0.000 157.272 0.084
   * - ``stripe_diff``
     - 8 to 15
     - S
     - M5
     - 165.900
     - 166.908
     - 0.144
     - 8
     - 165.888 0.000 165.912 0.084
   * - ``stripe_dist``
     - 32 to 36
     - S
     - M5
     - 289.596
     - 290.172
     - 0.144
     - 5
     - 289.584 0.000 289.608 0.084
   * - ``stripe_dist``
     - 37 to 44
     - S
     - M5
     - 290.748
     - 291.756
     - 0.144
     - 8
     - 290.736 0.000 290.760 0.084
   * - ``stripe_dist``
     - 45 to 47
     - S
     - M5
     - 292.236
     - 292.524
     - 0.144
     - 3
     - 292.224 0.000 292.248 0.084
   * - ``stripe_diff``
     - 16 to 23
     - S
     - M5
     - 299.820
     - 300.828
     - 0.144
     - 8
     - 299.808 0.000 299.832 0.084
   * - ``stripe_dist``
     - 48 to 52
     - S
     - M5
     - 423.516
     - 424.092
     - 0.144
     - 5
     - 423.504 0.000 423.528 0.084
   * - ``stripe_dist``
     - 53 to 63
     - S
     - M5
     - 424.668
     - 426.108
     - 0.144
     - 11
     - 424.656 0.000 424.680 0.084
   * - ``stripe_diff``
     - 24 to 31
     - S
     - M5
     - 433.740
     - 434.748
     - 0.144
     - 8
     - 433.728 0.000 433.752 0.084
   * - ``stripe_dist``
     - 64 to 68
     - S
     - M5
     - 557.436
     - 558.012
     - 0.144
     - 5
     - 557.424 0.000 557.448 0.084
   * - ``stripe_dist``
     - 69 to 79
     - S
     - M5
     - 558.588
     - 560.028
     - 0.144
     - 11
     - 558.576 0.000 558.600 0.084
   * - ``stripe_valid``
     - 4
     - S
     - M5
     - 567.660
     -
     -
     - 1
     - 567.648 0.000 567.672 0.084
   * - ``stripe_sol``
     - 4
     - S
     - M5
     - 567.804
     -
     -
     - 1
     - 567.792 0.000 567.816 0.084
   * - ``stripe_diff``
     - 32 to 39
     - S
     - M5
     - 567.948
     - 568.956
     - 0.144
     - 8
     - 567.936 0.000 567.960 0.084
   * - ``stripe_dist``
     - 80
     - S
     - M5
     - 691.356
     -
     -
     - 1
     - 691.344 0.000 691.368 0.084
   * - ``stripe_dist``
     - 81 to 84
     - S
     - M5
     - 691.836
     - 692.268
     - 0.144
     - 4
     - 691.824 0.000 691.848 0.084
   * - ``stripe_dist``
     - 85 to 95
     - S
     - M5
     - 692.508
     - 693.948
     - 0.144
     - 11
     - 692.496 0.000 692.520 0.084
   * - ``stripe_valid``
     - 5 to 7
     - S
     - M5
     - 701.292
     - 969.132
     - 133.920
     - 3
     - 701.280 0.000 701.304 0.084
   * - ``stripe_sol``
     - 5 to 7
     - S
     - M5
     - 701.436
     - 969.276
     - 133.920
     - 3
     - 701.424 0.000 701.448 0.084
   * - ``stripe_diff``
     - 40 to 44
     - S
     - M5
     - 701.580
     - 702.156
     - 0.144
     - 5
     - 701.568 0.000 701.592 0.084
   * - ``stripe_diff``
     - 45 to 47
     - S
     - M5
     - 702.636
     - 702.924
     - 0.144
     - 3
     - 702.624 0.000 702.648 0.084
   * - ``stripe_dist``
     - 96 to 100
     - S
     - M5
     - 825.276
     - 825.852
     - 0.144
     - 5
     - 825.264 0.000 825.288 0.084
   * - ``stripe_dist``
     - 101 to 111
     - S
     - M5
     - 826.860
     - 828.300
     - 0.144
     - 11
     - 826.848 0.000 826.872 0.084
   * - ``stripe_diff``
     - 48 to 55
     - S
     - M5
     - 835.500
     - 836.508
     - 0.144
     - 8
     - 835.488 0.000 835.512 0.084
   * - ``stripe_dist``
     - 112 to 116
     - S
     - M5
     - 959.196
     - 959.772
     - 0.144
     - 5
     - 959.184 0.000 959.208 0.084
   * - ``stripe_dist``
     - 117 to 124
     - S
     - M5
     - 960.348
     - 961.356
     - 0.144
     - 8
     - 960.336 0.000 960.360 0.084
   * - ``stripe_dist``
     - 125 to 127
     - S
     - M5
     - 961.836
     - 962.124
     - 0.144
     - 3
     - 961.824 0.000 961.848 0.084
   * - ``stripe_diff``
     - 56 to 63
     - S
     - M5
     - 969.420
     - 970.428
     - 0.144
     - 8
     - 969.408 0.000 969.432 0.084

Defect stream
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
   * - ``defect_valid``
     -
     - S
     - M5
     - 598.764
     -
     -
     - 1
     - 598.752 0.000 598.776 0.084
   * - ``defect_ready``
     -
     - S
     - M5
     - 598.956
     -
     -
     - 1
     - 598.944 0.000 598.968 0.084
   * - ``defect_data``
     - 0 to 2
     - S
     - M5
     - 599.148
     - 599.532
     - 0.192
     - 3
     - 599.136 0.000 599.160 0.084
   * - ``defect_data``
     - 3 to 28
     - S
     - M5
     - 600.060
     - 604.860
     - 0.192
     - 26
     - 600.048 0.000 600.072 0.084
   * - ``defect_data``
     - 29 to 54
     - S
     - M5
     - 605.436
     - 610.236
     - 0.192
     - 26
     - 605.424 0.000 605.448 0.084
   * - ``defect_data``
     - 55 to 63
     - S
     - M5
     - 610.860
     - 612.396
     - 0.192
     - 9
     - 610.848 0.000 610.872 0.084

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
     - 69.228
     -
     -
     - 1
     - 0.000 69.216 0.084 69.240
   * - ``patch_in_data``
     - 0 to 44 by 2
     - W
     - M6
     - 69.264
     - 73.488
     - 0.192
     - 23
     - 0.000 69.248 0.070 69.280
   * - ``patch_in_data``
     - 1 to 255 by 2
     - W
     - M4
     - 69.420
     - 93.804
     - 0.192
     - 128
     - 0.000 69.408 0.084 69.432
   * - ``patch_in_data``
     - 46 to 92 by 2
     - W
     - M6
     - 74.576
     - 78.992
     - 0.192
     - 24
     - 0.000 74.560 0.070 74.592
   * - ``patch_in_data``
     - 94 to 140 by 2
     - W
     - M6
     - 79.952
     - 84.368
     - 0.192
     - 24
     - 0.000 79.936 0.070 79.968
   * - ``patch_in_data``
     - 142 to 188 by 2
     - W
     - M6
     - 85.328
     - 89.744
     - 0.192
     - 24
     - 0.000 85.312 0.070 85.344
   * - ``patch_in_data``
     - 190 to 236 by 2
     - W
     - M6
     - 90.768
     - 95.184
     - 0.192
     - 24
     - 0.000 90.752 0.070 90.784
   * - ``patch_in_data``
     - 238 to 254 by 2
     - W
     - M6
     - 96.144
     - 97.680
     - 0.192
     - 9
     - 0.000 96.128 0.070 96.160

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
     - 69.228
     -
     -
     - 1
     - 1078.620 69.216 1078.704 69.240
   * - ``patch_out_data``
     - 0 to 44 by 2
     - E
     - M6
     - 69.264
     - 73.488
     - 0.192
     - 23
     - 1078.634 69.248 1078.704 69.280
   * - ``patch_out_data``
     - 1 to 255 by 2
     - E
     - M4
     - 69.420
     - 93.804
     - 0.192
     - 128
     - 1078.620 69.408 1078.704 69.432
   * - ``patch_out_data``
     - 46 to 92 by 2
     - E
     - M6
     - 74.576
     - 78.992
     - 0.192
     - 24
     - 1078.634 74.560 1078.704 74.592
   * - ``patch_out_data``
     - 94 to 140 by 2
     - E
     - M6
     - 79.952
     - 84.368
     - 0.192
     - 24
     - 1078.634 79.936 1078.704 79.968
   * - ``patch_out_data``
     - 142 to 188 by 2
     - E
     - M6
     - 85.328
     - 89.744
     - 0.192
     - 24
     - 1078.634 85.312 1078.704 85.344
   * - ``patch_out_data``
     - 190 to 236 by 2
     - E
     - M6
     - 90.768
     - 95.184
     - 0.192
     - 24
     - 1078.634 90.752 1078.704 90.784
   * - ``patch_out_data``
     - 238 to 254 by 2
     - E
     - M6
     - 96.144
     - 97.680
     - 0.192
     - 9
     - 1078.634 96.128 1078.704 96.160

Register port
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
   * - ``host_req``
     -
     - S
     - M5
     - 516.348
     -
     -
     - 1
     - 516.336 0.000 516.360 0.084
   * - ``host_write``
     -
     - S
     - M5
     - 516.540
     -
     -
     - 1
     - 516.528 0.000 516.552 0.084
   * - ``host_addr``
     - 0 to 9
     - S
     - M5
     - 516.732
     - 518.460
     - 0.192
     - 10
     - 516.720 0.000 516.744 0.084
   * - ``host_addr``
     - 10
     - S
     - M5
     - 519.036
     -
     -
     - 1
     - 519.024 0.000 519.048 0.084
   * - ``host_addr``
     - 11
     - S
     - M5
     - 519.228
     -
     -
     - 1
     - 519.216 0.000 519.240 0.084
   * - ``host_wdata``
     - 0 to 23
     - S
     - M5
     - 519.420
     - 523.836
     - 0.192
     - 24
     - 519.408 0.000 519.432 0.084
   * - ``host_wdata``
     - 24 to 31
     - S
     - M5
     - 524.460
     - 525.804
     - 0.192
     - 8
     - 524.448 0.000 524.472 0.084
   * - ``host_ack``
     -
     - S
     - M5
     - 525.996
     -
     -
     - 1
     - 525.984 0.000 526.008 0.084
   * - ``host_rdata``
     - 0 to 16
     - S
     - M5
     - 526.188
     - 529.260
     - 0.192
     - 17
     - 526.176 0.000 526.200 0.084
   * - ``host_rdata``
     - 17 to 31
     - S
     - M5
     - 529.836
     - 532.524
     - 0.192
     - 15
     - 529.824 0.000 529.848 0.084

Clocks and resets
-----------------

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
   * - ``clk_pix``
     -
     - S
     - M5
     - 487.356
     -
     -
     - 1
     - 487.344 0.000 487.368 0.084
   * - ``reg_clk``
     -
     - S
     - M5
     - 515.964
     -
     -
     - 1
     - 515.952 0.000 515.976 0.084
   * - ``rst_reg_n``
     -
     - S
     - M5
     - 516.156
     -
     -
     - 1
     - 516.144 0.000 516.168 0.084
   * - ``rst_pix_n``
     -
     - S
     - M5
     - 561.660
     -
     -
     - 1
     - 561.648 0.000 561.672 0.084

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
     - 56.172
     - 56.604
     - 0.144
     - 4
     - 56.160 0.000 56.184 0.084
   * - ``scan_out``
     - 0 to 3
     - S
     - M5
     - 56.892
     - 57.324
     - 0.144
     - 4
     - 56.880 0.000 56.904 0.084
   * - ``scan_in``
     - 4 to 7
     - S
     - M5
     - 190.092
     - 190.524
     - 0.144
     - 4
     - 190.080 0.000 190.104 0.084
   * - ``scan_out``
     - 4 to 7
     - S
     - M5
     - 190.812
     - 191.244
     - 0.144
     - 4
     - 190.800 0.000 190.824 0.084
   * - ``scan_in``
     - 8
     - S
     - M5
     - 324.012
     -
     -
     - 1
     - 324.000 0.000 324.024 0.084
   * - ``scan_in``
     - 9
     - S
     - M5
     - 324.156
     -
     -
     - 1
     - 324.144 0.000 324.168 0.084
   * - ``scan_in``
     - 10
     - S
     - M5
     - 324.636
     -
     -
     - 1
     - 324.624 0.000 324.648 0.084
   * - ``scan_in``
     - 11
     - S
     - M5
     - 324.780
     -
     -
     - 1
     - 324.768 0.000 324.792 0.084
   * - ``scan_out``
     - 8 to 11
     - S
     - M5
     - 324.924
     - 325.356
     - 0.144
     - 4
     - 324.912 0.000 324.936 0.084
   * - ``scan_in``
     - 32 to 35
     - S
     - M5
     - 449.484
     - 450.060
     - 0.192
     - 4
     - 449.472 0.000 449.496 0.084
   * - ``scan_in``
     - 12 to 15
     - S
     - M5
     - 457.932
     - 458.364
     - 0.144
     - 4
     - 457.920 0.000 457.944 0.084
   * - ``scan_out``
     - 12 to 15
     - S
     - M5
     - 458.652
     - 459.084
     - 0.144
     - 4
     - 458.640 0.000 458.664 0.084
   * - ``test_mode``
     -
     - S
     - M5
     - 486.972
     -
     -
     - 1
     - 486.960 0.000 486.984 0.084
   * - ``scan_en``
     -
     - S
     - M5
     - 487.164
     -
     -
     - 1
     - 487.152 0.000 487.176 0.084
   * - ``scan_out``
     - 32 to 35
     - S
     - M5
     - 534.060
     - 534.636
     - 0.192
     - 4
     - 534.048 0.000 534.072 0.084
   * - ``scan_in``
     - 16 to 19
     - S
     - M5
     - 591.852
     - 592.284
     - 0.144
     - 4
     - 591.840 0.000 591.864 0.084
   * - ``scan_out``
     - 16 to 19
     - S
     - M5
     - 592.572
     - 593.004
     - 0.144
     - 4
     - 592.560 0.000 592.584 0.084
   * - ``scan_in``
     - 20 to 23
     - S
     - M5
     - 725.772
     - 726.204
     - 0.144
     - 4
     - 725.760 0.000 725.784 0.084
   * - ``scan_out``
     - 20 to 23
     - S
     - M5
     - 726.492
     - 726.924
     - 0.144
     - 4
     - 726.480 0.000 726.504 0.084
   * - ``scan_in``
     - 24 to 27
     - S
     - M5
     - 859.692
     - 860.124
     - 0.144
     - 4
     - 859.680 0.000 859.704 0.084
   * - ``scan_out``
     - 24 to 27
     - S
     - M5
     - 860.412
     - 860.844
     - 0.144
     - 4
     - 860.400 0.000 860.424 0.084
   * - ``scan_in``
     - 28
     - S
     - M5
     - 993.612
     -
     -
     - 1
     - 993.600 0.000 993.624 0.084
   * - ``scan_in``
     - 29
     - S
     - M5
     - 993.756
     -
     -
     - 1
     - 993.744 0.000 993.768 0.084
   * - ``scan_in``
     - 30
     - S
     - M5
     - 994.236
     -
     -
     - 1
     - 994.224 0.000 994.248 0.084
   * - ``scan_in``
     - 31
     - S
     - M5
     - 994.380
     -
     -
     - 1
     - 994.368 0.000 994.392 0.084
   * - ``scan_out``
     - 28 to 31
     - S
     - M5
     - 994.524
     - 994.956
     - 0.144
     - 4
     - 994.512 0.000 994.536 0.084

Supply
------

.. list-table::
   :header-rows: 1

   * - port
     - layers
     - edges
     - shapes
   * - ``VDD``
     - M1 M2 M6 M8
     - W/E
     - 780
   * - ``VSS``
     - M1 M2 M6 M8
     - S/W/E/N
     - 784

