Laatzen-SPF integration notes
=============================

Laatzen-SPF is the store-miss ownership prefetcher in each core's L2, and the
chip carries 96 copies of it, one per core. Every copy is the same hardened
block ``spf``, with the outline, pins, supply pads and views described here.
The port and register contract is the interface document. These notes add
what the chip around the block has to do. Release 2.0 keeps the outline and
pins of release 1.0 on a new layout, and release 2.1 adds one fix to it in
metal only. The measured figures here are those of 2.0's sign-off run
``record-2.0`` and of the hand-off views written from the same database,
unless a run or release 2.1 is named.

Release 2.1
-----------

Release 2.1 is release 2.0's database with one fix in metal only, so the top
level takes it in place of 2.0 without other work. Under ``CTRL.seq_only`` a
store on the last line of a stream whose stride is one line no longer
restarts the stream, so streams of stores smaller than a line train
(specification, Sequential-only training, and the interface document,
``CTRL``). Software that never sets ``seq_only`` sees no change.

Every cell keeps its master, place and orientation, and the fix is built
from 22 spare gates. Six masks change, M2 to M4 and V1 to V3, and every base
layer, M1 and everything from V4 up, the supply grid and the reserved M7
bands included, are those of 2.0 (``runs/eco_2_1.rst``). The outline, all
pins and the abstract are 2.0's, and the abstract equals the table of 1.0's
pins. The clock latencies of ``clk`` and ``pclk`` at SS and FF are 2.0's to
0.0 ps. Every port arc and pin capacitance of the three timing models equals
2.0's within 1 ps and 0.01 fF, so the top level's timing against the block
does not move (``make eco-liberty-arcs``). The one difference in the models
is the minimum period of the ``clk`` pin, which follows the worst path inside
the block: 1075.8 ps at SS (2.0: 1067.8) and 697.4 ps at FF (694.3), both
inside the 1111 ps period. The figures are those of ``release-2.1``.

The spare table handed off with 2.1 (``spf_spares.csv``) has a last column
``use`` that marks each spare ``used`` or ``free``, so that a later ECO takes
only free ones. 1,154 spares stay free, with every flop.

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
arrival of the block's clock at its registers. The block is signed off with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. The
minimum outside delay is 0 on every port.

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
     - 444 ps
   * - ``scan_in[7]``, ``scan_out[7]``
     - the tester
     - ``pclk``
     - 4 ns

In ``shift`` both clocks run at 10 ns and every port has a 4 ns budget. The
resets have no budget. Inside the block their assertion is held to one period
of their own clock from the pin to the synchronizers and the ready outputs
(1111 ps for ``rst_n``, 10 ns for ``preset_n``), and they have no hold check.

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

The table comes from ``make handoff`` on the layout of ``record-2.0``. The
log also gives each requirement counted from the edge at the block's clock
pin, as the model counts it (``pclk`` for ``apb_*`` and ``scan_in[7]``,
``clk`` for the rest).

.. csv-table:: Input hold in the models' sessions, without drivers (ps)
   :header: "Inputs", "Slack SS", "Slack TT", "Slack FF", "After the edge SS", "After the edge TT", "After the edge FF"

   ``st0_*``, 28.3, 22.6, 13.3, 168.8, 124.7, 103.8
   ``st1_*``, 36.5, 25.2, 14.8, 160.6, 122.1, 102.2
   ``l2_fill_*``, 32.6, 25.1, 17.4, 164.5, 122.2, 99.7
   ``l2_req_ready``, 102.5, 71.4, 50.2, 94.6, 75.9, 66.8
   ``snp_req_*``, 40.9, 27.1, 16.5, 156.2, 120.2, 100.6
   ``snp_rsp_ready``, 67.9, 45.8, 29.7, 129.2, 101.5, 87.3
   ``apb_*``, 41.1, 22.1, 12.4, 34.1, 34.2, 33.3
   ``scan_in[6:0]``, 54.9, 33.5, 18.7, 142.2, 113.8, 98.4
   ``scan_in[7]``, 55.6, 33.4, 19.7, 19.7, 22.8, 26.1

Every input meets hold in the models' own sessions at every corner, so the
models and the block's sign-off agree. The least arrival after the mean clock
arrival is 0 at every interface and corner, and the top level needs no more
than a minimum outside delay of 0. The smallest margins are at FF, 12.4 ps at
``apb_*`` and 13.3 ps at ``st0_*``. Each scan input enters through a buffer of
its own, and ``scan_in[6:0]`` has 18.7 ps at FF. ``rst_n`` and ``preset_n``
have no hold check, and ``func`` holds ``test_mode`` and ``scan_en`` at 0, so
these four are not timed for hold.

The models carry the requirements after the edge without the 8 ps of
uncertainty. In each of 2.0's models the worst hold constraint of every
interface above, at the smallest slews, lies 8.0 ps (to within 0.1 ps) below
the log's figure.

Differences from release 1.1 that the top level must absorb
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 has the ports, pins and budgets of 1.1 on a new layout, so the
arcs of its models have moved. ``make liberty-arcs`` sets the port arcs of
2.0's hand-off models against those of 1.1 (run ``release-1.1``), and the
generated comparison is at the end of these notes. Every one of 1.1's 4,338
arcs and 1,257 pin capacitances is in 2.0's models. 4,275 arcs moved by more
than 1 ps, and 1,054 pin capacitances by more than 0.01 fF. The table takes
the worst arc of each interface at the smallest slews and loads, at the corner
where it counts.

.. list-table:: Worst arcs of each interface, 2.0 less 1.1 (ps)
   :header-rows: 1

   * - Ports
     - Setup at SS
     - Hold at FF
     - Clock to output at SS, late
     - Clock to output at FF, early
   * - ``st0_*``
     - -153.8
     - +10.7
     - -82.7
     - -15.2
   * - ``st1_*``
     - -50.9
     - +4.0
     - -79.3
     - -2.4
   * - ``l2_req_*``
     - +22.1
     - -8.7
     - +60.3
     - +14.3
   * - ``l2_fill_*``
     - +13.3
     - +0.9
     - -11.7
     - +24.7
   * - ``snp_req_*``
     - -14.8
     - +5.2
     - +17.9
     - +10.1
   * - ``snp_rsp_*``
     - +0.2
     - -3.8
     - +22.3
     - +13.1
   * - ``apb_*``
     - +133.0
     - +9.3
     - +67.7
     - +26.0
   * - ``scan_*`` and ``test_mode``
     - +22.1
     - -7.7
     - +54.9
     - +28.7
   * - ``rst_n`` and ``preset_n``
     - -10.5
     -
     -
     -

A negative setup or late delay is a gain for the top level, and so is a
positive early delay. The budgets count from the mean clock arrival and have
not changed since 1.1, and 2.0 was signed off against them, so a top level
whose outside paths keep to the budgets meets 2.0's models as it met 1.1's.
What it has to absorb is this:

* Larger setup constraints at SS on ``apb_*`` (+133.0 ps), ``l2_req_ready``
  and ``scan_in[7]`` (+22.1 ps) and ``l2_fill_valid`` (+13.3 ps). The worst
  setup constraint of ``scan_in[6:0]`` grew by 40.3 ps, to 9.8 ps, and stays
  below ``scan_in[7]``'s. All lie within the block's own part of each budget.
* Later outputs at SS on ``apb_*`` (+67.7 ps), ``l2_req_*`` (+60.3 ps),
  ``scan_out`` (+54.9 ps), ``snp_rsp_*`` (+22.3 ps) and ``snp_req_ready``
  (+17.9 ps), again within the block's part of each budget.
* Earlier outputs at FF on ``st0_ready`` (15.2 ps) and ``st1_ready`` (2.4 ps).
  Every other interface's earliest output leaves later than in 1.1. Sign-off
  held both to the minimum outside delay of 0.
* Hold requirements that moved against the edge at the clock pin, and a later
  clock insertion, both described below.

At the largest load in the tables some outputs moved further, the late delay
of ``l2_req_data`` by +73.5 ps and of ``snp_rsp_data`` by +50.4 ps at SS, so a
top level that loads an output well beyond sign-off's 10 fF sees more of
these changes.

Counted from the edge at the block's clock pin, the hold requirement at FF
rises on five interfaces and falls on four. ``st0_*`` needs 10.7 ps more (from
93.1 to 103.8 ps after the edge, the log's figures), ``apb_*`` 9.3 ps,
``snp_req_*`` 5.2 ps, ``st1_*`` 4.0 ps and ``l2_fill_*`` 0.9 ps.
``l2_req_ready`` needs 8.7 ps less, ``scan_in[6:0]`` 7.7 ps, ``snp_rsp_ready``
3.8 ps and ``scan_in[7]`` 1.7 ps. The earliest clock arrival in the models
grew by 6.7 ps for ``clk`` and 8.2 ps for ``pclk`` at FF, more than the rise
on every interface but ``st0_*`` and ``apb_*``. At SS the changes are larger,
from -32.4 ps (``scan_in[6:0]``) to +40.7 ps (``st0_*``), against +10.7 ps of
``clk``'s earliest arrival. Counted from the mean clock arrival, as the
budgets are, the least arrival stays 0 at every input (table above).

The clock pins moved as well. In the models, at the smallest slew, ``clk``
reaches its registers with the rising edge 189.4 to 237.4 ps after the pin at
SS, 10.7 and 7.1 ps later than in 1.1, and ``pclk`` 75.5 to 86.7 ps after,
14.1 and 11.8 ps later. The generated tables give the worse of both edges, so
they show +16.0 ps for ``clk``'s late insertion delay, from its falling edge.
The clock check, which reads the sign-off constraints with a
``BUFx4_ASAP7_75t_R`` on every input, measures the insertion delay 7.1 ps
(``clk``) and 9.8 ps (``pclk``) above 1.1's (Clocks and resets below). For
``clk`` the two measures agree. For ``pclk`` they differ by 2.0 ps, in the
driver's part and the slew at the pin, which were not split further. ``clk``
enters its root buffer directly, with no delay buffer ahead of it, and loads
the top level's clock driver with 8.2 fF (8.3 fF in 1.1). ``pclk``'s root
buffer stands beside its pin, and its load fell from 2.2 to 1.3 fF. The
minimum period of ``clk`` at SS is 1067.8 ps against the period of 1111 ps,
0.9 ps less than in 1.1.

No interface's largest pin capacitance grew, and every pin but ``clk`` has
at most 1.95 fF at SS, where 1.1 had up to 20.2 fF (``l2_req_data[14]``).
Every port buffer now stands beside its pin, so a pin sees little wire. Of
single pins, 50 grew by more than 0.01 fF at SS, all by less than 1 fF, most
of them ``l2_req_data`` and ``apb_*`` pins. The 48 pins of ``l2_fill_data``
load the L2 miss queue's drivers with 0.89 fF on average and at most 1.95 fF
(``l2_fill_data[23]``) at SS, and at most 2.17 fF at FF, where 1.1's had
2.40 and 4.71 fF at SS.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 900 MHz
     - enters at the middle of the south edge, insertion delay at most 350 ps
   * - ``pclk``
     - 100 MHz
     - asynchronous to ``clk``
   * - both, in scan shift
     - 100 MHz
     - from the tester

The block's insertion delay is in its Liberty view, and the top level's tree
balances against it. The top level was balanced against release 1.1's
insertion delays at SS, and the clock check holds 2.0's within 15 ps of them.

.. list-table:: Insertion delay at SS from the clock check, runs ``release-1.1`` and ``record-2.0``
   :header-rows: 1

   * - Clock
     - Release 1.1
     - Release 2.0
     - Change
     - Skew in 2.0
   * - ``clk``
     - 281.7 ps
     - 288.8 ps
     - +7.1 ps
     - 48.7 ps
   * - ``pclk``
     - 112.7 ps
     - 122.5 ps
     - +9.8 ps
     - 11.9 ps

At FF the insertion delays are 162.4 ps (``clk``) and 67.3 ps (``pclk``). The
models count from the pin. They show the same shift for ``clk``'s rising edge
at SS and 11.8 ps for ``pclk``'s (Differences from release 1.1 above).

Each reset is asserted asynchronously and released through a two-flop
synchronizer inside the block. The top level can assert either one alone at any
time and release it without regard to the clock.

A core reset (``rst_n``) empties every table in the block, clears the counters
and the memory test result, and cancels every store, snoop and request that was
accepted and whose answer has not left. The readies and valids on the core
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
high. The APB registers keep their values through a core reset.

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
full training. When a write takes effect, and what each reset does to the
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
   ``test_mode`` changes nothing at the ports, except that a reset then acts at
   once in both directions because the synchronizers are bypassed.
2. Shift with ``scan_en`` high. The first cycle with ``scan_en`` high loses the
   state of both domains, and every output, the readies included, is undefined
   from then on. The neighbours must offer no transfer from that cycle until
   both resets of step 3 have ended, and must treat it as a core reset.
3. To leave, lower ``scan_en``, then ``test_mode``, and then assert ``rst_n``
   and ``preset_n``, in either order or together. From the end of the later of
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
``MBIST_STATUS`` reads 0 until the test has ended. A core reset clears the
result.

To test the result logic itself, software sets [1] inject with a macro in
[4:2] (0 to 3 the stream banks, 4 to 7 the pending banks) and a row in [14:8].
The test then inverts the expected word of that macro at that row, so a good
macro fails there. For example, writing 0x0000_0A17 to ``MBIST_CTRL`` injects
into pending bank 1 (macro 5) at row 10, and ``MBIST_STATUS`` then reads
0x0A05_2001: done, no pass, bit 13 set, first macro 5, first row 10. The
testbench's memory test runs check these words.

The block first quiesces. It stops issuing, stops taking stores, keeps
answering snoops until its tracker is empty, and only then holds snoops. The
March C- test takes 774 ``clk`` cycles (0.86 µs). With a drained core the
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
On 2.0's database ``make ir-final-registrations`` solved both rails for the
phases 0 to 87.5 µm in x and 0 to 37.5 µm in y in steps of 12.5 µm, which
cover every placement on that grid, and for the copies mirrored about either
axis or both, with a pad that overhangs the die feeding only the straps under
its part over the die. The worst of these 35 registrations reads 12.58 mV
(2.00%) in the project's solver, VSS with the bump rows at y = 12.5 and
62.5 µm, against the limit of 15.1 mV (2.4%) at the workload's power.
Sign-off's ``ir`` was not run at that registration for 2.0. For 1.0 it read
0.9 mV above the project's solver at its worst registration. Phases between
the 12.5 µm grid points were not run. The signed-off phase reads 9.13 mV on
VDD and 8.74 mV on VSS in sign-off.

The block's static IR drop is signed off on its own, from its M9 pads down to
the cells, with ideal supplies at the pads, against 2.4% per rail at its
power-virus power (3% at 1.25 times that power). Its drop at the signed-off
phase uses 1.45% of the supply on VDD and 1.39% on VSS, and 2.00% at the
worst registration in the project's solver. The drop from the bumps through
the package and the top level's metal to the block's pads adds to it, so the
chip's budget for that path is what the chip's limit leaves above the block's
share, at the block's power-virus power. That is 0.95% (6.0 mV) at the
signed-off phase, set by VDD, and at most 0.4% (2.5 mV) at the worst
registration, less the amount by which sign-off would read above the
project's solver there.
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
the chip team, 175.7 µm² in all and 2.04% of the 57,601 cells at the end of
placement. Each group holds a NAND2, a NOR2, two inverters, an AOI22, an
OAI22, an XOR2, an AO22 that serves as a two-input mux, a
``BUFx4_ASAP7_75t_R``, two scan flops and a tie cell. Every input of a group
is tied low through its tie cell and every output is open. The flops are on
no scan chain and no clock tree (specification, Spare cells).

The placement stage writes the table of every spare, with its name, cell,
kind, group, place and orientation, into ``build/flow/spares.csv``, and ``make
handoff`` puts a copy with the views as ``spf_spares.csv``. The table's
places hold in the final layout too, since each of the 1,176 spares stands at
its table place and orientation in the DEF of ``record-2.0``. At the end of
placement the logic cell farthest from the groups lies 9.86 µm from the
centre of its nearest group (``u_candidate_queue._6380_``), and the stage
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
       each, not from their view. Sign-off's ``power`` in ``record-2.0`` gives
       44.04 mW at the workload.
   * - Static IR drop
     - VDD 1.45% and VSS 1.39% in ``record-2.0``, at that power. ``make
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
       the input drivers. Since every port is registered, no arc passes through
       a register-file macro. The writer leaves out exceptions that name a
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
     - The parasitics extracted from the routed layout. The kit's extraction
       rules have one RC corner, so this one SPEF serves SS, TT and FF alike.
       An open or a short in the routing stops the extraction.
   * - SDC
     - ``spf_func.sdc``, ``spf_shift.sdc``
     - ``func`` and ``shift``
     - The constraints that the block was signed off with, as the timer read
       them, with the port delays counted from the register named as each
       port's reference pin.
   * - Spare cells
     - ``spf_spares.csv``
     -
     - The placement stage's table of every spare cell (Spare cells above).
       Release 2.1's copy marks each spare used or free in a last column.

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

``make handoff-check-bad`` runs the check step on a database with an added
port, ``rst_n`` turned into an output, a die one row taller and a reserved band
over an M7 strap, and the step must fail. On release 1.0's views (commit
17a9a49) it reported all four, in the abstract and in each model. It has not
been run on 2.0's views.

What is not checked: the pin shapes, layers and positions of the abstract
against the DEF, that its obstructions cover the block's shapes, and its
supply pins. The arcs of the models are not compared with the block's own
timing, apart from the hold constraints noted above, and ``shift`` has no
model. The netlists get no equivalence run, the SPEF no annotation count, and
the GDS no DRC or LVS within ``make handoff``. The written SDC is not compared
with the committed one.

.. include:: integration_liberty.rst
