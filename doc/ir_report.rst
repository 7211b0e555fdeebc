Laatzen-SPF power-virus IR report
=================================

Release 3.3 is a new layout, ``3.3-a1``, on release 3.0's outline, pins,
grid and bump feed points, signed off in run ``release-3.3``. There the
static drop at virus power was VDD 1.62% (10.2 mV at ``u_stream_bank0``) and
VSS 1.57% (9.86 mV under ``clkbuf_leaf_55_clk``) at 48.79 mW and 1 GHz, and
1.46% and 1.41% at 43.97 mW and 900 MHz. The project's own step on the final
database read VDD 9.81 mV and VSS 9.46 mV, and 14.02 mV (2.23%, VSS) at the
worst of the 35 bump registrations, against 15.1 mV. The sections below
describe release 3.0's layout, from which 3.3 keeps the grid and the fixes of
the hot spots, and give 3.0's figures.

This report gives the static IR drop of the hardened block ``spf`` of release
3.0 at power-virus power, for the chip's power team. Release 3.0 clocks
``clk`` at 1 GHz. It was built anew from the RTL on release 1.0's outline,
pins and bump registration. Its final database, layout ``3.0-a4`` of
``runs/closure_1g.rst``, is signed off in run ``release-3.0``, at 1 GHz with
the configuration ``spf_1g`` and at 900 MHz with ``spf``. The signed-off
figures come from sign-off's ``ir`` check in that run, on the final routed
database, at SS, 0.63 V and 100 °C, with the activity of the testbench's power
virus at each clock. The per-layer split and the bump registrations come from
the project's own solver on the same database at 1 GHz power (``make
ir-final`` and ``make ir-final-registrations`` in ``release-3.0``), and so do
the ``make ir-final`` figures of the earlier layouts (below). Every
figure is an estimate, because the register files have a typical timing view
only and their power is the specification's fixed figure (see Estimates
below).

Stimulus
--------

The power virus is the testbench's workload run (``+test=workload +seed=1``),
as the specification defines it: both store lanes open a new stream every
cycle on different halves of the stream table, the detector requests at
once, the L2 grants every request 64 cycles later so the tracker stays full
and issues at its sustained rate, and a snoop arrives every cycle. Ageing
runs with a long epoch, so the sweep takes every pending-table read that
stores and snoops leave.

Each configuration runs the workload at its own clock, 1.0 ns for ``spf_1g``
and 1.1111 ns for ``spf``. Sign-off's ``power`` check annotates 100% of the
253,793 netlist pins from the run at either clock and averages over the
whole run, reset included, which lasts 5,529 ns at 1.0 ns and 6,069 ns at
1.1111 ns. The project's solver runs the workload at 1.0 ns and takes the
activity over the run's sustained window of 4,000 cycles (450.0 to
4,450.0 ns), where 100% of its 254,212 pins are annotated.
The workload runs of both sign-offs and of ``make ir-final`` in
``release-3.0`` all measured these rates:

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
macro-rates`` counts the same window's accesses at the macros' own enables,
and on 3.0's RTL at 1.0 ns (``release-3.0``) it found the same rates, as it
had on release 1.0's. The pending banks are written only when a way is
reserved, so no traffic writes them every cycle (DR-9). The macro power below
does not depend on these rates.

Power
-----

.. list-table:: Power at SS by group, sign-off ``power`` in ``release-3.0`` (mW)
   :header-rows: 1

   * - Group
     - 1 GHz (``spf_1g``)
     - 900 MHz (``spf``)
   * - Register files, with the nets they drive
     - 40.05
     - 36.04
   * - Sequential cells
     - 3.72
     - 3.35
   * - Clock tree and clock gates
     - 2.86
     - 2.58
   * - Combinational cells
     - 2.41
     - 2.24
   * - Total
     - 49.03
     - 44.21

The register files count 4.445 mW for each 64x64 instance and 5.556 mW for
each 128x64 instance at 1 GHz, 40.00 mW for the eight, and 4 and 5 mW at
900 MHz, 36.00 mW (``signoff/spf_1g.limits.toml`` and
``signoff/spf.limits.toml``). The rest of the 1 GHz run, summed over its
``power/instances.tsv``, is 5.40 mW of internal power, 2.99 mW switching and
0.64 mW leakage, and that of the 900 MHz run 4.87, 2.70 and 0.64 mW. The
switching figures include the 0.04 mW of the nets that the register files
drive. SLVT cells, 6.4% of the cells, leak 0.40 mW of the 0.64 mW.

Leakage was 1.09 mW on ``3.0-a3`` (``record-3.0-1g``), with 15.8% of the cells
SLVT, and fell by 0.45 mW with the Vt step of ``3.0-a4``. The 1 GHz total fell
by 0.38 mW, from 49.41 mW, because internal and switching power came out
0.06 and 0.02 mW higher on the new placement.

The 1 GHz figures are higher because both runs read the same database and a
workload that makes the same transitions in every cycle, and at 1 GHz there
are 11% more cycles in each second. The cells' internal and switching power
grow with the clock, and the register files' figures are scaled with it
because each is the power of a read and a write every cycle. Leakage does not
depend on the clock. From 900 MHz to 1 GHz the cells' internal and
switching power rise from 7.57 to 8.39 mW and the register files from 36.04
to 40.05 mW, while leakage stays at 0.64 mW. The total rises by 10.9%, and
sign-off's drop on each rail by 11%, because static drop is linear in
current. The 1 GHz figures are therefore the ones held to the limit.

The register files' Liberty views charge every clock edge, which would count
the macros twice, so the flow and sign-off read copies without power groups
and add the grade's figure to each instance (DR-7). ``make
macro-power-check`` holds each instance to that figure, and it passed on
``3.0-a4``'s database with the 1 GHz figures (``release-3.0``).

The project's solver works at 49.7 mW (9.7 mW in the cells) over its window
at 1.0 ns, which leaves out the reset and the start of the run.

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
apart along the strap. ``flow/bumps.tcl`` finds them in the placement stage,
and ``flow/update_sources.tcl`` writes them into the ``[power]`` table of
``signoff/spf_block.toml``, which both configurations include. They are the
same points as in release 2.0. The pads at x = 175 µm reach past the east
edge, and only their part over the die is fed.

Grid
----

The grid is release 2.0's (``flow/pdn.tcl``). It is built in the placement
stage, after the timing-driven global placement. Its dense M5 ranges follow
the placed macros and the middle 90% of each unit's cells, and in the release
layout they are x = 3.4 to 55.8 µm (the stream table with the training
pipeline), 67.8 to 137.3 µm (the pending banks) and 81.7 to 123.1 µm (the
tracker with the issue unit). ``3.0-a3``'s placement put two of these ends at
3.3 and 81.8 µm, and the straps came out the same: the supply shapes in the
final DEFs of ``3.0-a3`` and ``3.0-a4`` are identical.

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
       pipeline (up to x = 55.8 µm) a 0.544 µm strap of each net over the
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

The placement log of the release layout counts 1,059 M7 connections and 18
M7 straps (2.0 had 20, with its stream range reaching 61.2 µm). Every layer
change has a via array, because ASAP7 cuts are 6.3 to 17 Ω each. M8 and M9
carry no signals. M7 keeps one third of its tracks free for the top level
(33.5% of the tracks over the core are reserved).

Limit
-----

The specification allows 3% per rail at 1.25 times the power-virus power.
Static drop is linear in current, so the limit is 2.4% at the virus's own
power, 15.1 mV at 0.63 V, in both configurations. This is the block's own
drop, from its M9 to the cells. The drop from the bumps through the package
and the top level's metal adds to it, and the chip's budget for that path
comes on top.

Worst drop before and after the fixes
-------------------------------------

Release 3.0 needed one fix of its own, in the clock tree. Its first routed
layout, attempt ``3.0-a2`` of ``runs/closure_1g.rst``, failed the project's
registration sweep at 1 GHz power. The worst of the 35 bump registrations read
15.31 mV (2.43%) on VSS, above the limit, under ``clkbuf_leaf_183_clk`` at
(36.0, 94.5) µm. At nominal registration the VSS worst was 11.22 mV under
``clkbuf_leaf_165_clk``, of which M2, M1 and V1 carried 3.23 mV. Each register
file's ``rclk`` and ``wclk`` leaf buffers, two BUFx12, stood in adjacent rows
beside the bank's clock pins in the channel's top rows, so both drew their
current through the same rail. The clock-tree step (``flow/cts.tcl``) now
moves the lower of two such leaves four rows down, onto rails of its own,
before repair. Six of the eight banks had such a pair. The grid rules and the
floorplan did not change, and the fixed layout, ``3.0-a3``, was signed off as
``record-3.0-1g`` and ``record-3.0``. The "before" logs are no longer kept,
and their figures are those recorded in ``runs/closure_1g.rst``.

The release layout, ``3.0-a4``, changed the ports and the leakage
(``runs/closure_1g.rst``). The net between each port and its own buffer is
kept from repair, and after routing every SLVT and LVT cell whose paths keep
40 ps of setup slack at SS goes one Vt up. It moved no supply shape (see
Grid), but placement and the clock tree were run anew, so the tree's buffers
have new names and most cells stand elsewhere. This time the clock-tree step
found a stacked pair at all eight banks and moved the lower leaf of each.
Eight of the sixteen register-file leaves stand where they stood in
``3.0-a3``, and the others within 1.5 µm of their old places.

.. list-table:: Worst drop at 1 GHz power
   :header-rows: 1

   * - Figure
     - ``3.0-a2``, ``make ir-final``
     - ``3.0-a3``, ``make ir-final``
     - ``3.0-a3``, sign-off (``record-3.0-1g``)
     - ``3.0-a4``, ``make ir-final`` (``release-3.0``)
     - ``3.0-a4``, sign-off (``release-3.0``)
   * - VDD
     - 9.82 mV (1.56%) at ``u_stream_bank0``
     - 9.82 mV (1.56%) at ``u_stream_bank0`` (29.3, 82.8) µm
     - 10.22 mV (1.62%) at ``u_stream_bank0`` (29.3, 82.8) µm
     - 9.83 mV (1.56%) at ``u_stream_bank0`` (29.3, 82.8) µm
     - 10.23 mV (1.62%) at ``u_stream_bank0`` (29.3, 82.8) µm
   * - VSS
     - 11.22 mV (1.78%) at ``clkbuf_leaf_165_clk`` (78.7, 95.0) µm
     - 9.61 mV (1.52%) at ``clkbuf_leaf_166_clk`` (78.9, 93.4) µm
     - 9.91 mV (1.57%) at ``clkbuf_leaf_165_clk`` (78.7, 95.0) µm
     - 9.40 mV (1.49%) at ``clkbuf_leaf_92_clk`` (78.7, 95.0) µm
     - 9.91 mV (1.57%) at ``clkbuf_leaf_92_clk`` (78.7, 95.0) µm
   * - VSS on M2, M1 and V1
     - 3.23 mV
     - 1.64 mV
     -
     - 1.61 mV
     -
   * - Worst of 35 registrations
     - 15.31 mV (2.43%), VSS, at ``clkbuf_leaf_183_clk`` (36.0, 94.5) µm
     - 14.04 mV (2.23%), VSS, at ``u_stream_bank0`` (29.3, 82.8) µm
     - not run
     - 14.06 mV (2.23%), VSS, at ``u_stream_bank0`` (29.3, 82.8) µm
     - not run

The fix takes 1.6 mV off the nominal VSS worst, all of it on the rails, and
1.3 mV off the worst registration, whose worst point moves from the leaf
buffer to the north-west stream bank. VDD is unchanged, because its worst
point is a stream bank's supply pin on M4. Pending bank 0's two leaves stood
six rows apart in ``3.0-a3``'s final DEF, ``clkbuf_leaf_165_clk`` (``rclk``)
at y = 95.0 µm and ``clkbuf_leaf_166_clk`` (``wclk``) at 93.4 µm. Sign-off
read 9.91 mV under the upper one and 9.59 mV under the lower, and the
project's solver ranked the two the other way round.

``3.0-a4`` hardly changes the drops. Its power is 0.38 mW lower, and the
0.45 mW of leakage saved is spread over the whole die, while the register
files, which set the VDD worst point, draw the same 40.05 mW. Sign-off reads
0.01 mV more on VDD and the same 9.91 mV on VSS, again under pending bank 0's
``rclk`` leaf (now ``clkbuf_leaf_92_clk``), which stands where it stood. The
bank's ``wclk`` leaf, ``clkbuf_leaf_93_clk``, now stands one row higher, at
y = 93.7 µm, and reads 9.41 mV in sign-off and 9.32 mV in the solver, against
9.59 and 9.61 mV in ``3.0-a3``. The solver now ranks the ``rclk`` leaf worst,
at 9.40 mV as before, so its VSS worst falls by 0.21 mV and lies at sign-off's
place. Both leaves lie more than 5 mV below the limit. The worst registration
rises by 0.02 mV at the same phase and point.

.. list-table:: Split of the worst points of ``3.0-a4`` by layer, ``make ir-final`` in ``release-3.0`` at 1 GHz power (mV, rounded)
   :header-rows: 1

   * - Layers
     - VDD, ``u_stream_bank0``
     - VDD under cells, ``clkbuf_leaf_58_clk``
     - VSS, ``clkbuf_leaf_92_clk``
   * - M9 and M8
     - 7.04
     - 7.25
     - 7.37
   * - V8 to V5 and M7
     - 0.52
     - 0.06
     - 0.08
   * - M6 and M5
     - 1.87
     - 0.12
     - 0.15
   * - V4 to V2, M4 and M3
     - 0.40
     - 0.23
     - 0.18
   * - M2, M1 and V1
     - 0.00
     - 1.59
     - 1.61
   * - Total
     - 9.83
     - 9.25
     - 9.40

The solver makes each group of layers ideal in turn and reports how much the
drop at the worst point falls. The VDD worst is a register-file pin on M4, so
M2 and M1 take no part there. The worst VDD point under cells is another leaf
clock buffer, one of the training pipeline's, at (22.5, 90.5) µm west of the
north-west stream bank. On both rails M9 and M8 carry about three quarters of
the drop, which is set by the distance from the bumps and grows with the
power. The 1.61 mV that the rails carry at the VSS worst is about 2.1's
1.44 mV at the same place, scaled to 1 GHz power.

The grid itself is the one that release 2.0 closed. On 2.0's floorplan at
900 MHz power, ``make ir-final`` read 12.75 mV on VDD and 11.37 mV on VSS
with the first grid and 8.79 and 8.27 mV with the final one, which has four
M5 pairs across each register file, two more M7 connections in each band
period over the pending banks, M5 straps alternating every 1.35 µm over the
dense ranges and M7 straps over the stream table and training.
``runs/ir_closure.rst`` records how these fixes were found on release 1.0,
whose first grid read 17.8 mV on VDD in sign-off.

.. figure:: ../runs/ir_drop_VDD.png
   :width: 600

   VDD drop of ``release-3.0`` (``spf_1g``, sign-off at 1 GHz power), written
   by ``make drop-maps`` from that run's node voltages.

.. figure:: ../runs/ir_drop_VSS.png
   :width: 600

   VSS drop of the same run.

Bump registration
-----------------

``make ir-final-registrations`` solves both rails for the block at every
phase of the bump array in steps of 12.5 µm (x = 0 to 87.5 µm and y = 0 to
37.5 µm), and for the three mirrored copies. The block's M9 carries straps of
both nets every 3 µm, so a pad of either net lies over straps of its own net
wherever it falls. On ``3.0-a4``'s database at 1 GHz power (``release-3.0``)
every one of the 35 registrations stays within the limit.

.. list-table:: Worst registrations at 1 GHz power, project's solver
   :header-rows: 1

   * - Rail
     - Phase of bump (0, 0)
     - Worst drop
   * - VSS
     - x = 87.5, y = 12.5 µm
     - 14.06 mV (2.23%) at ``u_stream_bank0`` (29.3, 82.8) µm
   * - VDD
     - x = 37.5, y = 12.5 µm
     - 14.05 mV (2.23%) at ``u_stream_bank0`` (29.3, 82.8) µm

Both put the bump rows at y = 12.5 and 62.5 µm. At the worst VSS one the
nearest VSS pad centre, (87.5, 62.5) µm, lies 62 µm from the worst point of
the north-west stream bank. The margin is 1.04 mV. Sign-off's ``ir`` was not
run at these feed points for 3.0. For 1.0 it read 0.9 mV above the project's
solver at the worst registration (14.5 against 13.60 mV), and at 3.0's
signed-off phase and 1 GHz power it reads 0.4 mV (VDD) and 0.5 mV (VSS) above
it. The same 0.9 mV here would leave 0.1 mV to the limit. Phases between the
grid points were not run, and the registrations were not run at 900 MHz power,
which is lower.

Release 3.0 against release 2.1
-------------------------------

Release 2.1 changed 22 spare gates and 47 nets of 2.0's layout in metal only.
It moved no supply shape and added, removed, moved or resized no cell, so its
drop is 2.0's and its total power is 2.0's 44.04 mW. Its split of that power
below is the one sign-off gave for ``record-2.0``. Release 3.0 is a new layout
from the RTL with the same outline, grid rules, workload and feed points. Its
900 MHz run compares with 2.1 at the same clock, and its 1 GHz run is the one
held to the limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (``release-2.1``)
     - Release 3.0 at 900 MHz (``release-3.0``, ``spf``)
     - Release 3.0 at 1 GHz (``release-3.0``, ``spf_1g``)
   * - VDD
     - 9.13 mV (1.45%) at ``u_stream_bank0`` (29.3, 82.8)
     - 9.21 mV (1.46%) at ``u_stream_bank0`` (29.3, 82.8)
     - 10.23 mV (1.62%) at ``u_stream_bank0`` (29.3, 82.8)
   * - VSS
     - 8.74 mV (1.39%) at ``clkbuf_leaf_143_clk`` (78.7, 95.0)
     - 8.92 mV (1.42%) at ``clkbuf_leaf_92_clk`` (78.7, 95.0)
     - 9.91 mV (1.57%) at ``clkbuf_leaf_92_clk`` (78.7, 95.0)
   * - Worst of 35 registrations, project's solver
     - 12.58 mV (2.00%), VSS
     - not run
     - 14.06 mV (2.23%), VSS
   * - Power at the workload
     - 44.04 mW
     - 44.21 mW
     - 49.03 mW
   * - Register files, with the nets they drive
     - 36.04 mW
     - 36.04 mW
     - 40.05 mW
   * - Internal, switching and leakage power besides the register files
     - 4.79, 2.66 and 0.59 mW
     - 4.87, 2.70 and 0.64 mW
     - 5.40, 2.99 and 0.64 mW
   * - Sequential, clock-tree and combinational cells
     - 3.31, 2.59 and 2.10 mW
     - 3.35, 2.58 and 2.24 mW
     - 3.72, 2.86 and 2.41 mW
   * - Placed cells, SLVT share
     - 60,372, 6.4%
     - 62,319, 6.4%
     - the same

At 900 MHz the two releases draw the same register-file power, and 3.0 draws
0.17 mW (0.4%) more in all. Leakage is now close to 2.1's, 0.05 mW (about 8%)
above it, where ``3.0-a3`` was 0.50 mW above. Both releases have 6.4% of their
cells SLVT, and those cells carry 0.40 mW of 3.0's leakage, but 3.0 has 3.2%
more cells (62,319 placed against 60,372, and 50,346 synthesized against
48,909). The records of 2.1 give no LVT share and no leakage by Vt, so the rest
of the difference cannot be traced further. Internal power is 0.08 mW higher
and switching 0.04 mW. By group, the combinational cells draw 0.14 mW more and
the sequential cells 0.04 mW, while the clock tree draws 0.01 mW less, so the
extra power lies in the larger logic.

Release 3.0 was placed on 2.0's arrangement, so the worst points stay where
they were: ``u_stream_bank0`` on VDD, and on VSS the leaf clock buffer in the
top row of the channel east of pending bank 0 (in 3.0 the one that drives the
bank's ``rclk``). The grid, the feed points and the register files' current
are the same, so the differences in drop come from the cells, which draw
8.17 mW against 8.00 mW, 2% more. VSS, whose worst point is a cell's rail,
rises by 0.18 mV (2%), and VDD, whose worst point is a register-file pin,
by 0.08 mV (0.9%).

At 1 GHz power the drop rises by a further 11% on each rail, and the worst
registration from 12.58 to 14.06 mV. That leaves 1.04 mV to the limit in
the project's solver, against 2.52 mV for 2.1 at 900 MHz.

Estimates
---------

* The register files have a typical timing and power view only. Their power is
  the specification's 4 and 5 mW an instance at 900 MHz, scaled with the
  clock to 4.445 and 5.556 mW at 1 GHz, whatever the access rate, and their
  current enters the grid at their pins.
* The activity comes from a simulation without cell delays, so glitch power is
  left out.
* The supplies at the feed points are ideal, and the package and the top
  level's metal are not modelled.
* The per-layer split, the ``make ir-final`` figures of each layout and the
  registrations come from the project's own solver, which reads 0.4 mV (VDD)
  and 0.5 mV (VSS) below sign-off's on ``3.0-a4``'s database at the
  signed-off phase and 1 GHz power.
