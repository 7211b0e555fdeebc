Release 1.1
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean clone of
2819ccf in 65.9 minutes and ended ``43 passed, 0 failed``. It rebuilt 1.0 from
the RTL to GDS, ran 1.0's whole sign-off and own checks, built the ECO of
release 1.1 on that database, wrote the hand-off views from the ECO's database
and compared its abstract with 1.0's, and ran the ECO's whole sign-off and the
same own checks on its database. Both sign-off runs had the release bars and
compared their figures with ``runs/signoff.csv``, whose ``spf-eco`` rows
``record-7f1e726-eco`` wrote.

The 1.0 final DEF of this run has the SHA-256 37f748ca0ba5, the same as in
``release-1.0``, so the 1.0 flow still builds 1.0's database exactly. The
ECO's final DEF (2cd333a57927) equals that of the ECO's record run.

Sign-off
--------

::

    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
            lines 100 % (at least 90), 1158 of 1158 covered
            branches 100 % (at least 90), 384 of 384 covered
    PASS  mutants      2 of 2 items passed
            all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
            control 100 % (at least 70), 20 of 20 caught (2 others proved equivalent)
    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.7083 % (at most 2.4), 10.8 mV at u_stream_bank0.u_macro (15.26, 82.848)
            drop/VSS 1.4214 % (at most 2.4), 8.96 mV at u_stream_bank3.u_macro (68.38, 82.848)
    PASS  goals        8 of 8 items passed
            cells_added 52 (at most 60), cells_removed 0, cells_moved 0, cells_resized 0
            nets_rerouted 131 (at most 150), issue_rate_vs_depth_pct 95.273 (at least 93)
    PASS  faults       7 of 7 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS spf-eco: 31 passed; not applicable: antenna, rebuilt, levels

The ``spf-eco`` checks not shown passed as well (lock, design, size,
structure, placement, grid, macros, crossings, rtl, gatesim, electrical,
parasitics, corners, lvs, routing, drc, power, clocks, constrained,
exceptions, sdc). The seventh fault is the one planted in the new function,
caught by ``+test=random +seed=1``.

.. list-table:: Worst slack of ``spf-eco`` (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - SS
     - +52.0
     - +46.6
   * - ``func``
     - TT
     - +217.9
     - +28.3
   * - ``func``
     - FF
     - +277.3
     - +15.7
   * - ``shift``
     - SS
     - +1617.9
     - +46.6
   * - ``shift``
     - TT
     - +1736.3
     - +28.3
   * - ``shift``
     - FF
     - +1797.4
     - +15.7

Own checks on the ECO's database
--------------------------------

::

    LEF PASS size, origin, class and all 421 pins equal
    SCAN PASS 9130 flops on 8 chains (chains 0, 1 and 7: 1293, 1294, 85)
    RESET PASS two resets
    CLOCK clk  slow skew 52.3 ps (limit 80), insertion 281.7 ps (limit 350) ok
    CLOCK pclk slow skew 14.0 ps (limit 80), insertion 112.7 ps (limit 350) ok
    LAYOUT SLVT 4302 cells, 7.2%; M7 bands 32, 33.5% of the tracks
    IR VDD worst 10.15 mV (1.61 %) at u_stream_bank0.u_macro
    IR VSS worst 8.42 mV (1.34 %) at u_stream_bank3.u_macro
    IR registrations: worst 13.60 mV (2.16 %), VSS at R0 x 87.500 y 12.500, over 35 registrations

Each passed with its failing case: the register-name check on a field
appended at bit 0, the abstract with one pin moved, a swapped chain, a lost
reset, a register clocked from the port, a DEF with too many SLVT cells and
shapes in a band, the kit's own macro views, a single feed point a rail, and a
registration limit of 2.0%. The floorplan check ran on 1.0's placed design,
which the ECO does not touch.

Not checked
-----------

Power, IR and the paths through the register files rest on typical-only
views and are estimates. DRC ran on 40 of the 200 windows, LVS traces metal
only, and the kit has no antenna rules, as for 1.0.
