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
     - 8
     - S
     - M5
     - 20.700
     -
     -
     - 1
     - 20.688 0.000 20.712 0.084
   * - ``stripe_dist``
     - 6
     - S
     - M5
     - 20.892
     -
     -
     - 1
     - 20.880 0.000 20.904 0.084
   * - ``stripe_dist``
     - 4
     - S
     - M5
     - 21.084
     -
     -
     - 1
     - 21.072 0.000 21.096 0.084
   * - ``stripe_dist``
     - 3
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
     - 7
     - S
     - M5
     - 22.044
     -
     -
     - 1
     - 22.032 0.000 22.056 0.084
   * - ``stripe_dist``
     - 1
     - S
     - M5
     - 22.236
     -
     -
     - 1
     - 22.224 0.000 22.248 0.084
   * - ``stripe_dist``
     - 2
     - S
     - M5
     - 22.428
     -
     -
     - 1
     - 22.416 0.000 22.440 0.084
   * - ``stripe_dist``
     - 9
     - S
     - M5
     - 22.620
     -
     -
     - 1
     - 22.608 0.000 22.632 0.084
   * - ``stripe_dist``
     - 5
     - S
     - M5
     - 22.812
     -
     -
     - 1
     - 22.800 0.000 22.824 0.084
   * - ``stripe_dist``
     - 11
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
     - 12 to 14
     - S
     - M5
     - 23.388
     - 23.772
     - 0.192
     - 3
     - 23.376 0.000 23.400 0.084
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
   * - ``stripe_valid``
     - 0
     - S
     - M5
     - 134.364
     -
     -
     - 1
     - 134.352 0.000 134.376 0.084
   * - ``stripe_sol``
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
     - 20
     - S
     - M5
     - 156.636
     -
     -
     - 1
     - 156.624 0.000 156.648 0.084
   * - ``stripe_dist``
     - 19
     - S
     - M5
     - 157.212
     -
     -
     - 1
     - 157.200 0.000 157.224 0.084
   * - ``stripe_dist``
     - 16
     - S
     - M5
     - 157.404
     -
     -
     - 1
     - 157.392 0.000 157.416 0.084
   * - ``stripe_dist``
     - 22
     - S
     - M5
     - 157.596
     -
     -
     - 1
     - 157.584 0.000 157.608 0.084
   * - ``stripe_dist``
     - 23
     - S
     - M5
     - 157.788
     -
     -
     - 1
     - 157.776 0.000 157.800 0.084
   * - ``stripe_dist``
     - 17
     - S
     - M5
     - 157.980
     -
     -
     - 1
     - 157.968 0.000 157.992 0.084
   * - ``stripe_dist``
     - 18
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
     - 25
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
     - 36
     - S
     - M5
     - 292.572
     -
     -
     - 1
     - 292.560 0.000 292.584 0.084
   * - ``stripe_dist``
     - 32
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
     - 38
     - S
     - M5
     - 293.148
     -
     -
     - 1
     - 293.136 0.000 293.160 0.084
   * - ``stripe_dist``
     - 39
     - S
     - M5
     - 293.340
     -
     -
     - 1
     - 293.328 0.000 293.352 0.084
   * - ``stripe_dist``
     - 33
     - S
     - M5
     - 293.532
     -
     -
     - 1
     - 293.520 0.000 293.544 0.084
   * - ``stripe_dist``
     - 41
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
     - 34
     - S
     - M5
     - 294.108
     -
     -
     - 1
     - 294.096 0.000 294.120 0.084
   * - ``stripe_dist``
     - 43
     - S
     - M5
     - 294.300
     -
     -
     - 1
     - 294.288 0.000 294.312 0.084
   * - ``stripe_dist``
     - 47
     - S
     - M5
     - 294.492
     -
     -
     - 1
     - 294.480 0.000 294.504 0.084
   * - ``stripe_dist``
     - 44 to 46
     - S
     - M5
     - 294.684
     - 295.068
     - 0.192
     - 3
     - 294.672 0.000 294.696 0.084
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
     - 304.476
     - 303.900
     - -0.192
     - 4
     - 304.464 0.000 304.488 0.084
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
     - 51
     - S
     - M5
     - 428.700
     -
     -
     - 1
     - 428.688 0.000 428.712 0.084
   * - ``stripe_dist``
     - 54
     - S
     - M5
     - 428.892
     -
     -
     - 1
     - 428.880 0.000 428.904 0.084
   * - ``stripe_dist``
     - 55
     - S
     - M5
     - 429.084
     -
     -
     - 1
     - 429.072 0.000 429.096 0.084
   * - ``stripe_dist``
     - 49
     - S
     - M5
     - 429.276
     -
     -
     - 1
     - 429.264 0.000 429.288 0.084
   * - ``stripe_dist``
     - 57
     - S
     - M5
     - 429.468
     -
     -
     - 1
     - 429.456 0.000 429.480 0.084
   * - ``stripe_dist``
     - 50
     - S
     - M5
     - 429.660
     -
     -
     - 1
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
     - 60 to 62
     - S
     - M5
     - 430.620
     - 431.004
     - 0.192
     - 3
     - 430.608 0.000 430.632 0.084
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
     - 28 to 30
     - S
     - M5
     - 439.452
     - 439.068
     - -0.192
     - 3
     - 439.440 0.000 439.464 0.084
   * - ``stripe_diff``
     - 27
     - S
     - M5
     - 439.836
     -
     -
     - 1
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
     - 473.244
     -
     -
     - 1
     - 473.232 0.000 473.256 0.084
   * - ``stripe_dist``
     - 70
     - S
     - M5
     - 563.484
     -
     -
     - 1
     - 563.472 0.000 563.496 0.084
   * - ``stripe_dist``
     - 67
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
     - 74
     - S
     - M5
     - 564.060
     -
     -
     - 1
     - 564.048 0.000 564.072 0.084
   * - ``stripe_dist``
     - 72
     - S
     - M5
     - 564.252
     -
     -
     - 1
     - 564.240 0.000 564.264 0.084
   * - ``stripe_dist``
     - 64 to 66
     - S
     - M5
     - 564.444
     - 565.212
     - 0.384
     - 3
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
     - 73
     - S
     - M5
     - 565.020
     -
     -
     - 1
     - 565.008 0.000 565.032 0.084
   * - ``stripe_dist``
     - 69
     - S
     - M5
     - 565.404
     -
     -
     - 1
     - 565.392 0.000 565.416 0.084
   * - ``stripe_dist``
     - 75
     - S
     - M5
     - 565.596
     -
     -
     - 1
     - 565.584 0.000 565.608 0.084
   * - ``stripe_dist``
     - 79
     - S
     - M5
     - 565.788
     -
     -
     - 1
     - 565.776 0.000 565.800 0.084
   * - ``stripe_dist``
     - 76 to 78
     - S
     - M5
     - 565.980
     - 566.364
     - 0.192
     - 3
     - 565.968 0.000 565.992 0.084
   * - ``stripe_valid``
     - 4
     - S
     - M5
     - 573.852
     -
     -
     - 1
     - 573.840 0.000 573.864 0.084
   * - ``stripe_diff``
     - 32 to 39
     - S
     - M5
     - 575.772
     - 574.428
     - -0.192
     - 8
     - 575.760 0.000 575.784 0.084
   * - ``stripe_dist``
     - 90
     - S
     - M5
     - 699.036
     -
     -
     - 1
     - 699.024 0.000 699.048 0.084
   * - ``stripe_dist``
     - 88
     - S
     - M5
     - 699.228
     -
     -
     - 1
     - 699.216 0.000 699.240 0.084
   * - ``stripe_dist``
     - 84
     - S
     - M5
     - 699.420
     -
     -
     - 1
     - 699.408 0.000 699.432 0.084
   * - ``stripe_dist``
     - 83
     - S
     - M5
     - 699.612
     -
     -
     - 1
     - 699.600 0.000 699.624 0.084
   * - ``stripe_dist``
     - 80
     - S
     - M5
     - 699.804
     -
     -
     - 1
     - 699.792 0.000 699.816 0.084
   * - ``stripe_dist``
     - 86
     - S
     - M5
     - 699.996
     -
     -
     - 1
     - 699.984 0.000 700.008 0.084
   * - ``stripe_dist``
     - 87
     - S
     - M5
     - 700.188
     -
     -
     - 1
     - 700.176 0.000 700.200 0.084
   * - ``stripe_dist``
     - 81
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
     - 82
     - S
     - M5
     - 700.764
     -
     -
     - 1
     - 700.752 0.000 700.776 0.084
   * - ``stripe_dist``
     - 85
     - S
     - M5
     - 700.956
     -
     -
     - 1
     - 700.944 0.000 700.968 0.084
   * - ``stripe_dist``
     - 91
     - S
     - M5
     - 701.148
     -
     -
     - 1
     - 701.136 0.000 701.160 0.084
   * - ``stripe_dist``
     - 95
     - S
     - M5
     - 701.340
     -
     -
     - 1
     - 701.328 0.000 701.352 0.084
   * - ``stripe_dist``
     - 92 to 94
     - S
     - M5
     - 701.532
     - 701.916
     - 0.192
     - 3
     - 701.520 0.000 701.544 0.084
   * - ``stripe_valid``
     - 5
     - S
     - M5
     - 709.404
     -
     -
     - 1
     - 709.392 0.000 709.416 0.084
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
     - 710.556
     - 709.980
     - -0.192
     - 4
     - 710.544 0.000 710.568 0.084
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
     - 100
     - S
     - M5
     - 834.972
     -
     -
     - 1
     - 834.960 0.000 834.984 0.084
   * - ``stripe_dist``
     - 96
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
     - 835.356
     -
     -
     - 1
     - 835.344 0.000 835.368 0.084
   * - ``stripe_dist``
     - 102
     - S
     - M5
     - 835.548
     -
     -
     - 1
     - 835.536 0.000 835.560 0.084
   * - ``stripe_dist``
     - 103
     - S
     - M5
     - 835.740
     -
     -
     - 1
     - 835.728 0.000 835.752 0.084
   * - ``stripe_dist``
     - 97
     - S
     - M5
     - 835.932
     -
     -
     - 1
     - 835.920 0.000 835.944 0.084
   * - ``stripe_dist``
     - 105
     - S
     - M5
     - 836.316
     -
     -
     - 1
     - 836.304 0.000 836.328 0.084
   * - ``stripe_dist``
     - 98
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
     - 111
     - S
     - M5
     - 837.084
     -
     -
     - 1
     - 837.072 0.000 837.096 0.084
   * - ``stripe_dist``
     - 108 to 110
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
   * - ``stripe_sol``
     - 7
     - S
     - M5
     - 956.700
     -
     -
     - 1
     - 956.688 0.000 956.712 0.084
   * - ``stripe_valid``
     - 7
     - S
     - M5
     - 956.892
     -
     -
     - 1
     - 956.880 0.000 956.904 0.084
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
     - 122
     - S
     - M5
     - 970.332
     -
     -
     - 1
     - 970.320 0.000 970.344 0.084
   * - ``stripe_dist``
     - 116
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
     - 115
     - S
     - M5
     - 970.908
     -
     -
     - 1
     - 970.896 0.000 970.920 0.084
   * - ``stripe_dist``
     - 118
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
     - 113
     - S
     - M5
     - 971.676
     -
     -
     - 1
     - 971.664 0.000 971.688 0.084
   * - ``stripe_dist``
     - 121
     - S
     - M5
     - 971.868
     -
     -
     - 1
     - 971.856 0.000 971.880 0.084
   * - ``stripe_dist``
     - 114
     - S
     - M5
     - 972.060
     -
     -
     - 1
     - 972.048 0.000 972.072 0.084
   * - ``stripe_dist``
     - 117
     - S
     - M5
     - 972.444
     -
     -
     - 1
     - 972.432 0.000 972.456 0.084
   * - ``stripe_dist``
     - 123 to 127
     - S
     - M5
     - 972.636
     - 973.404
     - 0.192
     - 5
     - 972.624 0.000 972.648 0.084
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
     - 62
     - S
     - M5
     - 606.300
     -
     -
     - 1
     - 606.288 0.000 606.312 0.084
   * - ``defect_data``
     - 5
     - S
     - M5
     - 606.492
     -
     -
     - 1
     - 606.480 0.000 606.504 0.084
   * - ``defect_data``
     - 59
     - S
     - M5
     - 606.684
     -
     -
     - 1
     - 606.672 0.000 606.696 0.084
   * - ``defect_data``
     - 56
     - S
     - M5
     - 606.876
     -
     -
     - 1
     - 606.864 0.000 606.888 0.084
   * - ``defect_data``
     - 50
     - S
     - M5
     - 607.068
     -
     -
     - 1
     - 607.056 0.000 607.080 0.084
   * - ``defect_data``
     - 47
     - S
     - M5
     - 607.260
     -
     -
     - 1
     - 607.248 0.000 607.272 0.084
   * - ``defect_data``
     - 46
     - S
     - M5
     - 607.452
     -
     -
     - 1
     - 607.440 0.000 607.464 0.084
   * - ``defect_data``
     - 44
     - S
     - M5
     - 607.644
     -
     -
     - 1
     - 607.632 0.000 607.656 0.084
   * - ``defect_data``
     - 42
     - S
     - M5
     - 607.836
     -
     -
     - 1
     - 607.824 0.000 607.848 0.084
   * - ``defect_data``
     - 40
     - S
     - M5
     - 608.028
     -
     -
     - 1
     - 608.016 0.000 608.040 0.084
   * - ``defect_data``
     - 39
     - S
     - M5
     - 608.220
     -
     -
     - 1
     - 608.208 0.000 608.232 0.084
   * - ``defect_data``
     - 30
     - S
     - M5
     - 608.412
     -
     -
     - 1
     - 608.400 0.000 608.424 0.084
   * - ``defect_data``
     - 34
     - S
     - M5
     - 608.604
     -
     -
     - 1
     - 608.592 0.000 608.616 0.084
   * - ``defect_data``
     - 38
     - S
     - M5
     - 608.796
     -
     -
     - 1
     - 608.784 0.000 608.808 0.084
   * - ``defect_data``
     - 32
     - S
     - M5
     - 608.988
     -
     -
     - 1
     - 608.976 0.000 609.000 0.084
   * - ``defect_data``
     - 55
     - S
     - M5
     - 609.180
     -
     -
     - 1
     - 609.168 0.000 609.192 0.084
   * - ``defect_data``
     - 54
     - S
     - M5
     - 609.372
     -
     -
     - 1
     - 609.360 0.000 609.384 0.084
   * - ``defect_data``
     - 35
     - S
     - M5
     - 609.564
     -
     -
     - 1
     - 609.552 0.000 609.576 0.084
   * - ``defect_data``
     - 41
     - S
     - M5
     - 609.756
     -
     -
     - 1
     - 609.744 0.000 609.768 0.084
   * - ``defect_data``
     - 36
     - S
     - M5
     - 609.948
     -
     -
     - 1
     - 609.936 0.000 609.960 0.084
   * - ``defect_data``
     - 33
     - S
     - M5
     - 610.140
     -
     -
     - 1
     - 610.128 0.000 610.152 0.084
   * - ``defect_data``
     - 31
     - S
     - M5
     - 610.332
     -
     -
     - 1
     - 610.320 0.000 610.344 0.084
   * - ``defect_data``
     - 4
     - S
     - M5
     - 610.716
     -
     -
     - 1
     - 610.704 0.000 610.728 0.084
   * - ``defect_data``
     - 1
     - S
     - M5
     - 610.908
     -
     -
     - 1
     - 610.896 0.000 610.920 0.084
   * - ``defect_data``
     - 37
     - S
     - M5
     - 611.100
     -
     -
     - 1
     - 611.088 0.000 611.112 0.084
   * - ``defect_data``
     - 52
     - S
     - M5
     - 611.292
     -
     -
     - 1
     - 611.280 0.000 611.304 0.084
   * - ``defect_data``
     - 11
     - S
     - M5
     - 611.484
     -
     -
     - 1
     - 611.472 0.000 611.496 0.084
   * - ``defect_data``
     - 51
     - S
     - M5
     - 611.676
     -
     -
     - 1
     - 611.664 0.000 611.688 0.084
   * - ``defect_data``
     - 26
     - S
     - M5
     - 611.868
     -
     -
     - 1
     - 611.856 0.000 611.880 0.084
   * - ``defect_data``
     - 12
     - S
     - M5
     - 612.060
     -
     -
     - 1
     - 612.048 0.000 612.072 0.084
   * - ``defect_data``
     - 0
     - S
     - M5
     - 612.252
     -
     -
     - 1
     - 612.240 0.000 612.264 0.084
   * - ``defect_data``
     - 23
     - S
     - M5
     - 612.444
     -
     -
     - 1
     - 612.432 0.000 612.456 0.084
   * - ``defect_data``
     - 16
     - S
     - M5
     - 612.636
     -
     -
     - 1
     - 612.624 0.000 612.648 0.084
   * - ``defect_data``
     - 43
     - S
     - M5
     - 612.828
     -
     -
     - 1
     - 612.816 0.000 612.840 0.084
   * - ``defect_data``
     - 15
     - S
     - M5
     - 613.020
     -
     -
     - 1
     - 613.008 0.000 613.032 0.084
   * - ``defect_data``
     - 22
     - S
     - M5
     - 613.212
     -
     -
     - 1
     - 613.200 0.000 613.224 0.084
   * - ``defect_data``
     - 17
     - S
     - M5
     - 613.404
     -
     -
     - 1
     - 613.392 0.000 613.416 0.084
   * - ``defect_data``
     - 58
     - S
     - M5
     - 613.596
     -
     -
     - 1
     - 613.584 0.000 613.608 0.084
   * - ``defect_data``
     - 24
     - S
     - M5
     - 613.788
     -
     -
     - 1
     - 613.776 0.000 613.800 0.084
   * - ``defect_data``
     - 25
     - S
     - M5
     - 613.980
     -
     -
     - 1
     - 613.968 0.000 613.992 0.084
   * - ``defect_data``
     - 48
     - S
     - M5
     - 614.172
     -
     -
     - 1
     - 614.160 0.000 614.184 0.084
   * - ``defect_data``
     - 13
     - S
     - M5
     - 614.364
     -
     -
     - 1
     - 614.352 0.000 614.376 0.084
   * - ``defect_data``
     - 8
     - S
     - M5
     - 614.556
     -
     -
     - 1
     - 614.544 0.000 614.568 0.084
   * - ``defect_data``
     - 9
     - S
     - M5
     - 614.748
     -
     -
     - 1
     - 614.736 0.000 614.760 0.084
   * - ``defect_data``
     - 14
     - S
     - M5
     - 614.940
     -
     -
     - 1
     - 614.928 0.000 614.952 0.084
   * - ``defect_data``
     - 27
     - S
     - M5
     - 615.132
     -
     -
     - 1
     - 615.120 0.000 615.144 0.084
   * - ``defect_data``
     - 53
     - S
     - M5
     - 615.324
     -
     -
     - 1
     - 615.312 0.000 615.336 0.084
   * - ``defect_data``
     - 60
     - S
     - M5
     - 615.516
     -
     -
     - 1
     - 615.504 0.000 615.528 0.084
   * - ``defect_data``
     - 63
     - S
     - M5
     - 615.708
     -
     -
     - 1
     - 615.696 0.000 615.720 0.084
   * - ``defect_data``
     - 29
     - S
     - M5
     - 616.092
     -
     -
     - 1
     - 616.080 0.000 616.104 0.084
   * - ``defect_data``
     - 28
     - S
     - M5
     - 616.284
     -
     -
     - 1
     - 616.272 0.000 616.296 0.084
   * - ``defect_data``
     - 10
     - S
     - M5
     - 616.476
     -
     -
     - 1
     - 616.464 0.000 616.488 0.084
   * - ``defect_data``
     - 18 to 21
     - S
     - M5
     - 616.668
     - 617.244
     - 0.192
     - 4
     - 616.656 0.000 616.680 0.084
   * - ``defect_data``
     - 2
     - S
     - M5
     - 617.436
     -
     -
     - 1
     - 617.424 0.000 617.448 0.084
   * - ``defect_data``
     - 3
     - S
     - M5
     - 617.628
     -
     -
     - 1
     - 617.616 0.000 617.640 0.084
   * - ``defect_data``
     - 45
     - S
     - M5
     - 617.820
     -
     -
     - 1
     - 617.808 0.000 617.832 0.084
   * - ``defect_data``
     - 49
     - S
     - M5
     - 618.012
     -
     -
     - 1
     - 618.000 0.000 618.024 0.084
   * - ``defect_data``
     - 57
     - S
     - M5
     - 618.204
     -
     -
     - 1
     - 618.192 0.000 618.216 0.084
   * - ``defect_data``
     - 61
     - S
     - M5
     - 618.396
     -
     -
     - 1
     - 618.384 0.000 618.408 0.084
   * - ``defect_data``
     - 6
     - S
     - M5
     - 618.588
     -
     -
     - 1
     - 618.576 0.000 618.600 0.084
   * - ``defect_data``
     - 7
     - S
     - M5
     - 618.780
     -
     -
     - 1
     - 618.768 0.000 618.792 0.084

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
     - 18 to 42 by 4
     - W
     - M6
     - 72.336
     - 74.640
     - 0.384
     - 7
     - 0.000 72.320 0.070 72.352
   * - ``patch_in_data``
     - 20 to 40 by 4
     - W
     - M6
     - 72.528
     - 74.448
     - 0.384
     - 6
     - 0.000 72.512 0.070 72.544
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
     - 44
     - W
     - M6
     - 75.600
     -
     -
     - 1
     - 0.000 75.584 0.070 75.616
   * - ``patch_in_data``
     - 46
     - W
     - M6
     - 75.792
     -
     -
     - 1
     - 0.000 75.776 0.070 75.808
   * - ``patch_in_data``
     - 48 to 90 by 2
     - W
     - M6
     - 75.984
     - 80.016
     - 0.192
     - 22
     - 0.000 75.968 0.070 76.000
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
     - 92 to 124 by 4
     - W
     - M6
     - 81.040
     - 84.112
     - 0.384
     - 9
     - 0.000 81.024 0.070 81.056
   * - ``patch_in_data``
     - 94 to 122 by 4
     - W
     - M6
     - 81.232
     - 83.920
     - 0.384
     - 8
     - 0.000 81.216 0.070 81.248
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
     - 126 to 138 by 2
     - W
     - M6
     - 84.304
     - 85.456
     - 0.192
     - 7
     - 0.000 84.288 0.070 84.320
   * - ``patch_in_data``
     - 140 to 158 by 2
     - W
     - M6
     - 86.416
     - 88.144
     - 0.192
     - 10
     - 0.000 86.400 0.070 86.432
   * - ``patch_in_data``
     - 160 to 184 by 4
     - W
     - M6
     - 88.336
     - 90.640
     - 0.384
     - 7
     - 0.000 88.320 0.070 88.352
   * - ``patch_in_data``
     - 162 to 186 by 4
     - W
     - M6
     - 88.528
     - 90.832
     - 0.384
     - 7
     - 0.000 88.512 0.070 88.544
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
     - 188 to 230 by 2
     - W
     - M6
     - 91.856
     - 95.888
     - 0.192
     - 22
     - 0.000 91.840 0.070 91.872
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
     - 232
     - W
     - M6
     - 96.080
     -
     -
     - 1
     - 0.000 96.064 0.070 96.096
   * - ``patch_in_data``
     - 234
     - W
     - M6
     - 96.272
     -
     -
     - 1
     - 0.000 96.256 0.070 96.288
   * - ``patch_in_data``
     - 236 to 252 by 4
     - W
     - M6
     - 97.232
     - 98.768
     - 0.384
     - 5
     - 0.000 97.216 0.070 97.248
   * - ``patch_in_data``
     - 238 to 254 by 4
     - W
     - M6
     - 97.424
     - 98.960
     - 0.384
     - 5
     - 0.000 97.408 0.070 97.440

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
     - 18 to 42 by 4
     - E
     - M6
     - 72.336
     - 74.640
     - 0.384
     - 7
     - 1092.458 72.320 1092.528 72.352
   * - ``patch_out_data``
     - 20 to 40 by 4
     - E
     - M6
     - 72.528
     - 74.448
     - 0.384
     - 6
     - 1092.458 72.512 1092.528 72.544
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
     - 44
     - E
     - M6
     - 75.600
     -
     -
     - 1
     - 1092.458 75.584 1092.528 75.616
   * - ``patch_out_data``
     - 46
     - E
     - M6
     - 75.792
     -
     -
     - 1
     - 1092.458 75.776 1092.528 75.808
   * - ``patch_out_data``
     - 48 to 90 by 2
     - E
     - M6
     - 75.984
     - 80.016
     - 0.192
     - 22
     - 1092.458 75.968 1092.528 76.000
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
     - 92 to 124 by 4
     - E
     - M6
     - 81.040
     - 84.112
     - 0.384
     - 9
     - 1092.458 81.024 1092.528 81.056
   * - ``patch_out_data``
     - 94 to 122 by 4
     - E
     - M6
     - 81.232
     - 83.920
     - 0.384
     - 8
     - 1092.458 81.216 1092.528 81.248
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
     - 126 to 138 by 2
     - E
     - M6
     - 84.304
     - 85.456
     - 0.192
     - 7
     - 1092.458 84.288 1092.528 84.320
   * - ``patch_out_data``
     - 140 to 158 by 2
     - E
     - M6
     - 86.416
     - 88.144
     - 0.192
     - 10
     - 1092.458 86.400 1092.528 86.432
   * - ``patch_out_data``
     - 160 to 184 by 4
     - E
     - M6
     - 88.336
     - 90.640
     - 0.384
     - 7
     - 1092.458 88.320 1092.528 88.352
   * - ``patch_out_data``
     - 162 to 186 by 4
     - E
     - M6
     - 88.528
     - 90.832
     - 0.384
     - 7
     - 1092.458 88.512 1092.528 88.544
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
     - 188 to 230 by 2
     - E
     - M6
     - 91.856
     - 95.888
     - 0.192
     - 22
     - 1092.458 91.840 1092.528 91.872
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
     - 232
     - E
     - M6
     - 96.080
     -
     -
     - 1
     - 1092.458 96.064 1092.528 96.096
   * - ``patch_out_data``
     - 234
     - E
     - M6
     - 96.272
     -
     -
     - 1
     - 1092.458 96.256 1092.528 96.288
   * - ``patch_out_data``
     - 236 to 252 by 4
     - E
     - M6
     - 97.232
     - 98.768
     - 0.384
     - 5
     - 1092.458 97.216 1092.528 97.248
   * - ``patch_out_data``
     - 238 to 254 by 4
     - E
     - M6
     - 97.424
     - 98.960
     - 0.384
     - 5
     - 1092.458 97.408 1092.528 97.440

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
     - 31
     - S
     - M5
     - 523.164
     -
     -
     - 1
     - 523.152 0.000 523.176 0.084
   * - ``host_wdata``
     - 30
     - S
     - M5
     - 523.356
     -
     -
     - 1
     - 523.344 0.000 523.368 0.084
   * - ``host_wdata``
     - 28
     - S
     - M5
     - 523.548
     -
     -
     - 1
     - 523.536 0.000 523.560 0.084
   * - ``host_wdata``
     - 25
     - S
     - M5
     - 523.740
     -
     -
     - 1
     - 523.728 0.000 523.752 0.084
   * - ``host_wdata``
     - 23
     - S
     - M5
     - 523.932
     -
     -
     - 1
     - 523.920 0.000 523.944 0.084
   * - ``host_wdata``
     - 22
     - S
     - M5
     - 524.316
     -
     -
     - 1
     - 524.304 0.000 524.328 0.084
   * - ``host_wdata``
     - 21
     - S
     - M5
     - 524.508
     -
     -
     - 1
     - 524.496 0.000 524.520 0.084
   * - ``host_wdata``
     - 24
     - S
     - M5
     - 524.700
     -
     -
     - 1
     - 524.688 0.000 524.712 0.084
   * - ``host_wdata``
     - 17
     - S
     - M5
     - 524.892
     -
     -
     - 1
     - 524.880 0.000 524.904 0.084
   * - ``host_wdata``
     - 29
     - S
     - M5
     - 525.084
     -
     -
     - 1
     - 525.072 0.000 525.096 0.084
   * - ``host_wdata``
     - 26
     - S
     - M5
     - 525.468
     -
     -
     - 1
     - 525.456 0.000 525.480 0.084
   * - ``host_wdata``
     - 16
     - S
     - M5
     - 525.660
     -
     -
     - 1
     - 525.648 0.000 525.672 0.084
   * - ``host_wdata``
     - 18 to 20
     - S
     - M5
     - 526.236
     - 525.852
     - -0.192
     - 3
     - 526.224 0.000 526.248 0.084
   * - ``host_wdata``
     - 27
     - S
     - M5
     - 526.428
     -
     -
     - 1
     - 526.416 0.000 526.440 0.084
   * - ``host_rdata``
     - 31
     - S
     - M5
     - 526.620
     -
     -
     - 1
     - 526.608 0.000 526.632 0.084
   * - ``host_rdata``
     - 30
     - S
     - M5
     - 526.812
     -
     -
     - 1
     - 526.800 0.000 526.824 0.084
   * - ``host_rdata``
     - 28
     - S
     - M5
     - 527.004
     -
     -
     - 1
     - 526.992 0.000 527.016 0.084
   * - ``host_rdata``
     - 25
     - S
     - M5
     - 527.196
     -
     -
     - 1
     - 527.184 0.000 527.208 0.084
   * - ``host_rdata``
     - 24
     - S
     - M5
     - 527.388
     -
     -
     - 1
     - 527.376 0.000 527.400 0.084
   * - ``host_rdata``
     - 26
     - S
     - M5
     - 527.580
     -
     -
     - 1
     - 527.568 0.000 527.592 0.084
   * - ``host_write``
     -
     - S
     - M5
     - 527.772
     -
     -
     - 1
     - 527.760 0.000 527.784 0.084
   * - ``host_wdata``
     - 8
     - S
     - M5
     - 527.964
     -
     -
     - 1
     - 527.952 0.000 527.976 0.084
   * - ``host_req``
     -
     - S
     - M5
     - 528.156
     -
     -
     - 1
     - 528.144 0.000 528.168 0.084
   * - ``host_rdata``
     - 29
     - S
     - M5
     - 528.348
     -
     -
     - 1
     - 528.336 0.000 528.360 0.084
   * - ``host_rdata``
     - 23
     - S
     - M5
     - 528.540
     -
     -
     - 1
     - 528.528 0.000 528.552 0.084
   * - ``host_rdata``
     - 21
     - S
     - M5
     - 528.732
     -
     -
     - 1
     - 528.720 0.000 528.744 0.084
   * - ``host_rdata``
     - 19
     - S
     - M5
     - 528.924
     -
     -
     - 1
     - 528.912 0.000 528.936 0.084
   * - ``host_rdata``
     - 22
     - S
     - M5
     - 529.116
     -
     -
     - 1
     - 529.104 0.000 529.128 0.084
   * - ``host_rdata``
     - 16
     - S
     - M5
     - 529.308
     -
     -
     - 1
     - 529.296 0.000 529.320 0.084
   * - ``host_rdata``
     - 17
     - S
     - M5
     - 529.692
     -
     -
     - 1
     - 529.680 0.000 529.704 0.084
   * - ``host_rdata``
     - 27
     - S
     - M5
     - 529.884
     -
     -
     - 1
     - 529.872 0.000 529.896 0.084
   * - ``host_rdata``
     - 20
     - S
     - M5
     - 530.076
     -
     -
     - 1
     - 530.064 0.000 530.088 0.084
   * - ``host_wdata``
     - 3
     - S
     - M5
     - 530.268
     -
     -
     - 1
     - 530.256 0.000 530.280 0.084
   * - ``host_wdata``
     - 10
     - S
     - M5
     - 530.460
     -
     -
     - 1
     - 530.448 0.000 530.472 0.084
   * - ``host_rdata``
     - 9
     - S
     - M5
     - 530.652
     -
     -
     - 1
     - 530.640 0.000 530.664 0.084
   * - ``host_rdata``
     - 18
     - S
     - M5
     - 530.844
     -
     -
     - 1
     - 530.832 0.000 530.856 0.084
   * - ``host_ack``
     -
     - S
     - M5
     - 531.036
     -
     -
     - 1
     - 531.024 0.000 531.048 0.084
   * - ``host_rdata``
     - 8
     - S
     - M5
     - 531.228
     -
     -
     - 1
     - 531.216 0.000 531.240 0.084
   * - ``host_rdata``
     - 7
     - S
     - M5
     - 531.420
     -
     -
     - 1
     - 531.408 0.000 531.432 0.084
   * - ``host_wdata``
     - 2
     - S
     - M5
     - 531.612
     -
     -
     - 1
     - 531.600 0.000 531.624 0.084
   * - ``host_wdata``
     - 1
     - S
     - M5
     - 531.804
     -
     -
     - 1
     - 531.792 0.000 531.816 0.084
   * - ``host_rdata``
     - 3
     - S
     - M5
     - 531.996
     -
     -
     - 1
     - 531.984 0.000 532.008 0.084
   * - ``host_wdata``
     - 7
     - S
     - M5
     - 532.188
     -
     -
     - 1
     - 532.176 0.000 532.200 0.084
   * - ``host_rdata``
     - 1
     - S
     - M5
     - 532.380
     -
     -
     - 1
     - 532.368 0.000 532.392 0.084
   * - ``host_rdata``
     - 0
     - S
     - M5
     - 532.572
     -
     -
     - 1
     - 532.560 0.000 532.584 0.084
   * - ``host_rdata``
     - 2
     - S
     - M5
     - 532.764
     -
     -
     - 1
     - 532.752 0.000 532.776 0.084
   * - ``host_wdata``
     - 11
     - S
     - M5
     - 532.956
     -
     -
     - 1
     - 532.944 0.000 532.968 0.084
   * - ``host_wdata``
     - 15
     - S
     - M5
     - 533.148
     -
     -
     - 1
     - 533.136 0.000 533.160 0.084
   * - ``host_wdata``
     - 5
     - S
     - M5
     - 533.340
     -
     -
     - 1
     - 533.328 0.000 533.352 0.084
   * - ``host_wdata``
     - 14
     - S
     - M5
     - 533.532
     -
     -
     - 1
     - 533.520 0.000 533.544 0.084
   * - ``host_rdata``
     - 10
     - S
     - M5
     - 533.724
     -
     -
     - 1
     - 533.712 0.000 533.736 0.084
   * - ``host_rdata``
     - 11
     - S
     - M5
     - 533.916
     -
     -
     - 1
     - 533.904 0.000 533.928 0.084
   * - ``host_addr``
     - 1
     - S
     - M5
     - 534.108
     -
     -
     - 1
     - 534.096 0.000 534.120 0.084
   * - ``host_addr``
     - 0
     - S
     - M5
     - 534.300
     -
     -
     - 1
     - 534.288 0.000 534.312 0.084
   * - ``host_rdata``
     - 12
     - S
     - M5
     - 534.492
     -
     -
     - 1
     - 534.480 0.000 534.504 0.084
   * - ``host_rdata``
     - 13
     - S
     - M5
     - 534.684
     -
     -
     - 1
     - 534.672 0.000 534.696 0.084
   * - ``host_rdata``
     - 14
     - S
     - M5
     - 535.068
     -
     -
     - 1
     - 535.056 0.000 535.080 0.084
   * - ``host_addr``
     - 3
     - S
     - M5
     - 535.260
     -
     -
     - 1
     - 535.248 0.000 535.272 0.084
   * - ``host_addr``
     - 10
     - S
     - M5
     - 535.452
     -
     -
     - 1
     - 535.440 0.000 535.464 0.084
   * - ``host_addr``
     - 11
     - S
     - M5
     - 535.644
     -
     -
     - 1
     - 535.632 0.000 535.656 0.084
   * - ``host_addr``
     - 2
     - S
     - M5
     - 535.836
     -
     -
     - 1
     - 535.824 0.000 535.848 0.084
   * - ``host_addr``
     - 4 to 9
     - S
     - M5
     - 536.028
     - 536.988
     - 0.192
     - 6
     - 536.016 0.000 536.040 0.084
   * - ``host_rdata``
     - 15
     - S
     - M5
     - 537.180
     -
     -
     - 1
     - 537.168 0.000 537.192 0.084
   * - ``host_rdata``
     - 4 to 6
     - S
     - M5
     - 537.372
     - 537.756
     - 0.192
     - 3
     - 537.360 0.000 537.384 0.084
   * - ``host_wdata``
     - 0
     - S
     - M5
     - 537.948
     -
     -
     - 1
     - 537.936 0.000 537.960 0.084
   * - ``host_wdata``
     - 12
     - S
     - M5
     - 538.140
     -
     -
     - 1
     - 538.128 0.000 538.152 0.084
   * - ``host_wdata``
     - 13
     - S
     - M5
     - 538.332
     -
     -
     - 1
     - 538.320 0.000 538.344 0.084
   * - ``host_wdata``
     - 4
     - S
     - M5
     - 538.524
     -
     -
     - 1
     - 538.512 0.000 538.536 0.084
   * - ``host_wdata``
     - 6
     - S
     - M5
     - 538.716
     -
     -
     - 1
     - 538.704 0.000 538.728 0.084
   * - ``host_wdata``
     - 9
     - S
     - M5
     - 538.908
     -
     -
     - 1
     - 538.896 0.000 538.920 0.084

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
     - 522.972
     -
     -
     - 1
     - 522.960 0.000 522.984 0.084
   * - ``rst_reg_n``
     -
     - S
     - M5
     - 525.276
     -
     -
     - 1
     - 525.264 0.000 525.288 0.084
   * - ``rst_pix_n``
     -
     - S
     - M5
     - 568.668
     -
     -
     - 1
     - 568.656 0.000 568.680 0.084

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
     - 267.420
     -
     -
     - 1
     - 267.408 0.000 267.432 0.084
   * - ``scan_out``
     - 4
     - S
     - M5
     - 267.612
     -
     -
     - 1
     - 267.600 0.000 267.624 0.084
   * - ``scan_out``
     - 6
     - S
     - M5
     - 267.804
     -
     -
     - 1
     - 267.792 0.000 267.816 0.084
   * - ``scan_out``
     - 7
     - S
     - M5
     - 267.996
     -
     -
     - 1
     - 267.984 0.000 268.008 0.084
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
     - 10
     - S
     - M5
     - 404.316
     -
     -
     - 1
     - 404.304 0.000 404.328 0.084
   * - ``scan_out``
     - 11
     - S
     - M5
     - 404.508
     -
     -
     - 1
     - 404.496 0.000 404.520 0.084
   * - ``scan_out``
     - 8
     - S
     - M5
     - 404.700
     -
     -
     - 1
     - 404.688 0.000 404.712 0.084
   * - ``scan_out``
     - 9
     - S
     - M5
     - 404.892
     -
     -
     - 1
     - 404.880 0.000 404.904 0.084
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
     - 12 to 15
     - S
     - M5
     - 539.292
     - 539.868
     - 0.192
     - 4
     - 539.280 0.000 539.304 0.084
   * - ``scan_out``
     - 35
     - S
     - M5
     - 540.060
     -
     -
     - 1
     - 540.048 0.000 540.072 0.084
   * - ``scan_out``
     - 34
     - S
     - M5
     - 549.468
     -
     -
     - 1
     - 549.456 0.000 549.480 0.084
   * - ``scan_out``
     - 32
     - S
     - M5
     - 550.044
     -
     -
     - 1
     - 550.032 0.000 550.056 0.084
   * - ``scan_out``
     - 33
     - S
     - M5
     - 550.428
     -
     -
     - 1
     - 550.416 0.000 550.440 0.084
   * - ``scan_out``
     - 16
     - S
     - M5
     - 550.812
     -
     -
     - 1
     - 550.800 0.000 550.824 0.084
   * - ``scan_out``
     - 17 to 19
     - S
     - M5
     - 551.388
     - 551.772
     - 0.192
     - 3
     - 551.376 0.000 551.400 0.084
   * - ``scan_in``
     - 16 to 19
     - S
     - M5
     - 598.620
     - 599.196
     - 0.192
     - 4
     - 598.608 0.000 598.632 0.084
   * - ``scan_out``
     - 21
     - S
     - M5
     - 684.636
     -
     -
     - 1
     - 684.624 0.000 684.648 0.084
   * - ``scan_out``
     - 20
     - S
     - M5
     - 684.828
     -
     -
     - 1
     - 684.816 0.000 684.840 0.084
   * - ``scan_out``
     - 22
     - S
     - M5
     - 685.020
     -
     -
     - 1
     - 685.008 0.000 685.032 0.084
   * - ``scan_out``
     - 23
     - S
     - M5
     - 685.212
     -
     -
     - 1
     - 685.200 0.000 685.224 0.084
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
     - 821.340
     - 821.916
     - 0.192
     - 4
     - 821.328 0.000 821.352 0.084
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
     - 788
   * - ``VSS``
     - M1 M2 M6 M8
     - S/W/E/N
     - 792

