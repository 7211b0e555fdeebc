Whole sign-off runs
===================

Two whole ``signoff run signoff/spf.toml`` runs on the routed block, in both
modes (``func`` and ``shift``) and at SS, TT and FF, each in about 16 minutes
on this machine. ``signoff-1`` ran on the layout of commit 613e272 and
``signoff-2`` on that of eef3253, the first with ``runs/first_routing.rst``'s
``route-4`` and the second with ``route-6``. Neither was run with
``--record``, so both end on the record check, which has no row yet.

.. list-table::
   :header-rows: 1

   * - Check
     - ``signoff-1``
     - ``signoff-2``
   * - structure
     - FAIL, 56 unread inputs not listed
     - PASS, 56 listed with reasons
   * - slack
     - FAIL, removal in ``shift`` at TT (-7.2 ps) and FF (-10.3 ps)
     - PASS
   * - drc
     - FAIL, 44 markers of M4.S.2 in the 40 windows drawn
     - PASS, 0 (110,222 markers in the 15 rules that stock blocks break)
   * - record
     - no row in ``runs/signoff.csv``
     - no row in ``runs/signoff.csv``
   * - every other check
     - PASS (lvs, routing, power, ir, crossings, equiv, rtl, gatesim, bench,
       coverage, mutants, clocks, electrical, sdc, constrained, exceptions,
       goals and the rest)
     - PASS

Causes and fixes
----------------

**Unread inputs.** The byte offset, size code, store-queue tag and full-line
bit of each store lane, the snoop kind and 16 bits of ``apb_pwdata`` feed
nothing, as the interface document specifies. They are now listed under
``[[allow]]`` in ``signoff/spf.toml``, in three groups with their reasons.

**Removal at the APB reset synchronizer.** Shift mode times ``preset_n`` as an
input of ``pclk`` with an outside delay of 0, and its release reached
``u_apb_reset.stage1`` and ``stage2`` 10 ps inside the removal window::

  removal/shift/FF: -0.010254 ns (at least 0), preset_n to u_apb_reset.stage2$_DFF_PN0_/RESETN

The layout constraints had kept functional mode's false hold path from the
reset ports, so no repair saw it. ``constraints/spf_flow.sdc`` now times hold
and removal from both reset ports, and the tree's repair pads them.

**M4.S.2 at the register files' pins.** The GDS drew each register file from
its LEF, pins and supply stripes together, and the 128x64 bank's stripes stand
24 nm from its pins against a 40 nm rule. The stock flow streams these macros
as empty cells, so the markers belonged to our drawing, not to the block. The
merge now writes each register file as a black box with its outline.

Figures of ``signoff-2``
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - setup slack, ``func`` (ps)
     - +47.7
     - +244.0
     - +297.3
   * - hold slack, ``func`` (ps)
     - +35.8
     - +22.6
     - +13.9
   * - setup slack, ``shift`` (ps)
     - +1618.6
     - +1736.0
     - +1800.5
   * - hold slack, ``shift`` (ps)
     - +35.8
     - +22.6
     - +13.9

Clock latency 244.8 ps and skew 39.1 ps by sign-off's own figures, port skew
20.9 ps, clock slew 31.8 ps. Static IR drop at the workload's power: VDD
11.7 mV (1.85%) at ``u_stream_bank0.u_macro`` (15.26, 82.85) µm, VSS 10.2 mV
(1.63%) at ``clkbuf_leaf_83_clk`` (61.61, 94.50) µm, against 2.4%. Power
43.87 mW at SS, of which 36.04 mW in the macros (their 36 mW and 40 µW of
output switching), 2.55 mW in the clock tree and 0.48 mW of leakage. 59,147
placed cells, 57.8% utilization of the core with taps and macros, 446,903 µm
of signal wire, router violations 0, DRC 0. Coverage 100% of lines and
branches, mutants 100% and 95% (control).

The workload's table rates, as the bench prints them: the stream banks are
each read and written once a cycle, the pending banks read once a cycle and
written 0.164 times a cycle each (0.655 in all), and a snoop arrives every
cycle. These are the highest rates of the specification's table (Power
virus), with 0.655 writes against the 0.69 a cycle that 44 entries sustain
over 64 cycles.

Setup slack by the flow's own extraction was +37.4 ps at SS and hold +14.8 ps
at FF, within 10 ps and 1 ps of sign-off. Power, IR and the macro figures
rest on the register files' typical-only views and are estimates.

What was not checked
--------------------

The antenna check does not apply (the kit has no antenna rules). The DRC deck
ran on 40 of the die's 200 windows, as sign-off draws them. LVS traced metal to
every pin and extracted no devices, since ASAP7 has no LVS deck, and the
register files were checked at their pins only.

The clean run
-------------

``signoff-3`` is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of
commit b250928, which adds the stronger bench cases of DR-3 and DR-4 to
``signoff-2``. It built the layout from synthesis to GDS in 184 s, wrote and
checked the hand-off views, ran the whole sign-off and then every own check
with its failing case, 19 steps in 29 minutes::

  SIGNOFF PASS spf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  19 passed, 0 failed

The layout and every timing, power and IR figure equal those of
``signoff-2``, and the run wrote them to ``runs/signoff.csv``. Control mutants
were caught at 100% (95% in ``signoff-2``, before the new bench cases). The
lock check had nothing to compare in the clone, which has no locked copy
beside it, and passed in the working checkout (``signoff-1`` and
``signoff-2``). The record check writes rather than compares on a run with
``--record``.

The own checks on the final database gave: scan shift through all eight
chains (9,124 flops, 4,068 shift cycles); no control output unknown after
either reset in the four-state run; clock skew 54.6 ps and insertion 276.3 ps
for ``clk`` and 13.9 ps and 106.8 ps for ``pclk`` at SS (37.8 and 159.9 ps,
8.2 and 56.9 ps at FF); SLVT 4.9% of 59,147 cells; 1,001 of 2,985 M7 tracks
reserved in 32 bands with no routed shape in them; 4.000 and 5.000 mW per
macro instance; and the IR drops of ``ir_routed.rst``.

``signoff-4`` repeated the same ``make signoff SIGNOFF_ARGS=--record`` on a
clean clone of commit d83604e, whose sign-off configuration adds two
``[[fault]]`` entries: lane 0's ready left up in a core reset, and a grant
taken without its line compare. The bench caught both, the first in
``+test=resets`` (a ready high after the core reset was asserted, cycle 9325)
and the second in ``+test=random +seed=1`` through the pending filter's own
assertion. The run ended ``SIGNOFF PASS spf: 28 passed`` and ``19 passed, 0
failed`` in 26 minutes, with the layout, every figure and
``runs/signoff.csv`` equal to ``signoff-3``'s.
