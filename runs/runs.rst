Runs
====

Every run that reached a stage, newest last. WNS and TNS are setup at SS with
5% OCV and 33 ps uncertainty; hold, overflow and DRC stay empty until the
clock tree and routing exist. Area is the placed standard-cell and macro area.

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
