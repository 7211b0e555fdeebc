First routing
=============

These runs took the placed block through the clock tree, global and detailed
routing for the first time (``make route``, then ``make final``). Each row is
one run of the whole chain from the floorplan, with the detailed router's
violations at the end of its last round.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route over adjusted capacity
     - Violations left
   * - ``route-1``
     - first run, macros on the 0.048 µm grid
     - 174 tracks on 162 edges
     - 985
   * - ``route-2``
     - register-file pins centred on M3 tracks
     - 173 tracks on 155 edges
     - 1,239
   * - ``route-3``
     - register-file pins halfway between M5 tracks
     - 173 tracks on 155 edges
     - 16
   * - ``route-4``
     - M7 power connections only over the M6 strap
     - 174 tracks on 162 edges
     - 0
   * - ``route-5``
     - reset ports timed for hold in the flow (new placement)
     - 198 tracks on 181 edges
     - 100
   * - ``route-6``
     - a free site beside every pending-filter cell
     - 65 tracks on 63 edges
     - 0

Every global route left some edges over the capacity that the layer
adjustments allow (0.4 on M2, 0.2 above), and the router reported free tracks
on all of them. No edge was short of real tracks.

Register-file pins
------------------

In ``route-1``, 650 of the 985 violations were M4 spacing, end-of-line and
shorts at the left edge of pending banks 2 and 3 (x = 106.9 µm), for example::

  Short net:_0453_ net:VDD 106.9440 26.2070 106.9690 26.2090 on M4
  Metal Spacing net:_0456_ inst:u_pending_bank3.u_macro 106.9310 26.6400 106.9960 26.6640

The 128x64 bank's LEF starts its M4 supply stripes 24 nm behind its 24 nm
signal pins (the 64x64 bank leaves 72 nm). Banks 2 and 3 stood with their pin
column right under an M5 track, so the router reached each pin by a via from
M5, and the via's M4 landing ran past the pin into the stripe. Banks 0 and 1,
mirrored, had their pins between M5 tracks and were reached on M4, cleanly.
Centring the pins on M3 tracks (``route-2``) moved the fault to banks 0 and 1,
which confirmed the cause. The floorplan now puts every macro's pin column
halfway between two M5 tracks, and the pins' violations went away
(``route-3``).

The 16 left were M6 spacing between one VSS strap and the M7 power connection
beside it, near the east edge. pdngen trims each M6 strap at its last M5
crossing, and the last connection stood past that end. Connections are now
placed only over the M6 strap (``route-4``: 1,176 instead of 1,192).

Pending filter
--------------

Timing the reset ports for hold in the layout changed the placement, and
``route-5`` ended with 100 violations, 89 of them on nets of the pending table
and most on M2 (end-of-line and keep-out) between x = 135 and 150 µm and
y = 5 and 50 µm. Of the 3,400 cells in that area, 2,840 belong to the
pending filter, whose 3,072 flops and 128-way selects pack pins densely. The
global route called the same area the tightest (110% of what detailed
routing fills at (144.8, 42.2) µm). Routability-driven placement changed
nothing there. A free site on either side of each of the filter's 17,993
cells (``flow/place.tcl``) cut the edges over capacity from 181 to 63, and the
router finished with none (``route-6``). Placement then met setup by 5.0 ps
instead of 30.7 ps, and the tree's repair closed it again.

Timing and extraction
---------------------

The routed figures first read +101 ps of setup at SS. The timer had seen none
of the extracted wires, which reach it only after a SPEF is written and read
back; sign-off's first run read +38.9 ps. With the SPEF read back, the flow's
own figure is +37.4 ps at SS and hold +14.8 ps at FF (``route-6``). The hold
ECO of the earlier runs had inserted 118 to 133 delay buffers against wireless
timing; on real parasitics it finds no endpoint under its 10 ps margin.
