Release 3.3
===========

Release 3.3 mends one fault of release 3.2's RTL (ff2771c). The core judged
"both resets" from its own synchronized reset and the APB side's synchronized
reset passed through two more ``clk`` flops, so a core reset that began up to
two ``pclk`` plus two ``clk`` cycles after ``preset_n`` rose counted as both.
The counters' snapshots and ``MBIST_STATUS`` then read 0, and a core reset in
the last ``clk`` cycle of that window left the live counts in the snapshot,
because the snapshot loaded the counters at the edge that cleared them. The
interface keeps both through either reset alone (R33-1 in the design review).

The mend
--------

``rst_n`` and ``preset_n`` now pass side by side through one two-flop
synchronizer on ``clk``, and both read low is the both-resets level. Under it
a valid flag clears, and a ``COUNTER`` read without the flag returns 0, while
the 640 snapshot bits load only at a snapshot. ``preset_n``'s path to the new
synchronizer has the one-period bound that ``rst_n``'s already had, and the
interface states a window of two ``clk`` cycles after the other reset's end in
which a reset may still count as both, with every word kept or every word 0
(R33-4).

The first version cleared the 640 snapshot bits under both resets. Its
synthesis came to 51,108 cells and 9,774.5 µm² with the scan flops, and the
floorplan stopped on it::

    Error: floorplan.tcl, 67 floorplan: utilization 53.38% lies outside 51 to 53%

The same RTL without the clear gave 9,600.9 µm², so the 640 selects had moved
synthesis to a slower and larger netlist (its estimate missed the period by
207 ps against 111 ps), not only added their own area. With the valid flag
the netlist has 49,466 cells and 9,614.0 µm² (52.50%), against 3.2's 49,633
and 9,610.6 µm² (R33-2). The crossings check then failed on the flag, which
was not listed::

    fail unlisted/func: 32 crossings with no [[crossing]] entry: u_counters.snapshot_valid (clk) to u_apb.prdata_q[9] (pclk)

It is listed with the snapshot as held data, and the four-state crossing
bench makes it unknown after each change (R33-3).

The bench
---------

The case ``resets_one_after_other`` (``tb/README.rst``, Release 3.3 case)
fails on ff2771c at both periods, at the first pair outside the window::

    ERROR cycle 23769: rst_n low for 2 ns from 2.10 ns after preset_n rose: COUNTER 0 (stores accepted) reads 0, the last snapshot holds 632

and passes on the mended RTL, with all twelve runs at both periods. The
fault ``fault_both_resets_late`` puts the old both-resets level back and fails
the same case.

Layout ``3.3-a1``
-----------------

A new layout run of 3.2's flow at ``CLK_PERIOD_PS=1000`` on the same outline,
pins, bump feed points and M7 bands, at eight threads (commit 42f8193), took
5.5 minutes from synthesis to GDS. The flow's own figures::

    PLACE setup WNS -39.9 ps, TNS -400.4 ps
    CTS slow setup WNS 31.3 ps, TNS 0.0 ps, hold WNS 35.7 ps, TNS 0.0 ps
    REPAIR slow setup WNS 22.5 ps, TNS 0.0 ps, hold WNS 50.9 ps, TNS 0.0 ps
    FINAL slow setup WNS 33.3 ps, TNS 0.0 ps, hold WNS 42.4 ps, TNS 0.0 ps
    FINAL fast setup WNS 187.9 ps, TNS 0.0 ps, hold WNS 19.7 ps, TNS 0.0 ps

Global route left 46 tracks over the adjusted capacity on 45 gcell edges after
repair, all with free tracks. The 43 that the report lists lie between
x = 140 and 180 µm, in the pending filter's select logic east of the tracker,
where the tightest area, (160.7, 46.7) to (163.0, 49.0) µm, reads 110% of what
detailed routing can fill (3.2-a2: 1 track on 1 edge). The router ended with no violation. 61,959 cells are
placed, 55.80% of the core after placement, and the clock tree reads::

    CLOCK clk  slow latency  244.0 to  289.1 ps, skew  45.1 ps (limit 80), insertion  289.1 ps (limit 350) ok
    CLOCK clk  slow insertion +7.4 ps from release 1.1's 281.7 ps (window 15) ok
    CLOCK pclk slow insertion -2.4 ps from release 1.1's 112.7 ps (window 15) ok

Record runs
-----------

``record-3.3-1g`` and ``record-3.3`` ran ``--record --only`` of the 15 checks
that give recorded figures, and crossings, on ``3.3-a1`` (19 minutes each),
and all 16 passed in both grades:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``record-3.2-1g``; ``record-3.2``
     - ``record-3.3-1g``; ``record-3.3``
   * - Setup at SS
     - +34.7 ps; +145.8 ps
     - +41.7 ps; +152.8 ps
   * - Hold at FF
     - +13.3 ps
     - +19.0 ps
   * - Power at SS
     - 48.80 mW; 43.98 mW
     - 48.79 mW; 43.97 mW
   * - Synthesized cells, cell area
     - 49,625, 8,775.1 µm²
     - 49,458, 8,817.0 µm²
   * - Timed endpoints, exceptions and excepted endpoints
     - 39,172, 16 and 336
     - 39,184, 17 and 341
   * - Wire length
     - 439,266 µm
     - 452,473 µm

The new exception is the bound on ``preset_n``'s path to the core's
synchronizer.

The release run
---------------

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a clean clone of
be49108 (``release-3.3``) rebuilt the layout in 6.2 minutes with the flow's
figures of ``3.3-a1`` and took 122.7 minutes in all. ``spf_1g`` ran in 50.7
minutes::

    SIGNOFF PASS spf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its main items::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 1186 of 1186, branches 394 of 394
    PASS  mutants      29 of 30 caught (0 others proved equivalent), control 18 of 20 (2 others proved equivalent)
    PASS  faults       23 of 23 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  crossings    8 of 8 items passed
    PASS  slack        setup/func/SS 0.041651 ns, u_train.lookup_line[47]$_DFF_P_/QN to u_train.update_restart[1]$_DFF_P_/D
                       hold/func/FF 0.018957 ns, u_pending_table.u_filter.g_set[103].in_flight_q[0]$_SDFFE_PP0P_/QN to u_pending_table.port_q[7]$_SDFF_PP0_/SI
    PASS  ir           drop/VDD 1.6205 % (at most 2.4), 10.2 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.5651 % (at most 2.4), 9.86 mV at clkbuf_leaf_55_clk (78.732, 95.04)
    PASS  power        48.79 mW on the run test=workload,seed=1, mode func, corner SS
    PASS  record       26 of 26 items passed

The ``spf`` run followed in 55.1 minutes::

    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  slack        setup/func/SS 0.15275 ns, the same path
    PASS  ir           drop/VDD 1.459 % (at most 2.4), 9.19 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.4089 % (at most 2.4), 8.88 mV at clkbuf_leaf_55_clk (78.732, 95.04)
    PASS  power        43.97 mW

Bench, coverage, mutants, faults, gatesim and hold read as in ``spf_1g``. The
mutant that survived outside the control set in both grades is 9, the
``MBIST_STATUS`` decode with ``apb_paddr[8]`` stuck at 0, which makes
``COUNTER 9`` (0x124) select ``MBIST_STATUS`` too. It is seen only while the
new valid flag is clear and a test has passed, which no run had. The case
added in b455764 runs a memory test after both resets and reads every
``COUNTER`` word before a snapshot, and ``mutants-3.3`` (``signoff run
signoff/spf_1g.toml --only mutants`` on 037a11e, 17 minutes) then caught 30 of
30 and 18 of 20, with the same two control survivors as 3.2.

The own steps ended ``31 passed, 1 failed``::

    CLOCK clk  slow insertion +7.4 ps from release 1.1's 281.7 ps (window 15) ok
    LAYOUT RVT   50513 cells,  81.5%
    LAYOUT LVT    9519 cells,  15.4%
    LAYOUT SLVT   1927 cells,   3.1%
    IR VDD worst 9.81 mV (1.56 %) at (29.3, 82.8) u_stream_bank0.u_macro (fakeregfile_64x64)
    IR VSS worst 9.46 mV (1.50 %) at (78.9, 94.0) clkbuf_leaf_56_clk (BUFx12_ASAP7_75t_L)
    IR registrations: worst 14.02 mV (2.23 %), VSS at R0 x 87.500 y 12.500, over 35 registrations
    PERIOD slow: clk minimum_period 958.5 ps in spf_slow.lib, sign-off SS 1000.0 ps less 41.7 ps = 958.3 ps (u_train.lookup_line[47]$_DFF_P_/QN to u_train.update_restart[1]$_DFF_P_/D), +0.1 ps, pass
    PINCHECK PASS size and all 419 signal pins equal the table
    LIBERTY FAIL 0 arcs missing from 3.2, 9 missing from 3.1

The failed step compares the hand-off models' port arcs with 3.1's (the
release clone's baseline, which it labelled 3.2) and fails on any arc that
one release has alone. 3.3's models add 9 arcs, at each corner the setup of
``preset_n`` on both edges and of the falling ``rst_n`` to ``clk``, because
both reset inputs now reach the core's both-resets synchronizer. They are
the mend's, and ``doc/integration_liberty.rst``, written by the same script
from ``runs/liberty_arcs_3_2.csv`` and 3.3's arcs, lists them for the top
level. The comparison's baseline is now 3.3's arcs
(``runs/liberty_arcs_3_3.csv``), against which the release's views compare
clean. Every check of a target passed.

Not run: the seed and clock regression of 3.3's bench (``make regression``).
The bench cases within two ``clk`` cycles of the other reset's end see only
the kept outcome, since the bench runs at zero delay (``tb/pending``).
