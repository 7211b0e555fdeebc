Release 1.1 ECO
===============

The ECO adds ``CTRL.seq_only`` to the routed 1.0 database (``eco/README.rst``).
``make eco-final`` ran ``eco/edit.tcl`` on 1.0's final database, then 1.0's
hold stage and final step in ``build/eco/flow``, in under two minutes at
THREADS=8. The sign-off figures below come from ``signoff run
signoff/spf_eco.toml --record`` on 7f1e726 (``record-7f1e726-eco``), which
ended ``SIGNOFF PASS spf-eco: 30 passed``, and those of 1.0 from
``release-1.0``. The release run ``release-1.1`` repeated them
(``runs/release_1_1.rst``).

The edit
--------

::

    NAMES PASS every register keeps its name, 6 added
    ECO u_apb.held_seq_only$_SDFF_PP0_ beside u_apb.held_enable$_SDFF_PP1_ on u_apb._0118_
    ECO u_apb.cfg[31]$_SDFF_PP0_ beside u_apb.cfg[30]$_SDFF_PP1_ on u_apb._0117_
    ECO stride bit 0 of half 0 from u_train._5276_
    ECO 45 cells added
    SCAN chain 0: 1293 registers on clk
    SCAN chain 1: 1294 registers on clk
    SCAN chain 7: 85 registers on pclk
    ECO 52 cells after repair, 125 nets to route
    ECO_GRT    slow setup WNS -6.4 ps, hold WNS 47.3 ps
    ECO_REPAIR slow setup WNS 29.5 ps, fast hold WNS 24.5 ps
    FINAL      slow setup WNS 42.6 ps, fast hold WNS 16.0 ps

The two configuration registers sit on the nets of their own clock gates, and
the four restart registers beside the delta registers on their leaves. Repair
of the new cells, with every old cell and net held, sized them and added seven
hold buffers, and the hold stage on extracted wires found nothing under 10 ps.
The incremental global route left no congestion marker of its own, and
detailed routing ended with no violation.

The slowest paths through the new cells before detailed routing, at SS, are
the forcing gates on the update path (``write_word[95]`` +39.7 ps through
``eco_h1_first_far``, ``write_steps[2]`` +41.0 ps through ``eco_h0_stride_1``)
and the restart decision at the lookup (``update_restart[1]`` +40.0 ps). At FF
the closest are scan links into and out of the new registers, from +30.0 ps.
After extraction the block's worst setup path runs from ``update_chained[0]``
through ``eco_h0_stride_1`` to ``write_steps[2]``, 5.8 ps worse than 1.0's
worst.

Before and after
----------------

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup 1.0
     - Setup 1.1
     - Hold 1.0
     - Hold 1.1
   * - ``func``
     - SS
     - +57.8
     - +52.0
     - +46.6
     - +46.6
   * - ``func``
     - TT
     - +216.2
     - +217.9
     - +28.3
     - +28.3
   * - ``func``
     - FF
     - +278.5
     - +277.3
     - +15.7
     - +15.7
   * - ``shift``
     - SS
     - +1627.2
     - +1617.9
     - +46.6
     - +46.6
   * - ``shift``
     - TT
     - +1742.3
     - +1736.3
     - +28.3
     - +28.3
   * - ``shift``
     - FF
     - +1800.3
     - +1797.4
     - +15.7
     - +15.7

.. list-table:: Layout, power and IR
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cells added, removed, resized, moved
     -
     - 52 (45 edit, 7 hold buffers), 0, 0, 0; 224 fill cells fewer
   * - Nets rerouted
     -
     - 131, on M2 to M7; M7 only outside the reserved bands
   * - Placed cells
     - 59,979
     - 60,031
   * - Power at the workload
     - 43.95 mW
     - 43.959 mW
   * - IR drop, sign-off
     - VDD 10.8 mV (1.71%), VSS 8.95 mV (1.42%)
     - VDD 10.8 mV (1.71%), VSS 8.96 mV (1.42%), same places
   * - IR drop, own solver, nominal bump map
     - VDD 10.15 mV, VSS 8.42 mV
     - VDD 10.15 mV, VSS 8.42 mV
   * - IR drop, worst of 35 registrations
     - 13.60 mV (2.16%)
     - 13.60 mV (2.16%)
   * - Clock skew and insertion at SS
     - ``clk`` 52.3 and 281.7 ps
     - ``clk`` 52.3 and 281.7 ps
   * - SLVT share
     - 7.1%
     - 7.2%
   * - Global-route overflow
     - 44 tracks
     - no marker added by the ECO's incremental route
   * - DRC beyond the stock classes, router violations
     - 0, 0
     - 0, 0

The supply nets and the fill outside the new cells are unchanged: the
DEF's special nets are identical to 1.0's, and the abstract's 421 pins equal
1.0's (``make handoff-lef-check``).

Not checked
-----------

The ECO's figures rest on the same typical-only register-file views as 1.0's
and are estimates where the paths or the power touch them. The frozen check
compares with 1.0's final DEF, so it sees placement, pins and the clock tree,
and leaves wires of unchanged nets to the routing check.
