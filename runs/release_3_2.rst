Release 3.2
===========

Release 3.2 signs off layout ``3.2-a2`` (``layout_3_2.rst``) with the
testbench cases and faults of its five mends (``tb/README.rst``, Release 3.2
cases). This record holds the runs that led to it.

The bench
---------

Each new case failed on the RTL of 14dc7d2 and passed on the mended RTL at
1.1111 and 1.0 ns in the regression's Verilator build. The ten new or ported
bench faults each failed 2 to 22 of the 24 runs there, and the clean RTL
passed all 24. The runs of the seed-7, seed-9 and seed-10 tests grew to 42,778
cycles, so the bench's watchdog went from 40,000 to 60,000 cycles.
``make ci`` on a clean clone of 68d4443 ended ``20 passed, 0 failed`` in
15.1 minutes, with a sign-off run beside it.

Record runs
-----------

Whole runs of ``spf_1g`` and ``spf`` with ``--record`` on the layout were
started first, with testbench builds running beside them. Every check passed
up to the faults, during which the kernel stopped sign-off's own process for
lack of memory in both grades (its 6 GB was the largest process when the
47 GB ran out), so no record was written. The record then came from ``--record --only`` of the 15 checks that
give recorded figures (design, bench, size, placement, routing, power and the
timing checks), ``record-3.2-1g`` and ``record-3.2``, in which all 15 passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.0-a3 (the record before)
     - ``record-3.2-1g``
     - ``record-3.2``
   * - Setup at SS
     - +33.8 ps; +144.9 ps
     - +34.7 ps
     - +145.8 ps
   * - Hold at FF
     - +18.4 ps
     - +13.3 ps
     - +13.3 ps
   * - Power at SS
     - 49.41 mW; 44.60 mW
     - 48.80 mW
     - 43.98 mW
   * - Synthesized cells, cell area
     - 50,346, 8,823.9 µm²
     - 49,625, 8,775.1 µm²
     - the same
   * - Timed and excepted endpoints
     - 38,720 and 332
     - 39,172 and 336
     - the same
   * - Wire length
     - 454,819 µm
     - 439,266 µm
     - the same

The release run
---------------

The first call of ``make signoff SIGNOFF_ARGS=--release THREADS=8``, on a
clean clone of 3f2e5da, rebuilt the layout in 8 minutes with the flow's own
figures of ``3.2-a2`` (``FINAL slow setup WNS 20.1 ps``, ``FINAL fast ...
hold WNS 15.6 ps``). Its ``spf_1g`` run passed every check up to the faults
in 1,662 s, and then built 15 fault benches side by side, and the kernel
stopped sign-off's process again (``Killed`` after 1,980 s). The ``spf`` run
that followed had reached the same point and was stopped by hand.

``scripts/signoff.sh`` now passes the thread count to each sign-off run as
its cores (d53aa08). The second call, in the same clone with
``SIGNOFF_ARGS="--release -j 8"``, found the layout up to date::

    SIGNOFF PASS spf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 47.5 minutes, 15.3 of them for the faults. Its main items::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 1181 of 1181, branches 391 of 391
    PASS  mutants      30 of 30 caught (1 others proved equivalent), control 18 of 20 (2 others proved equivalent)
    PASS  faults       22 of 22 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        setup/func/SS 0.034729 ns, u_train.write_word[85]$_DFF_P_/QN to u_train.write_word[90]$_DFF_P_/D
                       hold/func/FF 0.013299 ns, scan_in[0] to u_counters.count[434]$_SDFF_PP0_/SI
    PASS  ir           drop/VDD 1.6179 % (at most 2.4), 10.2 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.5652 % (at most 2.4), 9.86 mV at clkbuf_leaf_112_clk (78.732, 95.04)
    PASS  power        48.8 mW on the run test=workload,seed=1, mode func, corner SS
    PASS  record       26 of 26 items passed

The two control mutants that survive are the snoop wait queue's valid held at
1 and the skid slot's copy of the training fields (``tb/README.rst``, What is
not covered). Coverage is now complete, the store head held behind a waiting
snoop included.

The ``spf`` run followed::

    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

in 60.2 minutes, the timing checks taking 44 of them and the faults 15.5.
Bench, coverage, mutants, faults, gatesim and hold read as in ``spf_1g``::

    PASS  slack        setup/func/SS 0.14583 ns, the same path
    PASS  ir           drop/VDD 1.4567 % (at most 2.4), 9.18 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.409 % (at most 2.4), 8.88 mV at clkbuf_leaf_112_clk (78.732, 95.04)
    PASS  power        43.98 mW
    PASS  record       26 of 26 items passed

The own steps ended ``32 passed, 0 failed``; the second call took 119.8
minutes in all. Their figures::

    CLOCK clk  slow latency  246.6 to  291.7 ps, skew  45.2 ps (limit 80), insertion  291.7 ps (limit 350) ok
    CLOCK clk  slow insertion +10.0 ps from release 1.1's 281.7 ps (window 15) ok
    CLOCK pclk slow insertion -1.4 ps from release 1.1's 112.7 ps (window 15) ok
    LAYOUT RVT   50785 cells,  81.7%
    LAYOUT LVT    9306 cells,  15.0%
    LAYOUT SLVT   2035 cells,   3.3%
    LAYOUT M7 bands: 32, tracks reserved 1001 of 2985 over the core (33.5%)
    IR VDD worst 9.79 mV (1.55 %) at (29.3, 82.8) u_stream_bank0.u_macro (fakeregfile_64x64)
    IR VSS worst 9.33 mV (1.48 %) at (78.7, 95.0) clkbuf_leaf_112_clk (BUFx12_ASAP7_75t_L)
    IR registrations: worst 13.99 mV (2.22 %), VSS at R0 x 87.500 y 12.500, over 35 registrations
    PERIOD PASS: 3 corners within 5 ps of sign-off (spf_1g)
    PINCHECK PASS size and all 419 signal pins equal the table

The hand-off's SS model gives ``clk`` a minimum period of 965.3 ps, sign-off's
1000 ps less the 34.7 ps of the worst register path. The port arcs against
3.1's are in ``doc/integration_liberty.rst``, and ``liberty_arcs_3_2.csv``
holds 3.2's as the baseline of the next release.

Not run: the seed and clock regression of 3.2's bench (``make regression``).
The two surviving mutants and the reset-overlap case that no fault was
planted against stay open (README, What is open).

