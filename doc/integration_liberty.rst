Hand-off timing models, release 3.2 against 3.3
===============================================

The block's timing models are its Liberty views, one for each corner. Here the port arcs of release
3.3 are set against those of release 3.2, so that the top level can see what it has to absorb.
Release 3.2's figures were extracted from build/handoff/spf_slow.lib, build/handoff/spf_typical.lib,
build/handoff/spf_fast.lib, release 3.3's from release-3.3's hand-off views, both by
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
     - 3.2 first
     - 3.3 first
     - Difference
     - 3.2 limit
     - 3.3 limit
     - Difference
   * - Store lane 0
     - setup
     - 197.0
     - 203.3
     - +6.3
     - 247.1
     - 286.3
     - +39.2
   * - Store lane 0
     - hold
     - 157.7
     - 144.4
     - -13.3
     - 206.2
     - 176.8
     - -29.4
   * - Store lane 0
     - clock-to-output, late
     - 569.3
     - 547.3
     - -22.0
     - 806.3
     - 835.8
     - +29.5
   * - Store lane 0
     - clock-to-output, early
     - 392.8
     - 395.4
     - +2.7
     - 576.7
     - 624.9
     - +48.2
   * - Store lane 1
     - setup
     - 190.8
     - 212.0
     - +21.3
     - 240.8
     - 262.9
     - +22.2
   * - Store lane 1
     - hold
     - 170.7
     - 133.7
     - -37.0
     - 219.3
     - 166.2
     - -53.1
   * - Store lane 1
     - clock-to-output, late
     - 567.9
     - 544.8
     - -23.1
     - 805.2
     - 833.1
     - +27.9
   * - Store lane 1
     - clock-to-output, early
     - 388.9
     - 393.9
     - +5.0
     - 573.1
     - 623.5
     - +50.4
   * - L2 request
     - setup
     - 138.8
     - 141.5
     - +2.7
     - 188.1
     - 203.1
     - +15.0
   * - L2 request
     - hold
     - 112.1
     - 72.6
     - -39.5
     - 160.7
     - 105.1
     - -55.6
   * - L2 request
     - clock-to-output, late
     - 557.6
     - 548.2
     - -9.4
     - 858.4
     - 850.0
     - -8.3
   * - L2 request
     - clock-to-output, early
     - 347.1
     - 332.1
     - -15.0
     - 577.2
     - 561.0
     - -16.1
   * - L2 fill
     - setup
     - 138.2
     - 145.9
     - +7.7
     - 205.8
     - 210.6
     - +4.8
   * - L2 fill
     - hold
     - 152.8
     - 139.2
     - -13.6
     - 201.4
     - 171.7
     - -29.8
   * - L2 fill
     - clock-to-output, late
     - 514.7
     - 509.8
     - -4.9
     - 751.4
     - 748.3
     - -3.1
   * - L2 fill
     - clock-to-output, early
     - 408.5
     - 414.3
     - +5.8
     - 592.9
     - 598.7
     - +5.8
   * - Snoop in
     - setup
     - 37.2
     - 46.8
     - +9.5
     - 82.6
     - 91.5
     - +8.9
   * - Snoop in
     - hold
     - 164.6
     - 134.1
     - -30.5
     - 213.2
     - 166.6
     - -46.6
   * - Snoop in
     - clock-to-output, late
     - 445.6
     - 415.3
     - -30.3
     - 684.9
     - 654.4
     - -30.5
   * - Snoop in
     - clock-to-output, early
     - 383.2
     - 383.5
     - +0.3
     - 570.0
     - 567.3
     - -2.7
   * - Snoop answer
     - setup
     - 33.2
     - 45.4
     - +12.1
     - 81.4
     - 111.2
     - +29.8
   * - Snoop answer
     - hold
     - 143.1
     - 121.0
     - -22.1
     - 191.7
     - 153.4
     - -38.2
   * - Snoop answer
     - clock-to-output, late
     - 451.2
     - 449.0
     - -2.2
     - 738.0
     - 721.9
     - -16.1
   * - Snoop answer
     - clock-to-output, early
     - 377.3
     - 350.6
     - -26.7
     - 571.2
     - 573.7
     - +2.5
   * - APB
     - setup
     - 1039.7
     - 947.5
     - -92.2
     - 1107.4
     - 1010.5
     - -97.0
   * - APB
     - hold
     - 17.2
     - 10.1
     - -7.1
     - 65.0
     - 57.9
     - -7.1
   * - APB
     - clock-to-output, late
     - 338.1
     - 318.3
     - -19.7
     - 638.7
     - 618.7
     - -19.9
   * - APB
     - clock-to-output, early
     - 197.7
     - 193.6
     - -4.0
     - 427.0
     - 423.3
     - -3.7
   * - Test
     - setup
     - 63.0
     - 52.0
     - -11.0
     - 127.0
     - 116.7
     - -10.3
   * - Test
     - hold
     - 170.9
     - 140.5
     - -30.4
     - 219.5
     - 172.9
     - -46.5
   * - Test
     - clock-to-output, late
     - 561.3
     - 525.7
     - -35.5
     - 848.9
     - 826.8
     - -22.1
   * - Test
     - clock-to-output, early
     - 212.4
     - 209.7
     - -2.7
     - 445.5
     - 443.1
     - -2.4
   * - Resets
     - setup
     - 22.6
     - 27.3
     - +4.7
     - 86.9
     - 92.2
     - +5.2
   * - ``clk``
     - minimum period
     - 965.3
     - 958.5
     - -6.9
     - 965.3
     - 958.5
     - -6.9
   * - ``clk``
     - minimum pulse width
     - 138.0
     - 137.4
     - -0.6
     - 156.5
     - 154.3
     - -2.2
   * - ``clk``
     - insertion delay, late
     - 257.1
     - 246.1
     - -11.0
     - 316.5
     - 290.0
     - -26.5
   * - ``clk``
     - insertion delay, early
     - 200.5
     - 192.1
     - -8.4
     - 246.7
     - 222.9
     - -23.8
   * - ``pclk``
     - minimum period
     - 1062.0
     - 971.4
     - -90.6
     - 1062.0
     - 971.4
     - -90.6
   * - ``pclk``
     - minimum pulse width
     - 78.8
     - 78.6
     - -0.2
     - 98.1
     - 97.9
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 80.6
     - 79.6
     - -1.0
     - 139.9
     - 138.8
     - -1.1
   * - ``pclk``
     - insertion delay, early
     - 61.1
     - 60.4
     - -0.7
     - 107.3
     - 106.6
     - -0.8

TT corner (typical)
-------------------

.. list-table:: Worst arcs at TT (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.2 first
     - 3.3 first
     - Difference
     - 3.2 limit
     - 3.3 limit
     - Difference
   * - Store lane 0
     - setup
     - 126.8
     - 129.3
     - +2.5
     - 171.8
     - 201.4
     - +29.7
   * - Store lane 0
     - hold
     - 121.8
     - 112.5
     - -9.4
     - 156.9
     - 133.6
     - -23.3
   * - Store lane 0
     - clock-to-output, late
     - 419.3
     - 394.2
     - -25.1
     - 566.2
     - 572.2
     - +6.0
   * - Store lane 0
     - clock-to-output, early
     - 280.6
     - 280.1
     - -0.5
     - 411.9
     - 434.6
     - +22.8
   * - Store lane 1
     - setup
     - 113.5
     - 131.8
     - +18.3
     - 158.3
     - 177.3
     - +19.0
   * - Store lane 1
     - hold
     - 132.0
     - 107.7
     - -24.2
     - 167.1
     - 128.8
     - -38.2
   * - Store lane 1
     - clock-to-output, late
     - 417.8
     - 392.5
     - -25.2
     - 564.9
     - 570.7
     - +5.8
   * - Store lane 1
     - clock-to-output, early
     - 277.2
     - 278.4
     - +1.2
     - 408.6
     - 433.3
     - +24.7
   * - L2 request
     - setup
     - 83.6
     - 86.6
     - +3.0
     - 127.7
     - 141.8
     - +14.1
   * - L2 request
     - hold
     - 87.3
     - 59.3
     - -28.0
     - 122.3
     - 80.4
     - -41.9
   * - L2 request
     - clock-to-output, late
     - 380.8
     - 374.7
     - -6.1
     - 568.1
     - 560.8
     - -7.3
   * - L2 request
     - clock-to-output, early
     - 250.1
     - 236.5
     - -13.6
     - 406.0
     - 390.9
     - -15.1
   * - L2 fill
     - setup
     - 85.4
     - 92.8
     - +7.4
     - 145.1
     - 150.6
     - +5.4
   * - L2 fill
     - hold
     - 117.7
     - 108.4
     - -9.3
     - 152.8
     - 129.5
     - -23.2
   * - L2 fill
     - clock-to-output, late
     - 377.3
     - 374.6
     - -2.7
     - 524.9
     - 522.5
     - -2.4
   * - L2 fill
     - clock-to-output, early
     - 296.6
     - 298.1
     - +1.5
     - 428.1
     - 429.7
     - +1.5
   * - Snoop in
     - setup
     - 16.9
     - 24.2
     - +7.4
     - 57.5
     - 64.7
     - +7.2
   * - Snoop in
     - hold
     - 128.5
     - 109.5
     - -18.9
     - 163.6
     - 130.7
     - -32.9
   * - Snoop in
     - clock-to-output, late
     - 311.5
     - 300.9
     - -10.6
     - 467.9
     - 455.1
     - -12.8
   * - Snoop in
     - clock-to-output, early
     - 276.7
     - 272.7
     - -4.0
     - 411.4
     - 403.9
     - -7.4
   * - Snoop answer
     - setup
     - 7.9
     - 19.8
     - +11.9
     - 51.5
     - 77.5
     - +25.9
   * - Snoop answer
     - hold
     - 110.2
     - 96.2
     - -14.0
     - 145.2
     - 117.3
     - -28.0
   * - Snoop answer
     - clock-to-output, late
     - 318.4
     - 314.3
     - -4.2
     - 491.5
     - 480.6
     - -10.9
   * - Snoop answer
     - clock-to-output, early
     - 270.8
     - 252.3
     - -18.5
     - 412.2
     - 407.4
     - -4.9
   * - APB
     - setup
     - 675.6
     - 626.1
     - -49.5
     - 733.5
     - 681.4
     - -52.1
   * - APB
     - hold
     - 18.6
     - 14.9
     - -3.8
     - 53.0
     - 49.2
     - -3.8
   * - APB
     - clock-to-output, late
     - 226.7
     - 214.5
     - -12.2
     - 413.9
     - 401.5
     - -12.3
   * - APB
     - clock-to-output, early
     - 136.9
     - 134.7
     - -2.2
     - 291.6
     - 289.7
     - -1.9
   * - Test
     - setup
     - 36.5
     - 30.1
     - -6.4
     - 90.2
     - 85.3
     - -4.9
   * - Test
     - hold
     - 133.2
     - 110.8
     - -22.4
     - 168.3
     - 131.9
     - -36.4
   * - Test
     - clock-to-output, late
     - 388.9
     - 362.3
     - -26.6
     - 572.5
     - 549.8
     - -22.7
   * - Test
     - clock-to-output, early
     - 145.2
     - 144.2
     - -1.0
     - 301.9
     - 300.9
     - -1.0
   * - Resets
     - setup
     - 14.7
     - 16.9
     - +2.2
     - 61.3
     - 64.0
     - +2.7
   * - ``clk``
     - minimum period
     - 767.8
     - 776.4
     - +8.6
     - 767.8
     - 776.4
     - +8.6
   * - ``clk``
     - minimum pulse width
     - 91.9
     - 99.7
     - +7.8
     - 114.8
     - 121.7
     - +6.8
   * - ``clk``
     - insertion delay, late
     - 194.3
     - 183.8
     - -10.4
     - 246.4
     - 223.0
     - -23.4
   * - ``clk``
     - insertion delay, early
     - 149.4
     - 141.1
     - -8.3
     - 182.8
     - 161.2
     - -21.6
   * - ``pclk``
     - minimum period
     - 707.7
     - 659.6
     - -48.1
     - 707.7
     - 659.6
     - -48.1
   * - ``pclk``
     - minimum pulse width
     - 50.5
     - 50.4
     - -0.2
     - 74.6
     - 74.4
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 58.0
     - 57.2
     - -0.8
     - 110.4
     - 109.6
     - -0.9
   * - ``pclk``
     - insertion delay, early
     - 45.5
     - 45.1
     - -0.3
     - 78.8
     - 78.5
     - -0.3

FF corner (fast)
----------------

.. list-table:: Worst arcs at FF (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.2 first
     - 3.3 first
     - Difference
     - 3.2 limit
     - 3.3 limit
     - Difference
   * - Store lane 0
     - setup
     - 89.0
     - 92.7
     - +3.7
     - 127.8
     - 149.4
     - +21.6
   * - Store lane 0
     - hold
     - 102.9
     - 96.0
     - -6.8
     - 128.2
     - 109.5
     - -18.7
   * - Store lane 0
     - clock-to-output, late
     - 332.9
     - 306.8
     - -26.1
     - 431.8
     - 425.2
     - -6.5
   * - Store lane 0
     - clock-to-output, early
     - 216.3
     - 213.7
     - -2.6
     - 315.1
     - 325.1
     - +10.0
   * - Store lane 1
     - setup
     - 72.5
     - 95.2
     - +22.6
     - 111.3
     - 134.6
     - +23.4
   * - Store lane 1
     - hold
     - 110.6
     - 93.5
     - -17.0
     - 135.9
     - 107.0
     - -28.9
   * - Store lane 1
     - clock-to-output, late
     - 331.2
     - 305.6
     - -25.6
     - 430.2
     - 424.4
     - -5.8
   * - Store lane 1
     - clock-to-output, early
     - 212.9
     - 212.1
     - -0.7
     - 312.0
     - 323.9
     - +12.0
   * - L2 request
     - setup
     - 59.5
     - 63.1
     - +3.6
     - 95.4
     - 106.3
     - +10.9
   * - L2 request
     - hold
     - 74.4
     - 53.9
     - -20.5
     - 99.8
     - 67.4
     - -32.3
   * - L2 request
     - clock-to-output, late
     - 299.7
     - 296.4
     - -3.3
     - 408.6
     - 400.9
     - -7.7
   * - L2 request
     - clock-to-output, early
     - 194.6
     - 181.6
     - -13.0
     - 307.1
     - 293.4
     - -13.7
   * - L2 fill
     - setup
     - 56.9
     - 65.1
     - +8.2
     - 103.8
     - 110.0
     - +6.2
   * - L2 fill
     - hold
     - 97.5
     - 92.1
     - -5.4
     - 122.8
     - 105.6
     - -17.2
   * - L2 fill
     - clock-to-output, late
     - 298.6
     - 296.2
     - -2.3
     - 397.8
     - 395.8
     - -2.1
   * - L2 fill
     - clock-to-output, early
     - 231.0
     - 230.3
     - -0.7
     - 330.6
     - 329.8
     - -0.8
   * - Snoop in
     - setup
     - 6.8
     - 16.9
     - +10.2
     - 42.6
     - 52.0
     - +9.4
   * - Snoop in
     - hold
     - 108.6
     - 95.0
     - -13.6
     - 133.9
     - 108.5
     - -25.4
   * - Snoop in
     - clock-to-output, late
     - 236.9
     - 235.4
     - -1.5
     - 347.0
     - 343.2
     - -3.8
   * - Snoop in
     - clock-to-output, early
     - 216.5
     - 209.0
     - -7.5
     - 319.2
     - 308.5
     - -10.8
   * - Snoop answer
     - setup
     - -1.5
     - 8.9
     - +10.4
     - 36.5
     - 54.2
     - +17.7
   * - Snoop answer
     - hold
     - 93.1
     - 81.7
     - -11.4
     - 118.4
     - 95.2
     - -23.2
   * - Snoop answer
     - clock-to-output, late
     - 243.5
     - 239.0
     - -4.5
     - 356.4
     - 347.8
     - -8.7
   * - Snoop answer
     - clock-to-output, early
     - 208.5
     - 194.6
     - -13.9
     - 319.9
     - 306.9
     - -12.9
   * - APB
     - setup
     - 477.2
     - 448.4
     - -28.8
     - 521.6
     - 491.6
     - -30.0
   * - APB
     - hold
     - 16.6
     - 14.2
     - -2.3
     - 41.5
     - 39.2
     - -2.3
   * - APB
     - clock-to-output, late
     - 164.8
     - 157.5
     - -7.2
     - 290.6
     - 283.2
     - -7.3
   * - APB
     - clock-to-output, early
     - 101.6
     - 100.3
     - -1.3
     - 213.5
     - 212.5
     - -1.0
   * - Test
     - setup
     - 20.2
     - 16.8
     - -3.5
     - 66.0
     - 62.3
     - -3.7
   * - Test
     - hold
     - 112.6
     - 96.2
     - -16.4
     - 138.0
     - 109.8
     - -28.2
   * - Test
     - clock-to-output, late
     - 292.4
     - 269.7
     - -22.8
     - 417.5
     - 395.7
     - -21.8
   * - Test
     - clock-to-output, early
     - 107.0
     - 106.8
     - -0.2
     - 219.6
     - 219.3
     - -0.3
   * - Resets
     - setup
     - 8.2
     - 9.3
     - +1.1
     - 39.0
     - 40.8
     - +1.8
   * - ``clk``
     - minimum period
     - 666.7
     - 674.0
     - +7.3
     - 666.7
     - 674.0
     - +7.3
   * - ``clk``
     - minimum pulse width
     - 74.4
     - 90.0
     - +15.6
     - 98.5
     - 113.1
     - +14.6
   * - ``clk``
     - insertion delay, late
     - 158.7
     - 149.2
     - -9.6
     - 203.6
     - 182.9
     - -20.7
   * - ``clk``
     - insertion delay, early
     - 120.1
     - 111.7
     - -8.3
     - 144.2
     - 124.6
     - -19.6
   * - ``pclk``
     - minimum period
     - 512.6
     - 486.2
     - -26.4
     - 512.6
     - 486.2
     - -26.4
   * - ``pclk``
     - minimum pulse width
     - 39.4
     - 39.2
     - -0.2
     - 64.0
     - 63.8
     - -0.2
   * - ``pclk``
     - insertion delay, late
     - 45.9
     - 45.2
     - -0.7
     - 90.8
     - 90.1
     - -0.7
   * - ``pclk``
     - insertion delay, early
     - 36.5
     - 36.4
     - -0.1
     - 60.7
     - 60.7
     - -0.1

Pin capacitance
---------------

.. list-table:: Largest pin capacitance (fF)
   :header-rows: 1

   * - Corner
     - Ports
     - 3.2
     - 3.3
     - Difference
   * - slow
     - Store lane 0
     - 0.786
     - 0.804
     - +0.018
   * - slow
     - Store lane 1
     - 0.814
     - 0.822
     - +0.008
   * - slow
     - L2 request
     - 1.311
     - 1.349
     - +0.038
   * - slow
     - L2 fill
     - 0.775
     - 1.270
     - +0.495
   * - slow
     - Snoop in
     - 1.321
     - 1.349
     - +0.028
   * - slow
     - Snoop answer
     - 1.304
     - 0.663
     - -0.640
   * - slow
     - APB
     - 0.776
     - 0.816
     - +0.039
   * - slow
     - Test
     - 2.287
     - 1.238
     - -1.049
   * - slow
     - Resets
     - 0.722
     - 0.719
     - -0.004
   * - slow
     - Clocks
     - 4.760
     - 9.396
     - +4.636
   * - typical
     - Store lane 0
     - 0.826
     - 0.832
     - +0.006
   * - typical
     - Store lane 1
     - 0.842
     - 0.850
     - +0.008
   * - typical
     - L2 request
     - 1.401
     - 1.359
     - -0.042
   * - typical
     - L2 fill
     - 0.810
     - 1.312
     - +0.502
   * - typical
     - Snoop in
     - 1.418
     - 1.445
     - +0.028
   * - typical
     - Snoop answer
     - 1.393
     - 0.691
     - -0.702
   * - typical
     - APB
     - 0.804
     - 0.843
     - +0.039
   * - typical
     - Test
     - 2.454
     - 1.321
     - -1.133
   * - typical
     - Resets
     - 0.768
     - 0.764
     - -0.004
   * - typical
     - Clocks
     - 4.789
     - 9.441
     - +4.652
   * - fast
     - Store lane 0
     - 0.894
     - 0.877
     - -0.018
   * - fast
     - Store lane 1
     - 0.885
     - 0.893
     - +0.008
   * - fast
     - L2 request
     - 1.541
     - 1.489
     - -0.052
   * - fast
     - L2 fill
     - 0.874
     - 1.442
     - +0.568
   * - fast
     - Snoop in
     - 1.567
     - 1.594
     - +0.028
   * - fast
     - Snoop answer
     - 1.533
     - 0.734
     - -0.799
   * - fast
     - APB
     - 0.847
     - 0.886
     - +0.040
   * - fast
     - Test
     - 2.713
     - 1.451
     - -1.261
   * - fast
     - Resets
     - 0.837
     - 0.833
     - -0.004
   * - fast
     - Clocks
     - 4.837
     - 9.510
     - +4.673

The capacitance of 770 pins changed by more than 0.01 fF. They are listed in
``/var/cache/lib33/changes2.csv``.

Arcs that changed
-----------------

4203 arcs differ by more than 1 ps in either figure. Each is listed with both releases' figures in
``/var/cache/lib33/changes2.csv``.

Missing arcs
------------

Every arc must be in both models. Of release 3.2, 0 arcs are missing from 3.3, and of 3.3, 9 arcs
are missing from 3.2:

.. list-table:: Arcs in one release only
   :header-rows: 1

   * - Corner
     - Pin
     - Arc
     - Found
   * - slow
     - ``preset_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
   * - slow
     - ``preset_n``
     - setup_rising from ``clk`` rise
     - only in 3.3
   * - slow
     - ``rst_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
   * - typical
     - ``preset_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
   * - typical
     - ``preset_n``
     - setup_rising from ``clk`` rise
     - only in 3.3
   * - typical
     - ``rst_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
   * - fast
     - ``preset_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
   * - fast
     - ``preset_n``
     - setup_rising from ``clk`` rise
     - only in 3.3
   * - fast
     - ``rst_n``
     - setup_rising from ``clk`` fall
     - only in 3.3
