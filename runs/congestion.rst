Global-route overflow
=====================

The signed-off layout (``signoff-4``) left the first global route 65 tracks
over the adjusted capacity on 63 gcell edges, and the incremental route after
repair 97 tracks on 86 edges, all with free tracks, so detailed routing
finished clean. Every trial below ran the whole flow from the floorplan at 8
threads on the RTL and constraints of ``signoff-4``, and changed only what its
row says. Overflow is given after the first global route and after the
incremental route that follows repair, which is what detailed routing starts
from. Setup is at SS and hold at FF, both on the router's extraction
(``ROUTED`` lines of ``5_eco.log``).

Where the overflow was
----------------------

The congestion report of ``signoff-4`` put 78 of the 83 overflowing edges in
the east half, 56 of them inside the pending filter (x 130 to 180 µm, y 20 to
50 µm) and the rest along the east edge of the lower right pending bank. By
module, the nets through those edges were 614 pins of ``u_pending_table``
(nearly all of the filter) against 46 of the clock and 8 of ``u_snoop``. The
filter's 17,993 cells are 3,072 scan flops, 3,856 inverters on their
inverted outputs, 128 clock gates and about 11,000 select cells: AND-OR
trees (``AO32``, ``OA332``, ``OA331``, ``AND2`` to ``AND5``) that pick one set
out of 128 for each lookup port. The select cells carry three to eight inputs
each, so where they pack the pin density is highest, while a flop or an
inverter has few pins for its width.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``signoff-4``
     - First route
     - After repair
     - Setup SS
     - Hold FF
     - Router
   * - ``signoff-4``
     - one free site either side of every filter cell
     - 65
     - 97
     - +37.4
     - +14.8
     - 0
   * - ``congestion-a``
     - placement also routability-driven
     - 65
     - 97
     - +37.4
     - +14.8
     - 0
   * - ``congestion-b``
     - two free sites either side of each select cell, none on flops,
       inverters and clock gates
     - 31
     - 19
     - +40.8
     - +15.2
     - 0
   * - ``congestion-c``
     - ``congestion-b`` and routability-driven placement
     - 37
     - 13
     -
     -
     - 3, stopped
   * - ``congestion-e``
     - ``congestion-b`` and one free site either side of the flops,
       inverters and clock gates
     - 411
     - 419
     - +39.5
     - +18.8
     - 0
   * - ``congestion-g``
     - three free sites either side of each select cell
     - 69
     - 46
     - +24.5
     - +18.4
     - 0
   * - ``congestion-h``
     - ``congestion-b`` with the filter held in a region east of the pending
       cluster and under it
     - 1045
     - 3530
     - -8.0 (repair)
     -
     - 1800, stopped
   * - ``congestion-i``
     - ``congestion-b``, no V4 over the macro pin columns, the second set of
       M5 pairs over the stream table too, and routability-driven placement
     - 29
     - 23
     - +31.8
     - +18.8
     - 0
   * - ``congestion-j``
     - ``congestion-b``, no V4 over the macro pin columns, and the second
       set of M5 pairs over the stream table too
     - 38
     - 23
     - +41.8
     - +20.0
     - 0
   * - ``congestion-k``
     - ``congestion-j`` with 8 µm instead of 4 µm between the upper and
       lower pending banks
     - 37
     - 42
     - +49.5
     - +10.4
     - 0
   * - ``congestion-m``
     - ``congestion-l`` with the pending banks in one row of two pairs along
       the north edge instead of a 2x2 cluster
     - 197
     - 274
     - +19.9 (repair)
     -
     - routed; only the figures after repair were kept
   * - ``congestion-l``
     - ``congestion-j`` with the dense M5 straps alternating every 1.35 µm
       over the stream table, the pending cluster and the tracker
       (``ir_closure.rst``)
     - 47
     - 40
     - +26.4
     - +19.6
     - 0
   * - ``ir-m7-straps``
     - ``congestion-l`` with M7 straps west of the pending cluster
       (``ir_closure.rst``); the layout that was kept
     - 41
     - 44
     - +50.0
     - +9.8, +16.0 after the ECO
     - 0

Padding only the select cells took the overflow from 97 to 19 tracks and
gained 3 ps of setup. Padding more (``congestion-g``) spread the selects so far
that their wires crossed more gcells, and padding the flops as well
(``congestion-e``) raised the filter's area past what its neighbourhood holds
at the placement density of 0.62. Routability-driven placement gave the same
figures as ``signoff-4`` on its own, and with the select padding it gained 6
tracks in ``congestion-c`` but none in ``congestion-i``, where it cost 10 ps.

``congestion-c`` and the first grid trial stopped at the ECO's extraction
with a short on M4 at ``u_pending_bank3`` pin ``rdata_out[8]``: the router had
reached the pin with a V4 cut on the M5 track just inside the pin column,
whose M4 landing ran into the bank's VDD stripe 48 nm behind the pins. The
floorplan now blocks V4 over the pin column of every register file, so each
pin is reached on M4 from the channel, and no later trial left a violation.

What is left
------------

The grid of ``ir_closure.rst`` moves the dense M5 straps and adds M7 straps
in the west, and with it the overflow came out at 40 and 44 tracks
(``congestion-l``, ``ir-m7-straps``), spread over the cluster and the filter,
with timing met. The last was kept, because it clears the IR hot spots and
holds every registration on the bump array within the limit. Its figures in
the closing run are in ``runs.rst``.

In ``congestion-j``, 20 of the 23 remaining tracks lie over the lower right
pending bank (x 106.6 to 115.1 µm, y 28 to 47 µm), each one track over a
capacity of 4 to 7. Over a register file only M5 to M7 are free, so every
east-west wire across the bank runs on M6 between the grid's straps. 387 nets
cross that bank between the channel and the east half. Most belong to the
filter, whose lookups come from the store lanes in the west, the snoop port in
the south and the issue unit in the east, so the placer spreads it on both
sides of the cluster. Holding the filter east of the cluster
(``congestion-h``) sent all of those wires over both columns of banks instead,
widening the gap between the banks (``congestion-k``) only moved the
crossing, and a row of two pairs along the north edge (``congestion-m``)
overflowed by 274 tracks at x 140 to 160 µm, y 20 to 50 µm. Closing the last tracks needs either fewer nets across the cluster,
which means a different cluster arrangement in the floorplan, or a filter
split by the side that looks it up, which is an RTL change, and neither was
made. The remaining overflow lies on edges that all have free tracks, and the
detailed router finishes every trial that reaches it with no violation.
