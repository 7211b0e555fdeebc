Release 2.1
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean clone of
61428c9 in 86.3 minutes and ended ``51 passed, 0 failed`` (run
``release-2.1``). It rebuilt release 2.0 from the RTL to GDS and signed it
off with the release bars, ran every own check on it, then built release
2.1's ECO on that database, compared the ECO's GDS with 2.0's layer by layer,
signed off ``spf-eco`` with the release bars and the record of
``runs/signoff.csv``, ran the own checks on the ECO's database, and wrote and
compared both releases' hand-off views.

Both final DEFs equal those of the runs the documents quote: 2.0's has the
SHA-256 279bc8d1bb21 of ``record-2.0``, and 2.1's has 46fa9fe1eae2, that of
the main build after 61428c9 (``make eco-final``). ``record-2.1`` ran on the
routing before the spacing rule below, on the same netlist and spares. Its
setup slack at SS was +45.8 ps against this run's +45.0 ps, and the record
check held every figure within its tolerance.

A first release run on a clean clone of 1b09677 (``release-2.1-a``) ended
``SIGNOFF PASS spf: 30 passed``, ``SIGNOFF PASS spf-eco: 31 passed`` and
``50 passed, 1 failed``. The failing step was ``eco_liberty_arcs``::

    LIBERTY FAIL 1 arc differs by more than 1 ps, the capacitance of 0 pins by more than 0.01 fF
    LIBERTY differs: slow st1_data[34] setup_rising from clk rise

The arc moved from 5.87 to 6.99 ps. The port's input buffer drives a 16 fF
net, and the branch of ``u_train._2564_`` (result stride bit 3 of half 1) ran
beside it on M4 for 2.8 um on the next track, which added 0.19 fF. The
scratch routing now gives every wire of the fix a spacing rule of three
times the layer's, so that one free track stays around it. The largest
change of a held arc is then 0.17 ps (``st0_data[38]``, SS setup), and the
masks that change are still M2 to M4 and V1 to V3.

Sign-off
--------

::

    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS spf-eco: 31 passed; not applicable: antenna, rebuilt, levels

    spf-eco:
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 1166 of 1166, branches 386 of 386
    PASS  mutants      30 of 30 caught, control 20 of 20
    PASS  gatesim      24 of 24 items passed
    PASS  frozen       17 of 17 items passed
    PASS  goals        cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0, nets_rerouted 49 (at most 60)
    PASS  ir           drop/VDD 1.4498 % (at most 2.4), 9.13 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.3881 % (at most 2.4), 8.74 mV at clkbuf_leaf_143_clk (78.732, 95.04)
    PASS  faults       11 of 11 items passed
    PASS  record       26 of 26 items passed
                       setup_slack_ns 0.04503, recorded as 0.045758 (within 0.0222)

The other checks of ``spf-eco`` passed as well (lock, placement, design,
size, structure, grid, equiv, macros, crossings, parasitics, electrical,
slack, corners, lvs, rtl, routing, drc, power, constrained, exceptions,
clocks, sdc). ``spf`` repeated ``release-2.0``'s verdict on the same final
DEF.

.. list-table:: Worst slack (ps), release 2.1 against 2.0 (``record-2.0``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 2.1
     - Setup 2.0
     - Hold 2.1
     - Hold 2.0
   * - ``func``
     - SS
     - +45.0
     - +52.1
     - +44.5
     - +44.5
   * - ``func``
     - TT
     - +222.2
     - +223.0
     - +30.8
     - +30.8
   * - ``func``
     - FF
     - +276.2
     - +277.9
     - +19.5
     - +19.5
   * - ``shift``
     - SS
     - +1607.2
     - +1607.2
     - +44.5
     - +44.5

The own steps
-------------

All 51 steps passed: the 27 of release 2.0 (as in ``release-2.0``) and 24 for
2.1. Lines of the 2.1 steps::

    eco_final    ECO 22 spares used, 47 nets to route, 2 removed
                 ECO_DRC 0 markers in (0.0 36.2) to (33.0 98.0) um   (third round)
    eco_layers   LAYERS changed: M2 V1 V2 M3 V3 M4
    eco_scan_shift  SCAN PASS 9130 flops on 8 chains, 4071 shift cycles
    eco_clock_check CLOCK clk  slow latency +0.0 and +0.0 ps from the start's 240.1 to 288.8 ps (window 1.0) ok
                    (the same for pclk and at FF), CHECK PASS
    eco_layout_check  CHECK PASS: threshold voltages, M7 bands and routing layers
    eco_ir_final_registrations  IR registrations: worst 12.58 mV (2.00 %), VSS at R0 x 87.500 y 12.500, over 35 registrations
    eco_handoff_pin_check  PINCHECK PASS size and all 419 signal pins equal the table
    eco_liberty_arcs  LIBERTY PASS 4338 arcs and 1257 pin capacitances in 3 corners, no held arc differs
                      by more than 1 ps and no capacitance by more than 0.01 fF, 4 listed and not held
                      (clk minimum period 1067.8 to 1075.8 ps at SS, 694.3 to 697.4 ps at FF)

Each check's failing case failed as it must (``eco_scan_shift_bad``,
``eco_scan_shift_off_chain_bad``, ``eco_reset_sim_bad``,
``eco_clock_check_bad``, ``eco_layout_check_bad``,
``eco_macro_power_check_bad``, ``eco_ir_final_bad``,
``eco_ir_final_registrations_bad``, ``eco_handoff_pin_check_bad``,
``eco_liberty_arcs_bad``).

What was not run
----------------

DRC ran the kit's deck on 40 of the die's 200 windows in both sign-off runs,
as in every release. The comparison of the models with 2.0's holds port
arcs and pin capacitances, and lists the ``clk`` pin's minimum period
without holding it.
