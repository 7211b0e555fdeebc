IR drop at placement
====================

The first static IR runs on the placed block decided R-4 and the grid over
the macros. All runs here use the netlist synthesized at depth 44 from the RTL
of commit 652da35 (48,878 cells), placed by ``make place`` in its own build
folder, and ``flow/ir.tcl`` (``make ir``, ``make ir-shifted``).

How the drop is computed
------------------------

The placed netlist runs the testbench's workload (``+test=workload +seed=1``)
in the simulator with the kit's cell models, from an unknown start, and passes
(``BENCH PASS``, 655 requests per 1,000 cycles with all 44 tracker entries
busy). Every net is dumped, and the router's power analysis reads the dump
over the sustained window that the run prints (495.6 to 4,940.0 ns, 4,000
cycles), which gives all 236,000 pins their own activity. This run is the
power virus of the specification, and no activity was set by hand. Cell power
at SS (0.63 V, 100 C) comes to 5.8 mW. Each macro instance draws the 4 or
5 mW of the sign-off limits, 36.0 mW in all, through
``set_pdnsim_inst_power``. The total is 41.8 mW, against the 76 to 96 mW that
the specification first estimated.

Each rail is fed only at the feed points of ``signoff/spf.toml`` [power] (55
on VDD, 50 on VSS, on the M9 straps under the eight pads), which equal those
that the floorplan writes for this die. M8 and M9 take the extraction rules'
resistance at minimum width (8.45e-3 and 8.89e-3 kohm/um), since the platform
gives them none. The limit of 3% at 1.25 times the virus power is 2.4%, or
15.1 mV, at the virus power used here.

The split by layer is made at the worst pin. Working down from M9, each group
of layers is made nearly ideal in turn and stays so, and the drop that
vanishes with a group is its share. The shares add up to the pin's drop, but
they depend on that order.

Macro power
-----------

``make macro-power-check`` reads the placed design with the run-time macro
views. Every macro shows 0 internal and 0 leakage power, so each instance
counts exactly the figure that sign-off adds::

    u_pending_bank0.u_macro    fakeregfile_128x64      5.000   0.0000   0.0000    0.0000    5.000
    u_stream_bank0.u_macro     fakeregfile_64x64       4.000   0.0000   0.0000    0.0000    4.000
    CHECK PASS: macro power per instance

``make macro-power-check-bad`` runs the same check with the kit's own views,
which charge 1.345 pJ on every clock edge. Each instance then adds 4.98 to
5.00 mW of its own, and the check fails with 16 faults::

    FAULT u_stream_bank3.u_macro: the Liberty view adds 4.980 mW
    FAULT u_stream_bank3.u_macro counts 8.98 mW, not 4.0
    CHECK FAIL: 16 faults in the macro power

First run and its cause
-----------------------

The floorplan as committed missed the limit on VDD (``ir-base``)::

    VDD worst 16.78 mV (2.66 %) at (5.3, 82.8) u_stream_bank0.u_macro (fakeregfile_64x64)
    VSS worst 8.83 mV (1.40 %) at (58.4, 82.8) u_stream_bank3.u_macro (fakeregfile_64x64)

The worst point is the stream-table bank in the north-west corner, as R-4
feared. It lies 61 um from the centre of the nearest VDD pad, and M9 and M8
alone took 10.5 mV there, the whole share that the budget gives them. The
second part was local to the bank. A 64x64 bank draws 6.3 mA, which climbed through
only two M5 straps of each net and reached M7 at one connection per band
period. Most of it therefore ran up to 2.4 um along the 0.288 um M6 straps,
about 1 mA in each, and M6 and M5 took 4.4 mV against a share of 1.4 mV.

Fixes
-----

We made two changes, measured one after the other.

1. Grid over the macros (``flow/pdn.tcl``). Each macro is now crossed by a
   VDD and VSS pair of M5 straps in every quarter of its width instead of
   two, and over a macro each band period gets two more M7 connections, 20
   tracks either side of the first (1,159 connections in all, from 976). The
   M6 and M5 share at the worst bank fell from 4.35 to 1.72 mV (``ir-grid``).
2. Stream-table pairs 10 um in from the west edge (``flow/floorplan.tcl``),
   still flush with the north edge. The north-west corner now holds standard
   cells, and the bank of way 0 reaches the VDD straps that rise from the pad
   at (25, 25). The M9 and M8 share at the worst bank fell to 8.5 mV
   (``ir-final``).

.. list-table:: Worst drop at power-virus power, limit 15.1 mV (2.4%)
   :header-rows: 1

   * - Run
     - Change
     - VDD
     - VSS
     - Worst VDD place
     - Setup WNS
   * - ``ir-base``
     - none
     - 16.78 mV (2.66%)
     - 8.83 mV (1.40%)
     - ``u_stream_bank0`` at (5.3, 82.8)
     - +34.0 ps
   * - ``ir-grid``
     - 1
     - 13.72 mV (2.18%)
     - 7.08 mV (1.12%)
     - ``u_stream_bank0`` at (5.3, 82.8)
     - +25.6 ps
   * - ``ir-final``
     - 1 and 2
     - 10.67 mV (1.69%)
     - 8.44 mV (1.34%)
     - ``u_stream_bank0`` at (15.3, 82.8)
     - +30.5 ps

In ``ir-final`` the worst VSS point is ``u_stream_bank3`` at (68.4, 82.8). The
worst points under standard cells are 9.16 mV on VDD (a training-pipeline
flop at (24.8, 85.6), beside the first stream pair) and 7.02 mV on VSS. At
1.25 times the virus power the worst drops are 2.12% and 1.67%, against 3%.
Setup stayed positive at SS in every run, and ``make floorplan-check`` passes
on ``ir-final``.

.. list-table:: Split of the worst VDD drop by layer, against the budget (mV)
   :header-rows: 1

   * - Part of the grid
     - Budget
     - ``ir-base``
     - ``ir-final``
     - ``ir-final``, worst cell
   * - M9 and M8
     - 10.5
     - 10.51
     - 8.46
     - 8.33
   * - V8 to V5 and M7
     - 1.3
     - 0.97
     - 0.43
     - 0.09
   * - M6 and M5
     - 1.4
     - 4.35
     - 1.42
     - 0.07
   * - V4 to V2, M4 and M3
     - 1.2
     - 0.95
     - 0.36
     - 0.15
   * - M2, M1 and V1
     - 0.7
     - 0.00
     - 0.00
     - 0.52
   * - Total
     - 15.1
     - 16.78
     - 10.67
     - 9.16

The worst pin of each run is a macro, which takes no current through M1 and
M2. The bank's M6 and M5 share still equals its budget line, and the top
straps now leave 2 mV of theirs.

We also ran the fix that R-4 proposed, the pairs at mid-height of the west
region without change 1 (``ir-midheight``). It gave 9.29 mV on VDD but
10.58 mV on VSS at the first bank, and 10.18 mV at the store-lane input
buffers that crowd the row under it. That row's VSS rail has no via stack
between the west edge and the first channel, because the core's M5 straps stop
at the macro's 2 um keep-out. This floorplan also fails the floorplan check,
which holds the stream banks flush with the north edge. We did not keep it.

Shifted bump map
----------------

``make ir-shifted`` repeats ``ir-final`` with the bump array moved by half a
pitch, without the layer split. Feed points are placed as the floorplan
places them, and a bump counts only when its centre lies inside the die.
Moving north or south leaves a single row of bumps at y = 50 um, two on each
rail.

.. list-table:: Bump map off its phase by 25 um
   :header-rows: 1

   * - Map
     - VDD
     - VSS
     - Worst place
   * - nominal
     - 10.67 mV (1.69%)
     - 8.44 mV (1.34%)
     - ``u_stream_bank0``, VDD
   * - east
     - 15.54 mV (2.47%)
     - 8.18 mV (1.30%)
     - ``u_stream_bank1``, VDD
   * - north
     - 14.29 mV (2.27%)
     - 17.77 mV (2.82%)
     - ``u_stream_bank0``, VSS
   * - west
     - 8.37 mV (1.33%)
     - 15.09 mV (2.39%)
     - ``u_stream_bank0``, VSS
   * - south
     - 17.89 mV (2.84%)
     - 13.39 mV (2.13%)
     - ``u_stream_bank0``, VDD

Half a pitch off its phase, the block misses the limit by up to 2.8 mV. The
rule of the integration notes that every copy sits at the same phase of the
bump array therefore stands. A pad on the die edge can feed the block too.
These runs leave such pads out and give the worse case of each phase.

Sign-off
--------

``signoff run --only power,ir`` on the placed DEF, through a scratch copy of
the configuration, cannot judge this stage. Both checks stop at extraction::

    ERROR power        0 of 1 items passed, 329 s
            error run: extraction found no routed net; see .../parasitics/SS.log

Estimates and what was not checked
----------------------------------

* The macro currents are the specification's fixed figures, whatever the
  simulated access rate. The macros have a typical view only, so every drop
  here is an estimate in that part.
* Cell power is the placed design's, with ideal clocks, so the clock tree and
  its buffers are missing, and wires are placement estimates. The simulation
  has no delays, so glitches are not counted either. Cells are only 14% of the
  power, and the worst points are macros, but the tree will add to the
  cells' share.
* Sign-off's IR takes 0.01 kohm/um for M8 and M9, 18% and 12% above the
  extraction rules. Scaled by the M9 and M8 share alone, the worst VDD drop of
  ``ir-final`` would be about 12 mV there. That figure is a scaling, not a
  run.
* The rail at the edge of each macro's keep-out has no via stack along the
  macro, as ``ir-midheight`` showed. ``ir-final`` has such rails under every
  bank too, but the rows there draw little, so they are not among its worst
  points. A busy cell placed there later would be.
* The setup figures rest on the macros' typical view with its derate, and
  are estimates for that reason.
* Current density was not judged, since ASAP7 gives no limits.
