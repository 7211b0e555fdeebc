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
     - 187.0
     - -114.6
     - 351.1
     - 218.8
     - -132.3
   * - Store lane 0
     - hold
     - 120.1
     - 169.7
     - +49.6
     - 166.4
     - 218.6
     - +52.2
   * - Store lane 0
     - clock-to-output, late
     - 531.3
     - 514.1
     - -17.2
     - 734.0
     - 746.3
     - +12.3
   * - Store lane 0
     - clock-to-output, early
     - 409.8
     - 396.5
     - -13.3
     - 571.4
     - 580.8
     - +9.4
   * - Store lane 1
     - setup
     - 212.8
     - 187.1
     - -25.8
     - 251.1
     - 232.5
     - -18.6
   * - Store lane 1
     - hold
     - 135.7
     - 166.9
     - +31.3
     - 182.0
     - 215.8
     - +33.8
   * - Store lane 1
     - clock-to-output, late
     - 535.5
     - 464.6
     - -70.9
     - 771.4
     - 699.0
     - -72.5
   * - Store lane 1
     - clock-to-output, early
     - 409.4
     - 415.0
     - +5.7
     - 594.0
     - 600.4
     - +6.4
   * - L2 request
     - setup
     - 136.0
     - 140.7
     - +4.7
     - 179.2
     - 184.8
     - +5.6
   * - L2 request
     - hold
     - 100.5
     - 116.5
     - +15.9
     - 146.8
     - 165.3
     - +18.5
   * - L2 request
     - clock-to-output, late
     - 495.4
     - 494.5
     - -1.0
     - 782.4
     - 759.3
     - -23.1
   * - L2 request
     - clock-to-output, early
     - 318.9
     - 347.2
     - +28.3
     - 520.1
     - 534.3
     - +14.3
   * - L2 fill
     - setup
     - 153.1
     - 20.6
     - -132.4
     - 218.3
     - 61.8
     - -156.6
   * - L2 fill
     - hold
     - 131.4
     - 172.7
     - +41.3
     - 177.6
     - 221.6
     - +44.0
   * - L2 fill
     - clock-to-output, late
     - 496.0
     - 469.3
     - -26.8
     - 636.8
     - 662.4
     - +25.7
   * - L2 fill
     - clock-to-output, early
     - 340.6
     - 391.9
     - +51.4
     - 450.6
     - 545.7
     - +95.1
   * - Snoop in
     - setup
     - 100.2
     - 95.8
     - -4.3
     - 163.7
     - 142.1
     - -21.7
   * - Snoop in
     - hold
     - 132.3
     - 156.7
     - +24.4
     - 178.7
     - 205.6
     - +27.0
   * - Snoop in
     - clock-to-output, late
     - 406.7
     - 449.4
     - +42.7
     - 555.1
     - 680.6
     - +125.5
   * - Snoop in
     - clock-to-output, early
     - 357.8
     - 364.1
     - +6.2
     - 473.9
     - 548.6
     - +74.8
   * - Snoop answer
     - setup
     - 74.3
     - 60.7
     - -13.6
     - 153.5
     - 122.6
     - -30.9
   * - Snoop answer
     - hold
     - 129.7
     - 144.9
     - +15.2
     - 175.8
     - 193.7
     - +17.9
   * - Snoop answer
     - clock-to-output, late
     - 407.1
     - 413.7
     - +6.6
     - 678.5
     - 715.0
     - +36.6
   * - Snoop answer
     - clock-to-output, early
     - 339.0
     - 361.9
     - +22.9
     - 486.8
     - 523.2
     - +36.4
   * - APB
     - setup
     - 1163.9
     - 1276.4
     - +112.5
     - 1227.9
     - 1340.8
     - +112.9
   * - APB
     - hold
     - 13.9
     - 27.8
     - +13.8
     - 61.4
     - 75.8
     - +14.4
   * - APB
     - clock-to-output, late
     - 316.4
     - 343.1
     - +26.7
     - 617.1
     - 647.1
     - +30.0
   * - APB
     - clock-to-output, early
     - 203.2
     - 239.6
     - +36.4
     - 433.3
     - 465.5
     - +32.2
   * - Test
     - setup
     - 27.0
     - 15.7
     - -11.3
     - 107.4
     - 95.4
     - -12.0
   * - Test
     - hold
     - 166.6
     - 172.6
     - +6.0
     - 212.7
     - 221.5
     - +8.8
   * - Test
     - clock-to-output, late
     - 485.2
     - 564.5
     - +79.4
     - 785.8
     - 865.6
     - +79.8
   * - Test
     - clock-to-output, early
     - 186.2
     - 227.1
     - +40.9
     - 376.1
     - 418.5
     - +42.4
   * - Resets
     - setup
     - 23.2
     - 8.7
     - -14.5
     - 87.4
     - 72.7
     - -14.7
   * - ``clk``
     - minimum period
     - 1068.7
     - 1076.5
     - +7.8
     - 1068.7
     - 1076.5
     - +7.8
   * - ``clk``
     - minimum pulse width
     - 134.4
     - 153.6
     - +19.2
     - 153.7
     - 172.1
     - +18.4
   * - ``clk``
     - insertion delay, late
     - 236.5
     - 259.2
     - +22.6
     - 293.6
     - 318.9
     - +25.3
   * - ``clk``
     - insertion delay, early
     - 178.7
     - 193.0
     - +14.3
     - 222.7
     - 239.5
     - +16.8
   * - ``pclk``
     - minimum period
     - 1111.1
     - 1236.1
     - +125.0
     - 1111.1
     - 1236.1
     - +125.0
   * - ``pclk``
     - minimum pulse width
     - 78.7
     - 75.1
     - -3.5
     - 98.0
     - 90.7
     - -7.3
   * - ``pclk``
     - insertion delay, late
     - 80.1
     - 92.7
     - +12.6
     - 139.1
     - 152.8
     - +13.7
   * - ``pclk``
     - insertion delay, early
     - 61.4
     - 76.5
     - +15.2
     - 107.4
     - 122.9
     - +15.5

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
     - 127.5
     - -60.4
     - 231.9
     - 161.2
     - -70.8
   * - Store lane 0
     - hold
     - 97.2
     - 128.3
     - +31.1
     - 130.2
     - 163.7
     - +33.4
   * - Store lane 0
     - clock-to-output, late
     - 385.6
     - 376.2
     - -9.4
     - 520.7
     - 523.2
     - +2.5
   * - Store lane 0
     - clock-to-output, early
     - 294.1
     - 282.8
     - -11.3
     - 414.7
     - 414.5
     - -0.2
   * - Store lane 1
     - setup
     - 132.3
     - 123.3
     - -9.0
     - 166.0
     - 163.5
     - -2.5
   * - Store lane 1
     - hold
     - 106.4
     - 126.1
     - +19.7
     - 139.4
     - 161.5
     - +22.1
   * - Store lane 1
     - clock-to-output, late
     - 388.0
     - 338.4
     - -49.5
     - 538.8
     - 489.0
     - -49.8
   * - Store lane 1
     - clock-to-output, early
     - 290.6
     - 295.2
     - +4.6
     - 422.7
     - 428.0
     - +5.3
   * - L2 request
     - setup
     - 84.8
     - 91.0
     - +6.2
     - 123.2
     - 130.3
     - +7.0
   * - L2 request
     - hold
     - 78.4
     - 90.4
     - +12.0
     - 111.5
     - 125.8
     - +14.2
   * - L2 request
     - clock-to-output, late
     - 362.1
     - 346.4
     - -15.8
     - 521.1
     - 508.1
     - -13.1
   * - L2 request
     - clock-to-output, early
     - 228.3
     - 248.8
     - +20.4
     - 384.0
     - 391.6
     - +7.5
   * - L2 fill
     - setup
     - 86.1
     - 15.5
     - -70.5
     - 143.0
     - 51.7
     - -91.3
   * - L2 fill
     - hold
     - 105.0
     - 127.1
     - +22.1
     - 138.2
     - 162.5
     - +24.3
   * - L2 fill
     - clock-to-output, late
     - 362.7
     - 342.4
     - -20.3
     - 455.9
     - 477.4
     - +21.5
   * - L2 fill
     - clock-to-output, early
     - 246.2
     - 280.7
     - +34.5
     - 328.8
     - 402.8
     - +74.0
   * - Snoop in
     - setup
     - 61.6
     - 55.4
     - -6.2
     - 117.0
     - 96.8
     - -20.2
   * - Snoop in
     - hold
     - 104.6
     - 118.5
     - +14.0
     - 137.6
     - 153.9
     - +16.4
   * - Snoop in
     - clock-to-output, late
     - 291.9
     - 311.7
     - +19.8
     - 394.7
     - 465.2
     - +70.5
   * - Snoop in
     - clock-to-output, early
     - 255.0
     - 264.2
     - +9.3
     - 344.3
     - 396.1
     - +51.8
   * - Snoop answer
     - setup
     - 35.8
     - 36.3
     - +0.5
     - 104.7
     - 80.9
     - -23.8
   * - Snoop answer
     - hold
     - 98.5
     - 111.9
     - +13.4
     - 132.0
     - 147.3
     - +15.3
   * - Snoop answer
     - clock-to-output, late
     - 292.3
     - 289.5
     - -2.8
     - 454.1
     - 479.0
     - +24.9
   * - Snoop answer
     - clock-to-output, early
     - 242.0
     - 258.1
     - +16.1
     - 353.1
     - 383.1
     - +30.0
   * - APB
     - setup
     - 762.5
     - 833.5
     - +71.0
     - 818.6
     - 890.1
     - +71.5
   * - APB
     - hold
     - 16.8
     - 26.7
     - +9.9
     - 50.9
     - 61.7
     - +10.8
   * - APB
     - clock-to-output, late
     - 214.8
     - 230.4
     - +15.6
     - 402.2
     - 422.0
     - +19.8
   * - APB
     - clock-to-output, early
     - 140.7
     - 167.8
     - +27.1
     - 296.7
     - 321.6
     - +24.9
   * - Test
     - setup
     - 15.0
     - 6.4
     - -8.6
     - 82.9
     - 74.3
     - -8.6
   * - Test
     - hold
     - 122.5
     - 128.4
     - +6.0
     - 155.9
     - 163.8
     - +7.9
   * - Test
     - clock-to-output, late
     - 334.1
     - 390.6
     - +56.6
     - 523.4
     - 580.2
     - +56.8
   * - Test
     - clock-to-output, early
     - 130.5
     - 156.5
     - +26.0
     - 265.0
     - 293.0
     - +28.0
   * - Resets
     - setup
     - 12.4
     - 3.4
     - -8.9
     - 58.8
     - 49.8
     - -9.0
   * - ``clk``
     - minimum period
     - 816.3
     - 815.5
     - -0.8
     - 816.3
     - 815.5
     - -0.8
   * - ``clk``
     - minimum pulse width
     - 90.4
     - 99.0
     - +8.6
     - 114.1
     - 122.0
     - +7.9
   * - ``clk``
     - insertion delay, late
     - 176.6
     - 189.3
     - +12.7
     - 227.6
     - 241.6
     - +14.0
   * - ``clk``
     - insertion delay, early
     - 133.2
     - 143.6
     - +10.3
     - 165.2
     - 177.3
     - +12.1
   * - ``pclk``
     - minimum period
     - 748.0
     - 828.5
     - +80.5
     - 748.0
     - 828.5
     - +80.5
   * - ``pclk``
     - minimum pulse width
     - 50.5
     - 52.9
     - +2.4
     - 74.5
     - 69.6
     - -4.9
   * - ``pclk``
     - insertion delay, late
     - 57.9
     - 67.2
     - +9.2
     - 110.0
     - 120.8
     - +10.8
   * - ``pclk``
     - insertion delay, early
     - 46.1
     - 56.5
     - +10.4
     - 79.3
     - 90.3
     - +11.0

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
     - 97.8
     - -32.4
     - 166.5
     - 129.2
     - -37.3
   * - Store lane 0
     - hold
     - 85.1
     - 105.1
     - +20.0
     - 108.6
     - 130.7
     - +22.1
   * - Store lane 0
     - clock-to-output, late
     - 302.6
     - 297.9
     - -4.7
     - 400.2
     - 398.8
     - -1.4
   * - Store lane 0
     - clock-to-output, early
     - 226.6
     - 217.5
     - -9.2
     - 320.9
     - 317.0
     - -3.9
   * - Store lane 1
     - setup
     - 90.3
     - 91.0
     - +0.7
     - 120.3
     - 126.0
     - +5.7
   * - Store lane 1
     - hold
     - 90.2
     - 104.0
     - +13.9
     - 113.7
     - 129.7
     - +16.0
   * - Store lane 1
     - clock-to-output, late
     - 304.0
     - 266.6
     - -37.5
     - 408.7
     - 371.5
     - -37.2
   * - Store lane 1
     - clock-to-output, early
     - 222.1
     - 226.1
     - +4.0
     - 322.0
     - 326.8
     - +4.7
   * - L2 request
     - setup
     - 60.3
     - 68.4
     - +8.0
     - 93.8
     - 102.7
     - +8.9
   * - L2 request
     - hold
     - 67.5
     - 77.1
     - +9.6
     - 91.3
     - 102.7
     - +11.5
   * - L2 request
     - clock-to-output, late
     - 287.2
     - 262.1
     - -25.1
     - 397.6
     - 369.5
     - -28.1
   * - L2 request
     - clock-to-output, early
     - 176.2
     - 192.6
     - +16.3
     - 288.8
     - 305.2
     - +16.4
   * - L2 fill
     - setup
     - 54.9
     - 14.9
     - -40.0
     - 99.3
     - 46.2
     - -53.1
   * - L2 fill
     - hold
     - 90.8
     - 102.2
     - +11.4
     - 114.6
     - 127.8
     - +13.3
   * - L2 fill
     - clock-to-output, late
     - 287.7
     - 270.1
     - -17.6
     - 354.6
     - 376.9
     - +22.3
   * - L2 fill
     - clock-to-output, early
     - 191.5
     - 216.7
     - +25.2
     - 257.1
     - 321.4
     - +64.3
   * - Snoop in
     - setup
     - 42.0
     - 41.1
     - -1.0
     - 85.4
     - 77.1
     - -8.3
   * - Snoop in
     - hold
     - 87.4
     - 98.2
     - +10.8
     - 111.3
     - 123.9
     - +12.6
   * - Snoop in
     - clock-to-output, late
     - 228.7
     - 233.5
     - +4.8
     - 305.5
     - 343.5
     - +38.0
   * - Snoop in
     - clock-to-output, early
     - 198.0
     - 207.8
     - +9.8
     - 270.9
     - 307.3
     - +36.5
   * - Snoop answer
     - setup
     - 20.2
     - 25.4
     - +5.2
     - 74.4
     - 57.4
     - -17.0
   * - Snoop answer
     - hold
     - 83.2
     - 94.8
     - +11.6
     - 107.0
     - 120.4
     - +13.4
   * - Snoop answer
     - clock-to-output, late
     - 228.9
     - 220.1
     - -8.8
     - 330.6
     - 348.8
     - +18.2
   * - Snoop answer
     - clock-to-output, early
     - 186.7
     - 199.1
     - +12.5
     - 275.6
     - 300.8
     - +25.2
   * - APB
     - setup
     - 544.7
     - 587.1
     - +42.4
     - 588.7
     - 631.2
     - +42.6
   * - APB
     - hold
     - 16.0
     - 25.0
     - +9.0
     - 40.8
     - 50.4
     - +9.6
   * - APB
     - clock-to-output, late
     - 159.2
     - 167.2
     - +8.1
     - 284.7
     - 299.3
     - +14.6
   * - APB
     - clock-to-output, early
     - 104.7
     - 126.2
     - +21.4
     - 217.7
     - 237.9
     - +20.2
   * - Test
     - setup
     - 7.7
     - 2.5
     - -5.2
     - 61.6
     - 53.8
     - -7.8
   * - Test
     - hold
     - 98.0
     - 105.6
     - +7.5
     - 121.9
     - 131.2
     - +9.3
   * - Test
     - clock-to-output, late
     - 250.1
     - 290.1
     - +40.0
     - 378.1
     - 419.5
     - +41.4
   * - Test
     - clock-to-output, early
     - 98.4
     - 116.4
     - +18.1
     - 199.8
     - 219.9
     - +20.1
   * - Resets
     - setup
     - 7.1
     - -1.3
     - -8.3
     - 37.5
     - 29.1
     - -8.4
   * - ``clk``
     - minimum period
     - 706.4
     - 693.2
     - -13.2
     - 706.4
     - 693.2
     - -13.2
   * - ``clk``
     - minimum pulse width
     - 69.9
     - 71.0
     - +1.1
     - 93.8
     - 95.2
     - +1.4
   * - ``clk``
     - insertion delay, late
     - 144.9
     - 151.5
     - +6.7
     - 188.5
     - 196.6
     - +8.1
   * - ``clk``
     - insertion delay, early
     - 106.4
     - 115.3
     - +9.0
     - 129.1
     - 139.8
     - +10.7
   * - ``pclk``
     - minimum period
     - 549.9
     - 598.3
     - +48.4
     - 549.9
     - 598.3
     - +48.4
   * - ``pclk``
     - minimum pulse width
     - 39.3
     - 40.5
     - +1.2
     - 63.9
     - 57.1
     - -6.7
   * - ``pclk``
     - insertion delay, late
     - 46.0
     - 54.0
     - +7.9
     - 90.7
     - 99.5
     - +8.8
   * - ``pclk``
     - insertion delay, early
     - 37.3
     - 45.1
     - +7.9
     - 61.3
     - 69.7
     - +8.4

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
     - 10.780
     - -0.237
   * - slow
     - Store lane 1
     - 10.662
     - 9.093
     - -1.569
   * - slow
     - L2 request
     - 20.200
     - 19.822
     - -0.378
   * - slow
     - L2 fill
     - 4.706
     - 21.757
     - +17.051
   * - slow
     - Snoop in
     - 10.511
     - 6.339
     - -4.172
   * - slow
     - Snoop answer
     - 2.561
     - 4.310
     - +1.749
   * - slow
     - APB
     - 1.769
     - 5.114
     - +3.345
   * - slow
     - Test
     - 13.689
     - 13.281
     - -0.408
   * - slow
     - Resets
     - 1.416
     - 1.085
     - -0.331
   * - slow
     - Clocks
     - 8.309
     - 3.451
     - -4.858
   * - typical
     - Store lane 0
     - 11.044
     - 10.813
     - -0.231
   * - typical
     - Store lane 1
     - 10.690
     - 9.126
     - -1.564
   * - typical
     - L2 request
     - 20.200
     - 19.822
     - -0.378
   * - typical
     - L2 fill
     - 4.734
     - 21.784
     - +17.051
   * - typical
     - Snoop in
     - 10.539
     - 6.367
     - -4.172
   * - typical
     - Snoop answer
     - 2.588
     - 4.310
     - +1.721
   * - typical
     - APB
     - 1.769
     - 5.114
     - +3.345
   * - typical
     - Test
     - 13.717
     - 13.308
     - -0.409
   * - typical
     - Resets
     - 1.512
     - 1.112
     - -0.400
   * - typical
     - Clocks
     - 8.400
     - 3.481
     - -4.919
   * - fast
     - Store lane 0
     - 11.088
     - 10.863
     - -0.225
   * - fast
     - Store lane 1
     - 10.733
     - 9.175
     - -1.557
   * - fast
     - L2 request
     - 20.200
     - 19.822
     - -0.378
   * - fast
     - L2 fill
     - 4.776
     - 21.827
     - +17.051
   * - fast
     - Snoop in
     - 10.581
     - 6.410
     - -4.172
   * - fast
     - Snoop answer
     - 2.632
     - 4.310
     - +1.678
   * - fast
     - APB
     - 1.789
     - 5.116
     - +3.327
   * - fast
     - Test
     - 13.760
     - 13.352
     - -0.408
   * - fast
     - Resets
     - 1.661
     - 1.155
     - -0.506
   * - fast
     - Clocks
     - 8.539
     - 3.529
     - -5.011

The capacitance of 1086 pins changed by more than 0.01 fF. They are listed in
``build/handoff/liberty_changes.csv``.

Arcs that changed
-----------------

4317 arcs differ by more than 1 ps in either figure. Each is listed with both releases' figures in
``build/handoff/liberty_changes.csv``.

Missing arcs
------------

Every one of the 4338 arcs and 1257 pin capacitances is in both releases.
