Release 3.2: first layouts of the mended RTL
============================================

Release 3.2 changes the RTL (the training word per store, ``max_age`` per
sweep visit, snoops looked up at once with their answers queued, and the
core's copies of APB state changed only behind their handshakes), so it is a
new layout run of 3.0's flow at ``CLK_PERIOD_PS=1000`` on 3.0's outline, pins,
bump feed points and M7 bands, not a metal-only change. Two layouts were
built, each from a clean clone at eight threads.

Synthesis
---------

Against 3.1's RTL (14dc7d2, synthesized again for the comparison), the mended
RTL has 113 more registers, as the plan counted, and 741 fewer cells, because
synthesis no longer spends cells on the snoop resolver's admission path, which
was its worst estimated path::

    3.1 (14dc7d2)  50354 cells, 9086 of them registers, area 8936.2; the clock of 1000 ps is missed by 197 ps
                   latest path u_snoop/wait_count_q[1] to u_snoop/wait_q[108]
    3.2-a1         49613 cells, 9199 of them registers, area 8957.8; missed by 84 ps

``3.2-a1``
----------

Commit 959bdeb. The floorplan put the netlist at 52.81% (3.0: 52.64%), and
global route left 3 tracks over on 3 edges after repair, all with free tracks
(3.0-a4: 36 on 36). The router ended with no violation. The flow's own
timing read ``FINAL slow setup WNS 30.3 ps`` and ``FINAL fast ... hold WNS
19.5 ps``.

Both sign-off configurations then ran whole on it with ``--record``
(``record-3.2-a1-1g``, 29.8 minutes, and ``record-3.2-a1``, 31.9 minutes).
Every check passed but the faults::

    SIGNOFF FAIL spf_1g (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL spf (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The lock was not applicable because the clone stood outside the project's
folder. Five fault patches no longer apply to the mended RTL
(``fault_seq_only_pair_delta``, ``fault_seq_only_pair_split``,
``fault_config_load_late``, ``fault_repeated_line_second_read_stride`` and
``fault_seq_only_restart_on_enable``). With the bench of 3.1, ``spf_1g``
caught 29 of 30 mutants and 18 of 20 control mutants (survivors: the reserve
set compare of the filter's set 63, the wait queue's valid term that holds a
store behind a waiting snoop, and the skid slot's load of the training
fields), and covered 1,182 of 1,184 lines and 392 of 393 branches (not the
store head held behind a waiting snoop, ``spf_pending_table.sv`` 225 and 226).

.. list-table:: Sign-off figures, ``spf_1g`` and ``spf`` on 3.2-a1 against 3.0's record
   :header-rows: 1

   * - Figure
     - 3.0 (``record-3.0-1g``; ``record-3.0``)
     - 3.2-a1
   * - Setup at SS
     - +33.8 ps; +144.9 ps
     - +39.0 ps; +150.1 ps
   * - Hold at FF
     - +18.4 ps
     - +18.6 ps
   * - Power at SS
     - 49.41 mW; 44.60 mW
     - 48.80 mW; 43.97 mW
   * - Static IR drop (``spf_1g``)
     - 10.2 mV
     - 10.2 mV (1.62%)
   * - Synthesized cells, cell area
     - 50,346, 8,823.9 µm²
     - 49,605, 8,748.7 µm²
   * - Wire length
     - 454,819 µm
     - 434,743 µm

The project's own steps of ``make signoff`` (all but the two sign-off runs)
then passed 30 of 31 on the same database. The clock check failed::

    CLOCK clk  slow insertion +15.1 ps from release 1.1's 281.7 ps (window 15) FAIL

The clock stage had found the tree 12.9 ps early (268.8 ps by its estimate)
and put its fixed BUFx4 (LVT) ahead of the root, which added about 24 ps, so
the routed tree ended at 296.8 ps. Timed on that tree, the LVT buffers from x2
to x6f gave 284.7, 282.1, 293.1 and 280.6 ps, in no order of size, so the stage
now tries each and keeps the one nearest 281.7 ps.

``3.2-a2``
----------

Commit 989fa9b: that clock stage, and the snapshot cleared by its clock gate
alone (R32-6 of the design review). The floorplan put the netlist at 52.48%.
The clock stage found the tree at 259.8 ps, and BUFx4 again came nearest
(284.1 ps). Global route left 1 track over on 1 edge after repair, the router
ended with no violation, and the flow read ``FINAL slow setup WNS 20.1 ps``
and ``FINAL fast ... hold WNS 15.6 ps``. The clock check passes::

    CLOCK clk  slow latency  246.6 to  291.7 ps, skew  45.2 ps (limit 80), insertion  291.7 ps (limit 350) ok
    CLOCK clk  slow insertion +10.0 ps from release 1.1's 281.7 ps (window 15) ok
    CLOCK pclk slow insertion -1.4 ps from release 1.1's 112.7 ps (window 15) ok

``spf_1g`` then ran whole on it without ``--record`` (``signoff-3.2-a2-1g``,
33 minutes, with the bench of 3.1)::

    SIGNOFF FAIL spf_1g (not signed off): 27 passed; failed: faults, record; not applicable: lock, frozen, antenna, rebuilt, levels

Setup at SS is +34.7 ps, hold at FF +13.3 ps, power 48.80 mW and the static
drop 10.19 mV (1.62%), with 62,126 placed cells. Faults fail as on
``3.2-a1``. The record fails on two figures against 3.0-a3's record:
``excepted_endpoints 336, recorded as 332`` and ``wire_length_um 4.3927e+05,
recorded as 4.5482e+05``, so the release needs ``--record`` runs of its final
database. Mutants and coverage read as on ``3.2-a1``. The bench cases of the
five faults and the fault patches brought to the new RTL came next, and
``3.2-a2`` became the release layout (``release_3_2.rst``).
