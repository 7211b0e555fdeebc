Floorplan arrangements for release 2.0
======================================

Release 2.0 keeps 1.0's outline and pins, so the arrangement of the macros is
what we can change to clear the global-route overflow that 1.0 left
(``congestion.rst``: 41 tracks after the first global route, 44 after repair,
most of it over the lower right pending bank). Every run below starts from the
merged RTL's synthesis (49,504 cells, 52.29% utilization), places all 419
pins from ``flow/pins_1_0.csv``, and goes to global route and repair at 8 or 4
threads. ``make arrangement`` reports the figures that judge a run:

* nets crossing the pending banks: nets whose global-route guides overlap a
  pending bank by more than 0.6 um and that have no pin on it;
* overflow of the first global route by layer, and the tracks over capacity
  after the incremental route that follows repair, which is where detailed
  routing starts;
* setup at SS and hold at FF after repair, on global-route parasitics;
* the worst static drop of the placed design over all 35 registrations of
  the bump array (``make ir-registrations`` on ``2_place.odb``, limit
  15.1 mV), with the register files at their typical-only figures, so an
  estimate.

The unit spans (``ARRANGE unit`` lines) show where the placer put each unit.
``arrangement_1_0.png`` and ``arrangement_2_0.png`` beside this record are
maps of the placed cells by unit (``scripts/unit_map.py``; orange training,
magenta candidate queue, blue tracker, red pending filter, dark red the rest
of the pending table, green snoop, brown counters, blue-grey boxes the
register files).

What the placer does
--------------------

In every arrangement the filter (18,200 cells, 3,072 flops and the 128-way
select trees of its lookup ports) lands as one block against the east or
south-east, next to the L2 fill pins whose grants it decides, and the tracker
takes the space that is left between the snoop pins and the candidate queue.
The macros decide what the wires between the west half (training, snoop,
candidate queue) and that block have to cross.

.. list-table::
   :header-rows: 1

   * - Run
     - Arrangement
     - Nets over pending banks
     - First route overflow (by layer)
     - After repair
     - Setup SS / hold FF (ps)
     - Worst registration (mV)
   * - ``arr-a0``
     - 1.0's: stream banks in one row along the north edge from x 11 um,
       pending banks in a 2x2 cluster at the north edge in the middle
     - 826
     - 9 (M2 2, M3 2, M5 1, M6 4)
     - 16 on 21 edges
     - +20.8 / +25.0
     - 13.18
   * - ``arr-b``
     - stream row as 1.0; pending banks in one row of two pairs along the
       north edge east of it
     - 469
     - 65 (M2 5, M3 30, M4 1, M5 9, M6 9, M7 11)
     - 22 on 22 edges
     - +27.4 / +25.0
     - 13.03
   * - ``arr-c``
     - stream row as 1.0; pending row along the south edge over the snoop
       pins, 6 um in
     - 661
     - 112 (M2 4, M3 73, M5 12, M6 19, M7 4)
     - 69 on 62 edges
     - +39.6 / +25.0
     - 12.87
   * - ``arr-d``
     - stream halves one above the other at x 11 um (a 2x2 column), pending
       row along the north edge east of it
     - 401
     - 18 (M3 13, M5 3, M7 2)
     - 10 on 13 edges
     - +12.8 / +25.0
     - 15.35, fails
   * - ``arr-d2``
     - ``arr-d`` with three free sites beside the filter's 6- and 8-input
       select cells instead of two
     - 300
     - 20 (M3 17, M5 1, M7 2)
     - 14 on 16 edges
     - +30.5 / +25.0
     - 15.42, fails
   * - ``arr-e``
     - ``arr-d`` with the stream column 24 um in from the west edge
     - 453
     - 34 (M3 23, M4 1, M5 5, M7 5)
     - 13 on 14 edges
     - +28.1 / +25.0
     - 12.17
   * - ``arr-e2``
     - ``arr-e`` with the spare cells, and the grid built on the
       timing-driven placement
     - 461
     - 0
     - 2 on 2 edges
     - +31.7 / +25.0
     - 12.20

``arr-a0`` to ``arr-e`` took the grid's dense M5 ranges from a first global
placement in the floorplan stage, which was then undone. ``arr-e2`` is the
arrangement of release 2.0.

Diagnosis
---------

``arr-a0``, 1.0's arrangement on the merged RTL, overflowed far less than 1.0
did (9 against 41), but it kept 1.0's pattern: the 2x2 cluster stands 71 um
tall in the middle of the die, every wire between the west half and the
filter crosses a bank on M5 to M7 or squeezes under the cluster, and 826 nets
cross the banks. The overflow lay at the mouth of the cluster's channel and
under the lower banks (x 80 to 115 um, y 20 to 55 um).

A row of two pairs is 34 um tall, and ``arr-b`` halved the crossings.
The row then took the north band as far as x 152 um, the tracker moved into
the middle and the filter was pressed against the east edge, where its own
select wires overflowed (x 140 to 190 um, y 20 to 60 um, 61 of 65 tracks).
``arr-c`` put the row over the snoop pins instead; the filter again went
east, now over the full height, and overflowed most.

``arr-d`` stacks the two stream halves into a column in the north-west,
which frees the north band for the pending row next to it and leaves the
whole south-west to the training pipeline, the candidate queue, the counters
and the APB side. Crossings fell to 401 and the overflow after repair to 10,
but the placed drop failed at one registration of the bump array (R0 at
x 87.5 um, y 12.5 um): 15.35 mV on VSS at stream bank 0 in the north-west
corner, where that registration leaves the nearest VSS bumps 45 to 50 um away
and the column packs all four stream banks and the training pipeline into
x 3 to 52 um. Padding the wide select cells (``arr-d2``) moved the tracker and
the filter about and changed neither finding. ``arr-e`` moves the column
24 um in, which puts the store-lane registers and the first training stages
between the lane pins and the banks, as the data flows, and the banks nearer
the bump columns: the worst registration fell to 12.17 mV, the best of all.
Its overflow lay inside the filter (x 150 to 185 um, y 30 to 55 um, 384 of the
478 listed nets were the filter's own).

In ``arr-e`` the first placement of the floorplan stage put the tracker at
x 148 to 190 um, but the timing-driven placement moved it to x 80 to 125 um,
because of the snoop's one-cycle tracker compare from the south pins. The
dense M5 straps of the tracker therefore lay over the filter and took the M5
tracks that its select wires needed. ``arr-e2`` builds the grid in the
placement stage, on the timing-driven placement, so that the dense ranges
follow the units as placed (x 7.8 to 61.2, 67.8 to 137.3 and 79.3 to
146.4 um). The first global route then had no overflow on any layer, repair
left 2 tracks over on 2 edges, and the placed drop stayed at 12.20 mV (1.94%)
at the worst registration (VDD at R0, x 37.5 um, y 12.5 um).

.. code-block:: text

   ARRANGE nets crossing the pending banks: 461 (u_pending_bank1.u_macro 146, u_pending_bank2.u_macro 160, u_pending_bank0.u_macro 114, u_pending_bank3.u_macro 223)
   ARRANGE REPAIR slow setup WNS 31.7 ps, TNS 0.0 ps, hold WNS 49.3 ps, TNS 0.0 ps
   ARRANGE REPAIR fast setup WNS 255.2 ps, TNS 0.0 ps, hold WNS 25.0 ps, TNS 0.0 ps
   ARRANGE first route overflow 0 (M1 0, M2 0, M3 0, M4 0, M5 0, M6 0, M7 0)
   ARRANGE route after repair overflow 2 on 2 congested edges

The arrangement was then kept, and three later changes moved the placement
a little. The clock stage brings both trees to within 15 ps of release 1.1's
insertion (pclk's root buffer beside its pin, and a buffer ahead of clk's root
when the tree comes out early). The last reserved M7 band now runs its full
32 tracks into the die's margin, where the router had used M7 beside the east
pins: the hand-off check found the abstract's obstructions there reaching into
the band. And every port buffer is moved beside its pin after placement, with
a buffer added on each scan input, because with the pins fixed first the
placer had put the ``l2_fill_data`` buffers up to 70 um from their pins, which
made their load 16.8 fF against 1.1's 2.4 fF. The layout of the release has:

.. code-block:: text

   ARRANGE nets crossing the pending banks: 441 (u_pending_bank1.u_macro 142, u_pending_bank2.u_macro 156, u_pending_bank0.u_macro 112, u_pending_bank3.u_macro 213)
   ARRANGE first route overflow 3 (M1 0, M2 0, M3 2, M4 0, M5 0, M6 0, M7 1)
   ARRANGE route after repair overflow 1 on 1 congested edges

Each gcell edge is one track over, at the west edge of the filter, and the
nets through them are the filter's own select wiring and repair buffers. This
is the figure we give for release 2.0: the aim of no overflow at all was met
by ``arr-e2`` and missed by three tracks once the later changes moved the
filter, after the five arrangements above. The detailed router finished with
no violation.

No change was made to the filter's RTL. A copy of its state (about
1,060 um2) does not fit the outline's headroom of about one point of
utilization (180 um2), and with the overflow gone there was no reason for a
smaller change.
