Laatzen-SPF power-virus IR report
=================================

This report gives the static IR drop of the hardened block ``spf`` of release
2.0 at power-virus power, for the chip's power team. The signed-off figures
come from sign-off's ``ir`` check in ``record-2.0``, on the final routed
database, at SS, 0.63 V and 100 °C, with the activity of the testbench's power
virus. The per-layer split and the bump registrations come from the
project's own solver on the same database (``make ir-final`` and ``make
ir-final-registrations``), and so does the first grid's drop, on a rebuild of
the layout with that grid (below). Every figure is an estimate, because the
register files have a typical timing view only and their power is the
specification's fixed figure (see Estimates below).

Release 2.1 changes 22 spare gates and 47 nets in metal only and moves no
supply shape, so its drop is 2.0's. Sign-off's ``ir`` check of ``spf-eco`` in
``release-2.1`` gave VDD 9.13 mV (1.45%) at ``u_stream_bank0`` and VSS 8.74 mV (1.39%) at
``clkbuf_leaf_143_clk``, at 44.04 mW, and ``make ir-final-registrations`` on
its database gave a worst registration of 12.58 mV (2.00%) on VSS, all equal
to the 2.0 figures below.

Stimulus
--------

The power virus is the testbench's workload run (``+test=workload +seed=1``),
as the specification defines it: both store lanes open a new stream every
cycle on different halves of the stream table, the detector requests at
once, the L2 grants every request 64 cycles later so the tracker stays full
and issues at its sustained rate, and a snoop arrives every cycle. Ageing
runs with a long epoch, so the sweep takes every pending-table read that
stores and snoops leave.

Sign-off's ``power`` check annotates 100% of the 249,252 netlist pins from
this run and averages over the whole run of 6,069 ns, reset included. The
project's solver takes the activity over the run's sustained window of 4,000
cycles (495.6 to 4,940.0 ns), where 100% of its 249,671 pins are annotated.
The workload runs of ``record-2.0`` and of ``make ir-final`` both measured
these rates:

.. list-table:: Rates that the workload run measured
   :header-rows: 1

   * - Figure
     - Value
   * - Requests per 1,000 cycles (``issue_per_kcycle``)
     - 655
   * - Tracker entries in use (``tracker_entries``)
     - 44
   * - Stream-table reads and writes, per bank per cycle
     - 1.0 and 1.0
   * - Pending-table reads and writes, per bank per cycle
     - 1.0 and 0.164
   * - Snoops per cycle
     - 1.0

The bench works the table rates out from the port events. ``make
macro-rates`` counted the same window's accesses at the macros' own enables
on release 1.0's RTL and found the same rates, and it has not been repeated
on 2.0's. The pending banks are written only when a way is reserved, so no
traffic writes them every cycle (DR-9). The macro power below does not depend
on these rates.

Power
-----

.. list-table:: Power at SS by group, sign-off ``power`` in ``record-2.0``
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Register files, 4 x 4 mW and 4 x 5 mW, with the nets they drive
     - 36.04
   * - Sequential cells
     - 3.31
   * - Clock tree and clock gates
     - 2.59
   * - Combinational cells
     - 2.10
   * - Total
     - 44.04

Outside the register files' own figures, 4.79 mW is internal power, 2.66 mW
switching and 0.59 mW leakage. The register files' Liberty views charge every
clock edge, which would count the macros twice, so the flow and sign-off read
copies without power groups and add the specification's figure to each
instance (DR-7). ``make macro-power-check`` holds each instance to 4.0 or
5.0 mW, and on 2.0's database every instance counts 4.000 or 5.000 mW.

The project's solver works at 44.5 mW (8.5 mW in the cells) over its window,
which leaves out the reset and the start of the run.

Bumps and feed points
---------------------

Supply enters from a bump array at 50 µm pitch over the block. Bump (*i*,
*j*) lies at (25 + 50 *i*, 25 + 50 *j*) µm from the die's lower-left corner
and carries VDD where *i* + *j* is even and VSS where it is odd, with a 16 µm
pad over M9. The die of 193.212 x 98.010 µm holds eight bumps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (µm)
     - Feed points
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75)
     - 55
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75)
     - 50

Each pad feeds every M9 strap of its net that lies under it, at points 4 µm
apart along the strap (``flow/bumps.tcl`` writes them into
``signoff/spf.toml``). The pads at x = 175 µm reach past the east edge, and
only their part over the die is fed.

Grid
----

The grid is built in the placement stage, after the timing-driven global
placement. Its dense M5 ranges follow the placed macros and the middle 90% of
each unit's cells, and in the release layout they are x = 7.8 to 61.2 µm (the
stream table with the training pipeline), 67.8 to 137.3 µm (the pending
banks) and 79.3 to 146.4 µm (the tracker with the issue unit).

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Shapes
   * - M9
     - vertical
     - 2 µm straps at 1 µm spacing, VDD and VSS alternating every 3 µm
   * - M8
     - horizontal
     - the same, joined to M9 at every crossing by via arrays at a cut pitch
       of 0.114 µm
   * - M7
     - vertical
     - 0.544 µm connections from each M8 strap down to the M6 strap under it,
       one in the free part of every 6.14 µm band period and two more in each
       period over a pending bank; over the stream table and the training
       pipeline (up to x = 61.2 µm) a 0.544 µm strap of each net over the
       whole height in every band period, joined to every M8 and M6 strap of
       its net; nothing in the reserved bands
   * - M6
     - horizontal
     - 0.288 µm straps, one under each M8 strap
   * - M5
     - vertical
     - 0.312 µm straps, a VDD and VSS pair every 5.4 µm, alternating every
       1.35 µm over the three dense ranges, and four pairs across each
       register file
   * - M4
     - horizontal
     - the register files' own supply stripes, joined to the M5 straps
   * - M2 and M1
     - horizontal
     - rails along every row, joined to each other and to every M5 strap of
       their net

The placement log of the release layout counts 1,059 M7 connections and 20
M7 straps. Every layer change has a via array, because ASAP7 cuts are 6.3 to
17 Ω each. M8 and M9 carry no signals. M7 keeps one third of its tracks free
for the top level (33.5% of the tracks over the core are reserved).

Limit
-----

The specification allows 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit is 2.4% at the virus's own
power, 15.1 mV at 0.63 V. This is the block's own drop, from its M9 to the
cells. The drop from the bumps through the package and the top level's metal
adds to it, and the chip's budget for that path comes on top.

Worst drop before and after the fixes
-------------------------------------

"Before" is the 2.0 layout rebuilt with ``make final GRID=first``, which
draws the first grid on the same floorplan and otherwise runs the same flow.
The macros stand at the same places in both layouts. The first grid has the
M5 base pairs everywhere and a second set of pairs 1.35 µm to their right over
the pending banks and the tracker only, two M5 pairs across each register
file, no extra M7 connections over the macros and no M7 straps. "After" is
the final grid. Both layouts ran ``make ir-final`` with the same workload on
extracted wires, and sign-off's ``ir`` ran on the final one only.

.. list-table:: Worst drop at power-virus power
   :header-rows: 1

   * - Rail
     - First grid, ``make ir-final``
     - Final grid, ``make ir-final``
     - Final grid, sign-off (``record-2.0``)
   * - VDD
     - 12.75 mV (2.02%) at ``u_stream_bank0`` (29.3, 82.8) µm
     - 8.79 mV (1.40%) at ``u_stream_bank0`` (29.3, 82.8) µm
     - 9.13 mV (1.45%) at ``u_stream_bank0`` (29.3, 82.8) µm
   * - VSS
     - 11.37 mV (1.80%) at ``u_stream_bank3`` (49.7, 50.8) µm
     - 8.27 mV (1.31%) at ``clkbuf_leaf_143_clk`` (78.7, 95.0) µm
     - 8.74 mV (1.39%) at ``clkbuf_leaf_143_clk`` (78.7, 95.0) µm
   * - VDD under cells
     - 10.64 mV at ``clkbuf_leaf_59_clk`` (42.9, 94.2) µm
     - 8.18 mV at ``clkbuf_leaf_136_clk`` (22.5, 85.0) µm
     -
   * - VSS under cells
     - 8.86 mV at ``clkbuf_leaf_184_clk`` (89.6, 94.5) µm
     - 8.27 mV at ``clkbuf_leaf_143_clk`` (78.7, 95.0) µm
     -

The fixes are the ones that 1.0's closure found: four M5 pairs instead of two
across each register file, since a bank's whole current climbs through them,
and two more M7 connections in every band period over each pending bank; M5
straps that alternate every 1.35 µm over the dense ranges, so that no rail
runs more than about 1.35 µm to a strap of its own net; and M7 straps of both
nets over the stream table and training, whose sheet resistance is close to
M9's. The split below shows where they act.

.. list-table:: Split of the worst point of each rail by layer, ``make ir-final`` (mV, rounded)
   :header-rows: 1

   * - Layers
     - VDD, first grid
     - VDD, final grid
     - VSS, first grid
     - VSS, final grid
   * - M9 and M8
     - 6.97
     - 6.28
     - 5.05
     - 6.54
   * - V8 to V5 and M7
     - 0.75
     - 0.47
     - 0.77
     - 0.05
   * - M6 and M5
     - 4.08
     - 1.68
     - 4.47
     - 0.07
   * - V4 to V2, M4 and M3
     - 0.95
     - 0.36
     - 1.07
     - 0.16
   * - M2, M1 and V1
     - 0.00
     - 0.00
     - 0.00
     - 1.44
   * - Total
     - 12.75
     - 8.79
     - 11.37
     - 8.27

The solver makes each group of layers ideal in turn and reports how much the
drop at the worst point falls. The worst points of the first grid and of the
final VDD rail are register-file pins on M4, so M2 and M1 take no part there.
At the north-west stream bank the final grid takes 2.4 mV off M6 and M5,
0.7 mV off M9 and M8 and 0.6 mV off V4 to V2, M4 and M3.

On VSS the worst drop falls by 3.1 mV, and its place moves from stream
bank 3 to a leaf clock buffer near the top of the channel east of pending
bank 0. M9 and M8 carry 6.54 mV of the drop there, and the rails M2, M1 and V1
1.44 mV, less than the 1.95 mV under the first grid's worst VSS cell. The
rails' share comes from the channel's first VSS strap, at x = 78.3 µm, which
reaches 2 nm into bank 0's 2 µm halo and stops below the pending row, so the
rails under the buffer run 2.3 µm to the next VSS strap at x = 81.0 µm (final
DEF). The first grid had VSS straps at 79.7 and 81.0 µm there. The buffer's
drop in sign-off stays 6.4 mV below the limit.

Release 1.0 went through the same comparison with sign-off's ``ir``. Its
first grid, with the stream-table pairs flush with the west edge, read
17.8 mV (2.83%) on VDD (``ir-first``), above the limit, and its final layout
10.8 mV (1.71%) on VDD and 8.95 mV (1.42%) on VSS (``record-17a9a49``).
``runs/ir_placed.rst`` and ``runs/ir_closure.rst`` record each step, and
``runs/ir_routed.rst`` the spreading of the clock buffers, which gave no gain.

.. figure:: ../runs/ir_drop_VDD.png

   VDD drop of release 2.0's final layout, from sign-off's node voltages in
   ``record-2.0`` (``make drop-maps``): 9.13 mV at most, at
   ``u_stream_bank0``.

.. figure:: ../runs/ir_drop_VSS.png

   VSS drop of release 2.0's final layout in ``record-2.0``: 8.74 mV at
   most, at the top row of the channel east of pending bank 0.

Bump registration
-----------------

``make ir-final-registrations`` solves both rails for the block at every
phase of the bump array in steps of 12.5 µm (x = 0 to 87.5 µm and y = 0 to
37.5 µm), and for the three mirrored copies. The block's M9 carries straps of
both nets every 3 µm, so a pad of either net lies over straps of its own net
wherever it falls. On 2.0's database every one of the 35 registrations stays
within the limit.

.. list-table:: Worst registrations, project's solver
   :header-rows: 1

   * - Rail
     - Phase of bump (0, 0)
     - Worst drop
   * - VSS
     - x = 87.5, y = 12.5 µm
     - 12.58 mV (2.00%) at ``u_stream_bank0`` (29.3, 82.8) µm
   * - VDD
     - x = 37.5, y = 12.5 µm
     - 12.56 mV (1.99%) at ``u_stream_bank0`` (29.3, 82.8) µm

Both put the bump rows at y = 12.5 and 62.5 µm. At the worst one the nearest
VSS pad centre, (87.5, 62.5) µm, lies 62 µm from the worst point of the
north-west stream bank. Sign-off's ``ir`` was not run at these feed points for
2.0. For 1.0 it read 0.9 mV above the project's solver at the worst
registration (14.5 against 13.60 mV), and the same offset here would still
leave 1.6 mV to the limit. The integration notes therefore allow any
registration on that grid and mirrored copies. Phases between the grid points
were not run.

Release 2.0 against release 1.1
-------------------------------

The ECO of release 1.1 added 52 cells to 1.0's layout and left the grid as it
was, so 1.1's drop was 1.0's. Release 2.0 is a new floorplan with the same
outline, workload and feed points.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``release-1.1``)
     - Release 2.0 (``record-2.0``)
   * - VDD
     - 10.8 mV (1.71%) at ``u_stream_bank0`` (15.26, 82.85)
     - 9.13 mV (1.45%) at ``u_stream_bank0`` (29.3, 82.8)
   * - VSS
     - 8.96 mV (1.42%) at ``u_stream_bank3`` (68.38, 82.85)
     - 8.74 mV (1.39%) at ``clkbuf_leaf_143_clk`` (78.7, 95.0)
   * - Worst of 35 registrations, project's solver
     - 13.60 mV (2.16%), VSS
     - 12.58 mV (2.00%), VSS
   * - Power at the workload
     - 43.96 mW
     - 44.04 mW

VDD falls by 1.7 mV. The stream banks now stand in a column 24 µm in from the
west edge, and the worst VDD point lies 14 µm farther east than in 1.1, nearer
the VDD bump at (75, 75) µm. VSS falls by 0.2 mV, and its worst point is no
longer a stream bank but the leaf clock buffer near the top of the channel
east of pending bank 0 (see above). The worst registration improves by
1.0 mV.

Estimates
---------

* The register files have a typical timing and power view only. Their power is
  the specification's 4 and 5 mW an instance whatever the access rate, and
  their current enters the grid at their pins.
* The activity comes from a simulation without cell delays, so glitch power is
  left out.
* The supplies at the feed points are ideal, and the package and the top
  level's metal are not modelled.
* The per-layer split, the first grid's figures and the registrations come
  from the project's own solver, which reads 0.3 mV (VDD) and 0.5 mV (VSS)
  below sign-off's on 2.0's database at the signed-off phase.
