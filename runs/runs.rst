Runs
====

Every run that reached a stage, newest last. WNS and TNS are setup at SS with
5% OCV and 33 ps uncertainty, and hold is the worst hold slack over both
corners; both stay empty or "not judged" before the clock tree. Overflow is
the global route's, DRC the detailed router's violations or, for a sign-off
run, the DRC deck's. Cells are placed cells without fill, and area is the
placed standard-cell and macro area in µm².

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - ``synth-depth40``
     - before 603711a (RTL in progress)
     - synthesis
     - -51 (estimate)
     -
     -
     -
     -
     - 47,807
     - 8,680
   * - ``place-depth40``
     - before 603711a (RTL in progress)
     - placement
     - +32.6
     - 0
     -
     -
     -
     -
     -
   * - ``synth-depth44``
     - 603711a
     - synthesis
     - -244 (estimate)
     -
     -
     -
     -
     - 49,127
     - 8,925
   * - ``place-depth44``
     - 603711a
     - placement
     - +43.9
     - 0
     - not judged
     - not routed
     - not routed
     - 55,834
     - 9,962

   * - ``ci-7c9f079``
     - 7c9f079
     - placement
     - +34.0
     - 0
     - not judged
     - not routed
     - not routed
     - 48,878 synthesized, 55,757 placed
     - 9,909
   * - ``ir-base``
     - 652da35
     - placement
     - +34.0
     - 0
     -
     -
     -
     - 55,757
     - 9,909
   * - ``ir-grid``
     - 652da35 with the macro grid
     - placement
     - +25.6
     - 0
     -
     -
     -
     - 55,757
     - 9,909
   * - ``ir-final``
     - 8ca40f9
     - placement
     - +30.5
     - 0
     -
     -
     -
     - 55,828
     - 9,913
   * - ``ir-midheight`` (not taken)
     - 652da35 with the pairs at mid-height
     - placement
     - +35.1
     - 0
     -
     -
     -
     - 55,659
     - 9,902
   * - ``route-1``
     - 43051b1 (before)
     - detailed route
     - +101 (no wires, see first_routing.rst)
     - 0
     - not judged
     - 174 tracks over the adjusted capacity, none short
     - 985
     -
     -
   * - ``route-4``
     - 43051b1
     - final database
     - +101 (no wires)
     - 0
     - +0.4 (no wires)
     - 174 tracks, none short
     - 0
     - 59,060
     - 10,482
   * - ``signoff-1``
     - 613e272
     - whole sign-off
     - +38.9
     - 0
     - -10.3 (``shift`` FF removal)
     -
     - 44 M4.S.2 (our macro drawing)
     - 59,060
     - 10,482
   * - ``route-5``
     - 57d3c55 (before)
     - detailed route
     -
     -
     -
     - 198 tracks, none short
     - 100
     -
     -
   * - ``route-6``
     - 57d3c55
     - final database
     - +37.4
     - 0
     - +14.8 (FF)
     - 65 tracks, none short
     - 0
     - 59,147
     - 10,483
   * - ``signoff-2``
     - eef3253
     - whole sign-off
     - +47.7
     - 0
     - +13.9 (FF)
     -
     - 0
     - 59,147
     - 10,483
   * - ``signoff-3``
     - b250928
     - ``make signoff``, clean clone
     - +47.7
     - 0
     - +13.9 (FF)
     - 65 tracks, none short
     - 0
     - 59,147
     - 10,483
   * - ``signoff-4``
     - d83604e
     - ``make signoff``, clean clone, with the planted faults
     - +47.7
     - 0
     - +13.9 (FF)
     - 65 tracks, none short
     - 0
     - 59,147
     - 10,483
   * - ``congestion-a``
     - 3263ad6 and a trial change
     - final database
     - +37.4
     - 0
     - +14.8 (FF)
     - 97 tracks
     - 0
     -
     -
   * - ``congestion-b``
     - 3263ad6 and a trial change
     - final database
     - +40.8
     - 0
     - +15.2 (FF)
     - 19 tracks
     - 0
     -
     -
   * - ``congestion-c``
     - 3263ad6 and a trial change
     - detailed route
     -
     -
     -
     - 13 tracks
     - 3, stopped
     -
     -
   * - ``congestion-e``
     - 3263ad6 and a trial change
     - final database
     - +39.5
     - 0
     - +18.8 (FF)
     - 419 tracks
     - 0
     -
     -
   * - ``congestion-g``
     - 3263ad6 and a trial change
     - final database
     - +24.5
     - 0
     - +18.4 (FF)
     - 46 tracks
     - 0
     -
     -
   * - ``congestion-h``
     - 3263ad6 and a trial change
     - detailed route
     - -8.0 (repair)
     - -19.3
     -
     - 3530 tracks
     - 1800, stopped
     -
     -
   * - ``congestion-i``
     - bce1860 and a trial change
     - final database
     - +31.8
     - 0
     - +18.8 (FF)
     - 23 tracks
     - 0
     -
     -
   * - ``congestion-j``
     - bce1860 and a trial change
     - final database
     - +41.8
     - 0
     - +20.0 (FF)
     - 23 tracks
     - 0
     -
     -
   * - ``congestion-k``
     - bce1860 and a trial change
     - final database
     - +49.5
     - 0
     - +10.4 (FF)
     - 42 tracks
     - 0
     -
     -
   * - ``ir-first``
     - bce1860, GRID=first
     - final database, sign-off power and ir
     - +21.1
     - 0
     - +19.8 (FF)
     - 35 tracks
     - 0
     -
     -
   * - ``congestion-l``
     - 8c62b52
     - final database
     - +26.4
     - 0
     - +19.6 (FF)
     - 40 tracks
     - 0
     - 58,930
     -
   * - ``congestion-m``
     - 8c62b52 and a trial change
     - final database; only the figures after repair were kept
     - +19.9 (repair)
     - 0
     -
     - 274 tracks
     -
     -
     -
   * - ``preview-8c62b52``
     - 8c62b52
     - sign-off without the function checks
     - +33.7
     - 0
     - +18.1 (FF)
     - 40 tracks
     - 0 beyond stock
     - 58,930
     -
   * - ``ir-m7-macro``
     - e23a869 and a trial change
     - final database
     - +31.1
     - 0
     - +11.8 (FF)
     - 31 tracks
     - 0
     -
     -
   * - ``ir-stream-down``
     - e23a869 and a trial change
     - final database
     - +40.8
     - 0
     - +14.0 (FF)
     - 54 tracks
     - 0
     -
     -
   * - ``ir-m7-straps``
     - b9d43ee
     - final database
     - +50.0
     - 0
     - +16.0 (FF)
     - 44 tracks
     - 0
     -
     -
   * - ``record-17a9a49``
     - 17a9a49
     - ``make signoff`` on a clean clone, then ``signoff run --record``
     - +57.8
     - 0
     - +15.7 (FF)
     - 44 tracks, none short
     - 0 beyond stock
     - 59,979
     - 10,549
   * - ``release-1.0``
     - df48f86
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone
     - +57.8
     - 0
     - +15.7 (FF)
     - 44 tracks, none short
     - 0 beyond stock
     - 59,979
     - 10,549

   * - ``eco-hit-gate``
     - before 4f6c341 (ECO in progress)
     - ECO global route
     - -491.0
     - -17,291.7
     - +23.8 (FF)
     - 41 tracks (1.0's), none added
     - not routed
     -
     -
   * - ``eco-restart-update``
     - before 4f6c341
     - ECO global route
     - -239.7
     - -7,928.3
     - +24.3 (FF)
     - 41 tracks (1.0's), none added
     - not routed
     -
     -
   * - ``eco-restart-lookup-placed``
     - before 4f6c341
     - ECO global route, after repair of the new cells
     - -28.8
     - -35.2
     - +24.6 (FF)
     - 41 tracks (1.0's), none added
     - not routed
     -
     -
   * - ``eco-restart-lookup``
     - 4f6c341
     - ECO global route, after repair of the new cells
     - +29.5
     - 0
     - +24.5 (FF)
     - 41 tracks (1.0's), none added
     - 0
     - 60,031
     -
   * - ``eco-final``
     - 4f6c341
     - ECO routed, hold stage and final database (extracted)
     - +42.6
     - 0
     - +16.0 (FF)
     - 41 tracks (1.0's), none added
     - 0
     - 60,031
     -
   * - ``record-7f1e726-eco``
     - 7f1e726
     - ``signoff run signoff/spf_eco.toml --record``
     - +52.0
     - 0
     - +15.7 (FF)
     - 41 tracks (1.0's), none added
     - 0 beyond stock
     - 60,031
     - 10,555
   * - ``release-1.1``
     - 2819ccf
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone, 1.0 and the ECO
     - +52.0 (``spf-eco``)
     - 0
     - +15.7 (FF)
     - 44 tracks (1.0's), none added
     - 0 beyond stock
     - 60,031
     - 10,555
   * - ``arr-a0``
     - 6493fce
     - global route, 1.0's arrangement on the merged RTL
     - +20.8
     - 0
     - +25.0 (FF)
     - 9 first, 16 after repair
     -
     -
     -
   * - ``arr-b``
     - 44c60e5 with the pending row
     - global route
     - +27.4
     - 0
     - +25.0 (FF)
     - 65, 22
     -
     -
     -
   * - ``arr-c``
     - 44c60e5 with the pending row south
     - global route
     - +39.6
     - 0
     - +25.0 (FF)
     - 112, 69
     -
     -
     -
   * - ``arr-d``
     - 44c60e5 with the stream column at 10 um
     - global route
     - +12.8
     - 0
     - +25.0 (FF)
     - 18, 10
     -
     -
     -
   * - ``arr-d2``
     - arr-d with wider padding
     - global route
     - +30.5
     - 0
     - +25.0 (FF)
     - 20, 14
     -
     -
     -
   * - ``arr-e``
     - 44c60e5 with the stream column at 24 um
     - global route
     - +28.1
     - 0
     - +25.0 (FF)
     - 34, 13
     -
     -
     -
   * - ``arr-e2``
     - ba8cae9
     - final (flow estimate)
     - +45.1
     - 0
     - +17.0 (FF)
     - 0, 2
     - 0
     - 57,593 at placement
     -
   * - ``flow-2.0``
     - 4ad7722
     - final (flow estimate)
     - +43.3
     - 0
     - +20.2 (FF)
     - 3, 1
     - 0
     -
     -
   * - ``record-2.0``
     - 4ad7722
     - whole sign-off with --record
     - +52.1
     - 0
     - +19.5 (FF)
     - 3, 1
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``release-2.0-a``
     - 738bd1e
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone; one own
       check's failing case stale
     - +52.1
     - 0
     - +19.5 (FF)
     - 3, 1
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``release-2.0``
     - 472c6a4
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone
     - +52.1
     - 0
     - +19.5 (FF)
     - 3, 1
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``eco-2.1-a``
     - 518cc1b, edit not kept
     - ECO attempt A, flow timing
     - -119.5
     - -125.8
     - +20.2 (FF)
     - not judged
     - 0 router
     - 60,372
     - 10,660
   * - ``eco-2.1-b``
     - 518cc1b, edit not kept
     - ECO attempt B, flow timing
     - -124.9
     - -237.3
     - +20.2 (FF)
     - not judged
     - 0 router
     - 60,372
     - 10,660
   * - ``eco-2.1-c``
     - 518cc1b, edit not kept
     - ECO attempt C, flow timing
     - -15.4
     - -15.4
     - +20.2 (FF)
     - not judged
     - 0 router
     - 60,372
     - 10,660
   * - ``eco-2.1-d``
     - 31deee3
     - ECO attempt D, every fix net rerouted; sign-off without the bench groups
     - +44.4
     - 0
     - +19.5 (FF)
     - not judged
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``record-2.1``
     - af1cb2e
     - ECO attempt D with grown nets kept; whole spf-eco sign-off with --record
     - +45.8
     - 0
     - +19.5 (FF)
     - not judged
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``release-2.1-a``
     - 1b09677
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone; one port arc
       1.1 ps off 2.0's
     - +45.8
     - 0
     - +19.5 (FF)
     - not judged
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``release-2.1``
     - 61428c9
     - ``make signoff SIGNOFF_ARGS=--release``, clean clone; 51 of 51 steps
     - +45.0
     - 0
     - +19.5 (FF)
     - not judged
     - 0 beyond stock
     - 60,372
     - 10,660
   * - ``record-2.1-at-1g``
     - 35a380b
     - release 2.1's final database timed at 1.0 ns on its sign-off
       parasitics (``make timing-record``)
     - -66.1
     - -2,217.7
     - not judged
     - not judged
     - not judged
     - 60,372
     - 10,660
   * - ``synth-2.1-at-1g``
     - f352aaa
     - 2.1's RTL synthesized at 1.0 ns, floorplan at 52.65%
     -
     -
     -
     -
     -
     - 50,247 synthesized
     - 9,641 (with scan flops)
   * - ``3.0-a0``
     - f352aaa
     - global route at 1.0 ns, 2.1's RTL
     - -24.9 (reset bypass; registers +12.6)
     - -49.5
     - +22.6 (FF)
     - 121 tracks
     - not judged
     - not kept
     - 60.1% placed
   * - ``3.0-a1``
     - d05dca5
     - global route, training lookup fixed in the RTL
     - -43.7 (reset bypass; registers +10.9)
     - -117.1
     - +25.0 (FF)
     - 27 tracks
     - not judged
     - not kept
     - 60.2% placed
   * - ``3.0-a2``
     - d05dca5 with the reset bypass left to shift mode
     - routed; ``spf_1g`` and ``spf`` sign-off, IR sweep failed at 15.31 mV
     - +22.3 (sign-off at 1.0 ns)
     - 0
     - +20.3 (FF)
     - 25 tracks
     - 0 beyond stock
     - 63,046
     - 10,905
   * - ``3.0-a3``, ``record-3.0-1g``
     - fed43c8
     - clock leaves apart; whole ``spf_1g`` sign-off with --record, SIGNOFF
       PASS (29 passed)
     - +33.8 (1.0 ns)
     - 0
     - +18.4 (FF)
     - 35 tracks
     - 0 beyond stock
     - 62,696
     - 10,884
   * - ``release-3.0-a``
     - 18d4c56
     - release run on ``3.0-a3``: SIGNOFF PASS ``spf_1g`` and ``spf`` (30
       passed each), 28 of 28 own steps
     - +33.8 (1.0 ns), +144.9 (1.1111 ns)
     - 0
     - +18.4 (FF)
     - 35 tracks
     - 0 beyond stock
     - 62,696
     - 10,884
   * - ``3.0-a4``
     - 9157591
     - port nets kept from repair, leakage recovery by Vt; global route, then
       sign-off ``slack``, ``electrical``, ``power`` and ``ir`` of ``spf_1g``
     - +27.5 (global route), +34.1 (sign-off at 1.0 ns)
     - 0
     - +20.5 (FF)
     - 36 tracks
     - not judged
     - 62,319
     - 10,847
   * - ``release-3.0``
     - 9157591
     - release run on ``3.0-a4``: SIGNOFF PASS ``spf_1g`` and ``spf`` (30
       passed each), 28 of 28 own steps
     - +34.1 (1.0 ns), +145.2 (1.1111 ns)
     - 0
     - +20.5 (FF)
     - 36 tracks
     - 0 beyond stock
     - 62,319
     - 10,847
   * - ``remodel-3.0``
     - ff87948
     - hand-off views of ``release-3.0``'s final database written again by
       the corrected hand-off step; ``clk`` minimum period 965.9 ps at SS
     - +34.1 (model session at 1.0 ns, SS)
     - 0
     - not judged
     - not judged
     - not judged
     - 62,319
     - 10,847
   * - ``release-3.1``
     - e7294f8
     - release run: final DEF equal to 3.0's, SIGNOFF PASS ``spf_1g`` and
       ``spf`` (30 passed each), 32 of 32 own steps
     - +34.1 (1.0 ns), +145.2 (1.1111 ns)
     - 0
     - +20.5 (FF)
     - 36 tracks
     - 0 beyond stock
     - 62,319
     - 10,847
   * - ``3.2-a1``
     - 959bdeb
     - ``spf_1g`` and ``spf`` whole, with ``--record``: all but faults
       passed (five fault patches no longer apply)
     - +39.0 (1.0 ns), +150.1 (1.1111 ns)
     - 0
     - +18.6 (FF)
     - 3 tracks
     - 0 beyond stock
     - 60,901
     - 10,809
   * - ``3.2-a2``
     - 989fa9b
     - ``spf_1g`` whole: all but faults and record passed
     - +34.7 (1.0 ns)
     - 0
     - +13.3 (FF)
     - 1 track
     - 0 beyond stock
     - 62,126
     - 10,835
   * - ``record-3.2-1g``, ``record-3.2``
     - 3f2e5da
     - ``spf_1g`` and ``spf``, ``--record --only`` the 15 checks that give
       recorded figures: all passed
     - +34.7 (1.0 ns), +145.8 (1.1111 ns)
     - 0
     - +13.3 (FF)
     - 1 track
     - 0 beyond stock
     - 62,126
     - 10,835
   * - ``release-3.2``
     - 3f2e5da
     - ``make signoff SIGNOFF_ARGS="--release -j 8"``: ``SIGNOFF PASS`` for
       ``spf_1g`` and ``spf``, own steps 32 of 32 (the first call ran out of
       memory in the fault check)
     - +34.7 (1.0 ns), +145.8 (1.1111 ns)
     - 0
     - +13.3 (FF)
     - 1 track
     - 0 beyond stock
     - 62,126
     - 10,835
   * - ``3.3-a1``
     - 42f8193
     - final database; the flow's own figures (``FINAL slow setup WNS
       33.3 ps``)
     - +33.3 (flow, 1.0 ns)
     - 0
     - +19.7 (flow, FF)
     - 46 tracks
     - 0 router violations
     - 61,959
     - 10,877
   * - ``record-3.3-1g``, ``record-3.3``
     - 42f8193's layout, written in be49108
     - ``spf_1g`` and ``spf``, ``--record --only`` the 15 checks that give
       recorded figures and crossings: all passed
     - +41.7 (1.0 ns), +152.8 (1.1111 ns)
     - 0
     - +19.0 (FF)
     - 46 tracks
     - 0 router violations
     - 61,959
     - 10,877
   * - ``release-3.3``
     - be49108
     - ``make signoff SIGNOFF_ARGS=--release``: ``SIGNOFF PASS`` for
       ``spf_1g`` and ``spf``, own steps 31 of 32 (the Liberty comparison
       with 3.1's failed on the 9 arcs that 3.3 adds)
     - +41.7 (1.0 ns), +152.8 (1.1111 ns)
     - 0
     - +19.0 (FF)
     - 46 tracks
     - 0 beyond stock
     - 61,959
     - 10,877
   * - ``mutants-3.3``
     - 037a11e
     - ``spf_1g`` ``--only mutants`` with b455764's bench: 30 of 30 and 18
       of 20
     -
     -
     -
     -
     -
     -
     -

``remodel-3.0`` and ``release-3.1`` are release 3.1's. Its layout is 3.0's,
rebuilt byte for byte, so every figure of the table repeats ``release-3.0``'s.
The seed and clock regressions of the testbench (``regression-3.0`` and
``regression-3.1``) built no layout and are recorded in
``regression_3_0.rst`` and ``release_3_1.rst``.

The rows from ``record-2.1-at-1g`` on are release 3.0's, at a ``clk`` of
1.0 ns (``timing_1g_before.rst``, ``closure_1g.rst``). The ``3.0-a*`` rows
give the flow's own figures at global route after repair, where the worst
path of ``3.0-a0`` and ``3.0-a1`` ran from ``rst_n`` through the reset bypass,
a path that only shift mode has; ``3.0-a2`` to ``3.0-a4`` went on to
sign-off, whose figures they show. ``release-3.0-a`` was the first release
run, on ``3.0-a3``; it passed, and ``3.0-a4`` then moved the port buffers'
loads back to the pins and took leakage from 1.09 to 0.64 mW
(``closure_1g.rst``), so the release was run again on it as ``release-3.0``
(``release_3_0.rst``).

The ``eco-2.1-*`` rows are the metal-only attempts of release 2.1 on 2.0's
final database (``eco_2_1_attempts.rst``). The first three were judged on the
flow's own extraction of their routed wires, which reads about 9 ps below
sign-off; their edits were not committed. ``record-2.1`` ended ``SIGNOFF PASS
spf-eco: 30 passed``.

The ``eco-*`` rows are the runs of the release 1.1 ECO stage on the 1.0
final database (``eco_1_1_attempts.rst``), judged at the slow corner on
estimated wires until ``eco-final``. ``record-7f1e726-eco`` is the ECO's
sign-off run with ``--record``, which ended ``SIGNOFF PASS spf-eco: 30
passed``. ``release-1.1`` ended ``SIGNOFF PASS spf: 30 passed``, ``SIGNOFF
PASS spf-eco: 31 passed`` and 43 of 43 own steps (``release_1_1.rst``).

``record-17a9a49`` first ran ``make signoff SIGNOFF_ARGS="--release --record"``,
whose sign-off step stopped at once because a release compares its figures
with the record and cannot write it, while every own check passed. The
sign-off run was then repeated in the same clone with ``--record`` alone and
ended ``SIGNOFF PASS spf: 29 passed``, and its ``runs/signoff.csv`` was
committed as df48f86. ``release-1.0`` on a clean clone of df48f86 ended
``SIGNOFF PASS spf: 30 passed`` with the record compared, and every own check
passed (``release_1_0.rst``).

The ``ci-7c9f079`` row is a CI run on a clean clone. The CI run of 61de7c0,
after the IR changes, gave the figures of ``ir-final`` again (+30.5 ps, 55,828
placed cells, 54.13% utilization after placement, SLVT 5.1%). Its function checks passed too:
design, all twelve bench runs, and mutants with 30 of 30 and 20 of 20 caught.

Records
-------

* ``first_synthesis.rst``: the first cell counts and the choice of the tracker
  depth.
* ``first_placement.rst``: placement at full size and the worst paths.
* ``ir_placed.rst``: the first IR run on the placed design.
* ``first_routing.rst``: clock tree, routing and the register-file pins.
* ``signoff_first.rst``: the whole sign-off runs, up to the clean run
  that passed.
* ``ir_routed.rst``: IR drop on the routed block, and the clock-buffer
  spreading that was not kept.
* ``congestion.rst``: global-route overflow, its cause in the pending filter
  and over the lower right pending bank, and the trials.
* ``ir_closure.rst``: the IR hot spots under the leaf clock buffers, the
  alternating M5 and west M7 straps, and the sweep over bump registrations.
* ``release_1_0.rst``: the release run.
* ``eco_1_1_attempts.rst``: the ECO runs before the kept edit of release 1.1,
  and the first faults of its sign-off configuration.
* ``eco_1_1.rst``: the ECO of release 1.1, before and after.
* ``release_1_1.rst``: the release run of 1.1, with 1.0 rebuilt beside it.
* ``merge_1_1.rst``: release 1.1's patches merged into ``rtl/`` and ``tb/``.
* ``arrangements.rst``: the floorplan arrangements of release 2.0 at global
  route, with placed IR over all registrations, and the one kept.
* ``release_2_0.rst``: the release runs of 2.0.
* ``eco_2_1_timing.rst``: setup into the registers of release 2.1's fix, read on 2.0's database before the edit.
* ``eco_2_1_attempts.rst``: the metal-only attempts of release 2.1 and the routing of the kept one.
* ``eco_2_1.rst``: the ECO of release 2.1, its spares, nets, masks and timing.
* ``release_2_1.rst``: the release runs of 2.1.
* ``timing_1g_before.rst``: release 2.1 timed at 1.0 ns by class of path, every port's worst slack, and 2.1's RTL synthesized at 1.0 ns.
* ``closure_1g.rst``: the closure attempts of release 3.0 at 1 GHz and the IR fix at the register files' clock leaves.
* ``liberty_arcs_2_1.csv``: the port arcs of release 2.1's hand-off models, the baseline of 3.0's.
* ``release_3_0.rst``: the release runs of 3.0.
* ``regression_3_0.rst`` and ``regression_3_0_failures.csv``: the seed and clock regression of release 3.0's bench, every failing run, and the diagnosis of each first failure.
* ``liberty_arcs_3_0.csv``: the port arcs of release 3.0's database as the corrected hand-off step models it, the baseline of 3.1's.
* ``release_3_1.rst``: the release run of 3.1 and the regression of its bench.
* ``layout_3_2.rst``: the first layouts of release 3.2's mended RTL, their sign-off runs and the clock stage's delay buffer.
* ``release_3_2.rst``: the record and release runs of 3.2, with the runs that ran out of memory.
* ``release_3_3.rst``: release 3.3's layout of the mended resets, its record and release runs.
* ``liberty_arcs_3_2.csv``: the port arcs of release 3.2's hand-off models, the baseline of the next release's.
* ``signoff.csv``: the figures of ``record-3.3-1g`` for ``spf_1g`` and of ``record-3.3`` for ``spf``, written by ``--record --only`` of every check that gives a recorded figure (design, bench, size, placement, routing, power and the timing checks) on layout ``3.3-a1``, with 2.1's ``spf-eco`` rows kept for reference.
