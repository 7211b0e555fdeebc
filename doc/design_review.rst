Laatzen-SPF design review
=========================

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in writing it. They worked concrete cases through it
and kept only the faults they could show. DR-1 to DR-14 are the findings of
that review. R-1 to R-3 came from a later review of the plan, and R-4 to R-6
turned up while the physical budgets in the specification were derived. Every
fix below is in the specification or the interface document, except where the
row says it is still open.

The last column names the test or run that must show each fix. The bench runs
(``test=NAME``), the two Murphi models (messages and pipeline) and the layout
runs listed there are the planned ones, and each row is checked against them
before sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Must be covered by (planned)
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
     - ``test=workload`` (issue-rate goal), ``test=snoop_pressure`` (every
       snoop answered within 5 cycles at one snoop a cycle)
   * - DR-2
     - ``rst_n`` falls just after an edge. The ready flops reset only at the
       next edge, so one more snoop is accepted in reset and lost, and the
       snoops already in the resolver are never answered.
     - high
     - Every ready output is forced low by the synchronized reset, which
       falls asynchronously. A core reset cancels every accepted snoop and
       request whose answer has not left, and the L2 and L3 sides treat the
       reset as that cancellation.
     - ``test=resets``: each reset alone, in mid-traffic, an access in the
       first cycle after it, and an assertion that no handshake completes in
       reset
   * - DR-3
     - The tracker is full and the core resets. Grants held from before
       arrive afterwards. Entry 0 has been reused for line Y, the old grant
       for tag 0 (line X) frees it, and Y becomes pending though it was never
       granted.
     - high
     - A grant carries its line address, which must equal its entry's. A
       mismatch, or a grant for a free entry, is dropped and counted as stray.
     - ``test=resets``: reset with a full tracker, old grants delivered while
       new requests reuse the tags
   * - DR-4
     - MBIST starts under traffic. It takes the macros for about 1,300 cycles
       while stores, snoops and grants still need them, and afterwards the
       filter points at rows that hold March patterns.
     - medium
     - A start waits until the core has quiesced, and every table is cleared
       when the test ends.
     - ``test=mbist``: start under traffic, no lane or snoop transfer during
       the test, training from empty tables afterwards
   * - DR-5
     - After an even number of configuration writes, an APB reset restores
       the defaults without a toggle edge. The core keeps the old values while
       APB reads back the defaults.
     - medium
     - The APB side flips its update toggle in its first cycle out of reset,
       and the core reloads the held configuration when its own reset ends.
     - ``test=resets``: each reset alone after configuration writes, readback
       compared with behaviour
   * - DR-6
     - At 76 to 96 mW over 16,700 µm² (4.5 to 5.7 W/mm²), scaling a reported
       ASAP7 grid at this bump pitch gives 4.3 to 5.4% per rail against 2.4%.
       Each rail has four bumps, and ASAP7 cuts are 6.3 to 17 Ω each.
     - high
     - M8 and M9 carry no signals and are laid as near-solid straps fed across
       each whole pad. Every layer change gets via arrays, and the drop is
       budgeted per layer in the specification. IR is measured on the placed
       design before the outline is frozen.
     - Layout run: IR at placement. Sign-off IR in every full run, with the
       worst drop and its place before and after the fixes.
   * - DR-7
     - Sign-off adds 4 or 5 mW to each macro instance, and the kit's Liberty
       already charges 1.345 pJ per edge on ``rclk`` and ``wclk``, about
       2.4 mW a pin at 900 MHz. The macros would count about 75 mW instead of
       36.
     - high
     - The flow and sign-off read a run-time copy of the macro Liberty
       without its power groups, with the reason beside the script that
       writes it.
     - Sign-off power report per instance, checked by the project's own
       script for 4.0 and 5.0 mW per macro
   * - DR-8
     - Copies abutted or mirrored on a chip-wide 50 µm array see other bump
       offsets than the one the block was signed off with. The pad at
       (175, 75) overhangs the 182 µm edge.
     - medium
     - Every copy sits at the same phase of the bump array and unmirrored, as
       the integration notes require. Feed points lie only inside the die.
     - Layout runs: IR with the bump map shifted by half a pitch in x and in y
   * - DR-9
     - The power virus cannot write every pending bank every cycle. The
       plan's allocation, grant and release writes came to about 1.9 a cycle
       over four banks, and no traffic reaches four.
     - medium
     - The specification states the highest rates that traffic reaches, and
       macro power counts at the full 4 and 5 mW whatever the rate.
     - ``test=workload``: FIGURE lines with each table's read and write rates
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
     - ``test=retrain``, and the pipeline model's check that no line is held
       in two ways
   * - DR-11
     - Two stores to one page go to one filter half, and snoops had absolute
       priority on the macro read port, so a snoop every cycle held stores
       back without limit.
     - high
     - Stores enter the consume check in order, one per half a cycle. A
       lookup that has waited two cycles goes ahead of a snoop, and the
       5-cycle snoop bound is stated for cycles without such a wait.
     - ``test=snoop_pressure``: a snoop every cycle with stores that hit the
       filter, the latency assertion and a store-progress watchdog
   * - DR-12
     - An in-flight snoop hit promised a give-back that no port carries,
       because the fill port cannot refuse and the answer has already left.
       The grant also frees the only entry that holds the mark.
     - high
     - An in-flight hit answers "in flight" and gives nothing back. It only
       keeps the line from becoming pending. The flags live in tracker flops,
       are set in the snoop's first cycle, and the grant's decision waits for
       earlier stores and snoops by forwarding.
     - Pipeline model, and ``test=ordering``: a store, a snoop and a grant on
       one line in every order, in one cycle and one cycle apart
   * - DR-13
     - Reservation, the grant and both lanes' written marks can all want one
       bank's write port in one cycle, and a grant that wins after a store's
       mark makes a written line pending.
     - high
     - Valid, in-flight and written states live in flops (filter and
       tracker), so no change needs a read. The macros are written only at
       reservation, at most once a cycle.
     - Pipeline model, and ``test=ordering``
   * - DR-14
     - Lane 1 holds store B while lane 0 moves on, and lane 0's younger store
       C to B's page merges with B as if B were the younger. The stream trains
       +2 then -1 and loses its confidence.
     - medium
     - Lane 0 is the older within a cycle, stores train strictly in acceptance
       order, and lane 0 is held whenever lane 1 is.
     - ``test=lane_order``: two interleaved streams on pages of one half, the
       strides checked through the issued lines
   * - R-1
     - A grant with status "already owned" or "refused" made the line pending
       in the plan. A snoop could then release a line that the L2 held
       modified, and its data would be lost.
     - high
     - Only status "granted", with neither the written nor the snooped flag
       set, makes a line pending (specification, Issue, throttle and tracker).
     - ``test=ordering``: grants with status 2 and 3 followed by a snoop that
       must answer "miss", and the message model
   * - R-2
     - Nothing told the L2 that a released line had been given up. The core
       could still write its copy while the L3 side granted the line to
       another core, which left two owners.
     - high
     - "Released" only permits the L3 side to invalidate the line in the L2.
       That invalidation must complete, returning the data if a store has
       written the line since, before the line is granted elsewhere
       (interface, Snoop).
     - Message model: never two owners
   * - R-3
     - Two cores start MBIST together while each has an RFO in flight for a
       line pending in the other. If each stops taking snoops first, neither
       RFO can be granted, neither tracker drains, and both cores wait for
       ever.
     - high
     - The quiesce stops issue, keeps answering snoops until the tracker is
       empty, and only then holds snoops (specification, Memory BIST).
     - Message model with two cores, which also shows the snoops-first order
       deadlocking, and ``test=mbist`` with an RFO whose grant waits for a
       snoop answer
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
     - Layout run: ``make ir`` at placement (run record ``ir_placed.rst``)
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
     - Floorplan check (M7 band share and width), and the IR run at
       placement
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
     - Floorplan check (straps per macro), and the IR run at placement
