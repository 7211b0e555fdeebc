Release 1.0
===========

``make signoff SIGNOFF_ARGS=--release THREADS=8`` ran on a clean clone of
df48f86 in 28.6 minutes and ended ``22 passed, 0 failed``. It rebuilt the block from the RTL to GDS in 2 minutes, wrote and
checked the hand-off views, ran the whole sign-off with the release bars, and
then every own check with the case that it must fail on. The layout is the
one of ``record-17a9a49``, whose figures ``runs/signoff.csv`` holds, and the
release compared every recorded figure with it.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
            all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
    PASS  coverage     3 of 3 items passed
            lines 100 % (at least 90), 1150 of 1150 covered
    PASS  slack        45 of 45 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.7078 % (at most 2.4), 10.8 mV at u_stream_bank0.u_macro (15.26, 82.848)
            drop/VSS 1.4213 % (at most 2.4), 8.95 mV at u_stream_bank3.u_macro (68.38, 82.848)
    PASS  goals        3 of 3 items passed
            die_area_um2/min 18937 (at least 18936)
            issue_rate_vs_depth_pct 95.273 (at least 93)
    PASS  faults       6 of 6 items passed
    PASS  record       26 of 26 items passed
    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The checks not shown passed as well (design, structure, placement, size,
grid, equiv, macros, crossings, electrical, parasitics, corners, lvs, rtl,
gatesim, drc, routing, power, constrained, clocks, exceptions, sdc). Antenna
is not applicable because the kit has no antenna rules, ``frozen`` and
``rebuilt`` because the configuration has no ECO and no committed views, and
``levels`` because the block is one level.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``func``
     - SS
     - +57.8
     - +46.6
   * - ``func``
     - TT
     - +216.2
     - +28.3
   * - ``func``
     - FF
     - +278.5
     - +15.7
   * - ``shift``
     - SS
     - +1627.2
     - +46.6
   * - ``shift``
     - TT
     - +1742.3
     - +28.3
   * - ``shift``
     - FF
     - +1800.3
     - +15.7

Against ``signoff-4``, setup at SS gained 10.1 ps and hold at FF 1.8 ps, VDD
drop fell from 11.7 to 10.8 mV and VSS from 10.2 to 8.95 mV, and the overflow
before detailed routing fell from 97 to 44 tracks. The block grew from 59,147
to 59,979 placed cells, and SLVT from 4.9% to 7.1%.

Own checks
----------

Clock skew at SS was 52.3 ps on ``clk`` and 13.9 ps on ``pclk``, insertion
281.7 and 112.6 ps. SLVT was 7.1% of the cells, and 33.5% of the M7 tracks lay
in the reserved bands. Each macro counted exactly 4.0 or 5.0 mW. The project's
IR solve read 10.15 mV on VDD and 8.42 mV on VSS, and the worst of the 35 bump
registrations 13.60 mV. The macro access rates agreed with the port events.
Every check's failing case failed as it must.
