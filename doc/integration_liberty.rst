Hand-off timing models, release 3.0 against 3.1
===============================================

The block's timing models are its Liberty views, one for each corner. Here the port arcs of release
3.1 are set against those of release 3.0, so that the top level can see what it has to absorb.
Release 3.0's figures were extracted from 3.0's final database, corrected hand-off session, release
3.1's from build/handoff/spf_slow.lib, build/handoff/spf_typical.lib, build/handoff/spf_fast.lib,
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
     - 3.0 first
     - 3.1 first
     - Difference
     - 3.0 limit
     - 3.1 limit
     - Difference
   * - Store lane 0
     - setup
     - 206.1
     - 206.1
     - +0.0
     - 272.6
     - 272.6
     - +0.0
   * - Store lane 0
     - hold
     - 146.7
     - 146.7
     - +0.0
     - 194.2
     - 194.2
     - +0.0
   * - Store lane 0
     - clock-to-output, late
     - 447.2
     - 447.2
     - +0.0
     - 746.4
     - 746.4
     - +0.0
   * - Store lane 0
     - clock-to-output, early
     - 406.4
     - 406.4
     - +0.0
     - 635.8
     - 635.8
     - +0.0
   * - Store lane 1
     - setup
     - 198.5
     - 198.5
     - +0.0
     - 265.8
     - 265.8
     - +0.0
   * - Store lane 1
     - hold
     - 147.4
     - 147.4
     - +0.0
     - 194.8
     - 194.8
     - +0.0
   * - Store lane 1
     - clock-to-output, late
     - 538.1
     - 538.1
     - +0.0
     - 838.3
     - 838.3
     - +0.0
   * - Store lane 1
     - clock-to-output, early
     - 402.4
     - 402.4
     - +0.0
     - 631.9
     - 631.9
     - +0.0
   * - L2 request
     - setup
     - 147.5
     - 147.5
     - +0.0
     - 196.4
     - 196.4
     - +0.0
   * - L2 request
     - hold
     - 98.0
     - 98.0
     - +0.0
     - 145.5
     - 145.5
     - +0.0
   * - L2 request
     - clock-to-output, late
     - 549.3
     - 549.3
     - +0.0
     - 850.8
     - 850.8
     - +0.0
   * - L2 request
     - clock-to-output, early
     - 338.1
     - 338.1
     - +0.0
     - 567.7
     - 567.7
     - +0.0
   * - L2 fill
     - setup
     - 139.4
     - 139.4
     - +0.0
     - 207.2
     - 207.2
     - +0.0
   * - L2 fill
     - hold
     - 134.4
     - 134.4
     - +0.0
     - 181.8
     - 181.8
     - +0.0
   * - L2 fill
     - clock-to-output, late
     - 495.7
     - 495.7
     - +0.0
     - 735.1
     - 735.1
     - +0.0
   * - L2 fill
     - clock-to-output, early
     - 430.8
     - 430.8
     - +0.0
     - 615.8
     - 615.8
     - +0.0
   * - Snoop in
     - setup
     - 48.3
     - 48.3
     - +0.0
     - 92.5
     - 92.5
     - +0.0
   * - Snoop in
     - hold
     - 147.9
     - 147.9
     - +0.0
     - 195.3
     - 195.3
     - +0.0
   * - Snoop in
     - clock-to-output, late
     - 381.5
     - 381.5
     - +0.0
     - 681.5
     - 681.5
     - +0.0
   * - Snoop in
     - clock-to-output, early
     - 351.1
     - 351.1
     - +0.0
     - 584.2
     - 584.2
     - +0.0
   * - Snoop answer
     - setup
     - 47.5
     - 47.5
     - +0.0
     - 95.1
     - 95.1
     - +0.0
   * - Snoop answer
     - hold
     - 143.4
     - 143.4
     - +0.0
     - 190.9
     - 190.9
     - +0.0
   * - Snoop answer
     - clock-to-output, late
     - 441.3
     - 441.3
     - +0.0
     - 742.2
     - 742.2
     - +0.0
   * - Snoop answer
     - clock-to-output, early
     - 361.4
     - 361.4
     - +0.0
     - 593.1
     - 593.1
     - +0.0
   * - APB
     - setup
     - 979.0
     - 979.0
     - +0.0
     - 1044.9
     - 1044.9
     - +0.0
   * - APB
     - hold
     - 17.2
     - 17.2
     - +0.0
     - 65.2
     - 65.2
     - +0.0
   * - APB
     - clock-to-output, late
     - 325.0
     - 325.0
     - +0.0
     - 625.7
     - 625.7
     - +0.0
   * - APB
     - clock-to-output, early
     - 196.8
     - 196.8
     - +0.0
     - 426.2
     - 426.2
     - +0.0
   * - Test
     - setup
     - 33.7
     - 33.7
     - +0.0
     - 117.9
     - 117.9
     - +0.0
   * - Test
     - hold
     - 154.0
     - 154.0
     - +0.0
     - 201.5
     - 201.5
     - +0.0
   * - Test
     - clock-to-output, late
     - 467.2
     - 467.2
     - +0.0
     - 768.3
     - 768.3
     - +0.0
   * - Test
     - clock-to-output, early
     - 205.0
     - 205.0
     - +0.0
     - 438.9
     - 438.9
     - +0.0
   * - Resets
     - setup
     - 19.2
     - 19.2
     - +0.0
     - 83.8
     - 83.8
     - +0.0
   * - ``clk``
     - minimum period
     - 965.9
     - 965.9
     - +0.0
     - 965.9
     - 965.9
     - +0.0
   * - ``clk``
     - minimum pulse width
     - 152.3
     - 152.3
     - +0.0
     - 170.7
     - 170.7
     - +0.0
   * - ``clk``
     - insertion delay, late
     - 245.9
     - 245.9
     - +0.0
     - 304.3
     - 304.3
     - +0.0
   * - ``clk``
     - insertion delay, early
     - 190.3
     - 190.3
     - +0.0
     - 235.5
     - 235.5
     - +0.0
   * - ``pclk``
     - minimum period
     - 913.6
     - 913.6
     - +0.0
     - 913.6
     - 913.6
     - +0.0
   * - ``pclk``
     - minimum pulse width
     - 79.1
     - 79.1
     - +0.0
     - 98.3
     - 98.3
     - +0.0
   * - ``pclk``
     - insertion delay, late
     - 80.6
     - 80.6
     - +0.0
     - 139.9
     - 139.9
     - +0.0
   * - ``pclk``
     - insertion delay, early
     - 62.3
     - 62.3
     - +0.0
     - 108.8
     - 108.8
     - +0.0

TT corner (typical)
-------------------

.. list-table:: Worst arcs at TT (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.0 first
     - 3.1 first
     - Difference
     - 3.0 limit
     - 3.1 limit
     - Difference
   * - Store lane 0
     - setup
     - 132.4
     - 132.4
     - +0.0
     - 190.7
     - 190.7
     - +0.0
   * - Store lane 0
     - hold
     - 113.7
     - 113.7
     - +0.0
     - 147.7
     - 147.7
     - +0.0
   * - Store lane 0
     - clock-to-output, late
     - 326.1
     - 326.1
     - +0.0
     - 509.2
     - 509.2
     - +0.0
   * - Store lane 0
     - clock-to-output, early
     - 286.8
     - 286.8
     - +0.0
     - 442.2
     - 442.2
     - +0.0
   * - Store lane 1
     - setup
     - 124.0
     - 124.0
     - +0.0
     - 183.2
     - 183.2
     - +0.0
   * - Store lane 1
     - hold
     - 114.4
     - 114.4
     - +0.0
     - 148.4
     - 148.4
     - +0.0
   * - Store lane 1
     - clock-to-output, late
     - 391.7
     - 391.7
     - +0.0
     - 575.4
     - 575.4
     - +0.0
   * - Store lane 1
     - clock-to-output, early
     - 284.4
     - 284.4
     - +0.0
     - 439.8
     - 439.8
     - +0.0
   * - L2 request
     - setup
     - 95.5
     - 95.5
     - +0.0
     - 139.0
     - 139.0
     - +0.0
   * - L2 request
     - hold
     - 72.4
     - 72.4
     - +0.0
     - 106.3
     - 106.3
     - +0.0
   * - L2 request
     - clock-to-output, late
     - 375.1
     - 375.1
     - +0.0
     - 563.3
     - 563.3
     - +0.0
   * - L2 request
     - clock-to-output, early
     - 241.5
     - 241.5
     - +0.0
     - 396.3
     - 396.3
     - +0.0
   * - L2 fill
     - setup
     - 84.8
     - 84.8
     - +0.0
     - 145.0
     - 145.0
     - +0.0
   * - L2 fill
     - hold
     - 103.8
     - 103.8
     - +0.0
     - 137.8
     - 137.8
     - +0.0
   * - L2 fill
     - clock-to-output, late
     - 361.6
     - 361.6
     - +0.0
     - 512.6
     - 512.6
     - +0.0
   * - L2 fill
     - clock-to-output, early
     - 306.8
     - 306.8
     - +0.0
     - 438.6
     - 438.6
     - +0.0
   * - Snoop in
     - setup
     - 25.5
     - 25.5
     - +0.0
     - 65.5
     - 65.5
     - +0.0
   * - Snoop in
     - hold
     - 115.7
     - 115.7
     - +0.0
     - 149.7
     - 149.7
     - +0.0
   * - Snoop in
     - clock-to-output, late
     - 274.3
     - 274.3
     - +0.0
     - 456.7
     - 456.7
     - +0.0
   * - Snoop in
     - clock-to-output, early
     - 255.2
     - 255.2
     - +0.0
     - 409.8
     - 409.8
     - +0.0
   * - Snoop answer
     - setup
     - 20.3
     - 20.3
     - +0.0
     - 61.8
     - 61.8
     - +0.0
   * - Snoop answer
     - hold
     - 106.3
     - 106.3
     - +0.0
     - 140.3
     - 140.3
     - +0.0
   * - Snoop answer
     - clock-to-output, late
     - 305.1
     - 305.1
     - +0.0
     - 492.4
     - 492.4
     - +0.0
   * - Snoop answer
     - clock-to-output, early
     - 261.4
     - 261.4
     - +0.0
     - 418.5
     - 418.5
     - +0.0
   * - APB
     - setup
     - 639.7
     - 639.7
     - +0.0
     - 697.5
     - 697.5
     - +0.0
   * - APB
     - hold
     - 18.9
     - 18.9
     - +0.0
     - 53.4
     - 53.4
     - +0.0
   * - APB
     - clock-to-output, late
     - 218.5
     - 218.5
     - +0.0
     - 405.3
     - 405.3
     - +0.0
   * - APB
     - clock-to-output, early
     - 136.2
     - 136.2
     - +0.0
     - 290.9
     - 290.9
     - +0.0
   * - Test
     - setup
     - 19.2
     - 19.2
     - +0.0
     - 90.4
     - 90.4
     - +0.0
   * - Test
     - hold
     - 116.9
     - 116.9
     - +0.0
     - 150.8
     - 150.8
     - +0.0
   * - Test
     - clock-to-output, late
     - 325.4
     - 325.4
     - +0.0
     - 512.9
     - 512.9
     - +0.0
   * - Test
     - clock-to-output, early
     - 141.3
     - 141.3
     - +0.0
     - 298.1
     - 298.1
     - +0.0
   * - Resets
     - setup
     - 11.9
     - 11.9
     - +0.0
     - 58.7
     - 58.7
     - +0.0
   * - ``clk``
     - minimum period
     - 773.7
     - 773.7
     - +0.0
     - 773.7
     - 773.7
     - +0.0
   * - ``clk``
     - minimum pulse width
     - 96.2
     - 96.2
     - +0.0
     - 119.1
     - 119.1
     - +0.0
   * - ``clk``
     - insertion delay, late
     - 181.4
     - 181.4
     - +0.0
     - 232.5
     - 232.5
     - +0.0
   * - ``clk``
     - insertion delay, early
     - 141.1
     - 141.1
     - +0.0
     - 173.4
     - 173.4
     - +0.0
   * - ``pclk``
     - minimum period
     - 615.2
     - 615.2
     - +0.0
     - 615.2
     - 615.2
     - +0.0
   * - ``pclk``
     - minimum pulse width
     - 50.8
     - 50.8
     - +0.0
     - 74.9
     - 74.9
     - +0.0
   * - ``pclk``
     - insertion delay, late
     - 58.0
     - 58.0
     - +0.0
     - 110.5
     - 110.5
     - +0.0
   * - ``pclk``
     - insertion delay, early
     - 46.2
     - 46.2
     - +0.0
     - 79.7
     - 79.7
     - +0.0

FF corner (fast)
----------------

.. list-table:: Worst arcs at FF (ps)
   :header-rows: 1
   :widths: 14 20 9 9 9 9 9 9

   * - Ports
     - Arcs
     - 3.0 first
     - 3.1 first
     - Difference
     - 3.0 limit
     - 3.1 limit
     - Difference
   * - Store lane 0
     - setup
     - 93.7
     - 93.7
     - +0.0
     - 139.3
     - 139.3
     - +0.0
   * - Store lane 0
     - hold
     - 97.1
     - 97.1
     - +0.0
     - 121.4
     - 121.4
     - +0.0
   * - Store lane 0
     - clock-to-output, late
     - 257.0
     - 257.0
     - +0.0
     - 378.8
     - 378.8
     - +0.0
   * - Store lane 0
     - clock-to-output, early
     - 217.0
     - 217.0
     - +0.0
     - 330.9
     - 330.9
     - +0.0
   * - Store lane 1
     - setup
     - 84.9
     - 84.9
     - +0.0
     - 131.0
     - 131.0
     - +0.0
   * - Store lane 1
     - hold
     - 97.7
     - 97.7
     - +0.0
     - 122.0
     - 122.0
     - +0.0
   * - Store lane 1
     - clock-to-output, late
     - 309.7
     - 309.7
     - +0.0
     - 430.7
     - 430.7
     - +0.0
   * - Store lane 1
     - clock-to-output, early
     - 215.5
     - 215.5
     - +0.0
     - 329.5
     - 329.5
     - +0.0
   * - L2 request
     - setup
     - 70.9
     - 70.9
     - +0.0
     - 108.3
     - 108.3
     - +0.0
   * - L2 request
     - hold
     - 61.2
     - 61.2
     - +0.0
     - 85.5
     - 85.5
     - +0.0
   * - L2 request
     - clock-to-output, late
     - 284.8
     - 284.8
     - +0.0
     - 404.5
     - 404.5
     - +0.0
   * - L2 request
     - clock-to-output, early
     - 186.2
     - 186.2
     - +0.0
     - 298.1
     - 298.1
     - +0.0
   * - L2 fill
     - setup
     - 57.9
     - 57.9
     - +0.0
     - 103.3
     - 103.3
     - +0.0
   * - L2 fill
     - hold
     - 86.0
     - 86.0
     - +0.0
     - 110.4
     - 110.4
     - +0.0
   * - L2 fill
     - clock-to-output, late
     - 287.7
     - 287.7
     - +0.0
     - 389.4
     - 389.4
     - +0.0
   * - L2 fill
     - clock-to-output, early
     - 235.5
     - 235.5
     - +0.0
     - 335.4
     - 335.4
     - +0.0
   * - Snoop in
     - setup
     - 16.3
     - 16.3
     - +0.0
     - 50.7
     - 50.7
     - +0.0
   * - Snoop in
     - hold
     - 97.0
     - 97.0
     - +0.0
     - 121.3
     - 121.3
     - +0.0
   * - Snoop in
     - clock-to-output, late
     - 216.5
     - 216.5
     - +0.0
     - 336.6
     - 336.6
     - +0.0
   * - Snoop in
     - clock-to-output, early
     - 197.1
     - 197.1
     - +0.0
     - 308.6
     - 308.6
     - +0.0
   * - Snoop answer
     - setup
     - 9.1
     - 9.1
     - +0.0
     - 46.2
     - 46.2
     - +0.0
   * - Snoop answer
     - hold
     - 86.4
     - 86.4
     - +0.0
     - 110.7
     - 110.7
     - +0.0
   * - Snoop answer
     - clock-to-output, late
     - 229.0
     - 229.0
     - +0.0
     - 355.4
     - 355.4
     - +0.0
   * - Snoop answer
     - clock-to-output, early
     - 201.4
     - 201.4
     - +0.0
     - 313.4
     - 313.4
     - +0.0
   * - APB
     - setup
     - 454.9
     - 454.9
     - +0.0
     - 500.3
     - 500.3
     - +0.0
   * - APB
     - hold
     - 17.0
     - 17.0
     - +0.0
     - 42.1
     - 42.1
     - +0.0
   * - APB
     - clock-to-output, late
     - 156.8
     - 156.8
     - +0.0
     - 283.1
     - 283.1
     - +0.0
   * - APB
     - clock-to-output, early
     - 100.9
     - 100.9
     - +0.0
     - 212.9
     - 212.9
     - +0.0
   * - Test
     - setup
     - 9.7
     - 9.7
     - +0.0
     - 67.0
     - 67.0
     - +0.0
   * - Test
     - hold
     - 97.5
     - 97.5
     - +0.0
     - 121.9
     - 121.9
     - +0.0
   * - Test
     - clock-to-output, late
     - 248.5
     - 248.5
     - +0.0
     - 373.4
     - 373.4
     - +0.0
   * - Test
     - clock-to-output, early
     - 104.5
     - 104.5
     - +0.0
     - 217.0
     - 217.0
     - +0.0
   * - Resets
     - setup
     - 5.9
     - 5.9
     - +0.0
     - 37.0
     - 37.0
     - +0.0
   * - ``clk``
     - minimum period
     - 672.6
     - 672.6
     - +0.0
     - 672.6
     - 672.6
     - +0.0
   * - ``clk``
     - minimum pulse width
     - 64.8
     - 64.8
     - +0.0
     - 88.8
     - 88.8
     - +0.0
   * - ``clk``
     - insertion delay, late
     - 145.3
     - 145.3
     - +0.0
     - 189.2
     - 189.2
     - +0.0
   * - ``clk``
     - insertion delay, early
     - 112.0
     - 112.0
     - +0.0
     - 135.2
     - 135.2
     - +0.0
   * - ``pclk``
     - minimum period
     - 452.5
     - 452.5
     - +0.0
     - 452.5
     - 452.5
     - +0.0
   * - ``pclk``
     - minimum pulse width
     - 39.5
     - 39.5
     - +0.0
     - 64.2
     - 64.2
     - +0.0
   * - ``pclk``
     - insertion delay, late
     - 45.9
     - 45.9
     - +0.0
     - 90.8
     - 90.8
     - +0.0
   * - ``pclk``
     - insertion delay, early
     - 36.9
     - 36.9
     - +0.0
     - 61.2
     - 61.2
     - +0.0

Pin capacitance
---------------

.. list-table:: Largest pin capacitance (fF)
   :header-rows: 1

   * - Corner
     - Ports
     - 3.0
     - 3.1
     - Difference
   * - slow
     - Store lane 0
     - 0.714
     - 0.714
     - +0.000
   * - slow
     - Store lane 1
     - 0.794
     - 0.794
     - +0.000
   * - slow
     - L2 request
     - 1.310
     - 1.310
     - +0.000
   * - slow
     - L2 fill
     - 1.224
     - 1.224
     - +0.000
   * - slow
     - Snoop in
     - 0.836
     - 0.836
     - +0.000
   * - slow
     - Snoop answer
     - 1.274
     - 1.274
     - +0.000
   * - slow
     - APB
     - 0.778
     - 0.778
     - +0.000
   * - slow
     - Test
     - 1.258
     - 1.258
     - +0.000
   * - slow
     - Resets
     - 0.722
     - 0.722
     - +0.000
   * - slow
     - Clocks
     - 7.465
     - 7.465
     - +0.000
   * - typical
     - Store lane 0
     - 0.742
     - 0.742
     - +0.000
   * - typical
     - Store lane 1
     - 0.821
     - 0.821
     - +0.000
   * - typical
     - L2 request
     - 1.400
     - 1.400
     - +0.000
   * - typical
     - L2 fill
     - 1.308
     - 1.308
     - +0.000
   * - typical
     - Snoop in
     - 0.863
     - 0.863
     - +0.000
   * - typical
     - Snoop answer
     - 1.363
     - 1.363
     - +0.000
   * - typical
     - APB
     - 0.806
     - 0.806
     - +0.000
   * - typical
     - Test
     - 1.348
     - 1.348
     - +0.000
   * - typical
     - Resets
     - 0.750
     - 0.750
     - +0.000
   * - typical
     - Clocks
     - 7.494
     - 7.494
     - +0.000
   * - fast
     - Store lane 0
     - 0.799
     - 0.799
     - +0.000
   * - fast
     - Store lane 1
     - 0.864
     - 0.864
     - +0.000
   * - fast
     - L2 request
     - 1.540
     - 1.540
     - +0.000
   * - fast
     - L2 fill
     - 1.438
     - 1.438
     - +0.000
   * - fast
     - Snoop in
     - 0.926
     - 0.926
     - +0.000
   * - fast
     - Snoop answer
     - 1.503
     - 1.503
     - +0.000
   * - fast
     - APB
     - 0.849
     - 0.849
     - +0.000
   * - fast
     - Test
     - 1.488
     - 1.488
     - +0.000
   * - fast
     - Resets
     - 0.792
     - 0.792
     - +0.000
   * - fast
     - Clocks
     - 7.542
     - 7.542
     - +0.000

No pin's capacitance changed by more than 0.01 fF.

Arcs that changed
-----------------

No arc differs by more than 1 ps in either figure.

Missing arcs
------------

Every one of the 4338 arcs and 1257 pin capacitances is in both releases.
