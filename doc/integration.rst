Laatzen-SPF integration notes
=============================

Laatzen-SPF is the store-miss ownership prefetcher in each core's L2, and the
chip carries 96 copies of it, one per core. Every copy is the same hardened
block ``spf``, with the outline, pins, supply pads and views described here.
The port and register contract is the interface document. These notes add
what the chip around the block has to do.

Release 3.3
-----------

Release 3.3 mends the both-resets window of 3.2's RTL and is a new layout
(``3.3-a1``, ``runs/release_3_3.rst``) on the same outline, pins, supply pads,
grid and bump feed points. A reset of one domain that begins two ``clk``
cycles or more after the other has ended now keeps the counters' snapshots
and the memory-test result (Clocks and resets below). The release run
``release-3.3`` signed it off at both speed grades and wrote its hand-off
views. Its SS model gives ``clk`` a minimum period of 958.5 ps (776.4 ps at
TT and 674.0 ps at FF), each within 0.1 ps of sign-off's worst register path.
The models add setup arcs of ``preset_n`` and of the falling ``rst_n`` to
``clk``, at each corner, because both reset inputs now reach the core's
both-resets synchronizer. The top level bounds these paths as it bounds the
resets' other paths, and ``doc/integration_liberty.rst`` sets every port arc
against 3.2's. The static drop at virus power is 10.2 mV on VDD and 9.86 mV on
VSS at 1 GHz, and 14.02 mV at the worst of the 35 bump registrations. The
timing models and the SPEF view to take are those of ``release-3.3``. The
other figures of the sections below are those of the releases and runs that
they name.

Release 3.2
-----------

Release 3.2 mends five faults of 3.1's RTL and is a new layout (``3.2-a2``,
``runs/layout_3_2.rst``) on the same outline, pins, supply pads, grid and bump
feed points. The release run ``release-3.2`` signed it off at both speed
grades and wrote its hand-off views, whose abstract has the size and all 419
signal pins of the pin table. Its SS model gives ``clk`` a minimum period of
965.3 ps (767.8 ps at TT and 666.7 ps at FF), each equal to sign-off's worst
register path. The static drop at virus power is 10.2 mV on VDD and 9.86 mV
on VSS at 1 GHz, and 13.99 mV at the worst of the 35 bump registrations. The
rules of the mended crossings, both resets low together for four ``clk``
cycles at power-up and when leaving test mode included, are given below in
Clocks and resets and in the tester's steps. The other measured figures below
are those of release 3.0's final database (layout ``3.0-a4`` in ``runs/closure_1g.rst``), which release
3.1 kept unchanged, and of the release runs ``release-3.0`` and
``release-3.1``, unless another run or release is named.

Release 3.1
-----------

Release 3.1 is release 3.0's final database, rebuilt from the same inputs
and equal to it byte for byte (final DEF SHA-256 1ca7cbf65cac, checked by
``make base-def-check`` in the release run ``release-3.1``). The outline,
pins, abstract, netlists, GDS, constraints and function are those of 3.0, and
software sees no change. The testbench and its reference model were
corrected after a seed and clock regression (``runs/regression_3_0.rst``), and
no failure was traced to the RTL, so no mask changes. What is new for the top
level is the timing views.

The timing models and the SPEF view are timed as sign-off times the layout
(section Release 3.0 below, on the minimum period). Run ``remodel-3.0`` wrote
3.0's views again with the corrected hand-off step, and the port-arc baseline
of 3.1 is that re-model, so ``doc/integration_liberty.rst`` shows what 3.1
itself moves: no port arc by more than 1 ps and no pin capacitance by more
than 0.01 fF, since the database is the same. The correction alone moved 2,908 of the 4,338 port arcs by more than 1 ps against
the views that 3.0 delivered (run ``release-3.0``), and the capacitance of
954 of the 1,257 pins by more than 0.01 fF (by -0.07 to +0.11 fF). A top
level that took 3.0's views should take 3.1's, whose figures follow.

Most arcs moved in the top level's favour. Setup constraints fell on 247,
224 and 209 arcs at SS, TT and FF, by up to 29.2 ps (``apb_psel`` at SS),
and late clock-to-output delays fell on 252, 245 and 235 arcs, by up to
19.1 ps (``l2_req_data[8]`` at SS). The top level has to absorb these:

.. csv-table:: Arcs that the correction moved against the top level by more than 1 ps (run ``remodel-3.0`` against ``release-3.0``)
   :header: "Arcs", "SS", "TT", "FF", "Largest move (SS, TT, FF)"

   "Hold constraints that rose", 127, 94, 76, "+8.3 ps (``l2_fill_data[16]``), +5.3 ps (``l2_fill_data[16]``), +3.9 ps (``l2_fill_data[42]``)"
   "Setup constraints that rose", 46, 23, 6, "+3.1, +2.6 and +2.0 ps (``l2_fill_data[32]``)"
   "Early clock-to-output delays that fell", 253, 246, 234, "-19.1, -12.2 and -8.4 ps (``l2_req_data[8]``)"

The minimum period of ``clk`` is now 965.9 ps at SS, 773.7 ps at TT and
672.6 ps at FF (30.5, 4.7 and 3.8 ps less than 3.0's views), and that of
``pclk`` 913.6, 615.2 and 452.5 ps (22.6, 14.3 and 10.3 ps less). The
insertion delays of both clocks moved by 2.8 ps at most. Every input still
meets hold in the model sessions at every corner, and the smallest margins
are at FF: ``st1_*`` 10.4 ps, ``scan_in[6:0]`` 10.5 ps, ``st0_*`` 11.0 ps and
``snp_req_*`` 11.1 ps.

Release 3.0
-----------

Release 3.0 runs ``clk`` at 1 GHz (1000 ps). It was built anew from the RTL on
release 1.0's outline, 419 pins and bump registration, and one final database
serves both speed grades. Sign-off judges it at 1 GHz with the configuration
``spf_1g`` (limits in ``signoff/spf_1g.limits.toml``) and at 900 MHz
(1111.1 ps) with ``spf``, whose limits are those of the earlier releases, so a
900 MHz chip takes the same views as a 1 GHz one. The function is exactly that
of release 2.1, the repeated-line rule of ``CTRL.seq_only`` included
(Sequential-only training below), and software sees no change.

.. list-table:: Sign-off of the final database at both speed grades
   :header-rows: 1

   * - Figure
     - 1 GHz, run ``release-3.0``
     - 900 MHz, run ``release-3.0``
   * - Configuration and ``clk`` period
     - ``spf_1g``, 1000 ps
     - ``spf``, 1111.1 ps
   * - Verdict
     - ``SIGNOFF PASS``, 30 checks passed
     - ``SIGNOFF PASS``, 30 checks passed
   * - Setup slack at SS
     - +34.1 ps
     - +145.2 ps
   * - Hold slack at FF
     - +20.5 ps
     - +20.5 ps
   * - Power at the workload (estimate)
     - 49.03 mW
     - 44.21 mW
   * - Static IR drop on VDD and VSS (estimate)
     - 10.2 mV (1.62%) and 9.91 mV (1.57%)
     - 9.21 mV (1.46%) and 8.92 mV (1.42%)

In both sign-offs the checks ``frozen``, ``antenna``, ``rebuilt`` and
``levels`` did not apply, because nothing is frozen, the kit has no antenna
rules, no view is rebuilt and no macro is a hardened block. ``record``
compared the figures with ``runs/signoff.csv``, which holds those of the
earlier layout (runs ``record-3.0-1g`` and ``record-3.0``), and found each
within its tolerance. Leakage at SS is 0.64 mW in both, where the earlier
layout had 1.09 mW. The testbench caught every planted fault that each
configuration lists. ``fault_seq_only_pair_split`` shows only in a cycle that
the bench meets at 1000 ps and not at 1111.1 ps, so it is listed under
``spf_1g`` alone, and ``spf`` checks the other 13 of the 14.

The outline, the pins and the bump pattern are those of 2.1. The pin table
below, generated again from 3.0's final DEF, is the same as 2.1's, and ``make
handoff-pin-check`` finds the abstract's size and all 419 signal pins equal to
release 1.0's table (``flow/pins_1_0.csv``). The layout itself is new, so to
take 3.0 in place of 2.1 the top level must:

* take every hand-off view of 3.0, the spare table included, since each view
  of 2.1 describes the old layout,
* time its port paths again against 3.0's models, at 1000 ps for a 1 GHz chip
  and 1111.1 ps for a 900 MHz one, with the outside budgets of 2.1, which are
  unchanged in ps at both grades,
* balance its clock tree against 3.0's insertion delays.

The clock check (``make clock-check``) measures the insertion delay of ``clk``
at SS as 285.8 ps, 3.0 ps less than 2.1's 288.8 ps and 4.1 ps more than
release 1.1's 281.7 ps, against which the top level's tree was balanced.
``pclk`` reaches its registers after 111.6 ps, 10.9 ps less than 2.1 and
1.1 ps less than 1.1 (Clocks and resets below).

The port arcs of the timing models moved, 4,202 of the 4,338 by more than
1 ps (``make liberty-arcs``). At SS the setup constraints fell on six of the
nine interfaces, and the late output delays rose on five of the eight that
have outputs. The arcs that the top level has to absorb are the larger setup
constraints of the store lanes at SS (``st0_valid`` +61.0 ps, ``st1_valid``
+39.7 ps), later outputs at SS (``st1_ready`` +88.2 ps, ``snp_rsp_data``
+29.3 ps, ``l2_fill_ready`` +22.3 ps), hold requirements at FF that rose by
up to 8.5 ps (``snp_rsp_ready``) and earlier APB outputs at FF
(``apb_pslverr`` 55.3 ps earlier). They are listed under Differences from
release 2.1 below.

The minimum period of the ``clk`` pin in the models follows the worst path
between registers inside the block, as the model's own session times it. In
release 3.0's models (run ``release-3.0``) it is 996.4 ps at SS, 778.4 ps at
TT and 676.4 ps at FF. Release 2.1's was 1075.8 ps at SS. The SS figure
leaves 3.6 ps to the 1 GHz period, where sign-off finds +34.1 ps, so a top
level that checks the period against 3.0's models sees 30.5 ps less margin
than the block has. The session's worst path,
``u_train.candidate_line[36]`` to ``u_candidate_queue.entry_line[87]``, has
+54.5 ps at that endpoint in sign-off.

We traced the 30.5 ps to two differences between the model's session and
sign-off. In run ``remodel-3.0`` we timed release 3.0's final database in the
model's session with one of them changed at a time, and compared the path arc
by arc with sign-off's timer on sign-off's inputs.

* The layout tool's timer, unless told otherwise, times the inputs of a gate
  that carry one signal as switching together, and adds delay for it.
  Sign-off's timer times each input alone. With ``test_mode`` and
  ``scan_en`` held at 0, as the functional constraints hold them, the layout
  tool added 5 to 15 ps at five gates of the session's worst path
  (``u_candidate_queue._5790_``, ``_5799_``, ``_5801_``, ``_5870_`` and
  ``_7844_``), 50.4 ps in all. With the two inputs free, as the layout's own
  constraints leave them, it added 5.2 ps at ``_7844_`` alone. That is why
  the flow's final timing (+27.3 ps, line ``FINAL slow`` of
  ``6_final.log``) and the same session with the layout's constraints
  (+27.3 ps) stayed much closer to sign-off than the functional session.
* The hand-off extracted its SPEF with the layout tool's extractor, which
  reads 85.4 pF of wire where sign-off's extraction reads 77.8 pF. It takes
  no cut resistance either, and setting sign-off's cut resistances before it
  changed nothing. On the session's worst path the stages of the launching
  clock and the data were up to 1.8 ps slower on that SPEF than on
  sign-off's, 15.5 ps in all.

.. csv-table:: Setup at SS on 3.0's final database, functional constraints without input drivers (ps, run ``remodel-3.0`` unless named)
   :header: "Session", "Parasitics", "Gate inputs", "Worst setup", "At ``entry_line[87]``"

   "Release 3.0's model session (also run ``release-3.0``)", "layout tool's", "switching together", "+3.6", "+3.6"
   "", "layout tool's", "timed alone", "+27.4", "+42.5"
   "", "sign-off's", "switching together", "+17.0", "+17.0"
   "Corrected session", "sign-off's", "timed alone", "+34.1", "+54.5"
   "Sign-off ``spf_1g``, run ``release-3.0``", "sign-off's", "timed alone", "+34.1", "+54.5"

The hand-off now extracts the SPEF view from the final DEF as sign-off does,
with sign-off's cut resistances and the kit's rules, and on 3.0's DEF the
result equals sign-off's SS, TT and FF parasitics apart from the date line.
The model sessions time each gate input alone. Run ``remodel-3.0`` wrote
3.0's views again with ``make handoff`` from release 3.0's final database,
and its models give ``clk`` a minimum period of 965.9 ps at SS, 773.7 ps at
TT and 672.6 ps at FF. Sign-off's period less its worst setup path between
registers of ``clk`` gives 965.9, 774.4 and 673.2 ps at 1 GHz (at TT and
FF that path runs from ``u_pending_bank3`` to a clock gate's enable), and the
same at 900 MHz, since the SS model written at 1111.1 ps has the same minimum
period to 0.001 ps. The 0.7 ps left at TT lies in the delay of the clock
buffer ``clkbuf_leaf_100_clk`` that feeds the register file
``u_pending_bank3``, where the two timers differ. The 0.6 ps at FF was not
traced. ``make model-period-check`` compares these figures at each corner and
fails beyond 5 ps. Release 3.1 delivers views written by the corrected step
(run ``release-3.1``). A top level that still checks the period against 3.0's
views has to allow for the 30.5 ps at SS.

Release 2.1 was release 2.0's database with the repeated-line fix built from
22 spare gates in metal only (``runs/eco_2_1.rst``). Release 3.0 has that rule
in its RTL, uses no spare, and its spare table has no ``use`` column.

Ports and edges
---------------

Every port is registered inside the block, so no path runs through it from
input to output. The store lanes enter on the west edge, the L2 ports leave on
the east edge, and the snoop, APB, clock, reset and test pins are on the south
edge. The north edge has no pins, because the register files sit flush with it.

The table below is generated from the final DEF by ``make pin-table``.
Positions are pin centres, counted from the die's lower-left corner along the
edge (y on the west and east edges, x on the south edge). The pin placer
spreads each group over its region, so the pins are not on one pitch, and the
table gives the closest spacing in each group.

.. include:: integration_pins.rst

Port budgets and timing models
------------------------------

The top level owns the outside part of each budget, counted from the mean
arrival of the block's clock at its registers. The outside budgets are the
same at both speed grades, so at 1 GHz the block keeps 111 ps less of each
port path than at 900 MHz (specification, Timing budgets). The block is
signed off with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on
every output. The minimum outside delay is 0 on every port.

.. list-table::
   :header-rows: 1

   * - Ports
     - Faces
     - Clock
     - Outside budget in ``func``
   * - ``st0_*``, ``st1_*``
     - the core's store queue
     - ``clk``
     - 445 ps
   * - ``l2_req_*``, ``l2_fill_*``
     - the L2 miss queue
     - ``clk``
     - 500 ps
   * - ``snp_req_*``, ``snp_rsp_*``
     - the L3 side
     - ``clk``
     - 610 ps
   * - ``apb_*``
     - the configuration bus
     - ``pclk``
     - 5 ns
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - the tester
     - ``clk``
     - 40% of the period, 400 ps at 1 GHz and 444 ps at 900 MHz
   * - ``scan_in[7]``, ``scan_out[7]``
     - the tester
     - ``pclk``
     - 4 ns

In ``shift`` both clocks run at 10 ns and every port has a 4 ns budget. The
resets have no budget. Inside the block their assertion is held to one period
of their own clock from the pin to the synchronizers and the ready outputs
(for ``rst_n`` 1000 ps at 1 GHz and 1111.1 ps at 900 MHz, for ``preset_n``
10 ns), and they have no hold check.

The Liberty models do not carry the budgets as numbers. Each input has a setup
and a hold constraint, and each output a delay, counted from the edge at the
block's clock pin (``clk`` or ``pclk``), so the block's own insertion delay is
inside them. A top-level timer that reads a model therefore times the real
outside paths against the real inside ones, and a setup path that keeps within
its budget meets the model. The models leave out the block's clock uncertainty
(33 ps for setup, 8 ps for hold), because the top level applies its own. We
checked this on ``st0_data[31]``, ``st1_data[4]`` and ``snp_req_data[20]`` in
the SS model: at ideal slews each constraint differs from the limit in the
model's own session by exactly 33 or 8 ps. That check was made on release
1.0's model.

Input hold
~~~~~~~~~~

The models are written without the input drivers, because
``write_timing_model`` would add the driver's delay to every arc from an
input, and the top level's own drivers would then count twice. In the model's
session an input edge is therefore ideal and arrives earlier than in sign-off,
where every input meets hold. ``make handoff`` reports, for each corner, the
worst hold slack from every input interface in that session, and the least
arrival that the top level must give the interface, max(0, -slack), counted
from the mean clock arrival like the budgets. The top level's driver and wire
count towards it. The figures are the ``HANDOFF <corner> input hold`` lines of
``build/handoff/model_slow.log``, ``model_typical.log`` and ``model_fast.log``.

The table comes from ``make handoff`` in run ``release-3.1``, with the
functional constraints at 1000 ps, in the corrected sessions. The log also
gives each requirement counted from the edge at the block's clock pin, as the
model counts it (``pclk`` for ``apb_*`` and ``scan_in[7]``, ``clk`` for the
rest).

.. csv-table:: Input hold in the models' sessions, without drivers (ps, run ``release-3.1``)
   :header: "Inputs", "Slack SS", "Slack TT", "Slack FF", "After the edge SS", "After the edge TT", "After the edge FF"

   ``st0_*``, 39.1, 22.7, 11.0, 154.7, 121.7, 105.1
   ``st1_*``, 38.4, 22.0, 10.4, 155.4, 122.4, 105.7
   ``l2_fill_*``, 51.4, 32.6, 22.0, 142.4, 111.8, 94.0
   ``l2_req_ready``, 87.8, 64.0, 46.9, 106.0, 80.4, 69.2
   ``snp_req_*``, 37.9, 20.7, 11.1, 155.9, 123.7, 105.0
   ``snp_rsp_ready``, 42.4, 30.0, 21.7, 151.5, 114.4, 94.4
   ``apb_*``, 36.1, 19.5, 12.6, 25.2, 26.9, 25.0
   ``scan_in[6:0]``, 31.8, 19.5, 10.5, 162.0, 124.9, 105.5
   ``scan_in[7]``, 41.4, 22.9, 12.0, 20.0, 23.6, 25.6

Every input meets hold in the models' own sessions at every corner, so the
models and the block's sign-off agree. The least arrival after the mean clock
arrival is 0 at every interface and corner, and the top level needs no more
than a minimum outside delay of 0. The margins are smallest at FF, where
``st1_*`` has 10.4 ps, ``scan_in[6:0]`` 10.5 ps, ``st0_*`` 11.0 ps and
``snp_req_*`` 11.1 ps (release 3.0's sessions gave 10.0, 11.1, 10.0 and
10.9 ps). ``rst_n`` and ``preset_n`` have no hold check, and ``func`` holds
``test_mode`` and ``scan_en`` at 0, so these four are not timed for hold.

The models carry the requirements after the edge without the 8 ps of
uncertainty. In each of 3.0's delivered models the worst hold constraint of
every interface, at the smallest slews, lay 8.0 ps (to within 0.1 ps) below
the log's figure. This was not measured again on 3.1's models.

Differences from release 2.1 that the top level must absorb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 has the ports, pins and outside budgets of 2.1 on a new layout,
so the arcs of its models have moved. ``make liberty-arcs`` sets the port arcs
of 3.0's hand-off models (run ``release-3.0``) against those of 2.1 (run
``release-2.1``, kept as ``runs/liberty_arcs_2_1.csv``), and the generated
comparison is at the end of these notes. Every one of 2.1's 4,338 arcs and
1,257 pin capacitances is in 3.0's models. 4,202 arcs moved by more than 1 ps,
and 837 pin capacitances by more than 0.01 fF, counted over the three
corners. The table takes the worst
arc of each interface at the smallest slews and loads, at the corner where it
counts.

.. list-table:: Worst arcs of each interface, 3.0 less 2.1 (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Clock to output at SS, late
     - Clock to output at FF, early
   * - ``st0_*``
     - +61.0
     - +2.2
     - +2.9
     - +8.2
   * - ``st1_*``
     - +39.7
     - +3.8
     - +88.2
     - -2.0
   * - ``l2_req_*``
     - -3.5
     - +1.0
     - +9.2
     - -2.5
   * - ``l2_fill_*``
     - -16.5
     - -5.6
     - +22.3
     - +23.3
   * - ``snp_req_*``
     - -35.8
     - +4.6
     - -39.3
     - -9.6
   * - ``snp_rsp_*``
     - -25.8
     - +8.5
     - +28.2
     - +4.8
   * - ``apb_*``
     - -291.9
     - -8.5
     - -47.9
     - -29.3
   * - ``scan_*`` and ``test_mode``
     - -16.0
     - +6.7
     - -68.1
     - -20.8
   * - ``rst_n`` and ``preset_n``
     - +6.7
     -
     -
     -

A negative setup or late delay is a gain for the top level, and so is a
positive early delay. The outside budgets have not changed since 2.1, and 3.0
was signed off against them at both periods, so a top level whose outside
paths keep to the budgets meets 3.0's models as it met 2.1's. What it has to
absorb is this:

* Larger setup constraints at SS on ``st0_valid`` (+61.0 ps, to 208.7 ps),
  ``st1_valid`` (+39.7 ps, to 201.7 ps), ``st0_data`` (+39.4 ps, to
  50.5 ps), ``rst_n`` (+19.0 ps, to -48.3 ps), ``l2_fill_data`` (+8.0 ps, to
  148.3 ps), ``preset_n`` (+6.7 ps) and ``scan_in[6:0]`` (+3.7 ps). Within
  ``apb_*`` the constraint of ``apb_pwdata`` grew by 17.7 ps, to 268.2 ps,
  and stays far below that of ``apb_paddr`` (1005.0 ps). All lie within the
  block's own part of each budget.
* Later outputs at SS on ``st1_ready`` (+88.2 ps), ``snp_rsp_data``
  (+29.3 ps), ``l2_fill_ready`` (+22.3 ps), ``l2_req_valid`` (+11.9 ps),
  ``l2_req_data`` (+9.2 ps) and ``st0_ready`` (+2.9 ps), again within the
  block's part of each budget.
* Earlier outputs at FF on ``apb_pslverr`` (55.3 ps), ``apb_prdata``
  (21.9 ps), ``scan_out[7]`` (20.8 ps), ``apb_pready`` (19.0 ps),
  ``l2_req_valid`` (11.0 ps), ``snp_req_ready`` (9.6 ps), ``l2_req_data``
  (2.5 ps), ``scan_out[6:0]`` (2.2 ps) and ``st1_ready`` (2.0 ps). Sign-off
  held every one to the minimum outside delay of 0.
* Hold requirements that rose against the edge at the clock pin, and the new
  clock insertion, both described below.

At the largest load in the tables some late outputs at SS moved further, that
of ``st1_ready`` by +190.0 ps, ``st0_ready`` by +171.0 ps, ``snp_rsp_valid``
by +155.8 ps, ``l2_fill_ready`` by +122.6 ps and ``snp_req_ready`` by
+121.8 ps, so a top level that loads an output well beyond sign-off's 10 fF
sees more of these changes.

Counted from the edge at the block's clock pin, the hold requirement at FF
rises on six interfaces and falls on three. ``snp_rsp_ready`` needs 8.5 ps
more (95.8 ps after the edge, the log's figure), ``scan_in[6:0]`` 6.7 ps,
``snp_req_*`` 4.6 ps, ``st1_*`` 3.8 ps, ``st0_*`` 2.2 ps and
``l2_req_ready`` 1.0 ps. ``apb_*`` needs 8.5 ps less, ``l2_fill_*`` 5.6 ps
and ``scan_in[7]`` 0.1 ps. The earliest clock arrival in the models fell at
FF, by 0.2 ps for ``clk`` and 8.3 ps for ``pclk``, so no rise is offset by a
later clock. At SS the changes are larger, from -21.7 ps (``l2_fill_*``) to
+25.7 ps (``snp_rsp_ready``), against +3.1 ps of ``clk``'s earliest arrival.
Counted from the mean clock arrival, as the budgets are, the least arrival
stays 0 at every input (table above).

The clock pins moved as well. In the models, at the smallest slew, ``clk``
reaches its registers with the rising edge 192.5 to 235.9 ps after the pin at
SS, against 189.4 to 237.4 ps in 2.1, and ``pclk`` 63.0 to 75.9 ps after,
12.5 and 10.8 ps earlier than in 2.1. The generated tables give the worse of
both edges, so they show -5.9 ps for ``clk``'s late insertion delay, from its
falling edge. The clock check, which reads the sign-off constraints with a
``BUFx4_ASAP7_75t_R`` on every input, measures the insertion delay 3.0 ps
(``clk``) and 10.9 ps (``pclk``) below 2.1's (Clocks and resets below). For
``pclk`` the two measures agree to 0.1 ps. For ``clk`` they differ by 1.5 ps,
which was not split between the driver, the wire to the first buffer and the
slew at the pin. ``clk`` no longer enters its root buffer directly. The clock
tree step estimated ``clk``'s insertion at 257.6 ps, more than 8 ps below
1.1's 281.7 ps, and put one ``BUFx4_ASAP7_75t_L`` ahead of the root buffer,
at the root's place (``build/flow/3_cts.log``), which the final DEF puts
47 µm from the pin. The ``clk`` pin carries that wire and loads the top
level's clock driver with 7.35 fF at SS (8.22 fF in 2.1). ``pclk``'s root
buffer stands beside its pin, which has 1.27 fF (1.31 fF in 2.1).

Every input but the two clocks has its own port buffer beside its pin. The
net between the two is kept from timing repair, and in 3.0's final DEF no
input pin but ``clk`` has a load farther than 2.9 µm from it
(``l2_fill_data[6]``'s buffer), so each pin carries its buffer's input and a
short wire. The table gives the largest pin capacitance of each interface in
the models, outputs included. On the L2 side the largest is
``l2_req_ready``'s, 1.33 fF at SS where 2.1 had 0.79 fF, since its port
buffer is a ``BUFx6f_ASAP7_75t_L``. The 48 pins of ``l2_fill_data`` have
0.71 fF on average at SS (0.89 fF in 2.1), and none has more than 1.23 fF. On
3.0's earlier layout (``3.0-a3`` in ``runs/closure_1g.rst``) seven of them and
``l2_req_ready`` had carried 6.9 to 15.3 fF, because their first load stood
28 to 84 µm inside. Of single pins at SS, 106 grew against 2.1 by more than
0.01 fF and 173 fell.

.. csv-table:: Largest pin capacitance of each interface (fF)
   :header: "Ports", "Largest pin at SS", "SS", "FF", "2.1 at SS"

   ``st0_*``, ``st0_data[10]``, 0.73, 0.80, 1.44
   ``st1_*``, ``st1_data[30]``, 0.82, 0.89, 0.94
   ``l2_req_*``, ``l2_req_ready``, 1.33, 1.55, 1.36
   ``l2_fill_*``, ``l2_fill_data[14]``, 1.23, 1.44, 1.95
   ``snp_req_*``, ``snp_req_data[24]``, 0.87, 0.96, 0.88
   ``snp_rsp_*``, ``snp_rsp_ready``, 1.29, 1.52, 0.67
   ``apb_*``, ``apb_paddr[10]``, 0.81, 0.88, 0.91
   ``scan_*`` and ``test_mode``, ``test_mode``, 1.27, 1.50, 0.83
   ``rst_n`` and ``preset_n``, ``preset_n``, 0.75, 0.82, 1.13
   ``clk`` and ``pclk``, ``clk``, 7.35, 7.43, 8.22

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1 GHz, or 900 MHz in a chip of that grade
     - enters at the middle of the south edge, insertion delay at most 350 ps
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``
   * - both, in scan shift
     - 100 MHz
     - from the tester

The block's insertion delay is in its Liberty view, and the top level's tree
balances against it. The top level was balanced against release 1.1's
insertion delays at SS, and the clock check holds 3.0's within 15 ps of them.
Release 2.1's latencies are 2.0's to 0.0 ps.

.. list-table:: Insertion delay at SS from the clock check, runs ``release-1.1``, ``record-2.0`` and ``release-3.0``
   :header-rows: 1

   * - Clock
     - Release 1.1
     - Release 2.1
     - Release 3.0
     - 3.0 less 2.1
     - 3.0 less 1.1
     - Skew in 3.0
   * - ``clk``
     - 281.7 ps
     - 288.8 ps
     - 285.8 ps
     - -3.0 ps
     - +4.1 ps
     - 43.7 ps
   * - ``pclk``
     - 112.7 ps
     - 122.5 ps
     - 111.6 ps
     - -10.9 ps
     - -1.1 ps
     - 13.5 ps

At FF the insertion delays are 160.7 ps (``clk``) and 60.2 ps (``pclk``), with
a skew of 28.0 and 8.4 ps. The models count from the pin and show a different
shift for ``clk`` (Differences from release 2.1 above).

Each reset is asserted asynchronously and released through a two-flop
synchronizer inside the block. The top level can assert either one alone at any
time and release it without regard to the clock. At power-up both must be low
together for four ``clk`` cycles or more. A reset that begins within two
``clk`` cycles of the other's end may count as both, and the counters'
snapshots and the memory-test result then read 0 (interface, Resets).

A core reset (``rst_n``) empties every table in the block, clears the counters,
cancels a memory test under way, and cancels every store, snoop and request that
was accepted and whose answer has not left. The counters' snapshots and the
result of a finished test stay. The readies and valids on the core
ports fall as soon as ``rst_n`` does, without waiting for a clock edge. The L2
and L3 sides must see the same reset and treat it as that cancellation.

* A request that was cancelled may still be granted. The block drops such a
  grant as stray, and the L2 keeps the line as an ordinary owned line. If a
  new request has meanwhile taken the same tag for the same line, the old
  grant counts for the new request, which is correct because the L2 does own
  the line, and the later grant is the stray one.
* A snoop that was cancelled gets no answer. The L3 side treats it as answered
  "miss", because the block has forgotten every line and the L2 keeps them as
  ordinary owned lines.
* A request or an answer that the block still presents at the first edge after
  ``rst_n`` falls belongs to the cancelled set as well.

The readies rise at the earliest in the third ``clk`` edge after ``rst_n``
rises, and a transfer can be accepted in the first cycle in which a ready is
high. The configuration registers keep their values through a core reset.

An APB reset (``preset_n``) holds ``apb_pready`` low and restores the
configuration defaults, and the core takes them over shortly after
``preset_n`` rises while traffic goes on. Software must write the
configuration again after an APB reset. The counters are not touched, and a
memory test or counter snapshot that is under way runs to its end, with
``MBIST_CTRL`` and ``SNAPSHOT`` reading busy until then.

Sequential-only training
------------------------

``CTRL[1]`` (``seq_only``, reset value 0) lets software confine the block to
sequential streams, for a workload on which strided prefetching costs more L3
bandwidth than it saves (specification, Sequential-only training). The bit
needs no port, and the block keeps working while it changes. Software written
for release 1.0, where the bit was an unused field, must write it as 0 to keep
full training. Under ``seq_only`` a store on the last line of a stream whose
stride is one line does not restart the stream, so streams of stores smaller
than a line train (specification, Sequential-only training, and the interface
document, ``CTRL``). Release 2.1 brought this rule as a metal fix, and 3.0
has it in the RTL. When a write takes effect, and what each reset does to the
bit, is in the interface document (Registers and Resets).

Test mode
---------

In operation the top level holds ``test_mode`` and ``scan_en`` at 0. Scan has
eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz. Chains 0
to 6 hold ``clk`` flops and chain 7 holds ``pclk`` flops. Each flop inverts the
chain, so a chain of odd length shifts out the inverse of what went in. The
chain lengths are listed with the scan stitching run.

The tester must follow this order:

1. Raise ``test_mode`` before the first shift, and hold ``rst_n`` and
   ``preset_n`` high while shifting. With ``scan_en`` low and both resets high,
   ``test_mode`` changes nothing at the ports, except that a reset then
   reaches the registers at their next clock edge and ends at once, because
   the synchronizers are bypassed, so a reset must span a rising edge of its
   clock.
2. Shift with ``scan_en`` high. The first cycle with ``scan_en`` high loses the
   state of both domains, and every output, the readies included, is undefined
   from then on. The neighbours must offer no transfer from that cycle until
   both resets of step 3 have ended, and must treat it as a core reset.
3. To leave, lower ``scan_en``, then ``test_mode``, and then assert ``rst_n``
   and ``preset_n``, in either order or together, so that both are low
   together for four ``clk`` cycles or more. From the end of the later of
   the two resets the block is as after power-up, with the configuration at
   its defaults, the tables and tracker empty, the counters at zero and no
   memory test running.

Memory BIST across cores
------------------------

Software runs the memory test of a core's block through its APB registers.

.. list-table::
   :header-rows: 1

   * - Step
     - Access
     - Register
     - Value
   * - Start
     - write
     - ``MBIST_CTRL`` (0x020)
     - 0x0000_0001, that is [0] start with [1] inject at 0
   * - Wait
     - read, repeated
     - ``MBIST_CTRL`` (0x020)
     - until [0] busy reads 0. The other fields read back as started.
   * - Result
     - read
     - ``MBIST_STATUS`` (0x024)
     - 0x0000_0003 ([0] done and [1] pass) when all eight macros pass
   * - On a fail
     - read
     - ``MBIST_STATUS`` (0x024)
     - [0] done, [1] pass at 0, [15:8] one bit per failing macro (stream banks
       0 to 3 in bits 8 to 11, pending banks 0 to 3 in bits 12 to 15),
       [18:16] the first failing macro, [30:24] the first failing row

A start written while ``MBIST_CTRL`` reads busy is ignored, and
``MBIST_STATUS`` reads 0 until the test has ended. A core reset keeps the
result, unless it cancels a test under way.

To test the result logic itself, software sets [1] inject with a macro in
[4:2] (0 to 3 the stream banks, 4 to 7 the pending banks) and a row in [14:8].
The test then inverts the expected word of that macro at that row, so a good
macro fails there. For example, writing 0x0000_0A17 to ``MBIST_CTRL`` injects
into pending bank 1 (macro 5) at row 10, and ``MBIST_STATUS`` then reads
0x0A05_2001: done, no pass, bit 13 set, first macro 5, first row 10. The
testbench's memory test runs check these words.

The block first quiesces. It stops issuing, stops taking stores, keeps
answering snoops until the tracker is empty and every store already taken has
been trained and checked, and only then holds snoops. The
March C- test takes 774 ``clk`` cycles (0.77 µs at 1 GHz, 0.86 µs at
900 MHz). With a drained core the
result is posted about 790 ``clk`` cycles after the start write, plus a few
cycles of each clock for the crossings, and the quiesce adds as long as the L2
needs to grant the block's last request.

Several cores may start together. Because a quiescing core keeps answering
snoops until its own requests are granted, an RFO whose grant waits for a
snoop to another quiescing core is still served, so no pair of cores can
deadlock (R-3 in the design review). A snoop to a core whose test has started
waits until the test ends. The store lanes stay not ready from the start of the
quiesce to the end of the test, and a store queue that waits for them waits
that long. ``l2_fill_ready`` stays high, and a grant during the test is stray.
After the test every table is empty and the block trains from scratch.

Snoop answers and ownership
---------------------------

Answers leave in the order in which snoops were accepted, at most 5 cycles
after acceptance while ``snp_rsp_ready`` is high (see the interface document
for the one exception).

.. list-table::
   :header-rows: 1

   * - Answer
     - What the L3 side must do
   * - released
     - The block had the line pending, unwritten, and has now forgotten it. The
       line is still valid and owned in the L2. Before the line is granted to
       any other core, the L3 side must invalidate it in the L2, and the L2
       returns the data if a store has written the line since. A store that
       reaches the L2 meanwhile takes the L2's ordinary miss path.
   * - in flight
     - The block's RFO for the line has not been granted. The line will never
       become pending in the block, and nothing is given back. Once granted,
       the line is handled as any other line owned by the L2.
   * - miss
     - The block holds nothing for the line.

"Released" only permits the invalidation. It is not itself a give-up of the L2
copy, and granting the line elsewhere before the invalidation completes leaves
two owners (R-2 in the design review).

Placement and routing around the block
--------------------------------------

The outline is fixed at RTL freeze and given in the specification (Floorplan).
The block was signed off with bump (*i*, *j*) at (25 + 50 *i*, 25 + 50 *j*) µm
from its lower-left corner, carrying VDD where *i* + *j* is even and VSS where
it is odd, each with a 16 µm pad over the block's M9. The block's M9 has
straps of both nets every 3 µm over the whole core, so a pad of either net
lies over two or three straps of its own net wherever it falls, and the top
level connects each pad only to the straps of its own net.

A copy may therefore sit at another phase of the bump array, or mirrored.
On 3.0's final database ``make ir-final-registrations`` (run
``release-3.0``) solved both rails at the 1 GHz power for the phases 0 to
87.5 µm in x and 0 to 37.5 µm in y in steps of 12.5 µm, which cover every
placement on that grid, and for the copies mirrored about either axis or
both, with a pad that overhangs the die feeding only the straps under its
part over the die. The worst of these 35 registrations reads 14.06 mV
(2.23%) in the project's solver, VSS with the bump rows at y = 12.5 and
62.5 µm and the x phase at 87.5 µm, against the limit of 15.1 mV (2.4%). No
sweep was run at the 900 MHz power, where the macros draw less. Sign-off's
``ir`` was not run at the worst registration for 3.0. For 1.0 it read 0.9 mV
above the project's solver at its worst registration, and at 3.0's
signed-off phase it reads 0.4 mV (VDD) and 0.5 mV (VSS) above it at 1 GHz
(``make ir-final`` in the same run gives 9.83 and 9.40 mV). Phases between
the 12.5 µm grid points were not run.

The block's static IR drop is signed off on its own, from its M9 pads down to
the cells, with ideal supplies at the pads, against 2.4% per rail at its
power-virus power (3% at 1.25 times that power). At the signed-off phase its
drop uses 1.62% of the supply on VDD and 1.57% on VSS at 1 GHz, and 1.46% and
1.42% at 900 MHz (table under Release 3.0). At the worst registration it uses
2.23% in the project's solver at 1 GHz. The drop from the bumps through the
package and the top level's metal to the block's pads adds to it, so the
chip's budget for that path is what the chip's limit leaves above the block's
share, at the block's power-virus power. At 1 GHz that is 0.78% (4.9 mV) at
the signed-off phase, set by VDD, and at most 0.17% (1.1 mV) at the worst
registration, less the amount by which sign-off would read above the
project's solver there. At 900 MHz it is 0.94% (5.9 mV) at the signed-off
phase, and the worst registration was not solved at that power.
The IR report gives the figures by rail and place.

One third of the M7 tracks over the block stays free for the top level's
core-to-L2 buses. M7 runs north to south on a 64 nm pitch, with its vertical
tracks at x = 0.016 + 0.064 *n* µm, and the reserved bands are 32 tracks in
every 96 over the whole height of the die. The first band takes tracks 17 to
48, from x = 1.072 to 3.120 µm, and band *k* starts 6.144 *k* µm further east,
for *k* = 0 to 31. The first 31 bands are 2.048 µm wide. The last one runs on
past the core's east edge into the die's margin, 26 tracks from x = 191.536 to
193.200 µm, 9 of them over the core. The block draws nothing in these bands,
and its LEF leaves them free. A bus can use them only to cross the block from
north to south. M8 and M9 over the block carry its supply grid and take no top
level signals.

Spare cells
~~~~~~~~~~~

The block carries 1,176 spare cells in 98 groups for a later metal-only ECO by
the chip team, 175.7 µm² in all and 2.00% of the 58,844 cells at the end of
placement. Each group holds a NAND2, a NOR2, two inverters, an AOI22, an
OAI22, an XOR2, an AO22 that serves as a two-input mux, a
``BUFx4_ASAP7_75t_R``, two scan flops and a tie cell. Every input of a group
is tied low through its tie cell and every output is open. The flops are on
no scan chain and no clock tree (specification, Spare cells). Every spare of
3.0 is free. In the final netlist each spare's inputs sit on its group's tie
net and no output is connected.

The placement stage writes the table of every spare, with its name, cell,
kind, group, place and orientation, into ``build/flow/spares.csv``, and ``make
handoff`` puts a copy with the views as ``spf_spares.csv``. Release 2.1's copy
had a last column ``use``, and 3.0's has none, because no spare is used. The
table's places hold in the final layout too, since each of the 1,176 spares
stands at its table place, cell and orientation in 3.0's final DEF. At the
end of placement the logic cell farthest from the groups lies 9.90 µm from
the centre of its nearest group (``u_pending_table._5808_``), and the stage
fails above 15 µm (line ``SPARES distance`` of ``build/flow/2_place.log``).

Estimates
---------

The register files have a typical Liberty view only, and no layout. Every
figure that rests on them is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - What rests on the typical view
   * - Power
     - The macros count at the specification's 4 mW (64x64) and 5 mW (128x64)
       each at 900 MHz, and at 4.445 and 5.556 mW at 1 GHz, scaled with the
       clock, not from their view. Sign-off's ``power`` figures under Release 3.0
       rest on these.
   * - Static IR drop
     - Every drop in these notes rests on the macro power above. ``make
       drop-maps`` draws each rail's drop over the die from a sign-off run.
   * - Macro timing
     - Every path into and out of a register file is timed with the typical
       view at all three corners, with a 10% derate in place of 5%. The timing
       models have no arc through a register file, but the block's own timing
       closure rests on these paths.
   * - GDS
     - Each register file is a black box with its outline, and the chip's merge
       must replace it.

Hand-off views
--------------

``make handoff`` (which ``make signoff`` also runs) writes every view into
``build/handoff/`` from the final database and the DEF beside it. Each step
fails if its file is missing or empty.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
     - Content
   * - GDS
     - ``spf.gds``
     -
     - The layout, with the kit's cells of all three threshold voltages. The
       kit has no layout for the register files, so each is a black box with
       its outline (235/0) alone, as the stock flow streams it. The chip's
       merge replaces these cells by name where it has their layout.
   * - LEF
     - ``spf.lef``
     -
     - The outline and the pins. The obstructions follow the block's own
       shapes on M1 to M9, grown until they merge, and leave the reserved M7
       bands free. The supply pins carry the whole grid, from the M1 rails to
       the M9 pads.
   * - Liberty
     - ``spf_slow.lib``, ``spf_typical.lib``, ``spf_fast.lib``
     - SS, TT and FF, ``func``
     - One file for each corner, each written in a session with only that
       corner's cell libraries loaded, from the ``func`` constraints without
       the input drivers (kept beside them as ``spf_func_model.sdc``), at the
       1 GHz period that the Makefile sets by default (``CLK_PERIOD_PS`` of
       1000). The session times the SPEF view below, and each gate input
       alone, as sign-off does. No model is written at 1111.1 ps, and a
       900 MHz chip uses these
       three. Since every port is registered, no arc passes through a
       register-file macro. The writer leaves out exceptions that name a
       ``-to`` point (the bounds between ``clk`` and ``pclk``), so a port path
       from one clock's registers to the other's would be held to a single
       cycle.
   * - Netlist
     - ``spf.v``, ``spf_pg.v``
     -
     - The final Verilog netlist, with the scan chains stitched, and a second
       one with the supply connections of every cell.
   * - SPEF
     - ``spf.spef``
     - every corner
     - The parasitics of the routed layout, extracted from the final DEF by
       OpenROAD as sign-off extracts them, with its cut resistances. The
       kit's extraction rules have one RC corner, so this one SPEF serves SS,
       TT and FF alike. An open or a short in the routing stops the layout
       tool's own extraction, which checks the routed nets first and is not
       kept.
   * - SDC
     - ``spf_func.sdc``, ``spf_shift.sdc``
     - ``func`` and ``shift``
     - The constraints that the block was signed off with at 1 GHz, as the
       timer read them, with the port delays counted from the register named
       as each port's reference pin. The ``clk`` period in them is 1000 ps,
       and the 900 MHz sign-off read the same files with 1111.1 ps.
   * - Spare cells
     - ``spf_spares.csv``
     -
     - The placement stage's table of every spare cell (Spare cells above),
       without 2.1's ``use`` column.

The checks that ``make handoff`` makes are these:

* The GDS merge fails unless every cell but the two register files has a
  layout, every via of the DEF is in the layout with its cuts, there is one top
  cell, and its extent is the die.
* The sessions that write the SDC and the models must log no timer warning,
  apart from a known one on arcs of the kit's fast XOR cells, and each model
  session fails on an input interface without a port or a hold path.
* The check step compares the abstract's size with the die, and its signal
  pins and their directions with the database's ports. It fails on any M7
  obstruction of the abstract that overlaps a reserved band of the database,
  or on a database without bands. It compares the pins and directions of each
  corner's model, read alone, with the database's ports, and checks that the
  SPEF names the design ``spf``.

``make model-period-check`` reads the minimum period of ``clk`` in each
model and the worst setup path of ``clk`` that starts at a register or a
register file and ends at a register, a register file or a clock gate's
enable, in the sign-off run at the same corner (``build/signoff/spf_1g``
unless ``MODEL_PERIOD_SIGNOFF`` names another), and fails where the period
less that path's slack is more than 5 ps off the model's, or where a model or
a figure can't be read. Sign-off lists only the worst path into each
endpoint, so an endpoint whose worst path starts at a port hides its register
paths. At TT and FF this is so for 324 and 351 endpoints, and the check says
so in a note. ``make model-period-check-bad`` sees it fail on a copy of the
SS model with 3.0's 996.4 ps. On run ``remodel-3.0`` the check passed against
both ``spf_1g`` and ``spf`` of run ``release-3.0``, and on 3.0's delivered
models it fails at SS by 30.5 ps.

``make handoff-check-bad`` runs the check step on a database with an added
port, ``rst_n`` turned into an output, a die one row taller and a reserved band
over an M7 strap, and the step must fail. On 3.0's views (run
``release-3.0``) it reported all four, in the abstract and in each of the
three models (six faults).
``make handoff-pin-check``, which ``make signoff`` runs after ``make
handoff``, compares the abstract's size and every signal pin's layer and
rectangle with release 1.0's table, and ``make handoff-pin-check-bad`` sees it
fail on a copy of 3.0's abstract with ``st0_data[0]`` moved by 0.1 µm.

What is not checked: the pin shapes, layers and positions of the abstract
against the DEF (only against release 1.0's table), that its obstructions
cover the block's shapes, and its supply pins. The arcs of the models are not compared with the block's own
timing, apart from the hold constraints noted above and the minimum period of
``clk``, and ``shift`` has no model. The netlists get no equivalence run, the SPEF no annotation count, and
the GDS no DRC or LVS within ``make handoff``. The written SDC is not compared
with the committed one.

.. include:: integration_liberty.rst
