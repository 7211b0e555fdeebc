First placement at full size
============================

The floorplan sizes a 2:1 core for 52% utilization from the synthesized area
(flops counted at their scan size, plus the macros). At depth 44 that gave a
core of 191.916 x 96.120 um in a die of 194.076 x 98.280 um. The two
stream-table pairs stand flush with the north edge in the west, the four
pending banks form a 2x2 cluster on the north edge in the centre, and the pins
sit by edge. 9,124 flops were swapped for scan flops after the floorplan, and
eight chains were stitched by location after the first global placement:
seven of 1,291 or 1,292 ``clk`` flops and one of 84 ``pclk`` flops.

Placement with timing repair at SS, ideal clocks, 5% OCV and 33 ps of setup
uncertainty:

.. list-table::
   :header-rows: 1

   * - Run
     - Depth
     - Setup WNS (ps)
     - TNS (ps)
     - SLVT
   * - ``place-depth40``
     - 40
     - +32.6
     - 0
     - 4.2%
   * - ``place-depth44``
     - 44
     - +43.9
     - 0
     - 4.9%

The worst ``clk`` paths after placement are the 32-bit event counters'
increments::

    Startpoint: u_counters.count[544]$_SDFF_PP0_
    Endpoint: u_counters.count[575]$_SDFF_PP0_
    Path Group: clk
                                     43.95   slack (MET)

The snoop lookup path that synthesis had estimated 244 ps short closed in
placement repair. Hold was not judged, since the clock is ideal until the tree
is built. The store-lane port registers sit 42 to 59 um in from the west edge
instead of along it, which the clock-tree stage must watch for port skew.
