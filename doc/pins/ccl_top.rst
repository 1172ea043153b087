ccl_top pins
============

This file is generated from pins/ccl_top.csv, with the supply pins of build/toproute/final/6_final.def, by scripts/pin_order.py (make pin-tables).

The die of ``ccl_top`` is 1092.528 x 99.360 um and has 945 signal pins, each placed by the floorplan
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
     - 0
     - S
     - M5
     - 31.692
     -
     -
     - 1
     - 31.680 0.000 31.704 0.084
   * - ``stripe_sol``
     - 0
     - S
     - M5
     - 31.836
     -
     -
     - 1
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
     - 157.404
     - 157.980
     - 0.144
     - 5
     - 157.392 0.000 157.416 0.084
   * - ``stripe_dist``
     - 21 to 31
     - S
     - M5
     - 158.556
     - 159.996
     - 0.144
     - 11
     - 158.544 0.000 158.568 0.084
   * - ``stripe_valid``
     - 1
     - S
     - M5
     - 167.340
     -
     -
     - 1
     - 167.328 0.000 167.352 0.084
   * - ``stripe_sol``
     - 1
     - S
     - M5
     - 167.484
     -
     -
     - 1
     - 167.472 0.000 167.496 0.084
   * - ``stripe_diff``
     - 8 to 15
     - S
     - M5
     - 168.060
     - 169.068
     - 0.144
     - 8
     - 168.048 0.000 168.072 0.084
   * - ``stripe_dist``
     - 32 to 36
     - S
     - M5
     - 293.052
     - 293.628
     - 0.144
     - 5
     - 293.040 0.000 293.064 0.084
   * - ``stripe_dist``
     - 37 to 47
     - S
     - M5
     - 294.204
     - 295.644
     - 0.144
     - 11
     - 294.192 0.000 294.216 0.084
   * - ``stripe_valid``
     - 2
     - S
     - M5
     - 303.036
     -
     -
     - 1
     - 303.024 0.000 303.048 0.084
   * - ``stripe_sol``
     - 2
     - S
     - M5
     - 303.180
     -
     -
     - 1
     - 303.168 0.000 303.192 0.084
   * - ``stripe_diff``
     - 16 to 23
     - S
     - M5
     - 303.324
     - 304.332
     - 0.144
     - 8
     - 303.312 0.000 303.336 0.084
   * - ``stripe_dist``
     - 48 to 52
     - S
     - M5
     - 428.700
     - 429.276
     - 0.144
     - 5
     - 428.688 0.000 428.712 0.084
   * - ``stripe_dist``
     - 53 to 63
     - S
     - M5
     - 429.852
     - 431.292
     - 0.144
     - 11
     - 429.840 0.000 429.864 0.084
   * - ``stripe_valid``
     - 3 to 7
     - S
     - M5
     - 438.636
     - 981.228
     - 135.648
     - 5
     - 438.624 0.000 438.648 0.084
   * - ``stripe_sol``
     - 3 to 7
     - S
     - M5
     - 438.780
     - 981.372
     - 135.648
     - 5
     - 438.768 0.000 438.792 0.084
   * - ``stripe_diff``
     - 24 to 31
     - S
     - M5
     - 438.924
     - 439.932
     - 0.144
     - 8
     - 438.912 0.000 438.936 0.084
   * - ``stripe_dist``
     - 64 to 68
     - S
     - M5
     - 564.348
     - 564.924
     - 0.144
     - 5
     - 564.336 0.000 564.360 0.084
   * - ``stripe_dist``
     - 69 to 79
     - S
     - M5
     - 565.500
     - 566.940
     - 0.144
     - 11
     - 565.488 0.000 565.512 0.084
   * - ``stripe_diff``
     - 32 to 39
     - S
     - M5
     - 574.572
     - 575.580
     - 0.144
     - 8
     - 574.560 0.000 574.584 0.084
   * - ``stripe_dist``
     - 80 to 84
     - S
     - M5
     - 699.996
     - 700.572
     - 0.144
     - 5
     - 699.984 0.000 700.008 0.084
   * - ``stripe_dist``
     - 85 to 92
     - S
     - M5
     - 701.148
     - 702.156
     - 0.144
     - 8
     - 701.136 0.000 701.160 0.084
   * - ``stripe_dist``
     - 93 to 95
     - S
     - M5
     - 702.636
     - 702.924
     - 0.144
     - 3
     - 702.624 0.000 702.648 0.084
   * - ``stripe_diff``
     - 40 to 47
     - S
     - M5
     - 710.220
     - 711.228
     - 0.144
     - 8
     - 710.208 0.000 710.232 0.084
   * - ``stripe_dist``
     - 96 to 100
     - S
     - M5
     - 835.644
     - 836.220
     - 0.144
     - 5
     - 835.632 0.000 835.656 0.084
   * - ``stripe_dist``
     - 101 to 103
     - S
     - M5
     - 836.796
     - 837.084
     - 0.144
     - 3
     - 836.784 0.000 836.808 0.084
   * - ``stripe_dist``
     - 104 to 111
     - S
     - M5
     - 837.660
     - 838.668
     - 0.144
     - 8
     - 837.648 0.000 837.672 0.084
   * - ``stripe_diff``
     - 48 to 55
     - S
     - M5
     - 845.868
     - 846.876
     - 0.144
     - 8
     - 845.856 0.000 845.880 0.084
   * - ``stripe_dist``
     - 112 to 116
     - S
     - M5
     - 971.292
     - 971.868
     - 0.144
     - 5
     - 971.280 0.000 971.304 0.084
   * - ``stripe_dist``
     - 117 to 127
     - S
     - M5
     - 972.636
     - 974.076
     - 0.144
     - 11
     - 972.624 0.000 972.648 0.084
   * - ``stripe_diff``
     - 56 to 63
     - S
     - M5
     - 981.516
     - 982.524
     - 0.144
     - 8
     - 981.504 0.000 981.528 0.084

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
     - 605.724
     -
     -
     - 1
     - 605.712 0.000 605.736 0.084
   * - ``defect_ready``
     -
     - S
     - M5
     - 605.916
     -
     -
     - 1
     - 605.904 0.000 605.928 0.084
   * - ``defect_data``
     - 0 to 22
     - S
     - M5
     - 606.108
     - 610.332
     - 0.192
     - 23
     - 606.096 0.000 606.120 0.084
   * - ``defect_data``
     - 23 to 48
     - S
     - M5
     - 610.860
     - 615.660
     - 0.192
     - 26
     - 610.848 0.000 610.872 0.084
   * - ``defect_data``
     - 49 to 63
     - S
     - M5
     - 616.236
     - 618.924
     - 0.192
     - 15
     - 616.224 0.000 616.248 0.084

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
     - 70.572
     -
     -
     - 1
     - 0.000 70.560 0.084 70.584
   * - ``patch_in_data``
     - 0 to 42 by 2
     - W
     - M6
     - 70.608
     - 74.640
     - 0.192
     - 22
     - 0.000 70.592 0.070 70.624
   * - ``patch_in_data``
     - 1 to 255 by 2
     - W
     - M4
     - 70.764
     - 95.148
     - 0.192
     - 128
     - 0.000 70.752 0.084 70.776
   * - ``patch_in_data``
     - 44 to 90 by 2
     - W
     - M6
     - 75.600
     - 80.016
     - 0.192
     - 24
     - 0.000 75.584 0.070 75.616
   * - ``patch_in_data``
     - 92 to 138 by 2
     - W
     - M6
     - 81.040
     - 85.456
     - 0.192
     - 24
     - 0.000 81.024 0.070 81.056
   * - ``patch_in_data``
     - 140 to 186 by 2
     - W
     - M6
     - 86.416
     - 90.832
     - 0.192
     - 24
     - 0.000 86.400 0.070 86.432
   * - ``patch_in_data``
     - 188 to 234 by 2
     - W
     - M6
     - 91.856
     - 96.272
     - 0.192
     - 24
     - 0.000 91.840 0.070 91.872
   * - ``patch_in_data``
     - 236 to 254 by 2
     - W
     - M6
     - 97.232
     - 98.960
     - 0.192
     - 10
     - 0.000 97.216 0.070 97.248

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
     - 70.572
     -
     -
     - 1
     - 1092.444 70.560 1092.528 70.584
   * - ``patch_out_data``
     - 0 to 42 by 2
     - E
     - M6
     - 70.608
     - 74.640
     - 0.192
     - 22
     - 1092.458 70.592 1092.528 70.624
   * - ``patch_out_data``
     - 1 to 255 by 2
     - E
     - M4
     - 70.764
     - 95.148
     - 0.192
     - 128
     - 1092.444 70.752 1092.528 70.776
   * - ``patch_out_data``
     - 44 to 90 by 2
     - E
     - M6
     - 75.600
     - 80.016
     - 0.192
     - 24
     - 1092.458 75.584 1092.528 75.616
   * - ``patch_out_data``
     - 92 to 138 by 2
     - E
     - M6
     - 81.040
     - 85.456
     - 0.192
     - 24
     - 1092.458 81.024 1092.528 81.056
   * - ``patch_out_data``
     - 140 to 186 by 2
     - E
     - M6
     - 86.416
     - 90.832
     - 0.192
     - 24
     - 1092.458 86.400 1092.528 86.432
   * - ``patch_out_data``
     - 188 to 234 by 2
     - E
     - M6
     - 91.856
     - 96.272
     - 0.192
     - 24
     - 1092.458 91.840 1092.528 91.872
   * - ``patch_out_data``
     - 236 to 254 by 2
     - E
     - M6
     - 97.232
     - 98.960
     - 0.192
     - 10
     - 1092.458 97.216 1092.528 97.248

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
     - 523.308
     -
     -
     - 1
     - 523.296 0.000 523.320 0.084
   * - ``host_write``
     -
     - S
     - M5
     - 523.500
     -
     -
     - 1
     - 523.488 0.000 523.512 0.084
   * - ``host_addr``
     - 0
     - S
     - M5
     - 523.692
     -
     -
     - 1
     - 523.680 0.000 523.704 0.084
   * - ``host_addr``
     - 1
     - S
     - M5
     - 523.884
     -
     -
     - 1
     - 523.872 0.000 523.896 0.084
   * - ``host_addr``
     - 2 to 11
     - S
     - M5
     - 524.460
     - 526.188
     - 0.192
     - 10
     - 524.448 0.000 524.472 0.084
   * - ``host_wdata``
     - 0 to 15
     - S
     - M5
     - 526.380
     - 529.260
     - 0.192
     - 16
     - 526.368 0.000 526.392 0.084
   * - ``host_wdata``
     - 16 to 31
     - S
     - M5
     - 529.836
     - 532.716
     - 0.192
     - 16
     - 529.824 0.000 529.848 0.084
   * - ``host_ack``
     -
     - S
     - M5
     - 532.908
     -
     -
     - 1
     - 532.896 0.000 532.920 0.084
   * - ``host_rdata``
     - 0 to 8
     - S
     - M5
     - 533.100
     - 534.636
     - 0.192
     - 9
     - 533.088 0.000 533.112 0.084
   * - ``host_rdata``
     - 9 to 31
     - S
     - M5
     - 535.260
     - 539.484
     - 0.192
     - 23
     - 535.248 0.000 535.272 0.084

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
     - 494.316
     -
     -
     - 1
     - 494.304 0.000 494.328 0.084
   * - ``reg_clk``
     -
     - S
     - M5
     - 522.924
     -
     -
     - 1
     - 522.912 0.000 522.936 0.084
   * - ``rst_reg_n``
     -
     - S
     - M5
     - 523.116
     -
     -
     - 1
     - 523.104 0.000 523.128 0.084
   * - ``rst_pix_n``
     -
     - S
     - M5
     - 568.620
     -
     -
     - 1
     - 568.608 0.000 568.632 0.084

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
     - 191.820
     - 192.252
     - 0.144
     - 4
     - 191.808 0.000 191.832 0.084
   * - ``scan_out``
     - 4 to 7
     - S
     - M5
     - 192.540
     - 192.972
     - 0.144
     - 4
     - 192.528 0.000 192.552 0.084
   * - ``scan_in``
     - 8 to 11
     - S
     - M5
     - 327.468
     - 327.900
     - 0.144
     - 4
     - 327.456 0.000 327.480 0.084
   * - ``scan_out``
     - 8 to 11
     - S
     - M5
     - 328.188
     - 328.620
     - 0.144
     - 4
     - 328.176 0.000 328.200 0.084
   * - ``scan_in``
     - 32 to 35
     - S
     - M5
     - 456.300
     - 456.876
     - 0.192
     - 4
     - 456.288 0.000 456.312 0.084
   * - ``scan_in``
     - 12 to 15
     - S
     - M5
     - 463.116
     - 463.548
     - 0.144
     - 4
     - 463.104 0.000 463.128 0.084
   * - ``scan_out``
     - 12 to 15
     - S
     - M5
     - 463.836
     - 464.268
     - 0.144
     - 4
     - 463.824 0.000 463.848 0.084
   * - ``test_mode``
     -
     - S
     - M5
     - 493.932
     -
     -
     - 1
     - 493.920 0.000 493.944 0.084
   * - ``scan_en``
     -
     - S
     - M5
     - 494.124
     -
     -
     - 1
     - 494.112 0.000 494.136 0.084
   * - ``scan_out``
     - 32 to 35
     - S
     - M5
     - 541.020
     - 541.596
     - 0.192
     - 4
     - 541.008 0.000 541.032 0.084
   * - ``scan_in``
     - 16 to 19
     - S
     - M5
     - 598.764
     - 599.196
     - 0.144
     - 4
     - 598.752 0.000 598.776 0.084
   * - ``scan_out``
     - 16
     - S
     - M5
     - 599.484
     -
     -
     - 1
     - 599.472 0.000 599.496 0.084
   * - ``scan_out``
     - 17 to 19
     - S
     - M5
     - 600.060
     - 600.348
     - 0.144
     - 3
     - 600.048 0.000 600.072 0.084
   * - ``scan_in``
     - 20
     - S
     - M5
     - 734.412
     -
     -
     - 1
     - 734.400 0.000 734.424 0.084
   * - ``scan_in``
     - 21
     - S
     - M5
     - 734.556
     -
     -
     - 1
     - 734.544 0.000 734.568 0.084
   * - ``scan_in``
     - 22
     - S
     - M5
     - 735.036
     -
     -
     - 1
     - 735.024 0.000 735.048 0.084
   * - ``scan_in``
     - 23
     - S
     - M5
     - 735.180
     -
     -
     - 1
     - 735.168 0.000 735.192 0.084
   * - ``scan_out``
     - 20 to 23
     - S
     - M5
     - 735.324
     - 735.756
     - 0.144
     - 4
     - 735.312 0.000 735.336 0.084
   * - ``scan_in``
     - 24 to 27
     - S
     - M5
     - 870.060
     - 870.492
     - 0.144
     - 4
     - 870.048 0.000 870.072 0.084
   * - ``scan_out``
     - 24 to 27
     - S
     - M5
     - 870.780
     - 871.212
     - 0.144
     - 4
     - 870.768 0.000 870.792 0.084
   * - ``scan_in``
     - 28 to 31
     - S
     - M5
     - 1005.708
     - 1006.140
     - 0.144
     - 4
     - 1005.696 0.000 1005.720 0.084
   * - ``scan_out``
     - 28 to 31
     - S
     - M5
     - 1006.428
     - 1006.860
     - 0.144
     - 4
     - 1006.416 0.000 1006.440 0.084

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
     - 788
   * - ``VSS``
     - M1 M2 M6 M8
     - S/W/E/N
     - 792

