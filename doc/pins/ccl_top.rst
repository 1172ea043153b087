ccl_top pins
============

This file is generated from build/toproute/final/6_final.def by scripts/pin_order.py (make pin-tables).

The die of ``ccl_top`` is 1092.528 x 99.360 um and has 945 signal pins. A position is the centre of
a pin along its edge, measured from the south-west corner of the die, and a box gives x and y of the
lower-left and upper-right corners. Bits of a bus that step evenly in position on one edge and layer
share a row, and the other bits have rows of their own. The pin check compares every pin with the
file of the same name and the suffix csv.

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
     - 9
     - S
     - M5
     - 20.700
     -
     -
     - 1
     - 20.688 0.000 20.712 0.084
   * - ``stripe_dist``
     - 8
     - S
     - M5
     - 20.892
     -
     -
     - 1
     - 20.880 0.000 20.904 0.084
   * - ``stripe_dist``
     - 6
     - S
     - M5
     - 21.084
     -
     -
     - 1
     - 21.072 0.000 21.096 0.084
   * - ``stripe_dist``
     - 4
     - S
     - M5
     - 21.276
     -
     -
     - 1
     - 21.264 0.000 21.288 0.084
   * - ``stripe_dist``
     - 10
     - S
     - M5
     - 21.468
     -
     -
     - 1
     - 21.456 0.000 21.480 0.084
   * - ``stripe_dist``
     - 0
     - S
     - M5
     - 21.660
     -
     -
     - 1
     - 21.648 0.000 21.672 0.084
   * - ``stripe_dist``
     - 3
     - S
     - M5
     - 22.044
     -
     -
     - 1
     - 22.032 0.000 22.056 0.084
   * - ``stripe_dist``
     - 2
     - S
     - M5
     - 22.236
     -
     -
     - 1
     - 22.224 0.000 22.248 0.084
   * - ``stripe_dist``
     - 7
     - S
     - M5
     - 22.428
     -
     -
     - 1
     - 22.416 0.000 22.440 0.084
   * - ``stripe_dist``
     - 1
     - S
     - M5
     - 22.620
     -
     -
     - 1
     - 22.608 0.000 22.632 0.084
   * - ``stripe_dist``
     - 11
     - S
     - M5
     - 22.812
     -
     -
     - 1
     - 22.800 0.000 22.824 0.084
   * - ``stripe_dist``
     - 12
     - S
     - M5
     - 23.004
     -
     -
     - 1
     - 22.992 0.000 23.016 0.084
   * - ``stripe_dist``
     - 15
     - S
     - M5
     - 23.196
     -
     -
     - 1
     - 23.184 0.000 23.208 0.084
   * - ``stripe_dist``
     - 13
     - S
     - M5
     - 23.388
     -
     -
     - 1
     - 23.376 0.000 23.400 0.084
   * - ``stripe_dist``
     - 14
     - S
     - M5
     - 23.580
     -
     -
     - 1
     - 23.568 0.000 23.592 0.084
   * - ``stripe_dist``
     - 5
     - S
     - M5
     - 23.772
     -
     -
     - 1
     - 23.760 0.000 23.784 0.084
   * - ``stripe_diff``
     - 7
     - S
     - M5
     - 31.644
     -
     -
     - 1
     - 31.632 0.000 31.656 0.084
   * - ``stripe_diff``
     - 6
     - S
     - M5
     - 31.836
     -
     -
     - 1
     - 31.824 0.000 31.848 0.084
   * - ``stripe_diff``
     - 3 to 5
     - S
     - M5
     - 32.412
     - 32.028
     - -0.192
     - 3
     - 32.400 0.000 32.424 0.084
   * - ``stripe_diff``
     - 0 to 2
     - S
     - M5
     - 33.372
     - 32.988
     - -0.192
     - 3
     - 33.360 0.000 33.384 0.084
   * - ``stripe_sol``
     - 0
     - S
     - M5
     - 51.612
     -
     -
     - 1
     - 51.600 0.000 51.624 0.084
   * - ``stripe_valid``
     - 0
     - S
     - M5
     - 134.556
     -
     -
     - 1
     - 134.544 0.000 134.568 0.084
   * - ``stripe_dist``
     - 26
     - S
     - M5
     - 156.252
     -
     -
     - 1
     - 156.240 0.000 156.264 0.084
   * - ``stripe_dist``
     - 24
     - S
     - M5
     - 156.444
     -
     -
     - 1
     - 156.432 0.000 156.456 0.084
   * - ``stripe_dist``
     - 22
     - S
     - M5
     - 156.636
     -
     -
     - 1
     - 156.624 0.000 156.648 0.084
   * - ``stripe_dist``
     - 20
     - S
     - M5
     - 157.212
     -
     -
     - 1
     - 157.200 0.000 157.224 0.084
   * - ``stripe_dist``
     - 19
     - S
     - M5
     - 157.404
     -
     -
     - 1
     - 157.392 0.000 157.416 0.084
   * - ``stripe_dist``
     - 16
     - S
     - M5
     - 157.596
     -
     -
     - 1
     - 157.584 0.000 157.608 0.084
   * - ``stripe_dist``
     - 25
     - S
     - M5
     - 157.788
     -
     -
     - 1
     - 157.776 0.000 157.800 0.084
   * - ``stripe_dist``
     - 18
     - S
     - M5
     - 157.980
     -
     -
     - 1
     - 157.968 0.000 157.992 0.084
   * - ``stripe_dist``
     - 17
     - S
     - M5
     - 158.172
     -
     -
     - 1
     - 158.160 0.000 158.184 0.084
   * - ``stripe_dist``
     - 21
     - S
     - M5
     - 158.364
     -
     -
     - 1
     - 158.352 0.000 158.376 0.084
   * - ``stripe_dist``
     - 23
     - S
     - M5
     - 158.556
     -
     -
     - 1
     - 158.544 0.000 158.568 0.084
   * - ``stripe_dist``
     - 27 to 31
     - S
     - M5
     - 158.748
     - 159.516
     - 0.192
     - 5
     - 158.736 0.000 158.760 0.084
   * - ``stripe_sol``
     - 1
     - S
     - M5
     - 167.004
     -
     -
     - 1
     - 166.992 0.000 167.016 0.084
   * - ``stripe_diff``
     - 15
     - S
     - M5
     - 167.196
     -
     -
     - 1
     - 167.184 0.000 167.208 0.084
   * - ``stripe_diff``
     - 14
     - S
     - M5
     - 167.388
     -
     -
     - 1
     - 167.376 0.000 167.400 0.084
   * - ``stripe_diff``
     - 12
     - S
     - M5
     - 167.964
     -
     -
     - 1
     - 167.952 0.000 167.976 0.084
   * - ``stripe_diff``
     - 13
     - S
     - M5
     - 168.156
     -
     -
     - 1
     - 168.144 0.000 168.168 0.084
   * - ``stripe_diff``
     - 8 to 11
     - S
     - M5
     - 168.924
     - 168.348
     - -0.192
     - 4
     - 168.912 0.000 168.936 0.084
   * - ``stripe_valid``
     - 1
     - S
     - M5
     - 271.260
     -
     -
     - 1
     - 271.248 0.000 271.272 0.084
   * - ``stripe_dist``
     - 42
     - S
     - M5
     - 292.188
     -
     -
     - 1
     - 292.176 0.000 292.200 0.084
   * - ``stripe_dist``
     - 40
     - S
     - M5
     - 292.380
     -
     -
     - 1
     - 292.368 0.000 292.392 0.084
   * - ``stripe_dist``
     - 38
     - S
     - M5
     - 292.572
     -
     -
     - 1
     - 292.560 0.000 292.584 0.084
   * - ``stripe_dist``
     - 36
     - S
     - M5
     - 292.764
     -
     -
     - 1
     - 292.752 0.000 292.776 0.084
   * - ``stripe_dist``
     - 35
     - S
     - M5
     - 292.956
     -
     -
     - 1
     - 292.944 0.000 292.968 0.084
   * - ``stripe_dist``
     - 32
     - S
     - M5
     - 293.148
     -
     -
     - 1
     - 293.136 0.000 293.160 0.084
   * - ``stripe_dist``
     - 41
     - S
     - M5
     - 293.340
     -
     -
     - 1
     - 293.328 0.000 293.352 0.084
   * - ``stripe_dist``
     - 34
     - S
     - M5
     - 293.532
     -
     -
     - 1
     - 293.520 0.000 293.544 0.084
   * - ``stripe_dist``
     - 33
     - S
     - M5
     - 293.724
     -
     -
     - 1
     - 293.712 0.000 293.736 0.084
   * - ``stripe_dist``
     - 37
     - S
     - M5
     - 293.916
     -
     -
     - 1
     - 293.904 0.000 293.928 0.084
   * - ``stripe_dist``
     - 39
     - S
     - M5
     - 294.108
     -
     -
     - 1
     - 294.096 0.000 294.120 0.084
   * - ``stripe_dist``
     - 43 to 47
     - S
     - M5
     - 294.300
     - 295.068
     - 0.192
     - 5
     - 294.288 0.000 294.312 0.084
   * - ``stripe_sol``
     - 2 to 4
     - S
     - M5
     - 302.556
     - 574.044
     - 135.744
     - 3
     - 302.544 0.000 302.568 0.084
   * - ``stripe_diff``
     - 20 to 23
     - S
     - M5
     - 303.516
     - 302.940
     - -0.192
     - 4
     - 303.504 0.000 303.528 0.084
   * - ``stripe_diff``
     - 16 to 19
     - S
     - M5
     - 304.668
     - 304.092
     - -0.192
     - 4
     - 304.656 0.000 304.680 0.084
   * - ``stripe_valid``
     - 2
     - S
     - M5
     - 406.812
     -
     -
     - 1
     - 406.800 0.000 406.824 0.084
   * - ``stripe_dist``
     - 58
     - S
     - M5
     - 427.932
     -
     -
     - 1
     - 427.920 0.000 427.944 0.084
   * - ``stripe_dist``
     - 56
     - S
     - M5
     - 428.124
     -
     -
     - 1
     - 428.112 0.000 428.136 0.084
   * - ``stripe_dist``
     - 52
     - S
     - M5
     - 428.316
     -
     -
     - 1
     - 428.304 0.000 428.328 0.084
   * - ``stripe_dist``
     - 48
     - S
     - M5
     - 428.508
     -
     -
     - 1
     - 428.496 0.000 428.520 0.084
   * - ``stripe_dist``
     - 54
     - S
     - M5
     - 428.700
     -
     -
     - 1
     - 428.688 0.000 428.712 0.084
   * - ``stripe_dist``
     - 57
     - S
     - M5
     - 429.084
     -
     -
     - 1
     - 429.072 0.000 429.096 0.084
   * - ``stripe_dist``
     - 55
     - S
     - M5
     - 429.468
     -
     -
     - 1
     - 429.456 0.000 429.480 0.084
   * - ``stripe_dist``
     - 49 to 51
     - S
     - M5
     - 429.660
     - 428.892
     - -0.384
     - 3
     - 429.648 0.000 429.672 0.084
   * - ``stripe_dist``
     - 53
     - S
     - M5
     - 429.852
     -
     -
     - 1
     - 429.840 0.000 429.864 0.084
   * - ``stripe_dist``
     - 59
     - S
     - M5
     - 430.044
     -
     -
     - 1
     - 430.032 0.000 430.056 0.084
   * - ``stripe_dist``
     - 60
     - S
     - M5
     - 430.236
     -
     -
     - 1
     - 430.224 0.000 430.248 0.084
   * - ``stripe_dist``
     - 63
     - S
     - M5
     - 430.428
     -
     -
     - 1
     - 430.416 0.000 430.440 0.084
   * - ``stripe_dist``
     - 61
     - S
     - M5
     - 430.620
     -
     -
     - 1
     - 430.608 0.000 430.632 0.084
   * - ``stripe_dist``
     - 62
     - S
     - M5
     - 430.812
     -
     -
     - 1
     - 430.800 0.000 430.824 0.084
   * - ``stripe_diff``
     - 31
     - S
     - M5
     - 438.684
     -
     -
     - 1
     - 438.672 0.000 438.696 0.084
   * - ``stripe_diff``
     - 30
     - S
     - M5
     - 438.876
     -
     -
     - 1
     - 438.864 0.000 438.888 0.084
   * - ``stripe_diff``
     - 27 to 29
     - S
     - M5
     - 439.836
     - 439.068
     - -0.384
     - 3
     - 439.824 0.000 439.848 0.084
   * - ``stripe_diff``
     - 26
     - S
     - M5
     - 440.028
     -
     -
     - 1
     - 440.016 0.000 440.040 0.084
   * - ``stripe_diff``
     - 24
     - S
     - M5
     - 440.220
     -
     -
     - 1
     - 440.208 0.000 440.232 0.084
   * - ``stripe_diff``
     - 25
     - S
     - M5
     - 440.412
     -
     -
     - 1
     - 440.400 0.000 440.424 0.084
   * - ``stripe_valid``
     - 3
     - S
     - M5
     - 474.204
     -
     -
     - 1
     - 474.192 0.000 474.216 0.084
   * - ``stripe_dist``
     - 72 to 74
     - S
     - M5
     - 563.484
     - 563.100
     - -0.192
     - 3
     - 563.472 0.000 563.496 0.084
   * - ``stripe_dist``
     - 70
     - S
     - M5
     - 563.676
     -
     -
     - 1
     - 563.664 0.000 563.688 0.084
   * - ``stripe_dist``
     - 68
     - S
     - M5
     - 563.868
     -
     -
     - 1
     - 563.856 0.000 563.880 0.084
   * - ``stripe_dist``
     - 64
     - S
     - M5
     - 564.060
     -
     -
     - 1
     - 564.048 0.000 564.072 0.084
   * - ``stripe_dist``
     - 67
     - S
     - M5
     - 564.252
     -
     -
     - 1
     - 564.240 0.000 564.264 0.084
   * - ``stripe_dist``
     - 66
     - S
     - M5
     - 564.444
     -
     -
     - 1
     - 564.432 0.000 564.456 0.084
   * - ``stripe_dist``
     - 71
     - S
     - M5
     - 564.636
     -
     -
     - 1
     - 564.624 0.000 564.648 0.084
   * - ``stripe_dist``
     - 65
     - S
     - M5
     - 564.828
     -
     -
     - 1
     - 564.816 0.000 564.840 0.084
   * - ``stripe_dist``
     - 69
     - S
     - M5
     - 565.212
     -
     -
     - 1
     - 565.200 0.000 565.224 0.084
   * - ``stripe_dist``
     - 75 to 77
     - S
     - M5
     - 565.404
     - 566.172
     - 0.384
     - 3
     - 565.392 0.000 565.416 0.084
   * - ``stripe_dist``
     - 79
     - S
     - M5
     - 565.980
     -
     -
     - 1
     - 565.968 0.000 565.992 0.084
   * - ``stripe_dist``
     - 78
     - S
     - M5
     - 568.476
     -
     -
     - 1
     - 568.464 0.000 568.488 0.084
   * - ``stripe_diff``
     - 36 to 39
     - S
     - M5
     - 574.812
     - 574.236
     - -0.192
     - 4
     - 574.800 0.000 574.824 0.084
   * - ``stripe_valid``
     - 4
     - S
     - M5
     - 575.004
     -
     -
     - 1
     - 574.992 0.000 575.016 0.084
   * - ``stripe_diff``
     - 32 to 35
     - S
     - M5
     - 575.772
     - 575.196
     - -0.192
     - 4
     - 575.760 0.000 575.784 0.084
   * - ``stripe_dist``
     - 90
     - S
     - M5
     - 699.228
     -
     -
     - 1
     - 699.216 0.000 699.240 0.084
   * - ``stripe_dist``
     - 88
     - S
     - M5
     - 699.420
     -
     -
     - 1
     - 699.408 0.000 699.432 0.084
   * - ``stripe_dist``
     - 86
     - S
     - M5
     - 699.612
     -
     -
     - 1
     - 699.600 0.000 699.624 0.084
   * - ``stripe_dist``
     - 84
     - S
     - M5
     - 699.804
     -
     -
     - 1
     - 699.792 0.000 699.816 0.084
   * - ``stripe_dist``
     - 80
     - S
     - M5
     - 699.996
     -
     -
     - 1
     - 699.984 0.000 700.008 0.084
   * - ``stripe_dist``
     - 83
     - S
     - M5
     - 700.188
     -
     -
     - 1
     - 700.176 0.000 700.200 0.084
   * - ``stripe_dist``
     - 82
     - S
     - M5
     - 700.380
     -
     -
     - 1
     - 700.368 0.000 700.392 0.084
   * - ``stripe_dist``
     - 89
     - S
     - M5
     - 700.572
     -
     -
     - 1
     - 700.560 0.000 700.584 0.084
   * - ``stripe_dist``
     - 81
     - S
     - M5
     - 700.764
     -
     -
     - 1
     - 700.752 0.000 700.776 0.084
   * - ``stripe_dist``
     - 87
     - S
     - M5
     - 700.956
     -
     -
     - 1
     - 700.944 0.000 700.968 0.084
   * - ``stripe_dist``
     - 85
     - S
     - M5
     - 701.148
     -
     -
     - 1
     - 701.136 0.000 701.160 0.084
   * - ``stripe_dist``
     - 91 to 95
     - S
     - M5
     - 701.340
     - 702.108
     - 0.192
     - 5
     - 701.328 0.000 701.352 0.084
   * - ``stripe_valid``
     - 5
     - S
     - M5
     - 704.412
     -
     -
     - 1
     - 704.400 0.000 704.424 0.084
   * - ``stripe_sol``
     - 5
     - S
     - M5
     - 709.596
     -
     -
     - 1
     - 709.584 0.000 709.608 0.084
   * - ``stripe_diff``
     - 44 to 47
     - S
     - M5
     - 710.364
     - 709.788
     - -0.192
     - 4
     - 710.352 0.000 710.376 0.084
   * - ``stripe_diff``
     - 40 to 43
     - S
     - M5
     - 711.516
     - 710.940
     - -0.192
     - 4
     - 711.504 0.000 711.528 0.084
   * - ``stripe_valid``
     - 6
     - S
     - M5
     - 819.996
     -
     -
     - 1
     - 819.984 0.000 820.008 0.084
   * - ``stripe_dist``
     - 104
     - S
     - M5
     - 834.396
     -
     -
     - 1
     - 834.384 0.000 834.408 0.084
   * - ``stripe_dist``
     - 100
     - S
     - M5
     - 834.588
     -
     -
     - 1
     - 834.576 0.000 834.600 0.084
   * - ``stripe_dist``
     - 106
     - S
     - M5
     - 834.780
     -
     -
     - 1
     - 834.768 0.000 834.792 0.084
   * - ``stripe_dist``
     - 96
     - S
     - M5
     - 834.972
     -
     -
     - 1
     - 834.960 0.000 834.984 0.084
   * - ``stripe_dist``
     - 102
     - S
     - M5
     - 835.164
     -
     -
     - 1
     - 835.152 0.000 835.176 0.084
   * - ``stripe_dist``
     - 99
     - S
     - M5
     - 835.548
     -
     -
     - 1
     - 835.536 0.000 835.560 0.084
   * - ``stripe_dist``
     - 105
     - S
     - M5
     - 835.740
     -
     -
     - 1
     - 835.728 0.000 835.752 0.084
   * - ``stripe_dist``
     - 98
     - S
     - M5
     - 835.932
     -
     -
     - 1
     - 835.920 0.000 835.944 0.084
   * - ``stripe_dist``
     - 103
     - S
     - M5
     - 836.316
     -
     -
     - 1
     - 836.304 0.000 836.328 0.084
   * - ``stripe_dist``
     - 97
     - S
     - M5
     - 836.508
     -
     -
     - 1
     - 836.496 0.000 836.520 0.084
   * - ``stripe_dist``
     - 101
     - S
     - M5
     - 836.700
     -
     -
     - 1
     - 836.688 0.000 836.712 0.084
   * - ``stripe_dist``
     - 107
     - S
     - M5
     - 836.892
     -
     -
     - 1
     - 836.880 0.000 836.904 0.084
   * - ``stripe_dist``
     - 108
     - S
     - M5
     - 837.084
     -
     -
     - 1
     - 837.072 0.000 837.096 0.084
   * - ``stripe_dist``
     - 109 to 111
     - S
     - M5
     - 837.468
     - 837.852
     - 0.192
     - 3
     - 837.456 0.000 837.480 0.084
   * - ``stripe_sol``
     - 6
     - S
     - M5
     - 845.148
     -
     -
     - 1
     - 845.136 0.000 845.160 0.084
   * - ``stripe_diff``
     - 52 to 55
     - S
     - M5
     - 845.916
     - 845.340
     - -0.192
     - 4
     - 845.904 0.000 845.928 0.084
   * - ``stripe_diff``
     - 48 to 51
     - S
     - M5
     - 846.108
     - 846.684
     - 0.192
     - 4
     - 846.096 0.000 846.120 0.084
   * - ``stripe_valid``
     - 7
     - S
     - M5
     - 956.700
     -
     -
     - 1
     - 956.688 0.000 956.712 0.084
   * - ``stripe_dist``
     - 120
     - S
     - M5
     - 970.140
     -
     -
     - 1
     - 970.128 0.000 970.152 0.084
   * - ``stripe_dist``
     - 116
     - S
     - M5
     - 970.332
     -
     -
     - 1
     - 970.320 0.000 970.344 0.084
   * - ``stripe_dist``
     - 122
     - S
     - M5
     - 970.524
     -
     -
     - 1
     - 970.512 0.000 970.536 0.084
   * - ``stripe_dist``
     - 112
     - S
     - M5
     - 970.716
     -
     -
     - 1
     - 970.704 0.000 970.728 0.084
   * - ``stripe_dist``
     - 118
     - S
     - M5
     - 970.908
     -
     -
     - 1
     - 970.896 0.000 970.920 0.084
   * - ``stripe_dist``
     - 121
     - S
     - M5
     - 971.100
     -
     -
     - 1
     - 971.088 0.000 971.112 0.084
   * - ``stripe_dist``
     - 115
     - S
     - M5
     - 971.292
     -
     -
     - 1
     - 971.280 0.000 971.304 0.084
   * - ``stripe_dist``
     - 119
     - S
     - M5
     - 971.484
     -
     -
     - 1
     - 971.472 0.000 971.496 0.084
   * - ``stripe_dist``
     - 114
     - S
     - M5
     - 971.676
     -
     -
     - 1
     - 971.664 0.000 971.688 0.084
   * - ``stripe_dist``
     - 113
     - S
     - M5
     - 971.868
     -
     -
     - 1
     - 971.856 0.000 971.880 0.084
   * - ``stripe_dist``
     - 117
     - S
     - M5
     - 972.060
     -
     -
     - 1
     - 972.048 0.000 972.072 0.084
   * - ``stripe_dist``
     - 123 to 127
     - S
     - M5
     - 972.444
     - 973.212
     - 0.192
     - 5
     - 972.432 0.000 972.456 0.084
   * - ``stripe_sol``
     - 7
     - S
     - M5
     - 978.588
     -
     -
     - 1
     - 978.576 0.000 978.600 0.084
   * - ``stripe_diff``
     - 60 to 63
     - S
     - M5
     - 981.468
     - 980.892
     - -0.192
     - 4
     - 981.456 0.000 981.480 0.084
   * - ``stripe_diff``
     - 58
     - S
     - M5
     - 981.660
     -
     -
     - 1
     - 981.648 0.000 981.672 0.084
   * - ``stripe_diff``
     - 56
     - S
     - M5
     - 981.852
     -
     -
     - 1
     - 981.840 0.000 981.864 0.084
   * - ``stripe_diff``
     - 57
     - S
     - M5
     - 982.044
     -
     -
     - 1
     - 982.032 0.000 982.056 0.084
   * - ``stripe_diff``
     - 59
     - S
     - M5
     - 982.236
     -
     -
     - 1
     - 982.224 0.000 982.248 0.084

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
   * - ``defect_data``
     - 58
     - S
     - M5
     - 562.908
     -
     -
     - 1
     - 562.896 0.000 562.920 0.084
   * - ``defect_data``
     - 54
     - S
     - M5
     - 565.020
     -
     -
     - 1
     - 565.008 0.000 565.032 0.084
   * - ``defect_data``
     - 42
     - S
     - M5
     - 565.596
     -
     -
     - 1
     - 565.584 0.000 565.608 0.084
   * - ``defect_data``
     - 18
     - S
     - M5
     - 566.364
     -
     -
     - 1
     - 566.352 0.000 566.376 0.084
   * - ``defect_data``
     - 11
     - S
     - M5
     - 566.556
     -
     -
     - 1
     - 566.544 0.000 566.568 0.084
   * - ``defect_data``
     - 0
     - S
     - M5
     - 566.748
     -
     -
     - 1
     - 566.736 0.000 566.760 0.084
   * - ``defect_data``
     - 27
     - S
     - M5
     - 566.940
     -
     -
     - 1
     - 566.928 0.000 566.952 0.084
   * - ``defect_data``
     - 28
     - S
     - M5
     - 567.132
     -
     -
     - 1
     - 567.120 0.000 567.144 0.084
   * - ``defect_data``
     - 32
     - S
     - M5
     - 567.516
     -
     -
     - 1
     - 567.504 0.000 567.528 0.084
   * - ``defect_data``
     - 33
     - S
     - M5
     - 567.708
     -
     -
     - 1
     - 567.696 0.000 567.720 0.084
   * - ``defect_data``
     - 38
     - S
     - M5
     - 567.900
     -
     -
     - 1
     - 567.888 0.000 567.912 0.084
   * - ``defect_data``
     - 45
     - S
     - M5
     - 568.092
     -
     -
     - 1
     - 568.080 0.000 568.104 0.084
   * - ``defect_data``
     - 51
     - S
     - M5
     - 568.284
     -
     -
     - 1
     - 568.272 0.000 568.296 0.084
   * - ``defect_data``
     - 55
     - S
     - M5
     - 568.668
     -
     -
     - 1
     - 568.656 0.000 568.680 0.084
   * - ``defect_data``
     - 56
     - S
     - M5
     - 568.860
     -
     -
     - 1
     - 568.848 0.000 568.872 0.084
   * - ``defect_data``
     - 9
     - S
     - M5
     - 569.052
     -
     -
     - 1
     - 569.040 0.000 569.064 0.084
   * - ``defect_ready``
     -
     - S
     - M5
     - 587.676
     -
     -
     - 1
     - 587.664 0.000 587.688 0.084
   * - ``defect_valid``
     -
     - S
     - M5
     - 587.868
     -
     -
     - 1
     - 587.856 0.000 587.880 0.084
   * - ``defect_data``
     - 62
     - S
     - M5
     - 594.972
     -
     -
     - 1
     - 594.960 0.000 594.984 0.084
   * - ``defect_data``
     - 61
     - S
     - M5
     - 595.740
     -
     -
     - 1
     - 595.728 0.000 595.752 0.084
   * - ``defect_data``
     - 39
     - S
     - M5
     - 596.316
     -
     -
     - 1
     - 596.304 0.000 596.328 0.084
   * - ``defect_data``
     - 60
     - S
     - M5
     - 596.700
     -
     -
     - 1
     - 596.688 0.000 596.712 0.084
   * - ``defect_data``
     - 40
     - S
     - M5
     - 596.892
     -
     -
     - 1
     - 596.880 0.000 596.904 0.084
   * - ``defect_data``
     - 44
     - S
     - M5
     - 597.276
     -
     -
     - 1
     - 597.264 0.000 597.288 0.084
   * - ``defect_data``
     - 29
     - S
     - M5
     - 597.660
     -
     -
     - 1
     - 597.648 0.000 597.672 0.084
   * - ``defect_data``
     - 49
     - S
     - M5
     - 597.852
     -
     -
     - 1
     - 597.840 0.000 597.864 0.084
   * - ``defect_data``
     - 37
     - S
     - M5
     - 598.044
     -
     -
     - 1
     - 598.032 0.000 598.056 0.084
   * - ``defect_data``
     - 35
     - S
     - M5
     - 598.236
     -
     -
     - 1
     - 598.224 0.000 598.248 0.084
   * - ``defect_data``
     - 34
     - S
     - M5
     - 598.428
     -
     -
     - 1
     - 598.416 0.000 598.440 0.084
   * - ``defect_data``
     - 19
     - S
     - M5
     - 599.004
     -
     -
     - 1
     - 598.992 0.000 599.016 0.084
   * - ``defect_data``
     - 63
     - S
     - M5
     - 599.388
     -
     -
     - 1
     - 599.376 0.000 599.400 0.084
   * - ``defect_data``
     - 30
     - S
     - M5
     - 600.156
     -
     -
     - 1
     - 600.144 0.000 600.168 0.084
   * - ``defect_data``
     - 31
     - S
     - M5
     - 600.348
     -
     -
     - 1
     - 600.336 0.000 600.360 0.084
   * - ``defect_data``
     - 17
     - S
     - M5
     - 600.540
     -
     -
     - 1
     - 600.528 0.000 600.552 0.084
   * - ``defect_data``
     - 26
     - S
     - M5
     - 600.732
     -
     -
     - 1
     - 600.720 0.000 600.744 0.084
   * - ``defect_data``
     - 16
     - S
     - M5
     - 600.924
     -
     -
     - 1
     - 600.912 0.000 600.936 0.084
   * - ``defect_data``
     - 1
     - S
     - M5
     - 601.116
     -
     -
     - 1
     - 601.104 0.000 601.128 0.084
   * - ``defect_data``
     - 7
     - S
     - M5
     - 601.308
     -
     -
     - 1
     - 601.296 0.000 601.320 0.084
   * - ``defect_data``
     - 5
     - S
     - M5
     - 601.500
     -
     -
     - 1
     - 601.488 0.000 601.512 0.084
   * - ``defect_data``
     - 8
     - S
     - M5
     - 601.692
     -
     -
     - 1
     - 601.680 0.000 601.704 0.084
   * - ``defect_data``
     - 4
     - S
     - M5
     - 601.884
     -
     -
     - 1
     - 601.872 0.000 601.896 0.084
   * - ``defect_data``
     - 53
     - S
     - M5
     - 602.076
     -
     -
     - 1
     - 602.064 0.000 602.088 0.084
   * - ``defect_data``
     - 13
     - S
     - M5
     - 602.268
     -
     -
     - 1
     - 602.256 0.000 602.280 0.084
   * - ``defect_data``
     - 52
     - S
     - M5
     - 602.460
     -
     -
     - 1
     - 602.448 0.000 602.472 0.084
   * - ``defect_data``
     - 6
     - S
     - M5
     - 602.652
     -
     -
     - 1
     - 602.640 0.000 602.664 0.084
   * - ``defect_data``
     - 57
     - S
     - M5
     - 602.844
     -
     -
     - 1
     - 602.832 0.000 602.856 0.084
   * - ``defect_data``
     - 25
     - S
     - M5
     - 603.036
     -
     -
     - 1
     - 603.024 0.000 603.048 0.084
   * - ``defect_data``
     - 10
     - S
     - M5
     - 603.228
     -
     -
     - 1
     - 603.216 0.000 603.240 0.084
   * - ``defect_data``
     - 22
     - S
     - M5
     - 603.420
     -
     -
     - 1
     - 603.408 0.000 603.432 0.084
   * - ``defect_data``
     - 24
     - S
     - M5
     - 603.612
     -
     -
     - 1
     - 603.600 0.000 603.624 0.084
   * - ``defect_data``
     - 15
     - S
     - M5
     - 603.804
     -
     -
     - 1
     - 603.792 0.000 603.816 0.084
   * - ``defect_data``
     - 12
     - S
     - M5
     - 603.996
     -
     -
     - 1
     - 603.984 0.000 604.008 0.084
   * - ``defect_data``
     - 50
     - S
     - M5
     - 604.188
     -
     -
     - 1
     - 604.176 0.000 604.200 0.084
   * - ``defect_data``
     - 48
     - S
     - M5
     - 604.380
     -
     -
     - 1
     - 604.368 0.000 604.392 0.084
   * - ``defect_data``
     - 43
     - S
     - M5
     - 604.572
     -
     -
     - 1
     - 604.560 0.000 604.584 0.084
   * - ``defect_data``
     - 14
     - S
     - M5
     - 604.764
     -
     -
     - 1
     - 604.752 0.000 604.776 0.084
   * - ``defect_data``
     - 20
     - S
     - M5
     - 604.956
     -
     -
     - 1
     - 604.944 0.000 604.968 0.084
   * - ``defect_data``
     - 2
     - S
     - M5
     - 605.340
     -
     -
     - 1
     - 605.328 0.000 605.352 0.084
   * - ``defect_data``
     - 21
     - S
     - M5
     - 605.532
     -
     -
     - 1
     - 605.520 0.000 605.544 0.084
   * - ``defect_data``
     - 23
     - S
     - M5
     - 605.724
     -
     -
     - 1
     - 605.712 0.000 605.736 0.084
   * - ``defect_data``
     - 36
     - S
     - M5
     - 605.916
     -
     -
     - 1
     - 605.904 0.000 605.928 0.084
   * - ``defect_data``
     - 3
     - S
     - M5
     - 606.108
     -
     -
     - 1
     - 606.096 0.000 606.120 0.084
   * - ``defect_data``
     - 41
     - S
     - M5
     - 606.300
     -
     -
     - 1
     - 606.288 0.000 606.312 0.084
   * - ``defect_data``
     - 46
     - S
     - M5
     - 606.492
     -
     -
     - 1
     - 606.480 0.000 606.504 0.084
   * - ``defect_data``
     - 47
     - S
     - M5
     - 606.684
     -
     -
     - 1
     - 606.672 0.000 606.696 0.084
   * - ``defect_data``
     - 59
     - S
     - M5
     - 606.876
     -
     -
     - 1
     - 606.864 0.000 606.888 0.084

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
     - 0 to 16 by 2
     - W
     - M6
     - 70.608
     - 72.144
     - 0.192
     - 9
     - 0.000 70.592 0.070 70.624
   * - ``patch_in_data``
     - 1 to 45 by 2
     - W
     - M4
     - 70.764
     - 74.988
     - 0.192
     - 23
     - 0.000 70.752 0.084 70.776
   * - ``patch_in_data``
     - 18
     - W
     - M6
     - 72.336
     -
     -
     - 1
     - 0.000 72.320 0.070 72.352
   * - ``patch_in_data``
     - 20
     - W
     - M6
     - 72.528
     -
     -
     - 1
     - 0.000 72.512 0.070 72.544
   * - ``patch_in_data``
     - 22 to 46 by 4
     - W
     - M6
     - 73.552
     - 75.856
     - 0.384
     - 7
     - 0.000 73.536 0.070 73.568
   * - ``patch_in_data``
     - 24 to 44 by 4
     - W
     - M6
     - 73.744
     - 75.664
     - 0.384
     - 6
     - 0.000 73.728 0.070 73.760
   * - ``patch_in_data``
     - 47 to 55 by 4
     - W
     - M4
     - 75.180
     - 75.948
     - 0.384
     - 3
     - 0.000 75.168 0.084 75.192
   * - ``patch_in_data``
     - 49 to 57 by 4
     - W
     - M4
     - 75.372
     - 76.140
     - 0.384
     - 3
     - 0.000 75.360 0.084 75.384
   * - ``patch_in_data``
     - 48 to 68 by 2
     - W
     - M6
     - 76.048
     - 77.968
     - 0.192
     - 11
     - 0.000 76.032 0.070 76.064
   * - ``patch_in_data``
     - 59 to 127 by 2
     - W
     - M4
     - 76.332
     - 82.860
     - 0.192
     - 35
     - 0.000 76.320 0.084 76.344
   * - ``patch_in_data``
     - 70 to 80 by 2
     - W
     - M6
     - 78.928
     - 79.888
     - 0.192
     - 6
     - 0.000 78.912 0.070 78.944
   * - ``patch_in_data``
     - 82 to 114 by 4
     - W
     - M6
     - 80.080
     - 83.152
     - 0.384
     - 9
     - 0.000 80.064 0.070 80.096
   * - ``patch_in_data``
     - 84 to 116 by 4
     - W
     - M6
     - 80.272
     - 83.344
     - 0.384
     - 9
     - 0.000 80.256 0.070 80.288
   * - ``patch_in_data``
     - 129 to 137 by 4
     - W
     - M4
     - 83.052
     - 83.820
     - 0.384
     - 3
     - 0.000 83.040 0.084 83.064
   * - ``patch_in_data``
     - 131 to 139 by 4
     - W
     - M4
     - 83.244
     - 84.012
     - 0.384
     - 3
     - 0.000 83.232 0.084 83.256
   * - ``patch_in_data``
     - 141 to 213 by 2
     - W
     - M4
     - 84.204
     - 91.116
     - 0.192
     - 37
     - 0.000 84.192 0.084 84.216
   * - ``patch_in_data``
     - 118 to 158 by 2
     - W
     - M6
     - 84.304
     - 88.144
     - 0.192
     - 21
     - 0.000 84.288 0.070 84.320
   * - ``patch_in_data``
     - 160
     - W
     - M6
     - 88.336
     -
     -
     - 1
     - 0.000 88.320 0.070 88.352
   * - ``patch_in_data``
     - 162
     - W
     - M6
     - 88.528
     -
     -
     - 1
     - 0.000 88.512 0.070 88.544
   * - ``patch_in_data``
     - 164
     - W
     - M6
     - 88.720
     -
     -
     - 1
     - 0.000 88.704 0.070 88.736
   * - ``patch_in_data``
     - 166 to 186 by 4
     - W
     - M6
     - 89.744
     - 91.664
     - 0.384
     - 6
     - 0.000 89.728 0.070 89.760
   * - ``patch_in_data``
     - 168 to 188 by 4
     - W
     - M6
     - 89.936
     - 91.856
     - 0.384
     - 6
     - 0.000 89.920 0.070 89.952
   * - ``patch_in_data``
     - 215
     - W
     - M4
     - 91.308
     -
     -
     - 1
     - 0.000 91.296 0.084 91.320
   * - ``patch_in_data``
     - 217
     - W
     - M4
     - 91.500
     -
     -
     - 1
     - 0.000 91.488 0.084 91.512
   * - ``patch_in_data``
     - 219
     - W
     - M4
     - 91.692
     -
     -
     - 1
     - 0.000 91.680 0.084 91.704
   * - ``patch_in_data``
     - 221 to 255 by 2
     - W
     - M4
     - 91.884
     - 95.148
     - 0.192
     - 18
     - 0.000 91.872 0.084 91.896
   * - ``patch_in_data``
     - 190 to 212 by 2
     - W
     - M6
     - 92.048
     - 94.160
     - 0.192
     - 12
     - 0.000 92.032 0.070 92.064
   * - ``patch_in_data``
     - 214 to 222 by 2
     - W
     - M6
     - 95.120
     - 95.888
     - 0.192
     - 5
     - 0.000 95.104 0.070 95.136
   * - ``patch_in_data``
     - 224 to 252 by 4
     - W
     - M6
     - 96.080
     - 98.768
     - 0.384
     - 8
     - 0.000 96.064 0.070 96.096
   * - ``patch_in_data``
     - 226 to 254 by 4
     - W
     - M6
     - 96.272
     - 98.960
     - 0.384
     - 8
     - 0.000 96.256 0.070 96.288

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
     - 0 to 16 by 2
     - E
     - M6
     - 70.608
     - 72.144
     - 0.192
     - 9
     - 1092.458 70.592 1092.528 70.624
   * - ``patch_out_data``
     - 1 to 45 by 2
     - E
     - M4
     - 70.764
     - 74.988
     - 0.192
     - 23
     - 1092.444 70.752 1092.528 70.776
   * - ``patch_out_data``
     - 18
     - E
     - M6
     - 72.336
     -
     -
     - 1
     - 1092.458 72.320 1092.528 72.352
   * - ``patch_out_data``
     - 20
     - E
     - M6
     - 72.528
     -
     -
     - 1
     - 1092.458 72.512 1092.528 72.544
   * - ``patch_out_data``
     - 22 to 46 by 4
     - E
     - M6
     - 73.552
     - 75.856
     - 0.384
     - 7
     - 1092.458 73.536 1092.528 73.568
   * - ``patch_out_data``
     - 24 to 44 by 4
     - E
     - M6
     - 73.744
     - 75.664
     - 0.384
     - 6
     - 1092.458 73.728 1092.528 73.760
   * - ``patch_out_data``
     - 47 to 55 by 4
     - E
     - M4
     - 75.180
     - 75.948
     - 0.384
     - 3
     - 1092.444 75.168 1092.528 75.192
   * - ``patch_out_data``
     - 49 to 57 by 4
     - E
     - M4
     - 75.372
     - 76.140
     - 0.384
     - 3
     - 1092.444 75.360 1092.528 75.384
   * - ``patch_out_data``
     - 48 to 68 by 2
     - E
     - M6
     - 76.048
     - 77.968
     - 0.192
     - 11
     - 1092.458 76.032 1092.528 76.064
   * - ``patch_out_data``
     - 59 to 127 by 2
     - E
     - M4
     - 76.332
     - 82.860
     - 0.192
     - 35
     - 1092.444 76.320 1092.528 76.344
   * - ``patch_out_data``
     - 70 to 80 by 2
     - E
     - M6
     - 78.928
     - 79.888
     - 0.192
     - 6
     - 1092.458 78.912 1092.528 78.944
   * - ``patch_out_data``
     - 82 to 114 by 4
     - E
     - M6
     - 80.080
     - 83.152
     - 0.384
     - 9
     - 1092.458 80.064 1092.528 80.096
   * - ``patch_out_data``
     - 84 to 116 by 4
     - E
     - M6
     - 80.272
     - 83.344
     - 0.384
     - 9
     - 1092.458 80.256 1092.528 80.288
   * - ``patch_out_data``
     - 129 to 137 by 4
     - E
     - M4
     - 83.052
     - 83.820
     - 0.384
     - 3
     - 1092.444 83.040 1092.528 83.064
   * - ``patch_out_data``
     - 131 to 139 by 4
     - E
     - M4
     - 83.244
     - 84.012
     - 0.384
     - 3
     - 1092.444 83.232 1092.528 83.256
   * - ``patch_out_data``
     - 141 to 213 by 2
     - E
     - M4
     - 84.204
     - 91.116
     - 0.192
     - 37
     - 1092.444 84.192 1092.528 84.216
   * - ``patch_out_data``
     - 118 to 158 by 2
     - E
     - M6
     - 84.304
     - 88.144
     - 0.192
     - 21
     - 1092.458 84.288 1092.528 84.320
   * - ``patch_out_data``
     - 160
     - E
     - M6
     - 88.336
     -
     -
     - 1
     - 1092.458 88.320 1092.528 88.352
   * - ``patch_out_data``
     - 162
     - E
     - M6
     - 88.528
     -
     -
     - 1
     - 1092.458 88.512 1092.528 88.544
   * - ``patch_out_data``
     - 164
     - E
     - M6
     - 88.720
     -
     -
     - 1
     - 1092.458 88.704 1092.528 88.736
   * - ``patch_out_data``
     - 166 to 186 by 4
     - E
     - M6
     - 89.744
     - 91.664
     - 0.384
     - 6
     - 1092.458 89.728 1092.528 89.760
   * - ``patch_out_data``
     - 168 to 188 by 4
     - E
     - M6
     - 89.936
     - 91.856
     - 0.384
     - 6
     - 1092.458 89.920 1092.528 89.952
   * - ``patch_out_data``
     - 215
     - E
     - M4
     - 91.308
     -
     -
     - 1
     - 1092.444 91.296 1092.528 91.320
   * - ``patch_out_data``
     - 217
     - E
     - M4
     - 91.500
     -
     -
     - 1
     - 1092.444 91.488 1092.528 91.512
   * - ``patch_out_data``
     - 219
     - E
     - M4
     - 91.692
     -
     -
     - 1
     - 1092.444 91.680 1092.528 91.704
   * - ``patch_out_data``
     - 221 to 255 by 2
     - E
     - M4
     - 91.884
     - 95.148
     - 0.192
     - 18
     - 1092.444 91.872 1092.528 91.896
   * - ``patch_out_data``
     - 190 to 212 by 2
     - E
     - M6
     - 92.048
     - 94.160
     - 0.192
     - 12
     - 1092.458 92.032 1092.528 92.064
   * - ``patch_out_data``
     - 214 to 222 by 2
     - E
     - M6
     - 95.120
     - 95.888
     - 0.192
     - 5
     - 1092.458 95.104 1092.528 95.136
   * - ``patch_out_data``
     - 224 to 252 by 4
     - E
     - M6
     - 96.080
     - 98.768
     - 0.384
     - 8
     - 1092.458 96.064 1092.528 96.096
   * - ``patch_out_data``
     - 226 to 254 by 4
     - E
     - M6
     - 96.272
     - 98.960
     - 0.384
     - 8
     - 1092.458 96.256 1092.528 96.288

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
   * - ``host_wdata``
     - 23
     - S
     - M5
     - 530.268
     -
     -
     - 1
     - 530.256 0.000 530.280 0.084
   * - ``host_wdata``
     - 28
     - S
     - M5
     - 530.460
     -
     -
     - 1
     - 530.448 0.000 530.472 0.084
   * - ``host_wdata``
     - 30
     - S
     - M5
     - 530.652
     -
     -
     - 1
     - 530.640 0.000 530.664 0.084
   * - ``host_wdata``
     - 25
     - S
     - M5
     - 530.844
     -
     -
     - 1
     - 530.832 0.000 530.856 0.084
   * - ``host_wdata``
     - 31
     - S
     - M5
     - 531.036
     -
     -
     - 1
     - 531.024 0.000 531.048 0.084
   * - ``host_wdata``
     - 22
     - S
     - M5
     - 531.228
     -
     -
     - 1
     - 531.216 0.000 531.240 0.084
   * - ``host_wdata``
     - 17
     - S
     - M5
     - 531.420
     -
     -
     - 1
     - 531.408 0.000 531.432 0.084
   * - ``host_wdata``
     - 24
     - S
     - M5
     - 531.612
     -
     -
     - 1
     - 531.600 0.000 531.624 0.084
   * - ``host_wdata``
     - 16
     - S
     - M5
     - 531.804
     -
     -
     - 1
     - 531.792 0.000 531.816 0.084
   * - ``host_wdata``
     - 19
     - S
     - M5
     - 531.996
     -
     -
     - 1
     - 531.984 0.000 532.008 0.084
   * - ``host_wdata``
     - 29
     - S
     - M5
     - 532.188
     -
     -
     - 1
     - 532.176 0.000 532.200 0.084
   * - ``host_wdata``
     - 26
     - S
     - M5
     - 532.380
     -
     -
     - 1
     - 532.368 0.000 532.392 0.084
   * - ``host_wdata``
     - 20
     - S
     - M5
     - 532.572
     -
     -
     - 1
     - 532.560 0.000 532.584 0.084
   * - ``host_wdata``
     - 21
     - S
     - M5
     - 532.764
     -
     -
     - 1
     - 532.752 0.000 532.776 0.084
   * - ``host_wdata``
     - 27
     - S
     - M5
     - 532.956
     -
     -
     - 1
     - 532.944 0.000 532.968 0.084
   * - ``host_wdata``
     - 18
     - S
     - M5
     - 533.148
     -
     -
     - 1
     - 533.136 0.000 533.160 0.084
   * - ``host_rdata``
     - 25
     - S
     - M5
     - 533.724
     -
     -
     - 1
     - 533.712 0.000 533.736 0.084
   * - ``host_rdata``
     - 28
     - S
     - M5
     - 533.916
     -
     -
     - 1
     - 533.904 0.000 533.928 0.084
   * - ``host_rdata``
     - 16
     - S
     - M5
     - 534.108
     -
     -
     - 1
     - 534.096 0.000 534.120 0.084
   * - ``host_rdata``
     - 22
     - S
     - M5
     - 534.300
     -
     -
     - 1
     - 534.288 0.000 534.312 0.084
   * - ``host_rdata``
     - 31
     - S
     - M5
     - 534.492
     -
     -
     - 1
     - 534.480 0.000 534.504 0.084
   * - ``host_rdata``
     - 23
     - S
     - M5
     - 534.684
     -
     -
     - 1
     - 534.672 0.000 534.696 0.084
   * - ``host_rdata``
     - 30
     - S
     - M5
     - 535.068
     -
     -
     - 1
     - 535.056 0.000 535.080 0.084
   * - ``host_rdata``
     - 24
     - S
     - M5
     - 535.260
     -
     -
     - 1
     - 535.248 0.000 535.272 0.084
   * - ``host_rdata``
     - 26
     - S
     - M5
     - 535.452
     -
     -
     - 1
     - 535.440 0.000 535.464 0.084
   * - ``host_wdata``
     - 8
     - S
     - M5
     - 535.644
     -
     -
     - 1
     - 535.632 0.000 535.656 0.084
   * - ``host_wdata``
     - 10 to 12
     - S
     - M5
     - 535.836
     - 536.220
     - 0.192
     - 3
     - 535.824 0.000 535.848 0.084
   * - ``host_wdata``
     - 9
     - S
     - M5
     - 536.412
     -
     -
     - 1
     - 536.400 0.000 536.424 0.084
   * - ``host_rdata``
     - 20
     - S
     - M5
     - 536.604
     -
     -
     - 1
     - 536.592 0.000 536.616 0.084
   * - ``host_rdata``
     - 29
     - S
     - M5
     - 536.796
     -
     -
     - 1
     - 536.784 0.000 536.808 0.084
   * - ``host_rdata``
     - 27
     - S
     - M5
     - 536.988
     -
     -
     - 1
     - 536.976 0.000 537.000 0.084
   * - ``host_rdata``
     - 21
     - S
     - M5
     - 537.180
     -
     -
     - 1
     - 537.168 0.000 537.192 0.084
   * - ``host_rdata``
     - 17 to 19
     - S
     - M5
     - 537.756
     - 537.372
     - -0.192
     - 3
     - 537.744 0.000 537.768 0.084
   * - ``host_write``
     -
     - S
     - M5
     - 538.716
     -
     -
     - 1
     - 538.704 0.000 538.728 0.084
   * - ``host_wdata``
     - 1 to 3
     - S
     - M5
     - 539.292
     - 538.908
     - -0.192
     - 3
     - 539.280 0.000 539.304 0.084
   * - ``host_wdata``
     - 15
     - S
     - M5
     - 539.484
     -
     -
     - 1
     - 539.472 0.000 539.496 0.084
   * - ``host_req``
     -
     - S
     - M5
     - 539.676
     -
     -
     - 1
     - 539.664 0.000 539.688 0.084
   * - ``host_rdata``
     - 9
     - S
     - M5
     - 539.868
     -
     -
     - 1
     - 539.856 0.000 539.880 0.084
   * - ``host_rdata``
     - 3
     - S
     - M5
     - 540.060
     -
     -
     - 1
     - 540.048 0.000 540.072 0.084
   * - ``host_rdata``
     - 10
     - S
     - M5
     - 540.444
     -
     -
     - 1
     - 540.432 0.000 540.456 0.084
   * - ``host_wdata``
     - 0
     - S
     - M5
     - 540.636
     -
     -
     - 1
     - 540.624 0.000 540.648 0.084
   * - ``host_rdata``
     - 4
     - S
     - M5
     - 540.828
     -
     -
     - 1
     - 540.816 0.000 540.840 0.084
   * - ``host_rdata``
     - 2
     - S
     - M5
     - 541.020
     -
     -
     - 1
     - 541.008 0.000 541.032 0.084
   * - ``host_rdata``
     - 11
     - S
     - M5
     - 541.212
     -
     -
     - 1
     - 541.200 0.000 541.224 0.084
   * - ``host_wdata``
     - 7
     - S
     - M5
     - 541.596
     -
     -
     - 1
     - 541.584 0.000 541.608 0.084
   * - ``host_wdata``
     - 4
     - S
     - M5
     - 541.788
     -
     -
     - 1
     - 541.776 0.000 541.800 0.084
   * - ``host_wdata``
     - 14
     - S
     - M5
     - 541.980
     -
     -
     - 1
     - 541.968 0.000 541.992 0.084
   * - ``host_wdata``
     - 5
     - S
     - M5
     - 542.172
     -
     -
     - 1
     - 542.160 0.000 542.184 0.084
   * - ``host_rdata``
     - 0
     - S
     - M5
     - 542.364
     -
     -
     - 1
     - 542.352 0.000 542.376 0.084
   * - ``host_addr``
     - 1
     - S
     - M5
     - 542.556
     -
     -
     - 1
     - 542.544 0.000 542.568 0.084
   * - ``host_ack``
     -
     - S
     - M5
     - 542.748
     -
     -
     - 1
     - 542.736 0.000 542.760 0.084
   * - ``host_addr``
     - 0
     - S
     - M5
     - 542.940
     -
     -
     - 1
     - 542.928 0.000 542.952 0.084
   * - ``host_rdata``
     - 12 to 15
     - S
     - M5
     - 543.132
     - 543.708
     - 0.192
     - 4
     - 543.120 0.000 543.144 0.084
   * - ``host_addr``
     - 4
     - S
     - M5
     - 543.900
     -
     -
     - 1
     - 543.888 0.000 543.912 0.084
   * - ``host_addr``
     - 10
     - S
     - M5
     - 544.092
     -
     -
     - 1
     - 544.080 0.000 544.104 0.084
   * - ``host_addr``
     - 11
     - S
     - M5
     - 544.284
     -
     -
     - 1
     - 544.272 0.000 544.296 0.084
   * - ``host_addr``
     - 2
     - S
     - M5
     - 544.476
     -
     -
     - 1
     - 544.464 0.000 544.488 0.084
   * - ``host_addr``
     - 3
     - S
     - M5
     - 544.668
     -
     -
     - 1
     - 544.656 0.000 544.680 0.084
   * - ``host_addr``
     - 5 to 8
     - S
     - M5
     - 544.860
     - 545.436
     - 0.192
     - 4
     - 544.848 0.000 544.872 0.084
   * - ``host_addr``
     - 9
     - S
     - M5
     - 546.012
     -
     -
     - 1
     - 546.000 0.000 546.024 0.084
   * - ``host_rdata``
     - 1
     - S
     - M5
     - 546.204
     -
     -
     - 1
     - 546.192 0.000 546.216 0.084
   * - ``host_rdata``
     - 5 to 8
     - S
     - M5
     - 546.396
     - 546.972
     - 0.192
     - 4
     - 546.384 0.000 546.408 0.084
   * - ``host_wdata``
     - 13
     - S
     - M5
     - 547.164
     -
     -
     - 1
     - 547.152 0.000 547.176 0.084
   * - ``host_wdata``
     - 6
     - S
     - M5
     - 547.356
     -
     -
     - 1
     - 547.344 0.000 547.368 0.084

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
     - 494.364
     -
     -
     - 1
     - 494.352 0.000 494.376 0.084
   * - ``reg_clk``
     -
     - S
     - M5
     - 533.532
     -
     -
     - 1
     - 533.520 0.000 533.544 0.084
   * - ``rst_reg_n``
     -
     - S
     - M5
     - 538.524
     -
     -
     - 1
     - 538.512 0.000 538.536 0.084
   * - ``rst_pix_n``
     -
     - S
     - M5
     - 547.548
     -
     -
     - 1
     - 547.536 0.000 547.560 0.084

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
     - 56.028
     - 56.604
     - 0.192
     - 4
     - 56.016 0.000 56.040 0.084
   * - ``scan_out``
     - 1 to 3
     - S
     - M5
     - 135.132
     - 134.748
     - -0.192
     - 3
     - 135.120 0.000 135.144 0.084
   * - ``scan_out``
     - 0
     - S
     - M5
     - 135.516
     -
     -
     - 1
     - 135.504 0.000 135.528 0.084
   * - ``scan_in``
     - 4 to 7
     - S
     - M5
     - 191.772
     - 192.348
     - 0.192
     - 4
     - 191.760 0.000 191.784 0.084
   * - ``scan_out``
     - 5
     - S
     - M5
     - 268.380
     -
     -
     - 1
     - 268.368 0.000 268.392 0.084
   * - ``scan_out``
     - 4
     - S
     - M5
     - 268.572
     -
     -
     - 1
     - 268.560 0.000 268.584 0.084
   * - ``scan_out``
     - 6
     - S
     - M5
     - 268.764
     -
     -
     - 1
     - 268.752 0.000 268.776 0.084
   * - ``scan_out``
     - 7
     - S
     - M5
     - 268.956
     -
     -
     - 1
     - 268.944 0.000 268.968 0.084
   * - ``scan_in``
     - 8 to 11
     - S
     - M5
     - 327.324
     - 327.900
     - 0.192
     - 4
     - 327.312 0.000 327.336 0.084
   * - ``scan_out``
     - 11
     - S
     - M5
     - 404.700
     -
     -
     - 1
     - 404.688 0.000 404.712 0.084
   * - ``scan_out``
     - 10
     - S
     - M5
     - 404.892
     -
     -
     - 1
     - 404.880 0.000 404.904 0.084
   * - ``scan_out``
     - 8
     - S
     - M5
     - 405.084
     -
     -
     - 1
     - 405.072 0.000 405.096 0.084
   * - ``scan_out``
     - 9
     - S
     - M5
     - 405.468
     -
     -
     - 1
     - 405.456 0.000 405.480 0.084
   * - ``scan_in``
     - 32 to 35
     - S
     - M5
     - 456.348
     - 456.924
     - 0.192
     - 4
     - 456.336 0.000 456.360 0.084
   * - ``scan_in``
     - 12 to 15
     - S
     - M5
     - 463.068
     - 463.644
     - 0.192
     - 4
     - 463.056 0.000 463.080 0.084
   * - ``test_mode``
     -
     - S
     - M5
     - 493.980
     -
     -
     - 1
     - 493.968 0.000 493.992 0.084
   * - ``scan_en``
     -
     - S
     - M5
     - 494.172
     -
     -
     - 1
     - 494.160 0.000 494.184 0.084
   * - ``scan_out``
     - 12 to 14
     - S
     - M5
     - 538.332
     - 537.948
     - -0.192
     - 3
     - 538.320 0.000 538.344 0.084
   * - ``scan_out``
     - 15
     - S
     - M5
     - 541.404
     -
     -
     - 1
     - 541.392 0.000 541.416 0.084
   * - ``scan_out``
     - 33
     - S
     - M5
     - 547.740
     -
     -
     - 1
     - 547.728 0.000 547.752 0.084
   * - ``scan_out``
     - 35
     - S
     - M5
     - 547.932
     -
     -
     - 1
     - 547.920 0.000 547.944 0.084
   * - ``scan_out``
     - 16 to 19
     - S
     - M5
     - 550.044
     - 550.620
     - 0.192
     - 4
     - 550.032 0.000 550.056 0.084
   * - ``scan_out``
     - 32
     - S
     - M5
     - 554.076
     -
     -
     - 1
     - 554.064 0.000 554.088 0.084
   * - ``scan_out``
     - 34
     - S
     - M5
     - 556.764
     -
     -
     - 1
     - 556.752 0.000 556.776 0.084
   * - ``scan_in``
     - 16
     - S
     - M5
     - 598.620
     -
     -
     - 1
     - 598.608 0.000 598.632 0.084
   * - ``scan_in``
     - 17
     - S
     - M5
     - 598.812
     -
     -
     - 1
     - 598.800 0.000 598.824 0.084
   * - ``scan_in``
     - 18
     - S
     - M5
     - 599.196
     -
     -
     - 1
     - 599.184 0.000 599.208 0.084
   * - ``scan_in``
     - 19
     - S
     - M5
     - 599.964
     -
     -
     - 1
     - 599.952 0.000 599.976 0.084
   * - ``scan_out``
     - 20 to 23
     - S
     - M5
     - 684.444
     - 685.020
     - 0.192
     - 4
     - 684.432 0.000 684.456 0.084
   * - ``scan_in``
     - 20
     - S
     - M5
     - 734.364
     -
     -
     - 1
     - 734.352 0.000 734.376 0.084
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
     - 734.940
     -
     -
     - 1
     - 734.928 0.000 734.952 0.084
   * - ``scan_in``
     - 23
     - S
     - M5
     - 735.132
     -
     -
     - 1
     - 735.120 0.000 735.144 0.084
   * - ``scan_out``
     - 24 to 27
     - S
     - M5
     - 820.380
     - 820.956
     - 0.192
     - 4
     - 820.368 0.000 820.392 0.084
   * - ``scan_in``
     - 24 to 27
     - S
     - M5
     - 869.916
     - 870.492
     - 0.192
     - 4
     - 869.904 0.000 869.928 0.084
   * - ``scan_out``
     - 28
     - S
     - M5
     - 955.740
     -
     -
     - 1
     - 955.728 0.000 955.752 0.084
   * - ``scan_out``
     - 29
     - S
     - M5
     - 955.932
     -
     -
     - 1
     - 955.920 0.000 955.944 0.084
   * - ``scan_out``
     - 30
     - S
     - M5
     - 956.316
     -
     -
     - 1
     - 956.304 0.000 956.328 0.084
   * - ``scan_out``
     - 31
     - S
     - M5
     - 956.508
     -
     -
     - 1
     - 956.496 0.000 956.520 0.084
   * - ``scan_in``
     - 28 to 31
     - S
     - M5
     - 1005.660
     - 1006.236
     - 0.192
     - 4
     - 1005.648 0.000 1005.672 0.084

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

