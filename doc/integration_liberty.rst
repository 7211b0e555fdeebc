Hand-off timing models, release 1.1 against 2.0
===============================================

The block's timing models are its Liberty views, one for each corner. Here the port arcs of release
2.0 are set against those of release 1.1, so that the top level can see what it has to absorb.
Release 1.1's figures were extracted from release 1.1's hand-off views (run release-1.1), release
2.0's from release 2.0's hand-off views (make handoff on the layout of run record-2.0), both by
``scripts/liberty_arcs.py extract``, and this page was written by ``scripts/liberty_arcs.py
compare``.

Each arc has two figures, its first and its limit. For a setup or hold constraint, the first is the
value at the smallest slews of both pins and the limit the largest value in the table. For a
clock-to-output delay, both are taken at the smallest clock slew, the first at the smallest load and
the limit at the largest. The clocks' minimum pulse width and insertion delay are given in the same
way as constraints. Early delays (the shortest clock-to-output, which the top level's hold checks
use) are the groups with an ``sdf_cond`` in the models, and late ones the groups without. The worst
value of a group is the largest, except for early delays, where it is the smallest. Differences are
the new release's figure less the old one's, in ps.

An arc or pin that is in one release only fails the comparison. Differences do not, but every arc
that moved by more than 1 ps is listed, and the top level has to absorb it.

SS corner (slow)
----------------

.. list-table:: Worst arcs at SS (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 1.1 first
     - 2.0 first
     - Difference
     - 1.1 limit
     - 2.0 limit
     - Difference
   * - Store lane 0
     - setup
     - 301.5
     - 147.7
     - -153.8
     - 351.1
     - 193.9
     - -157.2
   * - Store lane 0
     - hold
     - 120.1
     - 160.8
     - +40.7
     - 166.4
     - 207.3
     - +40.9
   * - Store lane 0
     - clock-to-output, late
     - 531.3
     - 448.6
     - -82.7
     - 734.0
     - 579.9
     - -154.1
   * - Store lane 0
     - clock-to-output, early
     - 409.8
     - 390.7
     - -19.1
     - 571.4
     - 498.6
     - -72.8
   * - Store lane 1
     - setup
     - 212.8
     - 161.9
     - -50.9
     - 251.1
     - 194.7
     - -56.4
   * - Store lane 1
     - hold
     - 135.7
     - 152.6
     - +17.0
     - 182.0
     - 199.2
     - +17.2
   * - Store lane 1
     - clock-to-output, late
     - 535.5
     - 456.2
     - -79.3
     - 771.4
     - 654.5
     - -117.0
   * - Store lane 1
     - clock-to-output, early
     - 409.4
     - 409.7
     - +0.3
     - 594.0
     - 568.9
     - -25.1
   * - L2 request
     - setup
     - 136.0
     - 158.1
     - +22.1
     - 179.2
     - 204.3
     - +25.1
   * - L2 request
     - hold
     - 100.5
     - 86.6
     - -13.9
     - 146.8
     - 132.9
     - -13.8
   * - L2 request
     - clock-to-output, late
     - 495.4
     - 555.8
     - +60.3
     - 782.4
     - 856.0
     - +73.5
   * - L2 request
     - clock-to-output, early
     - 318.9
     - 345.3
     - +26.5
     - 520.1
     - 574.7
     - +54.6
   * - L2 fill
     - setup
     - 153.1
     - 166.3
     - +13.3
     - 218.3
     - 215.0
     - -3.3
   * - L2 fill
     - hold
     - 131.4
     - 156.5
     - +25.1
     - 177.6
     - 203.0
     - +25.4
   * - L2 fill
     - clock-to-output, late
     - 496.0
     - 484.3
     - -11.7
     - 636.8
     - 623.5
     - -13.3
   * - L2 fill
     - clock-to-output, early
     - 340.6
     - 396.1
     - +55.5
     - 450.6
     - 505.9
     - +55.3
   * - Snoop in
     - setup
     - 100.2
     - 85.4
     - -14.8
     - 163.7
     - 130.5
     - -33.2
   * - Snoop in
     - hold
     - 132.3
     - 148.2
     - +15.9
     - 178.7
     - 194.7
     - +16.0
   * - Snoop in
     - clock-to-output, late
     - 406.7
     - 424.6
     - +17.9
     - 555.1
     - 563.3
     - +8.2
   * - Snoop in
     - clock-to-output, early
     - 357.8
     - 365.3
     - +7.5
     - 473.9
     - 474.4
     - +0.5
   * - Snoop answer
     - setup
     - 74.3
     - 74.5
     - +0.2
     - 153.5
     - 137.5
     - -16.0
   * - Snoop answer
     - hold
     - 129.7
     - 121.2
     - -8.5
     - 175.8
     - 167.8
     - -8.1
   * - Snoop answer
     - clock-to-output, late
     - 407.1
     - 429.4
     - +22.3
     - 678.5
     - 728.9
     - +50.4
   * - Snoop answer
     - clock-to-output, early
     - 339.0
     - 366.9
     - +27.9
     - 486.8
     - 475.7
     - -11.0
   * - APB
     - setup
     - 1163.9
     - 1297.0
     - +133.0
     - 1227.9
     - 1361.3
     - +133.5
   * - APB
     - hold
     - 13.9
     - 26.1
     - +12.2
     - 61.4
     - 74.1
     - +12.7
   * - APB
     - clock-to-output, late
     - 316.4
     - 384.1
     - +67.7
     - 617.1
     - 685.0
     - +67.9
   * - APB
     - clock-to-output, early
     - 203.2
     - 251.3
     - +48.1
     - 433.3
     - 480.9
     - +47.7
   * - Test
     - setup
     - 27.0
     - 49.1
     - +22.1
     - 107.4
     - 112.8
     - +5.5
   * - Test
     - hold
     - 166.6
     - 134.2
     - -32.4
     - 212.7
     - 180.8
     - -31.9
   * - Test
     - clock-to-output, late
     - 485.2
     - 540.1
     - +54.9
     - 785.8
     - 841.0
     - +55.1
   * - Test
     - clock-to-output, early
     - 186.2
     - 247.6
     - +61.4
     - 376.1
     - 434.9
     - +58.7
   * - Resets
     - setup
     - 23.2
     - 12.7
     - -10.5
     - 87.4
     - 76.8
     - -10.6
   * - ``clk``
     - minimum period
     - 1068.7
     - 1067.8
     - -0.9
     - 1068.7
     - 1067.8
     - -0.9
   * - ``clk``
     - minimum pulse width
     - 134.4
     - 161.8
     - +27.4
     - 153.7
     - 180.7
     - +27.0
   * - ``clk``
     - insertion delay, late
     - 236.5
     - 252.5
     - +16.0
     - 293.6
     - 310.4
     - +16.8
   * - ``clk``
     - insertion delay, early
     - 178.7
     - 189.4
     - +10.7
     - 222.7
     - 233.5
     - +10.8
   * - ``pclk``
     - minimum period
     - 1111.1
     - 1245.7
     - +134.6
     - 1111.1
     - 1245.7
     - +134.6
   * - ``pclk``
     - minimum pulse width
     - 78.7
     - 83.4
     - +4.7
     - 98.0
     - 102.4
     - +4.5
   * - ``pclk``
     - insertion delay, late
     - 80.1
     - 91.8
     - +11.7
     - 139.1
     - 151.1
     - +12.1
   * - ``pclk``
     - insertion delay, early
     - 61.4
     - 75.5
     - +14.1
     - 107.4
     - 121.2
     - +13.8

TT corner (typical)
-------------------

.. list-table:: Worst arcs at TT (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 1.1 first
     - 2.0 first
     - Difference
     - 1.1 limit
     - 2.0 limit
     - Difference
   * - Store lane 0
     - setup
     - 187.9
     - 100.5
     - -87.4
     - 231.9
     - 141.5
     - -90.5
   * - Store lane 0
     - hold
     - 97.2
     - 116.7
     - +19.5
     - 130.2
     - 150.1
     - +19.9
   * - Store lane 0
     - clock-to-output, late
     - 385.6
     - 327.3
     - -58.3
     - 520.7
     - 415.4
     - -105.3
   * - Store lane 0
     - clock-to-output, early
     - 294.1
     - 276.6
     - -17.6
     - 414.7
     - 356.6
     - -58.1
   * - Store lane 1
     - setup
     - 132.3
     - 106.6
     - -25.7
     - 166.0
     - 142.2
     - -23.8
   * - Store lane 1
     - hold
     - 106.4
     - 114.1
     - +7.7
     - 139.4
     - 147.5
     - +8.1
   * - Store lane 1
     - clock-to-output, late
     - 388.0
     - 331.9
     - -56.1
     - 538.8
     - 464.9
     - -73.8
   * - Store lane 1
     - clock-to-output, early
     - 290.6
     - 288.8
     - -1.8
     - 422.7
     - 406.8
     - -15.9
   * - L2 request
     - setup
     - 84.8
     - 109.4
     - +24.6
     - 123.2
     - 151.0
     - +27.7
   * - L2 request
     - hold
     - 78.4
     - 67.9
     - -10.4
     - 111.5
     - 101.3
     - -10.3
   * - L2 request
     - clock-to-output, late
     - 362.1
     - 377.5
     - +15.4
     - 521.1
     - 565.0
     - +43.9
   * - L2 request
     - clock-to-output, early
     - 228.3
     - 247.1
     - +18.7
     - 384.0
     - 401.8
     - +17.8
   * - L2 fill
     - setup
     - 86.1
     - 109.0
     - +23.0
     - 143.0
     - 152.2
     - +9.2
   * - L2 fill
     - hold
     - 105.0
     - 114.2
     - +9.2
     - 138.2
     - 147.6
     - +9.4
   * - L2 fill
     - clock-to-output, late
     - 362.7
     - 352.3
     - -10.4
     - 455.9
     - 444.8
     - -11.1
   * - L2 fill
     - clock-to-output, early
     - 246.2
     - 282.6
     - +36.5
     - 328.8
     - 365.3
     - +36.5
   * - Snoop in
     - setup
     - 61.6
     - 55.3
     - -6.3
     - 117.0
     - 95.8
     - -21.2
   * - Snoop in
     - hold
     - 104.6
     - 112.2
     - +7.6
     - 137.6
     - 145.7
     - +8.2
   * - Snoop in
     - clock-to-output, late
     - 291.9
     - 296.9
     - +5.0
     - 394.7
     - 392.1
     - -2.6
   * - Snoop in
     - clock-to-output, early
     - 255.0
     - 265.1
     - +10.2
     - 344.3
     - 346.3
     - +2.0
   * - Snoop answer
     - setup
     - 35.8
     - 45.4
     - +9.6
     - 104.7
     - 91.5
     - -13.1
   * - Snoop answer
     - hold
     - 98.5
     - 93.5
     - -5.0
     - 132.0
     - 126.9
     - -5.1
   * - Snoop answer
     - clock-to-output, late
     - 292.3
     - 299.0
     - +6.8
     - 454.1
     - 482.8
     - +28.7
   * - Snoop answer
     - clock-to-output, early
     - 242.0
     - 262.9
     - +20.8
     - 353.1
     - 347.2
     - -5.9
   * - APB
     - setup
     - 762.5
     - 846.0
     - +83.5
     - 818.6
     - 902.6
     - +84.0
   * - APB
     - hold
     - 16.8
     - 26.2
     - +9.3
     - 50.9
     - 61.5
     - +10.5
   * - APB
     - clock-to-output, late
     - 214.8
     - 257.4
     - +42.5
     - 402.2
     - 444.7
     - +42.5
   * - APB
     - clock-to-output, early
     - 140.7
     - 175.2
     - +34.5
     - 296.7
     - 330.3
     - +33.6
   * - Test
     - setup
     - 15.0
     - 26.7
     - +11.6
     - 82.9
     - 80.0
     - -2.8
   * - Test
     - hold
     - 122.5
     - 105.8
     - -16.6
     - 155.9
     - 139.2
     - -16.7
   * - Test
     - clock-to-output, late
     - 334.1
     - 376.9
     - +42.8
     - 523.4
     - 564.2
     - +40.8
   * - Test
     - clock-to-output, early
     - 130.5
     - 170.6
     - +40.1
     - 265.0
     - 304.3
     - +39.3
   * - Resets
     - setup
     - 12.4
     - 5.8
     - -6.5
     - 58.8
     - 52.2
     - -6.6
   * - ``clk``
     - minimum period
     - 816.3
     - 814.5
     - -1.8
     - 816.3
     - 814.5
     - -1.8
   * - ``clk``
     - minimum pulse width
     - 90.4
     - 106.8
     - +16.4
     - 114.1
     - 130.1
     - +16.0
   * - ``clk``
     - insertion delay, late
     - 176.6
     - 184.3
     - +7.8
     - 227.6
     - 235.4
     - +7.7
   * - ``clk``
     - insertion delay, early
     - 133.2
     - 141.7
     - +8.5
     - 165.2
     - 173.6
     - +8.5
   * - ``pclk``
     - minimum period
     - 748.0
     - 834.3
     - +86.3
     - 748.0
     - 834.3
     - +86.3
   * - ``pclk``
     - minimum pulse width
     - 50.5
     - 54.8
     - +4.3
     - 74.5
     - 79.0
     - +4.5
   * - ``pclk``
     - insertion delay, late
     - 57.9
     - 67.1
     - +9.2
     - 110.0
     - 120.3
     - +10.3
   * - ``pclk``
     - insertion delay, early
     - 46.1
     - 56.1
     - +9.9
     - 79.3
     - 89.6
     - +10.3

FF corner (fast)
----------------

.. list-table:: Worst arcs at FF (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 1.1 first
     - 2.0 first
     - Difference
     - 1.1 limit
     - 2.0 limit
     - Difference
   * - Store lane 0
     - setup
     - 130.2
     - 81.5
     - -48.8
     - 166.5
     - 117.7
     - -48.8
   * - Store lane 0
     - hold
     - 85.1
     - 95.8
     - +10.7
     - 108.6
     - 119.5
     - +10.8
   * - Store lane 0
     - clock-to-output, late
     - 302.6
     - 258.3
     - -44.3
     - 400.2
     - 322.1
     - -78.1
   * - Store lane 0
     - clock-to-output, early
     - 226.6
     - 211.4
     - -15.2
     - 320.9
     - 273.9
     - -47.0
   * - Store lane 1
     - setup
     - 90.3
     - 81.5
     - -8.8
     - 120.3
     - 119.0
     - -1.3
   * - Store lane 1
     - hold
     - 90.2
     - 94.2
     - +4.0
     - 113.7
     - 117.9
     - +4.2
   * - Store lane 1
     - clock-to-output, late
     - 304.0
     - 261.1
     - -43.0
     - 408.7
     - 357.2
     - -51.5
   * - Store lane 1
     - clock-to-output, early
     - 222.1
     - 219.7
     - -2.4
     - 322.0
     - 311.3
     - -10.7
   * - L2 request
     - setup
     - 60.3
     - 86.0
     - +25.6
     - 93.8
     - 122.5
     - +28.7
   * - L2 request
     - hold
     - 67.5
     - 58.8
     - -8.7
     - 91.3
     - 82.6
     - -8.7
   * - L2 request
     - clock-to-output, late
     - 287.2
     - 277.0
     - -10.2
     - 397.6
     - 404.0
     - +6.5
   * - L2 request
     - clock-to-output, early
     - 176.2
     - 190.5
     - +14.3
     - 288.8
     - 302.3
     - +13.4
   * - L2 fill
     - setup
     - 54.9
     - 79.3
     - +24.4
     - 99.3
     - 117.2
     - +17.9
   * - L2 fill
     - hold
     - 90.8
     - 91.7
     - +0.9
     - 114.6
     - 115.3
     - +0.7
   * - L2 fill
     - clock-to-output, late
     - 287.7
     - 277.5
     - -10.2
     - 354.6
     - 343.4
     - -11.2
   * - L2 fill
     - clock-to-output, early
     - 191.5
     - 216.1
     - +24.7
     - 257.1
     - 282.6
     - +25.4
   * - Snoop in
     - setup
     - 42.0
     - 42.2
     - +0.2
     - 85.4
     - 77.4
     - -8.0
   * - Snoop in
     - hold
     - 87.4
     - 92.6
     - +5.2
     - 111.3
     - 116.2
     - +5.0
   * - Snoop in
     - clock-to-output, late
     - 228.7
     - 224.7
     - -4.0
     - 305.5
     - 295.1
     - -10.4
   * - Snoop in
     - clock-to-output, early
     - 198.0
     - 208.1
     - +10.1
     - 270.9
     - 271.5
     - +0.7
   * - Snoop answer
     - setup
     - 20.2
     - 32.8
     - +12.6
     - 74.4
     - 66.3
     - -8.1
   * - Snoop answer
     - hold
     - 83.2
     - 79.3
     - -3.8
     - 107.0
     - 103.0
     - -4.0
   * - Snoop answer
     - clock-to-output, late
     - 228.9
     - 225.7
     - -3.2
     - 330.6
     - 347.0
     - +16.4
   * - Snoop answer
     - clock-to-output, early
     - 186.7
     - 199.8
     - +13.1
     - 275.6
     - 272.2
     - -3.4
   * - APB
     - setup
     - 544.7
     - 595.8
     - +51.0
     - 588.7
     - 639.8
     - +51.2
   * - APB
     - hold
     - 16.0
     - 25.3
     - +9.3
     - 40.8
     - 50.9
     - +10.1
   * - APB
     - clock-to-output, late
     - 159.2
     - 185.7
     - +26.5
     - 284.7
     - 312.1
     - +27.3
   * - APB
     - clock-to-output, early
     - 104.7
     - 130.7
     - +26.0
     - 217.7
     - 242.8
     - +25.1
   * - Test
     - setup
     - 7.7
     - 12.7
     - +5.0
     - 61.6
     - 57.4
     - -4.2
   * - Test
     - hold
     - 98.0
     - 90.4
     - -7.7
     - 121.9
     - 114.0
     - -7.9
   * - Test
     - clock-to-output, late
     - 250.1
     - 282.3
     - +32.2
     - 378.1
     - 408.6
     - +30.5
   * - Test
     - clock-to-output, early
     - 98.4
     - 127.1
     - +28.7
     - 199.8
     - 228.2
     - +28.4
   * - Resets
     - setup
     - 7.1
     - -0.1
     - -7.1
     - 37.5
     - 30.4
     - -7.1
   * - ``clk``
     - minimum period
     - 706.4
     - 694.3
     - -12.1
     - 706.4
     - 694.3
     - -12.1
   * - ``clk``
     - minimum pulse width
     - 69.9
     - 75.5
     - +5.6
     - 93.8
     - 99.5
     - +5.7
   * - ``clk``
     - insertion delay, late
     - 144.9
     - 146.0
     - +1.1
     - 188.5
     - 189.5
     - +1.0
   * - ``clk``
     - insertion delay, early
     - 106.4
     - 113.0
     - +6.7
     - 129.1
     - 135.8
     - +6.7
   * - ``pclk``
     - minimum period
     - 549.9
     - 602.6
     - +52.7
     - 549.9
     - 602.6
     - +52.7
   * - ``pclk``
     - minimum pulse width
     - 39.3
     - 41.8
     - +2.5
     - 63.9
     - 66.5
     - +2.6
   * - ``pclk``
     - insertion delay, late
     - 46.0
     - 54.0
     - +8.0
     - 90.7
     - 99.4
     - +8.8
   * - ``pclk``
     - insertion delay, early
     - 37.3
     - 45.5
     - +8.2
     - 61.3
     - 69.8
     - +8.5

Pin capacitance
---------------

.. list-table:: Largest pin capacitance (fF)
   :header-rows: 1

   * - Corner
     - Ports
     - 1.1
     - 2.0
     - Difference
   * - slow
     - Store lane 0
     - 11.017
     - 1.440
     - -9.576
   * - slow
     - Store lane 1
     - 10.662
     - 0.936
     - -9.726
   * - slow
     - L2 request
     - 20.200
     - 1.364
     - -18.836
   * - slow
     - L2 fill
     - 4.706
     - 1.954
     - -2.751
   * - slow
     - Snoop in
     - 10.511
     - 0.878
     - -9.633
   * - slow
     - Snoop answer
     - 2.561
     - 0.673
     - -1.888
   * - slow
     - APB
     - 1.769
     - 0.907
     - -0.863
   * - slow
     - Test
     - 13.689
     - 0.834
     - -12.855
   * - slow
     - Resets
     - 1.416
     - 1.133
     - -0.283
   * - slow
     - Clocks
     - 8.309
     - 8.221
     - -0.089
   * - typical
     - Store lane 0
     - 11.044
     - 1.537
     - -9.508
   * - typical
     - Store lane 1
     - 10.690
     - 0.964
     - -9.726
   * - typical
     - L2 request
     - 20.200
     - 1.364
     - -18.836
   * - typical
     - L2 fill
     - 4.734
     - 2.038
     - -2.696
   * - typical
     - Snoop in
     - 10.539
     - 0.906
     - -9.633
   * - typical
     - Snoop answer
     - 2.588
     - 0.701
     - -1.888
   * - typical
     - APB
     - 1.769
     - 0.935
     - -0.835
   * - typical
     - Test
     - 13.717
     - 0.862
     - -12.855
   * - typical
     - Resets
     - 1.512
     - 1.161
     - -0.351
   * - typical
     - Clocks
     - 8.400
     - 8.311
     - -0.089
   * - fast
     - Store lane 0
     - 11.088
     - 1.686
     - -9.402
   * - fast
     - Store lane 1
     - 10.733
     - 1.007
     - -9.726
   * - fast
     - L2 request
     - 20.200
     - 1.364
     - -18.836
   * - fast
     - L2 fill
     - 4.776
     - 2.166
     - -2.610
   * - fast
     - Snoop in
     - 10.581
     - 0.949
     - -9.633
   * - fast
     - Snoop answer
     - 2.632
     - 0.744
     - -1.888
   * - fast
     - APB
     - 1.789
     - 0.977
     - -0.812
   * - fast
     - Test
     - 13.760
     - 0.905
     - -12.855
   * - fast
     - Resets
     - 1.661
     - 1.204
     - -0.458
   * - fast
     - Clocks
     - 8.539
     - 8.451
     - -0.089

The capacitance of 1054 pins changed by more than 0.01 fF. They are listed in
``build/handoff/liberty_changes.csv``.

Arcs that changed
-----------------

4275 arcs differ by more than 1 ps in either figure. Each is listed with both releases' figures in
``build/handoff/liberty_changes.csv``.

Missing arcs
------------

Every one of the 4338 arcs and 1257 pin capacitances is in both releases.
