IR hot spots and bump registration
==================================

On the signed-off layout (``signoff-4``) both worst points under cells lay on
leaf clock buffers (``BUFx12_ASAP7_75t_L``) in the top rows of the stream-table
channels, and sign-off put the VDD worst on ``u_stream_bank0``. The layer
split of ``make ir-final`` showed most of the drop on M9 and M8, which the
bumps fix, and 1.3 mV (VDD) and 2.3 mV (VSS) on M2 and M1. All figures here
are estimates, because the register files have a typical view only and their
power is the specification's 4 and 5 mW.

Cause
-----

The grid had a VDD and VSS pair of M5 straps every 5.4 µm, and a second set of
pairs 1.35 µm to the right of the first over the pending cluster and the
tracker. Over those regions two straps of one net therefore stood side by
side, with 4 µm to the next strap of that net, and over the stream table the
straps were 5.4 µm apart. In the stream-table channels the straps that fall in
a macro's keep-out stop at the macro, so a rail in a channel's top rows reaches
its net only through the straps inside the channel. The leaf buffers of the
macro clock pins sit at the channel's edge, next to the pins, 2 to 4 µm from
the nearest strap of their net.

A first trial (``congestion-j`` of ``congestion.rst``) added the second set of
pairs over the stream table as well. The VSS worst moved to another leaf
buffer, at (54.8, 94.5) µm, and rose to 11.34 mV, of which M2 and M1 carried
4.12 mV: the pair next to the channel's west edge was the VDD pair, and the
nearest VSS strap that reaches the top rows stood 3.3 µm away.

The leaf buffers themselves draw little. Each of the sixteen that drive a
macro clock pin takes 13 µW (4.2 µW internal, 9.0 µW into the pin and its
wire), so a smaller buffer would save at most 4 µW each, and spreading every
clock buffer had already been tried without gain (``ir_routed.rst``). Neither
was done.

Fix
---

Over the stream table, the pending cluster and the tracker the M5 straps now
alternate VDD and VSS every 1.35 µm, as one set with half the pitch, while the
rest of the core keeps a pair every 5.4 µm (``flow/pdn.tcl``). No rail then
runs more than about 1.35 µm to a strap of its net, and every crossing of a
rail with a strap of its net has its via stack, so the rails also gain vias.
This grid is ``congestion-l`` of ``congestion.rst``, whose overflow and
timing are given there.

.. list-table:: ``make ir-final``, worst drop on each rail (mV)
   :header-rows: 1

   * - Layout
     - VDD, any pin
     - VDD, cells
     - VSS, any pin
     - VSS, cells
   * - ``signoff-4``
     - 10.87 at ``clkbuf_leaf_63_clk`` (22.0, 94.8)
     - 10.87
     - 9.98 at ``clkbuf_leaf_83_clk`` (61.6, 94.5)
     - 9.98
   * - ``congestion-j``
     - 10.63 at ``u_stream_bank0`` (15.3, 82.8)
     - 10.51
     - 11.34 at ``clkbuf_leaf_32_clk`` (54.8, 94.5)
     - 11.34
   * - ``congestion-l``
     - 10.67 at ``u_stream_bank0`` (15.3, 82.8)
     - 9.92 at ``clkbuf_leaf_121_clk`` (28.9, 94.8)
     - 8.55 at ``u_stream_bank3`` (68.4, 82.8)
     - 8.37 at ``clkbuf_leaf_181_clk`` (61.6, 94.5)
   * - ``ir-m7-straps``, kept (below)
     - 10.15 at ``u_stream_bank0`` (15.3, 82.8)
     - 9.09 at ``clkbuf_leaf_52_clk`` (28.9, 94.8)
     - 8.42 at ``u_stream_bank3`` (68.4, 82.8)
     - 7.98 at ``clkbuf_leaf_57_clk`` (61.6, 94.5)

.. list-table:: Layer split of the worst cell pin, ``make ir-final`` (mV)
   :header-rows: 1

   * - Layers
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - M9 and M8
     - 8.89
     - 7.79
     - 6.73
     - 6.29
   * - V8 to V5 and M7
     - 0.12
     - 0.08
     - 0.12
     - 0.05
   * - M6 and M5
     - 0.20
     - 0.13
     - 0.36
     - 0.09
   * - V4 to V2, M4 and M3
     - 0.36
     - 0.36
     - 0.44
     - 0.20
   * - M2, M1 and V1
     - 1.30
     - 0.73
     - 2.33
     - 1.35

"Before" is ``signoff-4`` and "after" the kept layout (``ir-m7-straps``, with
the M7 straps of the next section) in the closing run, at
``clkbuf_leaf_52_clk`` (28.9, 94.8) µm on VDD and ``clkbuf_leaf_57_clk``
(61.6, 94.5) µm on VSS. The rails' share fell by 44% on VDD and 42% on VSS.
What is left is mostly M9 and M8, set by the distance from the bumps: the north-west corner lies 58 µm from the nearest
VDD bump.

Sign-off's IR on the routed block gives the same trend. The first grid was
rebuilt with ``make final GRID=first`` on the flow of ``congestion-j``: it
places the stream-table pairs flush with the west edge, as the first IR run
had them, and draws two M5 pairs over each macro, no extra M7 connections over
the macros and the first M5 pattern. Each layout ran ``signoff run --only
power,ir`` with the workload's activity.

.. list-table:: Sign-off ``ir``, at power-virus power (limit 15.1 mV, 2.4%)
   :header-rows: 1

   * - Layout
     - Power
     - VDD
     - VSS
   * - first grid (``ir-first``)
     - 43.85 mW
     - 17.8 mV (2.83%) at ``u_stream_bank0`` (5.28, 82.85), failed
     - 10.1 mV (1.61%) at ``u_stream_bank3`` (58.35, 82.85)
   * - ``signoff-4`` (``ir-base``)
     - 43.87 mW
     - 11.7 mV (1.85%) at ``u_stream_bank0`` (15.26, 82.85)
     - 10.2 mV (1.63%) at ``clkbuf_leaf_83_clk`` (61.61, 94.50)
   * - alternating M5 (``preview-8c62b52``)
     - 43.70 mW
     - 11.4 mV (1.81%) at ``u_stream_bank0`` (15.26, 82.85)
     - 9.31 mV (1.48%) at ``u_stream_bank3`` (68.38, 82.85)
   * - kept, Release 1.0 (``record-17a9a49``)
     - 43.95 mW
     - 10.8 mV (1.71%) at ``u_stream_bank0`` (15.26, 82.85)
     - 8.95 mV (1.42%) at ``u_stream_bank3`` (68.38, 82.85)

Bump registration
-----------------

``make ir-final-registrations`` solves both rails for 35 registrations of the
block on the bump array: x phases 0 to 87.5 µm and y phases 0 to 37.5 µm in
steps of 12.5 µm, which with the checkerboard cover every placement on that
grid, and the three mirrored copies (about the vertical axis, the horizontal
axis and both) at the phase of the signed-off block. A mirrored copy about
the vertical axis sees bumps at x = 168.212 - 50 *i* µm, which is the phase
68.212 µm. The block's M9 carries straps of both nets every 3 µm over the
whole core, so a 16 µm pad of either net lies over two or three straps of its
own net wherever it falls. A pad that overhangs the die feeds only the
straps under its part over the die. The sweep writes the feed points of its
worst registration in the form of sign-off's sources, and a copy of
``signoff/spf.toml`` with those sources ran ``signoff run --only power,ir``
by hand, so that sign-off's solver judged the same registration.

The worst registrations put the bump rows at y = 12.5 and 62.5 µm, 32 µm below
the top rows of cells. The x phase 87.5 µm leaves the west strip without a
VSS bump north of y = 12.5 µm, so the north-west stream banks lie 66 µm from
the nearest one, and M9 and M8 carry most of the drop. Three attempts
followed the alternating M5 grid, each on the same flow at 6 or 8 threads.

.. list-table:: Worst registration
   :header-rows: 1

   * - Layout
     - Project's solver
     - Sign-off's ``ir`` on the same feed points
   * - ``signoff-4``
     - 16.38 mV (2.60%), VSS, phase (87.5, 12.5), 1 of 35 over
     - not run
   * - ``congestion-j``, pairs over the stream table
     - 15.96 mV (2.53%), VSS, phase (87.5, 12.5)
     - not run
   * - ``congestion-l``, alternating M5
     - 14.77 mV (2.34%), VSS, phase (87.5, 12.5)
     - 15.5 mV (2.46%) at ``u_stream_bank0`` (15.26, 82.85), over
   * - ``ir-m7-macro``: five M7 connections a band period over each macro
       instead of three
     - 14.74 mV
     - not run
   * - ``ir-stream-down``: the stream-table pairs 8 µm below the north edge
     - 14.70 mV
     - not run
   * - ``ir-m7-straps``: an M7 strap of each net over the whole height in
       every band period west of the pending cluster; kept
     - 13.60 mV (2.16%), VSS, phase (87.5, 12.5)
     - 14.5 mV (2.30%) at ``u_stream_bank0`` (15.26, 82.85)

More connections over the macros and the lower stream table hardly moved the
worst registration, because neither shortens the path from the bumps. M7 has
a sheet resistance of 0.40 Ω a square against M9's 0.36, and the west of the
block uses few M7 signals, so a 0.544 µm strap of each net in every band
period's free part adds a parallel path to M9 in the direction the current
flows. With these straps every registration is within the limit in both
solvers, and the check now fails the run if one is not
(``tests/cases/ir_registration_tight.toml`` at 2.0% is its failing case).
Phases between the grid points were not run.

The kept layout, ``ir-m7-straps``, reads 10.15 mV on VDD at ``u_stream_bank0``
and 8.42 mV on VSS at ``u_stream_bank3`` at the signed-off phase in the
project's solver, and its router extraction gives setup +50.0 ps at SS and
hold +16.0 ps at FF after the ECO's one delay buffer, with 44 tracks of
overflow before detailed routing. The closing run's figures are in
``runs.rst`` and the IR report (``doc/ir_report.rst``).
