Laatzen-SPF power-virus IR report
=================================

This report gives the static IR drop of the hardened block ``spf`` at
power-virus power, for the chip's power team. The figures come from sign-off's
``ir`` check on the final routed database, at SS, 0.63 V and 100 °C, with the
activity of the testbench's power virus. Every figure is an estimate, because
the register files have a typical timing view only and their power is the
specification's fixed figure (see Estimates below).

Stimulus
--------

The power virus is the testbench's workload run (``+test=workload +seed=1``),
as the specification defines it: both store lanes open a new stream every
cycle on different halves of the stream table, the detector requests at
once, the L2 grants every request 64 cycles later so the tracker stays full
and issues at its sustained rate, and a snoop arrives every cycle. Ageing
runs with a long epoch, so the sweep takes every pending-table read that
stores and snoops leave. The activity is taken over the run's sustained
window of 4,000 cycles (495.6 to 4,940.0 ns), and 100% of the netlist's pins
take their activity from it.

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

The bench works the table rates out from the port events, and ``make
macro-rates`` counts the same window's accesses at the macros' own enables
and finds the same rates. The pending banks are written only when a way is
reserved, so no traffic writes them every cycle (DR-9). The macro power below
does not depend on these rates.

Power
-----

.. list-table:: Power at SS by group, sign-off ``power``
   :header-rows: 1

   * - Group
     - Power (mW)
   * - Register files, 4 x 4 mW and 4 x 5 mW, with the nets they drive
     - 36.04
   * - Sequential cells
     - 3.32
   * - Clock tree and clock gates
     - 2.45
   * - Combinational cells
     - 2.15
   * - Total
     - 43.95

Outside the register files' own figures, 4.69 mW is internal power, 2.68 mW
switching and 0.59 mW leakage. The register files' Liberty views charge every clock edge,
which would count the macros twice, so the flow and sign-off read copies
without power groups and add the specification's figure to each instance
(DR-7). ``make macro-power-check`` holds each instance to 4.0 or 5.0 mW.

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
       one in the free part of every 6.14 µm band period and two more over
       each register file, and west of the pending cluster a 0.544 µm strap
       of each net over the whole height in every band period, with nothing
       in the reserved bands
   * - M6
     - horizontal
     - 0.288 µm straps, one under each M8 strap
   * - M5
     - vertical
     - 0.312 µm straps, a VDD and VSS pair every 5.4 µm, alternating every
       1.35 µm over the stream table, the pending cluster and the tracker,
       and four pairs across each register file
   * - M4
     - horizontal
     - the register files' own supply stripes, joined to the M5 straps
   * - M2 and M1
     - horizontal
     - rails along every row, joined to each other and to every M5 strap of
       their net

Every layer change has a via array, because ASAP7 cuts are 6.3 to 17 Ω each.
M8 and M9 carry no signals. M7 keeps one third of its tracks free for the
top level.

Limit
-----

The specification allows 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit is 2.4% at the virus's own
power, 15.1 mV at 0.63 V. This is the block's own drop, from its M9 to the
cells. The drop from the bumps through the package and the top level's metal
adds to it, and the chip's budget for that path comes on top.

Worst drop before and after the fixes
-------------------------------------

"Before" is the block with its first grid and stream-table place, rebuilt
with ``make final GRID=first`` and otherwise the same flow, and "after" is
the final database. Both ran sign-off's ``power`` and ``ir`` checks with the
same workload, on a routed block with extracted wires. "After" is the sign-off
run of the Release 1.0 layout (``runs/runs.rst``).

.. list-table:: Sign-off ``ir`` at power-virus power
   :header-rows: 1

   * - Rail
     - Before
     - After
   * - VDD
     - 17.8 mV (2.83%) at ``u_stream_bank0`` (5.28, 82.85) µm
     - 10.8 mV (1.71%) at ``u_stream_bank0`` (15.26, 82.85) µm
   * - VSS
     - 10.1 mV (1.61%) at ``u_stream_bank3`` (58.35, 82.85) µm
     - 8.95 mV (1.42%) at ``u_stream_bank3`` (68.38, 82.85) µm

The fixes were, in order: the stream-table pairs moved 10 µm in from the west
edge, since the corner bank lay farthest from every VDD bump; four M5 pairs
instead of two across each register file, and two more M7 connections over
it in every band period, since a bank's whole current climbs through them;
M5 straps that alternate every 1.35 µm over the stream table, the pending
cluster and the tracker; and M7 straps of both nets west of the pending
cluster, whose sheet resistance is close to M9's. Spreading the clock buffers was tried and gave no
gain (``runs/ir_routed.rst``). ``runs/ir_placed.rst`` and
``runs/ir_closure.rst`` record each step.

.. list-table:: Split of the worst cell pin by layer, ``make ir-final`` (mV)
   :header-rows: 1

   * - Layers
     - VDD
     - VSS
   * - M9 and M8
     - 7.79
     - 6.29
   * - V8 to V5 and M7
     - 0.08
     - 0.05
   * - M6 and M5
     - 0.13
     - 0.09
   * - V4 to V2, M4 and M3
     - 0.36
     - 0.20
   * - M2, M1 and V1
     - 0.73
     - 1.35
   * - Total
     - 9.09
     - 7.98

The split is the project's own solve of the same database (``make
ir-final``), which makes each group of layers ideal in turn. It reads 0.5 to
0.7 mV below sign-off on the worst macro points (10.15 mV on VDD and 8.42 mV
on VSS). The worst cell pins are
``clkbuf_leaf_52_clk`` at (28.9, 94.8) µm on VDD and ``clkbuf_leaf_57_clk``
at (61.6, 94.5) µm on VSS, leaf clock buffers of the macro clock pins in the
top rows of the stream-table channels. Most of the drop is on M9 and M8, over
the 58 µm from the nearest VDD bump to the north-west stream bank.

.. figure:: ../runs/ir_drop_VDD.png

   VDD drop after the fixes, from sign-off's node voltages.

.. figure:: ../runs/ir_drop_VSS.png

   VSS drop after the fixes.

Bump registration
-----------------

``make ir-final-registrations`` solves both rails for the block at every
phase of the bump array in steps of 12.5 µm, and for the three mirrored
copies. The block's M9 carries straps of both nets every 3 µm, so a pad of
either net lies over straps of its own net wherever it falls. The worst of
the 35 registrations puts the bump rows at y = 12.5 and 62.5 µm and the
nearest VSS bump 66 µm from the north-west stream banks. It reads 13.60 mV
(2.16%) on VSS in the project's solver, and 14.5 mV (2.30%) at
``u_stream_bank0`` in sign-off's ``ir`` on the same feed points, within the
limit. The integration notes therefore allow any registration on that grid
and mirrored copies. Phases between the grid points were not run.

Release 1.1
-----------

The ECO of release 1.1 adds 52 cells in place of fill and leaves the grid as
it was, so its drop is 1.0's. Sign-off's ``ir`` on the ECO's database with the
same workload and feed points (``spf-eco`` in ``release-1.1``):

.. list-table::
   :header-rows: 1

   * - Rail
     - Release 1.0 (``release-1.0``)
     - Release 1.1 (``release-1.1``)
   * - VDD
     - 10.8 mV (1.71%) at ``u_stream_bank0`` (15.26, 82.85)
     - 10.8 mV (1.71%) at ``u_stream_bank0`` (15.26, 82.85)
   * - VSS
     - 8.95 mV (1.42%) at ``u_stream_bank3`` (68.38, 82.85)
     - 8.96 mV (1.42%) at ``u_stream_bank3`` (68.38, 82.85)
   * - Power at the workload
     - 43.95 mW
     - 43.96 mW

The project's solver gives VDD 10.15 mV and VSS 8.42 mV on the nominal bump
map for both releases, and 13.60 mV (2.16%) at the worst of the 35
registrations (``make ir-final-registrations`` on each database).

Estimates
---------

* The register files have a typical timing and power view only. Their power is
  the specification's 4 and 5 mW an instance whatever the access rate, and
  their current enters the grid at their pins.
* The activity comes from a simulation without cell delays, so glitch power is
  left out.
* The supplies at the feed points are ideal, and the package and the top
  level's metal are not modelled.
* The per-layer split and the registrations come from the project's own
  solver, which reads 0.5 to 0.7 mV below sign-off's.
