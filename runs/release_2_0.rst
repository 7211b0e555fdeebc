Release 2.0
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean clone of
472c6a4 in 36.9 minutes and ended ``27 passed, 0 failed`` (run ``release-2.0``). It
built the block from the RTL to GDS, ran the whole sign-off with the release bars and compared its
figures with ``runs/signoff.csv`` (``record-2.0``), ran every own check with
the case it must fail on, wrote the hand-off views and compared the abstract
with the table of 1.0's pins and the timing models with 1.1's.

The final DEF of this run has the SHA-256 279bc8d1bb21, the same as that of
``record-2.0``, so the figures of the README and the documents, which came
from that run and the own checks on its layout, are this run's.

A first release run, on a clean clone of 738bd1e (``release-2.0-a``), ended
``SIGNOFF PASS spf: 30 passed`` on the same final DEF, with seven faults, and
``26 passed, 1 failed``. The failing step was ``ir_final_registrations_bad``,
whose case sets the limit between the nominal drop and the worst registration.
At 2.0% it suited 1.0's layout (1.7% and 2.3%), but 2.0's worst registration
is 12.58 mV, 1.997%, so the check passed where it had to fail:

::

    IR registrations: worst 12.58 mV (2.00 %), VSS at R0 x 87.500 y 12.500, over 35 registrations
    CHECK PASS: IR drop within 12.6 mV on both rails at every registration

The case now sets 1.8%, and fails as it must (``CHECK FAIL: IR drop over
11.3 mV on the registration VSS at R0 x 87.500 y 12.500``). Between the two
runs the four faults below joined the configuration, and the interface
document's rule for the defaults during an APB reset was corrected; neither
changes the design.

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
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.4498 % (at most 2.4), 9.13 mV at u_stream_bank0.u_macro (29.276, 82.848)
            drop/VSS 1.3881 % (at most 2.4), 8.74 mV at clkbuf_leaf_143_clk (78.732, 95.04)
    PASS  faults       11 of 11 items passed
    PASS  record       26 of 26 items passed

The other checks passed as well (lock, placement, design, size, structure,
grid, equiv, macros, crossings, parasitics, electrical, corners, lvs, rtl,
routing, drc, gatesim, power, constrained, exceptions, clocks, sdc, goals).
DRC ran the kit's deck on 40 of the die's 200 windows, as in 1.0 and 1.1.

.. list-table:: Worst slack (ps), release 2.0 against 1.1 (``release-1.1``, ``spf-eco``)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 2.0
     - Setup 1.1
     - Hold 2.0
     - Hold 1.1
   * - ``func``
     - SS
     - +52.1
     - +52.0
     - +44.5
     - +46.6
   * - ``func``
     - TT
     - +223.0
     - +217.9
     - +30.8
     - +28.3
   * - ``func``
     - FF
     - +277.9
     - +277.3
     - +19.5
     - +15.7
   * - ``shift``
     - SS
     - +1607.2
     - +1617.9
     - +44.5
     - +46.6
   * - ``shift``
     - TT
     - +1729.0
     - +1736.3
     - +30.8
     - +28.3
   * - ``shift``
     - FF
     - +1796.3
     - +1797.4
     - +19.5
     - +15.7

Own checks
----------

Every step of the run, with its time:

::

    PASS final (134 s)
    PASS signoff (1313 s)
    PASS scan_shift (43 s)
    PASS scan_shift_bad (46 s)
    PASS scan_shift_off_chain_bad (39 s)
    PASS reset_sim (1 s)
    PASS reset_sim_bad (7 s)
    PASS macro_rates (2 s)
    PASS macro_rates_bad (3 s)
    PASS floorplan_check (1 s)
    PASS floorplan_check_bad (1 s)
    PASS clock_check (7 s)
    PASS clock_check_bad (6 s)
    PASS layout_check (3 s)
    PASS layout_check_bad (15 s)
    PASS macro_power_check (6 s)
    PASS macro_power_check_bad (6 s)
    PASS ir_final (139 s)
    PASS ir_final_bad (63 s)
    PASS ir_final_registrations (149 s)
    PASS ir_final_registrations_bad (151 s)
    PASS handoff (67 s)
    PASS handoff_check_bad (2 s)
    PASS handoff_pin_check (1 s)
    PASS handoff_pin_check_bad (2 s)
    PASS liberty_arcs (2 s)
    PASS liberty_arcs_bad (3 s)

    27 passed, 0 failed

Each ``_bad`` step runs an own check on a broken copy or with a tightened limit
and passes only when the check fails as it must. The own checks gave the
figures of the README: scan shift through all eight chains (9,130 flops,
4,071 shift cycles), the four-state reset run, clock skew and insertion at SS
(``clk`` 48.7 and 288.8 ps, +7.1 from 1.1's; ``pclk`` 11.9 and 122.5 ps,
+9.8), SLVT 6.4%, 33.5% of the M7 tracks in 32 reserved bands, 4.0 and 5.0 mW
per register file, IR on the nominal bump map (VDD 8.79 mV, VSS 8.27 mV) and
at the worst of 35 registrations (12.58 mV, 2.00%), the abstract equal to
1.0's 419 pins, and every port arc in the timing models set against 1.1's.

Faults
------

Seven faults are those of 1.1 with the one in the restart rule rewritten
against ``rtl/``. The bench's new ``seq_only_live`` cases added four, each
planted in a copy of the RTL: the core loading a configuration 40 cycles late
(``fault_config_load_late.patch``), no toggle flip at the end of an APB reset
(``fault_apb_reset_no_reload.patch``), and the second store of a merged pair
restarting on the first store's delta (``fault_seq_only_pair_delta.patch``)
or on the previous cycle's value of the bit
(``fault_seq_only_pair_split.patch``). The last is caught by no run but
``seq_only_live``. ``signoff run --only faults`` on 472c6a4's RTL
(``faults-2.0``) caught all eleven before the release run.
