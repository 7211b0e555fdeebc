IR drop on the routed block
===========================

``make ir-final`` runs the same script as the placed-design runs
(``ir_placed.rst``) on the final database: the workload runs on the final
netlist with the kit's cell models, every one of its 249,216 pins takes its
activity from that run over the sustained window, the wires come from the
router's extraction, and each macro draws its 4 or 5 mW. The rails are fed at
the feed points of ``signoff/spf.toml``. The figures below are from the
final database of ``make signoff`` at commits b250928 and d83604e
(``signoff-3`` and ``signoff-4``, the same layout as ``route-6``), and are
estimates, since the register files have
a typical view only.

.. list-table::
   :header-rows: 1

   * - Run
     - Power
     - VDD worst
     - VSS worst
   * - placed, ``ir-final`` of ``ir_placed.rst`` (after the grid fixes)
     - 41.8 mW
     - 10.67 mV (1.69%) at ``u_stream_bank0``
     - 8.44 mV (1.34%) at ``u_stream_bank3``
   * - routed, own run
     - 44.3 mW (cells 8.3)
     - 10.87 mV (1.73%) at ``clkbuf_leaf_63_clk`` (22.0, 94.8)
     - 9.98 mV (1.58%) at ``clkbuf_leaf_83_clk`` (61.6, 94.5)
   * - routed, sign-off (``signoff-3``)
     - 43.9 mW
     - 11.7 mV (1.85%) at ``u_stream_bank0`` (15.3, 82.8)
     - 10.2 mV (1.63%) at ``clkbuf_leaf_83_clk`` (61.6, 94.5)

The limit is 15.1 mV (2.4%) at the workload's power. Against the placed
design, the clock tree adds 2.5 mW and moves the worst cell points onto leaf
buffers (``BUFx12_ASAP7_75t_L``) in the top rows of the stream-table
channels, 6 µm from the north-west VDD and the middle VSS bump's straps. By
layer, the worst VDD point loses 8.89 mV on M9 and M8, 0.12 on V8 to V5 and
M7, 0.20 on M6 and M5, 0.36 on V4 to V2, M4 and M3, and 1.30 on M2, M1 and
V1; the worst VSS point 6.73, 0.12, 0.36, 0.44 and 2.33 mV.

Spreading the clock buffers
---------------------------

Since both worst points sat under leaf clock buffers, one run (on the layout
of eef3253) gave every
clock buffer four free sites on either side before the tree was built. The
drop moved by 0.03 mV on VSS (9.95 mV) and 0.09 mV under cells on VDD
(10.78 mV), because a buffer's own current, not its neighbours', loads its
rail segment, and setup at SS lost 12 ps (+25.7 ps against +37.4). The change
was not kept. The M1 and M2 share at those buffers (1.3 and 2.3 mV) is the
part a denser M5 grid in the stream-table channels would lower, which stays
open while the drop is within its budget.

Shifted bump maps
-----------------

With the bump map moved by half a pitch (``make ir-final-shifted``), the
worst drops on the routed block were 16.10 mV (east, VDD), 19.79 mV (north,
VSS), 16.98 mV (west, VSS) and 18.55 mV (south, VDD), up to 3.14% against
2.4%. As at placement, the block meets the limit only at the phase of the
bump array that the integration notes require.
