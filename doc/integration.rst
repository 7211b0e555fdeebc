Laatzen-SPF integration notes
=============================

Laatzen-SPF is the store-miss ownership prefetcher in each core's L2, and the
chip carries 96 copies of it, one per core. Every copy is the same hardened
block ``spf``, with the outline, pins, supply pads and views described here.
The port and register contract is the interface document. These notes add
what the chip around the block has to do.

Ports and edges
---------------

Every port is registered inside the block, so no path runs through it from
input to output. The top level owns the outside part of each budget, counted
from the mean arrival of the block's clock at its registers. The block is
timed with a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every
output.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Faces
     - Outside budget
   * - West
     - ``st0_*``, ``st1_*``
     - the core's store queue
     - 445 ps
   * - East
     - ``l2_req_*``, ``l2_fill_*``
     - the L2 miss queue
     - 500 ps
   * - South
     - ``snp_req_*``, ``snp_rsp_*``
     - the L3 side
     - 610 ps
   * - South
     - ``apb_*``
     - the configuration bus
     - 5 ns
   * - South
     - ``clk``, ``rst_n``, ``pclk``, ``preset_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - clock, reset and test distribution
     -

The north edge has no pins.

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
balances against it.

Each reset is asserted asynchronously and released through a synchronizer
inside the block, and either can be asserted alone at any time.

A core reset (``rst_n``) empties every table in the block and cancels every
store, snoop and request that was accepted and whose answer has not left. The
L2 and L3 sides see the same reset and must treat it as that cancellation.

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

The readies fall as soon as ``rst_n`` does and rise at the earliest in the third
``clk`` edge after it rises. The APB registers keep their values through a core
reset.

An APB reset (``preset_n``) restores the configuration defaults, and the core
takes them over shortly after ``preset_n`` rises while traffic goes on.
Software must write the configuration again after an APB reset. The counters
are not touched.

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

Memory BIST across cores
------------------------

Software starts the test by writing 1 to ``MBIST_CTRL.start`` and reads the
result from ``MBIST_STATUS`` once ``MBIST_CTRL`` no longer reads busy. The block
first quiesces. It stops issuing, stops taking stores, keeps answering snoops
until its tracker is empty, and only then holds snoops. The test itself takes
about 1,300 ``clk`` cycles (1.4 µs), and the quiesce takes as long as the L2
needs to grant the block's last request.

Several cores may start together. Because a quiescing core keeps answering
snoops until its own requests are granted, an RFO whose grant waits for a
snoop to another quiescing core is still served, so no pair of cores can
deadlock (R-3 in the design review). A snoop to a core whose test has started
waits until the test ends. The store lanes stay not ready from the start of the
quiesce to the end of the test, and a store queue that waits for them waits
that long. After the test every table is empty and the block trains from
scratch.

Test
----

``test_mode`` and ``scan_en`` are static in operation and held at 0. Scan has
eight chains, ``scan_in[i]`` to ``scan_out[i]``, shifted at 100 MHz. Chains 0 to
6 hold ``clk`` flops and chain 7 holds ``pclk`` flops. Each flop inverts the
chain, so a chain of odd length shifts out the inverse of what went in. The
chain lengths are listed with the scan stitching run. The tester holds
``rst_n`` and ``preset_n`` high in both test modes.

Placement and routing around the block
--------------------------------------

The outline is fixed at RTL freeze and given in the specification (Floorplan).
Every copy sits at the same phase of the bump array as the block was signed
off with, and unmirrored. Bump (*i*, *j*) lies at (25 + 50 *i*,
25 + 50 *j*) µm from the block's lower-left corner and carries VDD where
*i* + *j* is even and VSS where it is odd, with a 16 µm landing pad on the
block's M9. Copies can therefore only be offset from one another by
(50 *a*, 50 *b*) µm with *a* + *b* even, since an odd step swaps VDD and VSS. A
mirrored or rotated copy no longer has its pads under the bumps. The IR runs with the bump map shifted by half a pitch in x and in y show the margin
if the top level cannot keep this (DR-8). Their figures are recorded with those
runs.

One third of the M7 tracks over the block stays free for the top level's
core-to-L2 buses, as bands of 32 tracks in every 96 (2.05 µm in every
6.14 µm). The block draws nothing in these bands, and its LEF leaves them free.
M7 runs north to south, so a bus can use the bands only to cross the block in
that direction. M8 and M9 over the block carry its supply grid and take no top
level signals.

The block's static IR drop is signed off on its own, from its M9 pads down to
the cells, at 2.4% per rail at its power-virus power (3% at 1.25 times that
power). The drop from the bumps through the package and the top level's metal
to those pads adds to it, so the chip's budget for that path comes on top of
the block's.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final
database and the DEF beside it, and then holds the abstract and the timing
models to the database: the same signal ports and directions, the die's size,
and no obstruction in a reserved M7 band.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The layout, with the kit's cells of all three threshold voltages. The
       kit has no layout for the register files, so each is a black box with
       its outline (235/0) alone, as the stock flow streams it. The chip's
       merge replaces these cells by name where it has their layout.
   * - LEF
     - The outline and the pins. The obstructions follow the block's own
       shapes on M1 to M9, grown until they merge, and leave the reserved M7
       bands free. The supply pins carry the whole grid, from the M1 rails to
       the M9 pads.
   * - Liberty
     - One file for each corner (SS, TT and FF), each written with only that
       corner's cell libraries loaded. The models are written from the
       ``func`` constraints without the block's own port drivers, so the top
       level's drivers count once. Since every port is registered, no arc
       passes through a register-file macro, whose own views are typical
       only. The writer leaves out exceptions that name a ``-to`` point (the
       bounds between ``clk`` and ``pclk``), so a port path from one clock's
       registers to the other's would be held to a single cycle.
   * - Netlist
     - The final Verilog netlist, with the scan chains stitched, and a second
       one with the supply connections of every cell.
   * - SPEF
     - The parasitics extracted from the routed layout with the kit's RC
       rules, which have one corner. The same file serves every corner.
   * - SDC
     - The ``func`` and ``shift`` constraints that the block was signed off
       with, as the timer read them, with the port delays counted from the
       register named as each port's reference pin.
