Release 3.1
===========

Release 3.1 is release 3.0's final database with a corrected testbench and
corrected timing models. Run ``release-3.1`` is ``make signoff
SIGNOFF_ARGS=--release THREADS=8`` on a clean clone of e7294f8. It rebuilt the
block from the RTL to GDS, checked that the final DEF equals 3.0's, signed it
off at 1 GHz (``spf_1g``) and at 900 MHz (``spf``) with the release bars,
ran every own check on it and wrote and compared the hand-off views. It ended
``SIGNOFF PASS spf_1g: 30 passed``, ``SIGNOFF PASS spf: 30
passed`` and ``32 passed, 0 failed`` over its own steps.

The first call in that clone passed ``--release --record`` together, which
sign-off refuses ("CI and releases compare figures with the record; write it
in a run of your own"): the layout was built (811 s, the same final DEF) and
both sign-off steps stopped at once. We stopped that call and ran the script
again in the same clone with ``--release`` alone, and make found the layout up
to date. The second call took 145.3 minutes, 159 minutes
with the first call's layout.

The final DEF
-------------

::

    CHECK PASS: build/flow/final.def equals release 3.0's final DEF (sha256 1ca7cbf65cac1ed46a838fe4a7cf440bd35e5c8307f23dd926d143b90c70ed9d)
    CHECK FAIL: build/checks/moved_cell.def has sha256 2f73a803fdf9..., release 3.0's final DEF 1ca7cbf65cac...

The second line is the bad case, a copy with one cell moved by 54 nm, which
fails as it must. The flow's own final timing read as in 3.0 (``FINAL slow
setup WNS 27.3 ps``, ``FINAL fast ... hold WNS 20.8 ps``), and the leakage
recovery moved the same cells (5,676 SLVT and 9,634 LVT cells).

Sign-off
--------

::

    SIGNOFF PASS spf_1g: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS spf: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the layout equals 3.0's, since the database is the same. The
testbench's figures did not move either: the workload run is unchanged, and
its 5,529 cycles at 1.0 ns and 5,458 at 1.1111 ns are 3.0's. Main items::

    spf_1g:
    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 1171 of 1171, branches 386 of 386
    PASS  mutants      30 of 30 caught (1 others proved equivalent), control 20 of 20 (2 others proved equivalent)
    PASS  gatesim      24 of 24 items passed
    PASS  faults       16 of 16 items passed
    PASS  slack        setup/func/SS 0.034068 ns, u_snoop.wait_count_q[0]$_SDFF_PP0_/QN to u_snoop.wait_q[0]$_DFF_P_/D
                       hold/func/FF 0.020535 ns
    PASS  power        49.03 mW on the run test=workload,seed=1, mode func, corner SS
    PASS  ir           drop/VDD 1.6235 % (at most 2.4), 10.2 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.5724 % (at most 2.4), 9.91 mV at clkbuf_leaf_92_clk (78.732, 95.04)
    PASS  record       setup_slack_ns 0.034068, recorded as 0.033793 (within 0.02)
                       power_mw 49.034, recorded as 49.412 (within 0.988)

::

    spf:
    PASS  coverage     lines 1171 of 1171, branches 386 of 386
    PASS  mutants      30 of 30 caught (1 others proved equivalent), control 20 of 20 (2 others proved equivalent)
    PASS  faults       16 of 16 items passed
    PASS  slack        setup/func/SS 0.14517 ns, the same path
    PASS  power        44.21 mW
    PASS  ir           drop/VDD 1.4617 % (at most 2.4), 9.21 mV at u_stream_bank0.u_macro (29.276, 82.848)
                       drop/VSS 1.4156 % (at most 2.4), 8.92 mV at clkbuf_leaf_92_clk (78.732, 95.04)
    PASS  record       setup_slack_ns 0.14517, recorded as 0.14489 (within 0.0222)
                       power_mw 44.209, recorded as 44.595 (within 0.892)

The sign-off steps took 57.1 minutes (``spf_1g``) and 64.0 minutes (``spf``),
the second with the seed regression of the final bench running beside it
from its 26th minute, after the mutant check.

At 1.0 ns coverage is now complete (3.0: 1,167 of 1,171 lines and 384 of 386
branches), and both configurations catch ``fault_seq_only_pair_split``,
``fault_issue_drop_unmatched`` and ``fault_age_two_ways_stuck``.

The record of ``runs/signoff.csv`` is still the one that ``record-3.0-1g``
and ``record-3.0`` wrote on ``3.0-a3``, and every figure of this run lies
within its tolerance. No ``--record`` run was made on the final database: a
release run cannot record, and the two recording runs, about an hour each on
this machine, did not fit before the release had to land.

The own steps
-------------

All 32 steps passed, each check with its failing case, which failed as it
must. Four steps are new in 3.1: ``base_def_check`` and its bad case (above),
and ``model_period_check`` with its bad case. Every figure equals
``release-3.0``'s::

    scan_shift       SCAN PASS 9082 flops on 8 chains, 4050 shift cycles
    reset_sim        RESET PASS two resets, 608 ns
    clock_check      CLOCK clk  slow latency  242.1 to  285.8 ps, skew  43.7 ps (limit 80), insertion  285.8 ps (limit 350) ok
                     CLOCK pclk slow latency   98.0 to  111.6 ps, skew  13.5 ps (limit 80), insertion  111.6 ps (limit 350) ok
    layout_check     LAYOUT SLVT   4015 cells,   6.4%
                     LAYOUT M7 bands: 32, tracks reserved 1001 of 2985 over the core (33.5%)
    ir_final         IR VDD worst 9.83 mV (1.56 %) at (29.3, 82.8) u_stream_bank0.u_macro (fakeregfile_64x64)
                     IR VSS worst 9.40 mV (1.49 %) at (78.7, 95.0) clkbuf_leaf_92_clk (BUFx12_ASAP7_75t_L)
    ir_final_registrations  IR registrations: worst 14.06 mV (2.23 %), VSS at R0 x 87.500 y 12.500, over 35 registrations
    handoff          CHECK PASS: hand-off views
    handoff_pin_check  PINCHECK PASS size and all 419 signal pins equal the table
    model_period_check  PERIOD PASS: 3 corners within 5 ps of sign-off (spf_1g)
                     SS 965.9 ps against 1000.0 less 34.1 = 965.9 ps; TT 773.7 against 774.4; FF 672.6 against 673.2
    model_period_check_bad  PERIOD FAIL: 1 of 3 corners unread or not within 5 ps of sign-off (spf_1g)
                     (the copy with 996.4 ps at SS, +30.5 ps)
    liberty_arcs     LIBERTY PASS 4338 arcs and 1257 pin capacitances in 3 corners, no held arc differs by more than 1 ps and no capacitance by more than 0.01 fF

The port arcs are compared with release 3.0's database as the corrected
hand-off step models it (``runs/liberty_arcs_3_0.csv``, run ``remodel-3.0``),
and no arc moved, since the database and the step are the same.
``doc/integration_liberty.rst`` is the comparison that this run wrote, and
``doc/integration.rst`` lists the arcs that the correction of the step moved
against 3.0's delivered views. The timing summaries of ``spf_1g`` and ``spf``
written from this run equal those of ``release-3.0`` apart from their source
line, so ``doc/timing_summary.rst`` and ``doc/timing_summary_900.rst`` were
kept.

Seed and clock regression of the final bench
--------------------------------------------

Run ``regression-3.1``: ``make regression REGRESSION_NAME=3.1
REGRESSION_JOBS=8`` on the bench of e7294f8, the release's, with the same
seeds (101 to 164), core periods (1.1111 and 1.0 ns), ``pclk`` periods (10.0,
9.95, 10.0137 and 10.08 ns) and drawn phases as ``regression-3.0``::

    REGRESSION slowest run 24.13 s (run 6 seed 107)
    REGRESSION 6144 passed, 0 failed

All 46 runs that failed on 3.0's bench pass, and no other run fails. The
regression ran beside the ``spf`` sign-off's last half hour and the first own
steps, so the slowest run took longer than in ``regression-3.0`` (17.2 s).

``make regression-bad`` builds the bench with ``fault_seq_only_pair_split``
planted and runs the seed-10 configuration's run at seeds 101 to 116, both
core periods and ``pclk`` at 10.0 ns. After the release it ended ``REGRESSION
0 passed, 32 failed``, every run with a request that is not a later candidate
in the merged-pair case, as it must.

Not run in this release: the sweep of bump registrations between the 12.5 µm
grid points, and the registration sweep at 900 MHz power. Power, IR and every
path through a register file rest on the register files' typical-only views
and are estimates.
