Hand-off timing models, release 3.1 against 3.2
===============================================

The block's timing models are its Liberty views, one for each corner. Here the port arcs of release
3.2 are set against those of release 3.1, so that the top level can see what it has to absorb.
Release 3.1's figures were extracted from 3.0's final database, corrected hand-off session, release
3.2's from build/handoff/spf_slow.lib, build/handoff/spf_typical.lib, build/handoff/spf_fast.lib,
both by ``scripts/liberty_arcs.py extract``, and this page was written by ``scripts/liberty_arcs.py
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
     - 3.1 first
     - 3.2 first
     - Difference
     - 3.1 limit
     - 3.2 limit
     - Difference
   * - Store lane 0
     - setup
     - 206.1
     - 197.0
     - -9.1
     - 272.6
     - 247.1
     - -25.4
   * - Store lane 0
     - hold
     - 146.7
     - 157.7
     - +11.0
     - 194.2
     - 206.2
     - +12.1
   * - Store lane 0
     - clock-to-output, late
     - 447.2
     - 569.3
     - +122.1
     - 746.4
     - 806.3
     - +60.0
   * - Store lane 0
     - clock-to-output, early
     - 406.4
     - 392.8
     - -13.6
     - 635.8
     - 576.7
     - -59.1
   * - Store lane 1
     - setup
     - 198.5
     - 190.8
     - -7.7
     - 265.8
     - 240.8
     - -25.1
   * - Store lane 1
     - hold
     - 147.4
     - 170.7
     - +23.4
     - 194.8
     - 219.3
     - +24.5
   * - Store lane 1
     - clock-to-output, late
     - 538.1
     - 567.9
     - +29.8
     - 838.3
     - 805.2
     - -33.1
   * - Store lane 1
     - clock-to-output, early
     - 402.4
     - 388.9
     - -13.5
     - 631.9
     - 573.1
     - -58.8
   * - L2 request
     - setup
     - 147.5
     - 138.8
     - -8.7
     - 196.4
     - 188.1
     - -8.3
   * - L2 request
     - hold
     - 98.0
     - 112.1
     - +14.1
     - 145.5
     - 160.7
     - +15.2
   * - L2 request
     - clock-to-output, late
     - 549.3
     - 557.6
     - +8.3
     - 850.8
     - 858.4
     - +7.5
   * - L2 request
     - clock-to-output, early
     - 338.1
     - 347.1
     - +9.0
     - 567.7
     - 577.2
     - +9.5
   * - L2 fill
     - setup
     - 139.4
     - 138.2
     - -1.2
     - 207.2
     - 205.8
     - -1.4
   * - L2 fill
     - hold
     - 134.4
     - 152.8
     - +18.4
     - 181.8
     - 201.4
     - +19.6
   * - L2 fill
     - clock-to-output, late
     - 495.7
     - 514.7
     - +19.0
     - 735.1
     - 751.4
     - +16.3
   * - L2 fill
     - clock-to-output, early
     - 430.8
     - 408.5
     - -22.3
     - 615.8
     - 592.9
     - -22.9
   * - Snoop in
     - setup
     - 48.3
     - 37.2
     - -11.1
     - 92.5
     - 82.6
     - -9.9
   * - Snoop in
     - hold
     - 147.9
     - 164.6
     - +16.7
     - 195.3
     - 213.2
     - +17.8
   * - Snoop in
     - clock-to-output, late
     - 381.5
     - 445.6
     - +64.1
     - 681.5
     - 684.9
     - +3.5
   * - Snoop in
     - clock-to-output, early
     - 351.1
     - 383.2
     - +32.1
     - 584.2
     - 570.0
     - -14.2
   * - Snoop answer
     - setup
     - 47.5
     - 33.2
     - -14.2
     - 95.1
     - 81.4
     - -13.7
   * - Snoop answer
     - hold
     - 143.4
     - 143.1
     - -0.4
     - 190.9
     - 191.7
     - +0.7
   * - Snoop answer
     - clock-to-output, late
     - 441.3
     - 451.2
     - +9.9
     - 742.2
     - 738.0
     - -4.2
   * - Snoop answer
     - clock-to-output, early
     - 361.4
     - 377.3
     - +15.9
     - 593.1
     - 571.2
     - -21.9
   * - APB
     - setup
     - 979.0
     - 1039.7
     - +60.7
     - 1044.9
     - 1107.4
     - +62.5
   * - APB
     - hold
     - 17.2
     - 17.2
     - -0.0
     - 65.2
     - 65.0
     - -0.1
   * - APB
     - clock-to-output, late
     - 325.0
     - 338.1
     - +13.1
     - 625.7
     - 638.7
     - +13.0
   * - APB
     - clock-to-output, early
     - 196.8
     - 197.7
     - +0.8
     - 426.2
     - 427.0
     - +0.8
   * - Test
     - setup
     - 33.7
     - 63.0
     - +29.3
     - 117.9
     - 127.0
     - +9.1
   * - Test
     - hold
     - 154.0
     - 170.9
     - +16.8
     - 201.5
     - 219.5
     - +18.0
   * - Test
     - clock-to-output, late
     - 467.2
     - 561.3
     - +94.0
     - 768.3
     - 848.9
     - +80.6
   * - Test
     - clock-to-output, early
     - 205.0
     - 212.4
     - +7.4
     - 438.9
     - 445.5
     - +6.5
   * - Resets
     - setup
     - 19.2
     - 22.6
     - +3.4
     - 83.8
     - 86.9
     - +3.2
   * - ``clk``
     - minimum period
     - 965.9
     - 965.3
     - -0.6
     - 965.9
     - 965.3
     - -0.6
   * - ``clk``
     - minimum pulse width
     - 152.3
     - 138.0
     - -14.2
     - 170.7
     - 156.5
     - -14.2
   * - ``clk``
     - insertion delay, late
     - 245.9
     - 257.1
     - +11.2
     - 304.3
     - 316.5
     - +12.2
   * - ``clk``
     - insertion delay, early
     - 190.3
     - 200.5
     - +10.2
     - 235.5
     - 246.7
     - +11.2
   * - ``pclk``
     - minimum period
     - 913.6
     - 1062.0
     - +148.4
     - 913.6
     - 1062.0
     - +148.4
   * - ``pclk``
     - minimum pulse width
     - 79.1
     - 78.8
     - -0.3
     - 98.3
     - 98.1
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 80.6
     - 80.6
     - +0.0
     - 139.9
     - 139.9
     - -0.0
   * - ``pclk``
     - insertion delay, early
     - 62.3
     - 61.1
     - -1.2
     - 108.8
     - 107.3
     - -1.4

TT corner (typical)
-------------------

.. list-table:: Worst arcs at TT (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.1 first
     - 3.2 first
     - Difference
     - 3.1 limit
     - 3.2 limit
     - Difference
   * - Store lane 0
     - setup
     - 132.4
     - 126.8
     - -5.6
     - 190.7
     - 171.8
     - -19.0
   * - Store lane 0
     - hold
     - 113.7
     - 121.8
     - +8.1
     - 147.7
     - 156.9
     - +9.3
   * - Store lane 0
     - clock-to-output, late
     - 326.1
     - 419.3
     - +93.2
     - 509.2
     - 566.2
     - +57.0
   * - Store lane 0
     - clock-to-output, early
     - 286.8
     - 280.6
     - -6.2
     - 442.2
     - 411.9
     - -30.3
   * - Store lane 1
     - setup
     - 124.0
     - 113.5
     - -10.6
     - 183.2
     - 158.3
     - -24.9
   * - Store lane 1
     - hold
     - 114.4
     - 132.0
     - +17.6
     - 148.4
     - 167.1
     - +18.7
   * - Store lane 1
     - clock-to-output, late
     - 391.7
     - 417.8
     - +26.1
     - 575.4
     - 564.9
     - -10.5
   * - Store lane 1
     - clock-to-output, early
     - 284.4
     - 277.2
     - -7.3
     - 439.8
     - 408.6
     - -31.2
   * - L2 request
     - setup
     - 95.5
     - 83.6
     - -11.9
     - 139.0
     - 127.7
     - -11.3
   * - L2 request
     - hold
     - 72.4
     - 87.3
     - +14.9
     - 106.3
     - 122.3
     - +16.0
   * - L2 request
     - clock-to-output, late
     - 375.1
     - 380.8
     - +5.7
     - 563.3
     - 568.1
     - +4.8
   * - L2 request
     - clock-to-output, early
     - 241.5
     - 250.1
     - +8.6
     - 396.3
     - 406.0
     - +9.7
   * - L2 fill
     - setup
     - 84.8
     - 85.4
     - +0.6
     - 145.0
     - 145.1
     - +0.1
   * - L2 fill
     - hold
     - 103.8
     - 117.7
     - +13.9
     - 137.8
     - 152.8
     - +15.0
   * - L2 fill
     - clock-to-output, late
     - 361.6
     - 377.3
     - +15.7
     - 512.6
     - 524.9
     - +12.2
   * - L2 fill
     - clock-to-output, early
     - 306.8
     - 296.6
     - -10.2
     - 438.6
     - 428.1
     - -10.4
   * - Snoop in
     - setup
     - 25.5
     - 16.9
     - -8.6
     - 65.5
     - 57.5
     - -8.0
   * - Snoop in
     - hold
     - 115.7
     - 128.5
     - +12.8
     - 149.7
     - 163.6
     - +13.9
   * - Snoop in
     - clock-to-output, late
     - 274.3
     - 311.5
     - +37.2
     - 456.7
     - 467.9
     - +11.2
   * - Snoop in
     - clock-to-output, early
     - 255.2
     - 276.7
     - +21.5
     - 409.8
     - 411.4
     - +1.6
   * - Snoop answer
     - setup
     - 20.3
     - 7.9
     - -12.4
     - 61.8
     - 51.5
     - -10.3
   * - Snoop answer
     - hold
     - 106.3
     - 110.2
     - +3.8
     - 140.3
     - 145.2
     - +4.9
   * - Snoop answer
     - clock-to-output, late
     - 305.1
     - 318.4
     - +13.4
     - 492.4
     - 491.5
     - -0.9
   * - Snoop answer
     - clock-to-output, early
     - 261.4
     - 270.8
     - +9.4
     - 418.5
     - 412.2
     - -6.3
   * - APB
     - setup
     - 639.7
     - 675.6
     - +35.9
     - 697.5
     - 733.5
     - +36.0
   * - APB
     - hold
     - 18.9
     - 18.6
     - -0.3
     - 53.4
     - 53.0
     - -0.4
   * - APB
     - clock-to-output, late
     - 218.5
     - 226.7
     - +8.3
     - 405.3
     - 413.9
     - +8.6
   * - APB
     - clock-to-output, early
     - 136.2
     - 136.9
     - +0.7
     - 290.9
     - 291.6
     - +0.7
   * - Test
     - setup
     - 19.2
     - 36.5
     - +17.2
     - 90.4
     - 90.2
     - -0.2
   * - Test
     - hold
     - 116.9
     - 133.2
     - +16.3
     - 150.8
     - 168.3
     - +17.4
   * - Test
     - clock-to-output, late
     - 325.4
     - 388.9
     - +63.5
     - 512.9
     - 572.5
     - +59.6
   * - Test
     - clock-to-output, early
     - 141.3
     - 145.2
     - +3.9
     - 298.1
     - 301.9
     - +3.8
   * - Resets
     - setup
     - 11.9
     - 14.7
     - +2.8
     - 58.7
     - 61.3
     - +2.6
   * - ``clk``
     - minimum period
     - 773.7
     - 767.8
     - -5.9
     - 773.7
     - 767.8
     - -5.9
   * - ``clk``
     - minimum pulse width
     - 96.2
     - 91.9
     - -4.3
     - 119.1
     - 114.8
     - -4.3
   * - ``clk``
     - insertion delay, late
     - 181.4
     - 194.3
     - +12.9
     - 232.5
     - 246.4
     - +13.8
   * - ``clk``
     - insertion delay, early
     - 141.1
     - 149.4
     - +8.3
     - 173.4
     - 182.8
     - +9.3
   * - ``pclk``
     - minimum period
     - 615.2
     - 707.7
     - +92.5
     - 615.2
     - 707.7
     - +92.5
   * - ``pclk``
     - minimum pulse width
     - 50.8
     - 50.5
     - -0.2
     - 74.9
     - 74.6
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 58.0
     - 58.0
     - +0.0
     - 110.5
     - 110.4
     - -0.1
   * - ``pclk``
     - insertion delay, early
     - 46.2
     - 45.5
     - -0.7
     - 79.7
     - 78.8
     - -0.8

FF corner (fast)
----------------

.. list-table:: Worst arcs at FF (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.1 first
     - 3.2 first
     - Difference
     - 3.1 limit
     - 3.2 limit
     - Difference
   * - Store lane 0
     - setup
     - 93.7
     - 89.0
     - -4.7
     - 139.3
     - 127.8
     - -11.5
   * - Store lane 0
     - hold
     - 97.1
     - 102.9
     - +5.8
     - 121.4
     - 128.2
     - +6.8
   * - Store lane 0
     - clock-to-output, late
     - 257.0
     - 332.9
     - +75.9
     - 378.8
     - 431.8
     - +53.0
   * - Store lane 0
     - clock-to-output, early
     - 217.0
     - 216.3
     - -0.7
     - 330.9
     - 315.1
     - -15.8
   * - Store lane 1
     - setup
     - 84.9
     - 72.5
     - -12.4
     - 131.0
     - 111.3
     - -19.7
   * - Store lane 1
     - hold
     - 97.7
     - 110.6
     - +12.9
     - 122.0
     - 135.9
     - +13.9
   * - Store lane 1
     - clock-to-output, late
     - 309.7
     - 331.2
     - +21.5
     - 430.7
     - 430.2
     - -0.4
   * - Store lane 1
     - clock-to-output, early
     - 215.5
     - 212.9
     - -2.6
     - 329.5
     - 312.0
     - -17.6
   * - L2 request
     - setup
     - 70.9
     - 59.5
     - -11.4
     - 108.3
     - 95.4
     - -12.9
   * - L2 request
     - hold
     - 61.2
     - 74.4
     - +13.2
     - 85.5
     - 99.8
     - +14.2
   * - L2 request
     - clock-to-output, late
     - 284.8
     - 299.7
     - +14.9
     - 404.5
     - 408.6
     - +4.1
   * - L2 request
     - clock-to-output, early
     - 186.2
     - 194.6
     - +8.4
     - 298.1
     - 307.1
     - +9.0
   * - L2 fill
     - setup
     - 57.9
     - 56.9
     - -1.0
     - 103.3
     - 103.8
     - +0.5
   * - L2 fill
     - hold
     - 86.0
     - 97.5
     - +11.4
     - 110.4
     - 122.8
     - +12.4
   * - L2 fill
     - clock-to-output, late
     - 287.7
     - 298.6
     - +10.9
     - 389.4
     - 397.8
     - +8.4
   * - L2 fill
     - clock-to-output, early
     - 235.5
     - 231.0
     - -4.5
     - 335.4
     - 330.6
     - -4.8
   * - Snoop in
     - setup
     - 16.3
     - 6.8
     - -9.5
     - 50.7
     - 42.6
     - -8.1
   * - Snoop in
     - hold
     - 97.0
     - 108.6
     - +11.6
     - 121.3
     - 133.9
     - +12.6
   * - Snoop in
     - clock-to-output, late
     - 216.5
     - 236.9
     - +20.4
     - 336.6
     - 347.0
     - +10.4
   * - Snoop in
     - clock-to-output, early
     - 197.1
     - 216.5
     - +19.5
     - 308.6
     - 319.2
     - +10.6
   * - Snoop answer
     - setup
     - 9.1
     - -1.5
     - -10.6
     - 46.2
     - 36.5
     - -9.7
   * - Snoop answer
     - hold
     - 86.4
     - 93.1
     - +6.7
     - 110.7
     - 118.4
     - +7.7
   * - Snoop answer
     - clock-to-output, late
     - 229.0
     - 243.5
     - +14.5
     - 355.4
     - 356.4
     - +1.0
   * - Snoop answer
     - clock-to-output, early
     - 201.4
     - 208.5
     - +7.1
     - 313.4
     - 319.9
     - +6.4
   * - APB
     - setup
     - 454.9
     - 477.2
     - +22.3
     - 500.3
     - 521.6
     - +21.3
   * - APB
     - hold
     - 17.0
     - 16.6
     - -0.4
     - 42.1
     - 41.5
     - -0.5
   * - APB
     - clock-to-output, late
     - 156.8
     - 164.8
     - +7.9
     - 283.1
     - 290.6
     - +7.5
   * - APB
     - clock-to-output, early
     - 100.9
     - 101.6
     - +0.7
     - 212.9
     - 213.5
     - +0.6
   * - Test
     - setup
     - 9.7
     - 20.2
     - +10.6
     - 67.0
     - 66.0
     - -1.0
   * - Test
     - hold
     - 97.5
     - 112.6
     - +15.1
     - 121.9
     - 138.0
     - +16.1
   * - Test
     - clock-to-output, late
     - 248.5
     - 292.4
     - +43.9
     - 373.4
     - 417.5
     - +44.1
   * - Test
     - clock-to-output, early
     - 104.5
     - 107.0
     - +2.5
     - 217.0
     - 219.6
     - +2.6
   * - Resets
     - setup
     - 5.9
     - 8.2
     - +2.3
     - 37.0
     - 39.0
     - +2.0
   * - ``clk``
     - minimum period
     - 672.6
     - 666.7
     - -5.9
     - 672.6
     - 666.7
     - -5.9
   * - ``clk``
     - minimum pulse width
     - 64.8
     - 74.4
     - +9.6
     - 88.8
     - 98.5
     - +9.7
   * - ``clk``
     - insertion delay, late
     - 145.3
     - 158.7
     - +13.4
     - 189.2
     - 203.6
     - +14.4
   * - ``clk``
     - insertion delay, early
     - 112.0
     - 120.1
     - +8.1
     - 135.2
     - 144.2
     - +9.0
   * - ``pclk``
     - minimum period
     - 452.5
     - 512.6
     - +60.2
     - 452.5
     - 512.6
     - +60.2
   * - ``pclk``
     - minimum pulse width
     - 39.5
     - 39.4
     - -0.2
     - 64.2
     - 64.0
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 45.9
     - 45.9
     - +0.0
     - 90.8
     - 90.8
     - -0.1
   * - ``pclk``
     - insertion delay, early
     - 36.9
     - 36.5
     - -0.4
     - 61.2
     - 60.7
     - -0.5

Pin capacitance
---------------

.. list-table:: Largest pin capacitance (fF)
   :header-rows: 1

   * - Corner
     - Ports
     - 3.1
     - 3.2
     - Difference
   * - slow
     - Store lane 0
     - 0.714
     - 0.786
     - +0.072
   * - slow
     - Store lane 1
     - 0.794
     - 0.814
     - +0.021
   * - slow
     - L2 request
     - 1.310
     - 1.311
     - +0.001
   * - slow
     - L2 fill
     - 1.224
     - 0.775
     - -0.450
   * - slow
     - Snoop in
     - 0.836
     - 1.321
     - +0.486
   * - slow
     - Snoop answer
     - 1.274
     - 1.304
     - +0.030
   * - slow
     - APB
     - 0.778
     - 0.776
     - -0.002
   * - slow
     - Test
     - 1.258
     - 2.287
     - +1.029
   * - slow
     - Resets
     - 0.722
     - 0.722
     - +0.000
   * - slow
     - Clocks
     - 7.465
     - 4.760
     - -2.705
   * - typical
     - Store lane 0
     - 0.742
     - 0.826
     - +0.084
   * - typical
     - Store lane 1
     - 0.821
     - 0.842
     - +0.021
   * - typical
     - L2 request
     - 1.400
     - 1.401
     - +0.001
   * - typical
     - L2 fill
     - 1.308
     - 0.810
     - -0.498
   * - typical
     - Snoop in
     - 0.863
     - 1.418
     - +0.554
   * - typical
     - Snoop answer
     - 1.363
     - 1.393
     - +0.030
   * - typical
     - APB
     - 0.806
     - 0.804
     - -0.002
   * - typical
     - Test
     - 1.348
     - 2.454
     - +1.106
   * - typical
     - Resets
     - 0.750
     - 0.768
     - +0.018
   * - typical
     - Clocks
     - 7.494
     - 4.789
     - -2.705
   * - fast
     - Store lane 0
     - 0.799
     - 0.894
     - +0.096
   * - fast
     - Store lane 1
     - 0.864
     - 0.885
     - +0.021
   * - fast
     - L2 request
     - 1.540
     - 1.541
     - +0.001
   * - fast
     - L2 fill
     - 1.438
     - 0.874
     - -0.564
   * - fast
     - Snoop in
     - 0.926
     - 1.567
     - +0.641
   * - fast
     - Snoop answer
     - 1.503
     - 1.533
     - +0.030
   * - fast
     - APB
     - 0.849
     - 0.847
     - -0.002
   * - fast
     - Test
     - 1.488
     - 2.713
     - +1.225
   * - fast
     - Resets
     - 0.792
     - 0.837
     - +0.044
   * - fast
     - Clocks
     - 7.542
     - 4.837
     - -2.705

The capacitance of 687 pins changed by more than 0.01 fF. They are listed in
``build/handoff/liberty_changes.csv``.

Arcs that changed
-----------------

4135 arcs differ by more than 1 ps in either figure. Each is listed with both releases' figures in
``build/handoff/liberty_changes.csv``.

Missing arcs
------------

Every one of the 4338 arcs and 1257 pin capacitances is in both releases.
