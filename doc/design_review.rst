Laatzen-SPF design review
=========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in writing it. They worked concrete cases through it
and kept only the faults they could show. DR-1 to DR-14 are the findings of
that review. R-1 to R-3 came from a later review of the plan, and R-4 to R-6
turned up while the physical budgets in the specification were derived. Every
fix below is in the specification or the interface document, except where the
row says it is still open.

The last column names the check that shows each fix as the project stands: a
bench run (``+test=NAME``, see ``tb/README.rst``), a Murphi model run of
``make model`` (``model/README.rst``), a netlist check, one of the project's own
make targets, or a run record in ``runs/``. Where that cover is missing or only
partial, the row says so and names what is still needed.

The plan of release 1.1, which added ``CTRL.seq_only`` as an ECO on the 1.0
database, was reviewed the same way before the ECO was built, and E-1 to E-5
are its findings. E-6 and E-7 turned up while the ECO was built. In release
1.1 the fixes lay in the RTL and testbench patches, the ECO stage and the
ECO's own sign-off configuration, and the run ``release-1.1`` covered them
(``runs/release_1_1.rst``, with the ECO itself in ``runs/eco_1_1.rst``).
Release 2.0 has merged the patches into ``rtl/`` and ``tb/``
(``runs/merge_1_1.rst``) and builds the block from the RTL, so the ECO flow,
its make targets and ``signoff/spf_eco.toml`` are gone. The last column of
each E row says what covered it in release 1.1 and what covers it in the
merged design, whose sign-off is the run ``release-2.0``
(``runs/release_2_0.rst``).

R2-1 to R2-5 are the findings on the plan of release 2.0, which added spare
cells (section Release 2.0 plan). Release 2.1 settles the case of E-6 as a
metal-only ECO on the 2.0 database, with an ECO flow in ``eco/`` and its own
``signoff/spf_eco.toml`` again, and R21-1 to R21-5 are the findings on its
plan (section Release 2.1 plan). The run ``release-2.1`` covered them
(``runs/release_2_1.rst``). Release 3.0, the 1 GHz grade, merges the 2.1
patches into ``rtl/`` and ``tb/`` and builds the block from the RTL again, so
``eco/`` and ``signoff/spf_eco.toml`` are gone once more; R30-1 to R30-5 are
the findings on its plan (section Release 3.0 plan).

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - With ``l2_req_ready`` and ``snp_rsp_ready`` registered, an output flop
       cannot reload at the edge where it transfers, so each port sends at
       most every other cycle. Issue tops out at 500 requests per 1,000
       cycles, 80% of the 625 that 40 entries sustain. Snoops accepted at
       *k* to *k* + 3 are answered at *k* + 3, + 5, + 7 and + 9, and the last
       misses the 5-cycle bound.
     - high
     - Both ready inputs drive the load enable of a two-entry output buffer
       directly, which the 578 and 468 ps left inside allow. Only valid and
       data inputs are registered at once.
     - Bench run ``+test=workload`` prints ``issue_per_kcycle`` and
       ``tracker_entries``, and sign-off's goal holds the issue rate to at
       least 93% of the depth. The netlist run of that workload in
       ``runs/ir_placed.rst`` gave 655 requests per 1,000 cycles at 44 entries
       (95.3%). Bench run ``+test=snoop_pressure`` offers 600 snoops at one a
       cycle and fails on any answer later than 5 cycles, when the 600 snoops
       take more than 640 cycles, and when fewer than 590 answers were held to
       the bound. The pipeline model checks the same bound.
   * - DR-2
     - ``rst_n`` falls just after an edge. The ready flops reset only at the
       next edge, so one more snoop is accepted in reset and lost, and the
       snoops already in the resolver are never answered.
     - high
     - Every ready output is forced low by the synchronized reset, which
       falls asynchronously. A core reset cancels every accepted snoop and
       request whose answer has not left, and the L2 and L3 sides treat the
       reset as that cancellation.
     - Bench run ``+test=resets``. At every edge in a core reset and the three
       after it, the bench fails on a lane, snoop or grant transfer and on a
       high request or answer valid. When ``rst_n`` falls, at a random point of
       the cycle, the readies and both valids must be low 1 ps later. Inputs
       held valid through a reset must be taken 4 to 16 edges after it. A
       request or answer that waited in its output buffer at a reset fails the
       reference model if it appears afterwards, because the model drops
       everything at a core reset. On the placed netlist, ``make reset-sim``
       checks from an unknown state that every core control output is low 10 ps
       after a reset in mid-cycle.
   * - DR-3
     - The tracker is full and the core resets. Grants held from before
       arrive afterwards. Entry 0 has been reused for line Y, the old grant
       for tag 0 (line X) frees it, and Y becomes pending though it was never
       granted.
     - high
     - A grant carries its line address, which must equal its entry's. A
       mismatch, or a grant for a free entry, is dropped and counted as stray.
     - Bench run ``+test=resets`` resets a full tracker and then delivers the
       stale grants while new requests reuse their tags. Every reused line is
       snooped before its own grant and must answer "in flight", every stale
       line must answer "miss", and the counters are read through APB before
       any further reset: stray grants must equal the 44 stale ones, and the
       other grant and snoop counters must match the reference model. A grant
       taken without its line compare, and one taken for a free entry, each
       made this run fail on a copy of the RTL (``tb/README.rst``, Seen to
       fail). The second fault shows in the counters only.
   * - DR-4
     - MBIST starts under traffic. It takes the macros for about 1,300 cycles
       while stores, snoops and grants still need them, and afterwards the
       filter points at rows that hold March patterns.
     - medium
     - A start waits until the core has quiesced, and every table is cleared
       when the test ends.
     - Bench run ``+test=mbist`` starts each memory test under store and snoop
       traffic and watches it from the start write until done is read. No
       store or request may transfer once the start has crossed (the 8 ``clk``
       plus 4 ``pclk`` cycles of a configuration write), no snoop once the
       tracker has been empty for 8 cycles, and the first transfer afterwards
       must come at least 775 cycles after the last event the test waits for.
       The reference model then clears its tables, and lines pending before
       the test are snooped and must miss. Readies raised before the end of
       the test and a test started before the tracker empties each made the
       run fail on a copy of the RTL. A ready raised up to 6 cycles early would
       still pass (``tb/README.rst``).
   * - DR-5
     - After an even number of configuration writes, an APB reset restores
       the defaults without a toggle edge. The core keeps the old values while
       APB reads back the defaults.
     - medium
     - The APB side flips its update toggle in its first cycle out of reset,
       and the core reloads the held configuration when its own reset ends.
     - Bench run ``+test=resets``. After an even and after an odd number of
       configuration writes, an APB reset must read back the defaults, and the
       traffic that follows is checked against the reference model with the
       defaults. After a core reset the written configuration must read back,
       and the traffic after it is checked with that configuration up to the
       counters at the end of the run. An APB read in the first cycle out of
       the APB reset must complete, and throttle waits must stop once the reset
       restores interval 0.
   * - DR-6
     - At 76 to 96 mW over 16,700 µm² (4.5 to 5.7 W/mm²), scaling a reported
       ASAP7 grid at this bump pitch gives 4.3 to 5.4% per rail against 2.4%.
       Each rail has four bumps, and ASAP7 cuts are 6.3 to 17 Ω each.
     - high
     - M8 and M9 carry no signals and are laid as near-solid straps fed across
       each whole pad. Every layer change gets via arrays, and the drop is
       budgeted per layer in the specification. IR is measured on the placed
       design before the outline is frozen.
     - ``make ir`` measured the drop at placement before and after the fixes,
       with its place and a split by layer against the budget
       (``runs/ir_placed.rst``), and ``make ir-final`` measures it again on the
       routed database and fails over the limit (``make ir-final-bad`` shows
       that it does). Sign-off's ir check on the routed block went from
       17.8 mV (2.83%) on VDD with the first grid and stream-table place
       (``make final GRID=first``) to the figures of the closing run
       (``runs/ir_closure.rst``, ``doc/ir_report.rst``). All figures are estimates, because the
       macros have a typical view only. ``make floorplan-check`` fails when the
       flow's signal or clock layers reach above M7 or a signal pin lies on M8
       or M9.
   * - DR-7
     - Sign-off adds 4 or 5 mW to each macro instance, and the kit's Liberty
       already charges 1.345 pJ per edge on ``rclk`` and ``wclk``, about
       2.4 mW a pin at 900 MHz. The macros would count about 75 mW instead of
       36.
     - high
     - The flow and sign-off read a run-time copy of the macro Liberty
       without its power groups, with the reason beside the script that
       writes it.
     - ``make macro-power-check`` reads the placed or the final database with
       the run-time views that ``signoff/spf.toml`` also names, and fails
       unless every instance counts 4.0 or 5.0 mW with nothing from its view.
       ``make macro-power-check-bad`` must fail on the kit's own views, and did
       with 16 faults. Sign-off's power check on the routed block counted
       36.04 mW for the eight macros: the 36 mW of the limits and 40 µW of
       switching on their output pins (``runs/signoff_first.rst``).
   * - DR-8
     - Copies abutted or mirrored on a chip-wide 50 µm array see other bump
       offsets than the one the block was signed off with. The pad at
       (175, 75) overhangs the 182 µm edge.
     - medium
     - The block's M9 carries straps of both nets every 3 µm, so a pad lands
       on straps of its own net wherever it falls, and IR is solved for every
       registration that a tile array can give. Feed points lie only inside
       the die.
     - Covered. ``make
       ir-final-registrations`` solves both rails for 35 registrations (every
       phase on a 12.5 µm grid, and the three mirrored copies), with pads that
       overhang the die feeding only their part over it, and fails when any
       registration exceeds the limit. ``make ir-final-registrations-bad``
       must fail at a limit of 2.0%, and does. The first sweep of the
       signed-off layout reached 16.38 mV (2.60%). After the alternating M5
       straps and the west M7 straps the worst is 13.60 mV in the project's
       solver and 14.5 mV (2.30%) in sign-off's ``ir`` on the same feed
       points (``runs/ir_closure.rst``). Phases between the grid points were
       not run.
   * - DR-9
     - The power virus cannot write every pending bank every cycle. The
       plan's allocation, grant and release writes came to about 1.9 a cycle
       over four banks, and no traffic reaches four.
     - medium
     - The specification states the highest rates that traffic reaches, and
       macro power counts at the full 4 and 5 mW whatever the rate.
     - Covered. Bench run ``+test=workload`` prints FIGURE lines with the
       read and write rates of both tables from the port events, and ``make
       macro-rates`` runs it with a monitor in every register file that counts
       the accesses at the macros' own enables, and fails when the two
       disagree by more than 0.005 a bank a cycle. On the RTL both give
       stream banks read and written once a cycle and pending banks read once
       and written 0.164 times a cycle. ``make macro-rates-bad`` must fail on
       a pending bank written twice a request, and does. The IR runs and
       ``make macro-power-check`` count every macro at its fixed 4 or 5 mW.
   * - DR-10
     - A stream is evicted while its lines are pending and is then retrained.
       The tracker check misses a line that is pending but no longer in
       flight, so a second way of the set is reserved with the same tag. A
       store consumes one way, and a snoop then releases the other, a line the
       core has written.
     - high
     - Issue looks the candidate's set up in the filter and drops the
       candidate on a partial-tag match. Stores and snoops act on every
       matching way.
     - Bench run ``+test=retrain``. The retrained stream must request only the
       line that a store consumed, and all 11 candidates that fall on held
       lines, those of a page with the same partial tags included, must be
       dropped at issue. After stores consume two lines, snoops of them and of
       an aliased line must answer miss. The reference model fails any request
       whose set and partial tag match a line in flight or pending, and the
       pipeline model's invariant "one way a line" holds in every run of
       ``make model``.
   * - DR-11
     - Two stores to one page go to one filter half, and snoops had absolute
       priority on the macro read port, so a snoop every cycle held stores
       back without limit.
     - high
     - Stores enter the consume check in order, one per half a cycle. A
       lookup that has waited two cycles goes ahead of a snoop, and the
       5-cycle snoop bound is stated for cycles without such a wait.
     - Bench run ``+test=snoop_pressure``. A snoop every cycle runs beside
       stores that hit the filter, where at least 390 of 400 answers must be
       held to the 5-cycle bound, and then with both hitting it, where every
       store must be taken within 32 cycles. The pipeline model checks the
       bound with the same exception for a lookup that has waited two cycles.
   * - DR-12
     - An in-flight snoop hit promised a give-back that no port carries,
       because the fill port cannot refuse and the answer has already left.
       The grant also frees the only entry that holds the mark.
     - high
     - An in-flight hit answers "in flight" and gives nothing back. It only
       keeps the line from becoming pending. The flags live in tracker flops,
       are set in the snoop's first cycle, and the grant's decision waits for
       earlier stores and snoops by forwarding.
     - The pipeline model compares every snoop answer and grant decision with a
       reference in acceptance order, and a copy without the grant's forwarding
       from older stores must fail (``make model``). Bench run
       ``+test=ordering`` puts a store, a snoop and a grant on one line in
       every order, in one cycle and one cycle apart, and checks each answer
       and a later snoop against the ordering table of the interface.
   * - DR-13
     - Reservation, the grant and both lanes' written marks can all want one
       bank's write port in one cycle, and a grant that wins after a store's
       mark makes a written line pending.
     - high
     - Valid, in-flight and written states live in flops (filter and
       tracker), so no change needs a read. The macros are written only at
       reservation, at most once a cycle.
     - The pipeline model, whose macro rows change only at a reservation as in
       the RTL, compares the tracker's written and snooped flags and the
       pending lines with its reference whenever the pipeline is empty
       (``make model``). Bench run ``+test=ordering`` checks the outcome of a
       store, a snoop and a grant on one line in every order.
   * - DR-14
     - Lane 1 holds store B while lane 0 moves on, and lane 0's younger store
       C to B's page merges with B as if B were the younger. The stream trains
       +2 then -1 and loses its confidence.
     - medium
     - Lane 0 is the older within a cycle, stores train strictly in acceptance
       order, and lane 0 is held whenever lane 1 is.
     - Bench run ``+test=lane_order``. Both stores of a pair must be taken in
       one cycle, and every request must follow the reference model's
       candidates in order, with none skipped or left over. The bench also
       fails at any edge where ``st0_ready`` and ``st1_ready`` differ.
   * - R-1
     - A grant with status "already owned" or "refused" made the line pending
       in the plan. A snoop could then release a line that the L2 held
       modified, and its data would be lost.
     - high
     - Only status "granted", with neither the written nor the snooped flag
       set, makes a line pending (specification, Issue, throttle and tracker).
     - Bench run ``+test=ordering`` sends grants with status 1, 2 and 3, each
       followed by a snoop that must answer miss. In the message model, the
       invariant that a pending line is owned and clean and the assertion
       against releasing a written line hold (``make model``).
   * - R-2
     - Nothing told the L2 that a released line had been given up. The core
       could still write its copy while the L3 side granted the line to
       another core, which left two owners.
     - high
     - "Released" only permits the L3 side to invalidate the line in the L2.
       That invalidation must complete, returning the data if a store has
       written the line since, before the line is granted elsewhere
       (interface, Snoop).
     - The message model's invariant that no line has two owners holds over two
       cores and two lines (``make model``). That model leaves out L2
       evictions, core resets and stray grants.
   * - R-3
     - Two cores start MBIST together while each has an RFO in flight for a
       line pending in the other. If each stops taking snoops first, neither
       RFO can be granted, neither tracker drains, and both cores wait for
       ever.
     - high
     - The quiesce stops issue, keeps answering snoops until the tracker is
       empty, and only then holds snoops (specification, Memory BIST).
     - ``make model`` passes the message model's liveness property with the
       specified quiesce, and must find the deadlock as a counterexample with
       the snoops-first order, which it does. Bench run ``+test=mbist`` starts
       a test while the L2 holds its grants until a snoop is answered, and
       fails if the test never ends.
   * - R-4
     - The M8 and M9 straps are thin (0.34 and 0.36 Ω a square) and each net
       gets a third of each layer, since straps need 1 µm spacing. The
       north-west corner is 71 µm from the nearest VDD pad, because the bump
       at (25, 75) is VSS. A resistive-sheet estimate of these two layers
       alone at 96 mW gives 21.6 mV on VDD there, with the stream-table pairs
       in that corner, against 15.1 mV for the whole grid. Even with an even
       load the far corners reach 13.9 mV (VDD) and 15.8 mV (VSS).
     - high
     - Fixed from the IR run at placement. The first run gave 16.78 mV
       (2.66%) on VDD at stream bank 0 in the north-west corner, with 10.5 mV
       in M9 and M8 and 4.4 mV in M6 and M5 over the bank. Each macro now has
       four M5 pairs and extra M7 connections over it, and the stream-table
       pairs start 10 µm in from the west edge, still flush with the north
       edge. VDD then dropped 10.67 mV (1.69%) and VSS 8.44 mV (1.34%).
       Moving the pairs to mid-height was also measured and not taken,
       because the inset was enough.
     - ``make ir`` at placement, from 16.78 mV in ``ir-base`` to 10.67 mV in
       ``ir-final`` on VDD (``runs/ir_placed.rst``). The figures are estimates,
       because the macros have a typical view only.
   * - R-5
     - The plan did not say how the reserved third of M7 is laid out. As one
       10 µm band every 30 µm it leaves M6 straps running 10 µm without a way
       up to M8. A 0.288 µm M6 strap feeding a 6 µm strip at twice the average
       density then drops about 1.8 mV, more than the 1.4 mV share of M6 and
       M5 together.
     - medium
     - The reservation is 32 tracks in every 96 (2.05 µm in every 6.14 µm),
       so the grid reaches down from M8 once in every period (specification,
       Layers).
     - ``make floorplan-check`` fails when less than a third of the M7 tracks
       are reserved, when a band is not 32 tracks wide or bands are not 96
       tracks apart, or when a supply strap lies in a band, and its failing
       case shows each. ``make layout-check`` holds the routed DEF to the
       same share and finds no signal, clock or supply shape in a band. The
       IR runs measured the grid as built (``runs/ir_placed.rst``).
   * - R-6
     - A 64x64 bank draws 6.3 mA through 18 VDD stripes on M4, 0.35 mA each,
       8.2 µm long and 0.096 µm wide (about 37 Ω). M5 straps at a 5.4 µm pitch
       can cross a bank with one VDD strap only, for example 3 µm from its
       edge. The far 5.3 µm of every stripe then drops about 2.7 mV, against
       a 1.2 mV share for that step.
     - medium
     - At least two M5 straps of each net cross every macro, near a quarter
       and three quarters of its width, which brings the stripe drop to about
       0.4 mV (specification, Power grid and IR drop).
     - ``make floorplan-check`` fails unless every macro has an M5 strap of each
       net over either half of its width, running over nine tenths of its
       height or more, and its failing case shows it. The IR runs show the
       effect, with 0.36 mV for V4 to V2, M4 and M3 at the worst bank against
       a budget of 1.2 mV (``runs/ir_placed.rst``, and 0.36 mV again on the
       routed block in ``make ir-final``).
   * - E-1
     - The changed registers' fan-in cones are copied from the new synthesis.
       ``seq_only`` enters the detectors of both halves, so the next state of
       the stream table's write word, the steps and the candidates all change,
       and gate names differ between two syntheses. The copy brings thousands
       of unsized cells into the loop from ``write_word`` through the detector
       back to ``write_word``, which met 900 MHz in 1.0 only after repair at
       three stages and hold buffers on extracted wires.
     - high
     - The ECO made the smallest edit that equivalence proves, 45
       hand-written cells at the detectors' decision and in the APB register
       file, with the restart decided and registered at the lookup so that
       the update path gains one gate. It repaired slew, capacitance, setup
       and hold on the changed logic with every old cell and net held, then
       hold again on extracted parasitics, and took the cells and nets to
       repair from the actual edit (``runs/eco_1_1.rst``). The merged RTL
       keeps the registered restart (specification, Sequential-only
       training), and the block is now synthesized and placed whole.
     - In release 1.1, the ``spf-eco`` sign-off of ``release-1.1``: its
       cells_added and nets_rerouted figures (52 and 131), and its slack
       check, setup and hold in ``func`` and ``shift`` at SS, TT and FF. In
       the merged design, ``make equivalence`` and the equiv and slack checks
       of the ``spf`` sign-off run.
   * - E-2
     - The two new flops are put on a free-running clock leaf. Their clock
       gates are their load enables, so on a free ``pclk`` leaf
       ``held_seq_only`` takes ``apb_pwdata[1]`` at every APB write, and a
       ``DETECT`` write of 0x802 (threshold 2, distance 8) sets it. On a free
       ``clk`` leaf the configuration bit samples the ``pclk`` register every
       cycle, without waiting for the synchronized toggle.
     - high
     - ``held_seq_only`` is clocked by the gated clock of ``CTRL``, and the
       new ``cfg`` bit by the configuration word's gate. In the ECO the
       clock-tree exceptions of its ``[frozen]`` table named those two
       branches. In the merged RTL both registers sit behind those gates, and
       synthesis keeps the instantiated clock gates.
     - In release 1.1, the equiv check of the ``spf-eco`` sign-off of
       ``release-1.1`` (the ECO netlist against the synthesized patched RTL,
       clock gates proved as enables), its rtl and crossings checks, and
       ``+test=config,seq_only``, which writes ``DETECT`` with bit 1 set and
       checks that ``CTRL`` reads ``seq_only`` as 0 and that strided streams
       still train. In the merged design, the same bench run among the bench
       runs of ``signoff/spf.toml``, ``make equivalence``, and the equiv and
       crossings checks of the ``spf`` sign-off run.
   * - E-3
     - Blocking only a new stride still lets a stride-2 walk out. With
       threshold 0 and ``seq_only`` set, a unit stream at line 10 that sees
       line 12 keeps stride 1, but its frontier walks by the delta of 2 and
       emits 14 and 16.
     - medium
     - Under ``seq_only`` a delta other than one line is handled as a far
       access, and the stream restarts at the new line with a stride of one
       line, so the example emits 13 and 14. The exact rule, a store to the
       same line included, is in the specification (Sequential-only
       training).
     - ``+test=config,seq_only``, with threshold 0, ``degree2`` set and
       deltas of 2, -2, 15, -15, 3, 0 and -3 on live streams, each requested
       line checked against the rule. In release 1.1 it ran in the bench
       check of ``spf-eco`` in ``release-1.1``. In the merged design it is
       one of the bench runs of ``signoff/spf.toml``, whose seventh fault
       (``tests/cases/fault_seq_only_restart_on_enable.patch``, a restart on
       ``CTRL.enable`` in place of ``seq_only``) the bench must catch.
   * - E-4
     - The registers of the configuration word carry their bit indices in
       their names. Appending ``seq_only`` at bit 0 moves every field up one
       bit, and an import that matches registers by name then reads
       threshold 5 and distance 4 from the 1.0 flops at their defaults.
     - high
     - ``seq_only`` is the first member of ``spf_cfg_t``, so it takes
       ``cfg[31]`` and every 1.0 configuration register keeps its name and
       index. The ECO stage stopped if a register name of 1.0 was missing
       from the new netlist.
     - In release 1.1, ``make eco-names`` with its failing case
       ``make eco-names-bad`` (a patch that appends the field at bit 0), and
       the gatesim check of ``spf-eco`` in ``release-1.1``, which ran the
       bench on the synthesized and the final netlist with the reset values
       of ``+test=resets`` and the traffic on the default configuration of
       ``+test=test_mode``. The merged design is synthesized whole and no
       step of its flow matches registers with 1.0's by name, so the failing
       case does not arise. The gatesim check of the ``spf`` sign-off run
       runs the bench on its synthesized and final netlists.
   * - E-5
     - The ECO's sign-off configuration fails as first planned. The cells
       that the ECO removes fail the placement item of frozen.
       ``signoff/spf.toml`` cannot be included, because the files would be
       set twice. The 1.0 design JSON would hold the ECO netlist to the 1.0
       RTL and run the 1.0 bench, and without the bump feed points IR would
       be fed from every top strap.
     - medium
     - In release 1.1, ``signoff/spf_eco.toml`` had its own design JSON
       with the patched RTL and bench. It restated the modes, macros,
       inserted scan, allowed inputs, crossings, faults and power sources,
       and listed the cells that the ECO removed or added under the
       ``[frozen]`` table's except, each with its reason. The merged design
       has one configuration, ``signoff/spf.toml``, whose design JSON names
       the merged RTL and bench.
     - In release 1.1, the ``spf-eco`` sign-off of ``release-1.1``, which
       ended ``SIGNOFF PASS spf-eco: 31 passed`` with checks frozen, rtl,
       equiv, bench and ir among them. In the merged design, the ``spf``
       sign-off run, with its bench runs, the bump feed points of
       ``signoff/spf.toml`` and the ``seq_only`` fault as its seventh.
   * - E-6
     - Found while the ECO was built. Keeping a repeated line of a one-line
       stream under ``seq_only``, as release 1.0 does, needs the entry's
       stride, which comes from the write register for a chained entry. The
       compare put four gates ahead of the first detector's hit, and the
       first ECO run missed setup by 491 ps at global route.
     - high
     - In releases 1.1 and 2.0, every hit under ``seq_only`` that is not
       exactly one line away, a repeated line included, is a far access at a
       stride of one line, as the plan words it, so a store stream with
       several stores to a line trains only once they are merged. Release 2.1
       keeps a repeated line of a one-line stream, with the stride of a
       chained entry taken from the result of the event ahead, as a
       metal-only ECO (specification, Sequential-only training, and R21-1 to
       R21-5).
     - ``runs/eco_1_1_attempts.rst``, and ``+test=config,seq_only`` with a
       repeated line on a stream of stride -1. In release 1.1 that run was
       part of the bench check of ``spf-eco`` in ``release-1.1``, and in the
       merged design it is one of the bench runs of ``signoff/spf.toml``. In
       release 2.1, the case of eight stores to each line in
       ``+test=repeated_line``, which fails on 2.0's RTL ("lines none
       requested, expected 11 12 13 ...") and passes on the patched RTL.
   * - E-7
     - Found by the patched testbench. The tracker's assertions are not
       disabled while ``scan_en`` is high, where every clock gate is open and
       the table is lost, so ``+test=test_mode`` fails at some seeds (21, 23
       and 24 with 1.0's bench and RTL).
     - low
     - Both assertions in ``rtl/spf_tracker.sv`` are disabled while
       ``scan_en`` is high. No logic changes. Release 1.0 keeps the weakness,
       and its run passes at seed 12.
     - In release 1.1, ``+test=test_mode`` of the patched testbench, which
       also ran at seeds 12, 21, 23, 24, 30 and 31 in the simulator. At the
       merge ``rtl/`` and ``tb/`` equalled that patched copy file for file
       (``runs/merge_1_1.rst``). In the merged design ``+test=test_mode``
       runs at seed 12 among the bench runs of ``signoff/spf.toml``, and the
       other seeds have not been run again.

Release 2.0 plan
----------------

Release 2.0 builds the block anew from the merged RTL, in release 1.0's
outline and with its pins, and adds spare cells for metal-only ECOs. R2-1 to
R2-5 are the findings on that plan. Their fixes are in the specification
(Scan, Floorplan, Clocks and clock tree, Power grid and IR drop) and in the
flow, and the last column names the checks and runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R2-1
     - A new placement moves the signal pins, and the top level, wired to
       1.0's abstract, would have to be reworked. The abstract check
       compared 2.0's abstract with 2.0's own database, so a moved pin passed
       it.
     - high
     - All 419 signal pins are placed from the committed table of 1.0's pins
       (``flow/pins_1_0.csv``) before the first global placement, and the
       hand-off abstract is compared with that table.
     - The abstract comparison ``make handoff-pin-check``, with its failing
       case ``make handoff-pin-check-bad`` of one moved pin, and the
       floorplan's pin placement, which stops on a port without a row.
   * - R2-2
     - The top level balances its clock tree against the block's insertion
       delay, which its Liberty views carry. A new clock tree with another
       insertion delay skews every port of the block against the top
       level's registers, though each check of the block still passes.
     - high
     - The insertion delay at SS stays within 15 ps of 1.1's, 281.7 ps for
       ``clk`` and 112.7 ps for ``pclk``, and the hand-off Liberty is
       compared with 1.1's port by port at each corner.
     - The clock check at SS on the 2.0 database, and ``make liberty-arcs``,
       which writes ``doc/integration_liberty.rst``.
   * - R2-3
     - The spare flops have their clocks tied low and stay off the chains,
       so stitching, the scan shift check, the floorplan check and the
       placement's check for unclocked registers each trip on them. A check
       that waived them by a loose rule would also pass a functional flop
       left off a chain.
     - medium
     - The spare stage writes a table of the spares
       (``build/flow/spares.csv``), and these four checks skip exactly its
       instances (specification, Scan).
     - The failing cases of stitching, the scan shift check, the floorplan
       check and the placement check, each with a functional flop left off a
       chain, and the scan shift simulation over all eight chains.
   * - R2-4
     - The arrangements of the 2.0 floorplan would be compared without IR,
       on a grid whose dense M5 ranges and M7 straps were placed for 1.0's
       floorplan. An arrangement that moves the tracker or the SRAM cluster
       then lies under a thin part of the grid, and is chosen or dropped on
       routing alone.
     - medium
     - The dense M5 ranges and the M7 straps follow the macro places queried
       from the database and the unit spans of the timing-driven global
       placement, on which the placement stage builds the grid. Each
       arrangement is judged at global route by the nets crossing the
       pending banks, overflow by layer and slack, and by placed IR over all
       35 registrations.
     - ``runs/arrangements.rst``, and the final registration sweep
       (``make ir-final-registrations``).
   * - R2-5
     - Splitting the pending filter does not fit the outline. One point of
       utilization in the fixed core is about 180 µm², and a copy of the
       filter's state is about 1,060 µm², so the split would add about six
       points and take the floorplan far above the 53% at which it stops.
     - medium
     - None. The filter stays whole, and the RTL takes no change beyond the
       headroom that the 51 to 53% window leaves.
     - The arrangement record (``runs/arrangements.rst``) and the
       utilization that the floorplan reports.

Release 2.1 plan
----------------

Release 2.1 keeps, under ``seq_only``, a repeated line of a stream whose
stride is one line (E-6), as a metal-only ECO on the 2.0 database. R21-1 to
R21-5 are the findings on its plan. Their fixes are in the specification
(Sequential-only training, Spare cells), in ``eco/`` and in
``signoff/spf_eco.toml``, and the last column names the checks that cover
them. Bench cases named here run in the ``seq_only`` run of
``eco/design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R21-1
     - A chained store that is exempt on its own repeats the exemption
       beyond the crossing window. With a store to line 10 of a stride +3
       stream in every cycle across a ``CTRL.seq_only`` write, each chained
       store is exempt and the stream keeps stride +3 for as long as the
       stores come, while one idle cycle between two stores restarts it. A
       merged pair in the first cycle trains under one value.
     - high
     - A chained entry counts with the stride that the event ahead leaves,
       taken from its result in the update stage, so every store sees the
       stride as the store ahead left it.
     - The case of ``+test=repeated_line`` with a same-line store in every
       cycle across a ``CTRL`` write on a stride-3 stream and a merged pair
       whose older store lies in the other half, and the fault
       ``fault_repeated_line_chained_any``.
   * - R21-2
     - The second store of a merged pair is tested against the stride read
       from the table rather than against the first store's result. At
       threshold 0, degree 2 and distance 8, a stride -3 stream at line 20
       that sees a merged pair on line 5 must emit 4, 3, 2 and 1. Against the
       read stride the second store restarts the stream again, and it emits
       4, 3, 4 and 3.
     - medium
     - ``update_second_restart`` is ``seq_only`` and a second delta of two
       lines or more, from registers only. The first store always leaves a
       stride of one line, so the second store needs no stride.
     - That directed case and a pair of stores to one line that opens a
       stream over a stride-3 victim, both in ``+test=repeated_line``, and
       the fault ``fault_repeated_line_second_read_stride``.
   * - R21-3
     - The lookup stage has room for about one gate, and the new term needs
       several levels of x1 spares about 14 µm apart. The stride select also
       feeds 2.0's worst path.
     - high
     - Setup was read on 2.0's database before the edit
       (``runs/eco_2_1_timing.rst``). The term enters the existing OR gate
       that takes the inverted delta bit 0, so the late delta meets no new
       gate, and the chained select gets a BUFx4. No net of 2.0's worst path
       gains more than one pin. Each attempt was judged on its own
       parasitics before the splice (``runs/eco_2_1_attempts.rst``).
     - The timing check of ``spf-eco`` in both modes at SS, TT and FF.
   * - R21-4
     - The router moves neighbouring nets and clock trunks when it routes the
       ECO's nets, and the clock-tree item of the frozen check does not see
       such moves.
     - medium
     - The fix's nets are routed in a scratch session in which every other
       net is special, with its wires as fixed shapes, and their wiring is
       spliced into the edited DEF. The layers are chosen before the route
       (M2 to M4), V6 to M9 are held under the frozen layers, and the clock
       latencies and port arcs are compared with 2.0's within 1 ps.
     - The frozen check of ``spf-eco``, ``make eco-clock-check``, ``make
       eco-liberty-arcs`` and ``make eco-layers``.
   * - R21-5
     - The spare gates and their tie nets are dont_touch, so the first step
       of the ECO stops when it rewires them.
     - medium
     - The edit clears dont_touch on each spare it uses and on its group's
       tie net, and sets it again on the tie nets and the free spares. The
       final step sets it again after the DEF round trip.
     - The edit's log, and the spare table after the edit
       (``build/eco/flow/spares.csv``, handed off as ``spf_spares.csv`` with
       a use column).

Release 3.0 plan
----------------

Release 3.0 is the block at a ``clk`` of 1 GHz, built from the RTL on 1.0's
outline and pins and judged at both clocks on one layout. Before it was
locked, the testbench of 2.1's patched copy passed all 16 runs at 1.1111 ns
and at 1.0 ns. R30-1 to R30-5 are the findings on its plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R30-1
     - A register added on the issue path changes the capacity that the
       locked testbench counts. With ``l2_req_ready`` low the block holds
       eleven candidates (eight in the queue, one in the issue unit, two in
       the request buffer). The queue-drop case sends twelve and expects one
       dropped and eleven requests in order. A new stage that holds a
       candidate lets twelve through, and one that holds none drops two.
     - high
     - Every capacity that the testbench counts stays as it is. A register
       added on the issue path only precomputes, and the snoop answer buffer
       and the lanes' skid buffers keep their depths.
     - The locked testbench's queue-drop and snoop-pressure cases at 1.1111
       and 1.0 ns (bench check of ``spf`` and ``spf_1g``).
   * - R30-2
     - The clock insertion window was taken from 2.1's figures, while the
       top level balances against 1.1's (``clk`` 281.7 ps, ``pclk``
       112.7 ps). A ``pclk`` tree of 135 ps lies within 15 ps of 2.1's
       122.5 ps but 22.3 ps from 1.1's, and costs the top about 15 ps of
       boundary hold.
     - medium
     - Insertion at SS stays within 15 ps of 1.1's figures, 266.7 to 296.7 ps
       for ``clk`` and 97.7 to 127.7 ps for ``pclk``.
     - ``make clock-check`` on 3.0's final database, against 1.1's figures.
   * - R30-3
     - With the testbench locked, an empty pending list would allow only
       ``tool:`` rows, so a 1 GHz attempt that misses could not be listed and
       the 900 MHz grade could not end in a pass either.
     - medium
     - The locked pending list holds one row ``*``, and the project's
       ``tb/pending`` narrows it to each open item with its figure.
     - ``signoff run --only lock`` of both configurations in CI.
   * - R30-4
     - The fixed outline leaves about 130 µm² for the speed work. One point
       of utilization is 183 µm² of the 191.052 x 95.850 µm core, the
       floorplan stops outside 51 to 53%, and 2.1 stands at 52.29%. Synthesis
       at a 10% shorter period and precomputed terms could add 150 µm².
     - medium
     - 2.1's RTL was synthesized at 1.0 ns before any RTL change (52.65%),
       and the RTL changes got the rest, 0.35 points or about 64 µm², as
       their budget. The layout closes with Vt changes, which cost no area in
       ASAP7, and with sizing after placement, which counts in the placed
       density.
     - ``runs/timing_1g_before.rst`` (synthesis at 1.0 ns) and the
       floorplan's utilization check on every 3.0 run.
   * - R30-5
     - 2.1's timing summary lists 54 of the 58 snoop request inputs, so an
       unlisted one could already fail at 1.0 ns, where no RTL change adds
       room to a port registered at its pin.
     - low
     - The record at 1.0 ns gives every port's own worst slack before the
       paths are grouped. The four unlisted inputs carry the snoop kind,
       which the block does not read.
     - ``runs/timing_1g_before.rst`` (every port at 1.0 ns) and the port
       budgets of ``spf_1g``'s timing check.

Release 3.1 plan
----------------

Release 3.1 keeps 3.0's final database and closes what 3.0 left open on the
testbench and the timing models: the seed-11 failure at 1.1111 ns, the ageing
case and the pair-split fault that only 1.0 ns reached, and the SS model's
minimum period. R31-1 to R31-5 are the findings on its plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R31-1
     - The testbench starts ``pclk`` at 0.37 of its period, and the clocks'
       ratio is 9.00009 at 1.1111 ns and exactly 10 at 1.0 ns, so further
       seeds replay the same two phase histories. A crossing fault then never
       shows at 1.0 ns, and a merged pair placed in the cycle of a clearing
       ``CTRL`` write moves with the phase and the period.
     - high
     - The regression also runs at ``pclk`` periods off the integer ratio
       (9.95 to 10.08 ns), with the start phase drawn from the seed
       (``+pclk_phase``), and records the phase of each failure. The pair
       case puts pairs two lines apart into every cycle across the whole
       crossing window.
     - ``make regression`` and its record (``runs/regression_3_0.rst``), and
       ``fault_seq_only_pair_split`` caught by both configurations.
   * - R31-2
     - A timing-model fix in the shared functional constraints would change
       the netlist that synthesis and the floorplan build, so the release run
       would rebuild a 3.0 that differs from the masks, and the port-arc
       comparison would mix the model's correction with any fix.
     - high
     - The model fix stays in the hand-off step. A release step fails unless
       the rebuilt final DEF equals 3.0's (SHA-256 1ca7cbf65cac), and the
       arc baseline is 3.0's database modelled again by the corrected step.
     - ``make base-def-check`` (and its bad case) in the release run, and the
       arc comparison in ``doc/integration.rst``.
   * - R31-3
     - Comparing each corner's minimum period with sign-off's worst path
       cannot pass, since the minimum period follows register paths and
       sign-off's worst ``func`` path at TT and FF is a snoop input.
     - medium
     - Each corner's minimum period is compared with the period less
       sign-off's worst ``clk`` register-to-register path at that corner,
       within 5 ps. Had the cause not been removable, the check would stay in
       and fail, with both figures listed as open.
     - ``make model-period-check``, which fails on a copy of the SS model
       with 996.4 ps.
   * - R31-4
     - The design JSON already lists the twelve runs that sign-off allows, so
       a configured seed 11 would be a thirteenth run and fail the design
       check everywhere. The regression is 12 runs a seed, not 16.
     - medium
     - Every new case goes into an existing run, all runs stay within the
       40 seconds, and faults, mutants and coverage run again after the
       cases land, because the random streams after them shift.
     - The design and bench checks of both configurations in CI, and the
       release run's coverage, mutants and faults.
   * - R31-5
     - A metal-only fix at 1 GHz has little room. 3.0's leakage recovery left
       most paths near 40 ps at SS, a spare stage with its wire costs 90 to
       130 ps, a Vt swap changes the implant masks, and a fix with new cells
       fails both ECO configurations' zero-cell goals.
     - medium
     - The spare stages and hops of a fix are counted against the slack of
       its cone before the edit, and no Vt changes. The diagnosis found no
       RTL fault (``runs/regression_3_0.rst``), so release 3.1 has no ECO and
       this case did not arise.
     - The diagnosis record; no ECO database exists in 3.1.

Release 3.2 plan
----------------

Release 3.2 mends five faults of 3.1's RTL: a sweep judged under a later
``max_age``, a store trained under a mix of two ``CTRL`` words, snoops whose
lookup waited for room among the answers, and two ``clk``/``pclk`` crossings
that sampled registers while a core reset changed them. The plan carries the
training fields with each store from its acceptance, carries ``max_age`` with
each sweep visit, looks every snoop up at once and queues its answer, and
keeps the configuration, the snapshots and the memory-test result through a
core reset, clearing them only while both resets are asserted. It was
reviewed against the requirements, the specification, the interface and the
RTL and bench, with runs of the snoop resolver in a harness, synthesis of
both RTLs, the bench on the plan's RTL with a planted mutant and a planted
fault, and a reset harness of the whole block. R32-1 to R32-6 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R32-1
     - The snapshots and the memory-test result clear only while both resets
       are asserted, but the interface let the tester leave test mode with
       the two resets one after the other. Scan leaves ``COUNTER 0`` at
       0xdeadbeef and ``MBIST_STATUS`` at done with pass; a core reset alone
       and then an APB reset alone keep both, so a test that never ran reads
       as passed.
     - medium
     - The interface requires both resets low together for four ``clk``
       cycles at power-up and when leaving test mode, which covers the
       two-flop synchronizer of the APB reset and the clearing edges.
     - Test-mode round 0 of the bench holds both resets low together for
       exactly four ``clk`` edges, and then reads zero counters,
       ``MBIST_STATUS`` 0 and the default configuration. No fault was planted
       against it.
   * - R32-2
     - The fault that replaces ``fault_mbist_status_kept`` (the result kept
       when a core reset cancels a test) passes all 24 runs of the bench,
       which never resets the core during a memory test. A start written
       during a core reset clears the result and never runs, which no
       document said.
     - medium
     - A bench case resets the core in the march and in the quiesce of a
       test and expects ``MBIST_STATUS`` 0 once ``MBIST_CTRL`` reads idle.
       The interface states that such a start never runs and that
       ``MBIST_STATUS`` then reads 0.
     - The interface (Resets), and the bench case in the run of seed 9 that
       resets the core about 400 cycles into a test with an injected fault,
       in the third March element, which the fault fails at both periods
       (``tb/README.rst``, Release 3.2 cases). The same run resets the core
       in a test's quiesce and writes a start during a core reset.
   * - R32-3
     - The training fields matter only if a store waits in its lane past
       the core's load of a write, at least about 11 cycles at 1.1111 ns and
       12 at 1.0 ns after the write completes. The bench's runs wait at most
       7 cycles from acceptance to the steer, so the mutant that drops the
       slot copies passes every run.
     - medium
     - The copies stay, because the rule must hold for every legal input and
       the wait has no bound that the documents could state: stores that hit
       the filter on both lanes beside a snoop a cycle that hits it too keep
       the consume queues full. A case must hold a pair in the skid slot
       across a load.
     - Not covered. A case sets ``DETECT.degree2`` while both lanes store
       to a filter alias every cycle beside a snoop a cycle, but no store
       waited more than 5 cycles in the skid slot, and the mutant that
       drops the slot's copy (108) passed all 24 runs (``tb/README.rst``,
       What is not covered).
   * - R32-4
     - The 1a case fails on 3.1 only when the one misjudged sweep visit finds
       an aged line, about 48 of 128 sets with 48 streams.
     - low
     - The case fills every pending set with a line at least one epoch old
       before the ``AGE`` write.
     - The ``config`` test's ``AGE`` case makes 132 lines pending, at least
       one in each of the 128 sets. A copy of the RTL that loses set 63's
       reservation fails it at both periods.
   * - R32-5
     - After ``snp_rsp_ready`` has been low, a held count of five still takes
       a snoop every cycle, so one answer stays queued and later answers
       leave at *k* + 4 for as long as snoops arrive every cycle. The plan
       said that latency was unchanged.
     - low
     - Within the interface (*k* + 4 behind an older answer, at most
       *k* + 5); the specification now says so.
     - The specification (Snoop resolver) and the bench's 5-cycle bound,
       which no run exceeded.
   * - R32-6
     - The floorplan's margin to its 53% stop is 0.19 point (about 35 µm²),
       and the snapshot's clear added a select on each of its 640 bits,
       about 41 µm², which the plan's 45 µm² left out.
     - low
     - The snapshot copies the counters, which both resets clear too, under
       the clock gate alone.
     - The floorplan's utilization check of each layout run. Release 3.3
       replaces this fix (R33-1).

Release 3.3 plan
----------------

Release 3.3 mends one fault of 3.2's RTL. The core judged "both resets" from
its own synchronized reset and the APB side's synchronized reset passed
through two more ``clk`` flops, so a core reset that began up to two ``pclk``
plus two ``clk`` cycles after ``preset_n`` rose counted as both. Its first
clear edge loaded the live counts into the snapshots, because the counters
cleared at the same edge, and later edges cleared them and the memory-test
result. The plan samples ``rst_n`` and ``preset_n`` side by side through one
two-flop synchronizer on ``clk`` and clears a snapshot valid flag in place of
the snapshot bits. It was reviewed against the requirements, the
specification, the interface and the RTL, with a power-up harness of 450 runs
from random states, the reset bench on the new and the old RTL, static
timing of the new paths on the final netlist, and the crossings check. R33-1
to R33-4 are its findings and the faults met while building it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 28 30

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R33-1
     - ``preset_n`` low for 25 ns and rising at *T*, ``rst_n`` low from
       *T* + 6.4 ns for 2 ns. Every ``COUNTER`` and ``MBIST_STATUS`` read 0
       afterwards, where the interface keeps the snapshot and 0x3. With
       ``rst_n`` falling at *T* + 19.2 ns, ``COUNTER 0`` read 181, the live
       count, which no snapshot held.
     - medium
     - Both reset inputs are sampled side by side on ``clk``, and a valid
       flag, cleared under both resets, gates the ``COUNTER`` read.
     - The bench case that applies an APB reset and then a core reset at
       offsets across the window, and the other order (``tb/README.rst``,
       Release 3.3 case). It fails on 3.2's RTL at both periods.
   * - R33-2
     - Clearing the 640 snapshot bits under both resets put the first
       synthesis of the change at 53.38% of the core, over the floorplan's
       53% stop.
     - low
     - The valid flag in place of the clear. The synthesized netlist is at
       52.50%.
     - The floorplan's utilization check of each layout run.
   * - R33-3
     - The valid flag crosses to the ``pclk`` read mux. The crossings check
       failed on it as unlisted, and the four-state crossing bench did not
       make it unknown when it changed.
     - medium
     - It is listed with the snapshot as held data, which changes only at a
       snapshot, while reads wait, or under both resets, while the APB side
       is in reset. The crossing bench makes it unknown for a ``clk`` period
       after each change.
     - The crossings check, and ``make crossing-sim`` (108 windows, 2 of
       them the flag's).
   * - R33-4
     - The SDC bounds each reset input's path to the synchronizer only from
       above, at one ``clk`` period, and the two first stages sit on
       different clock leaves. ``preset_n`` rising at *T* on a path of the
       full bound and ``rst_n`` falling at *T* + one period on a short path
       can be sampled low together, which the first wording ("one ``clk``
       cycle or more") excluded.
     - low
     - The interface states a window of two ``clk`` cycles, in which all
       the words are kept or all read 0. On the final layout the paths take
       70 ps (``preset_n``) and 179 ps (``rst_n``) at SS.
     - The interface (Resets), and sign-off's slack of the two bounds.

