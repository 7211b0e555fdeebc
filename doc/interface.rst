Laatzen-SPF interface
=====================

This is what the block shows at its ports and registers. Every port
transfers on a rising edge of its clock when valid and ready are both high.
Valid, data and ready outputs come from flops. Once valid is high, the sender
holds valid and data until the transfer.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``st0_valid``, ``st0_ready``, ``st0_data``
     - in, out, in
     - 1, 1, 60
     - ``clk``
     - west
     - store lane 0
   * - ``st1_valid``, ``st1_ready``, ``st1_data``
     - in, out, in
     - 1, 1, 60
     - ``clk``
     - west
     - store lane 1
   * - ``l2_req_valid``, ``l2_req_ready``, ``l2_req_data``
     - out, in, out
     - 1, 1, 64
     - ``clk``
     - east
     - RFO request to the L2 miss queue
   * - ``l2_fill_valid``, ``l2_fill_ready``, ``l2_fill_data``
     - in, out, in
     - 1, 1, 48
     - ``clk``
     - east
     - fill and grant from the L2
   * - ``snp_req_valid``, ``snp_req_ready``, ``snp_req_data``
     - in, out, in
     - 1, 1, 56
     - ``clk``
     - south
     - snoop from the L3 side
   * - ``snp_rsp_valid``, ``snp_rsp_ready``, ``snp_rsp_data``
     - out, in, out
     - 1, 1, 16
     - ``clk``
     - south
     - snoop answer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     -
     - ``pclk``
     - south
     - APB3 request
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     -
     - ``pclk``
     - south
     - APB3 response
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in every test mode; bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - ``clk``, ``pclk``
     - south
     - scan chains 0 to 6 on ``clk``, chain 7 on ``pclk``

Input and output budgets, counted from the mean clock arrival at the
registers: store lanes 445 ps, L2 ports 500 ps, snoop ports 610 ps, APB 5 ns.

Store lanes
~~~~~~~~~~~

.. list-table:: ``st0_data`` and ``st1_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - line address, PA[45:6]
   * - 45:40
     - byte offset in the line (not used)
   * - 48:46
     - size code (not used)
   * - 56:49
     - store-queue tag (not used)
   * - 57
     - cacheable; a store with 0 here is accepted and dropped
   * - 58
     - full line (not used)
   * - 59
     - non-temporal; such a store consumes pending lines but is not trained

``st0_ready`` and ``st1_ready`` are always equal. Both stores accepted in one
cycle form a pair in which lane 0 is the older. The lanes take stores whatever
``snp_rsp_ready`` does.

L2 request
~~~~~~~~~~

.. list-table:: ``l2_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - opcode, always 1 (RFO prefetch)
   * - 7:2
     - tracker tag (0 to ``TRACKER_DEPTH`` - 1)
   * - 15:8
     - stream number
   * - 55:16
     - line address
   * - 63:56
     - 0

At most one request leaves a cycle. ``l2_req_ready`` loads the two-entry output
buffer directly, so a request can leave every cycle. A tracker tag is not used
again until its grant has been accepted. No two requests in flight have the
same line.

L2 fill and grant
~~~~~~~~~~~~~~~~~

.. list-table:: ``l2_fill_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - status: 0 granted, 1 granted after a demand store merged, 2 already owned, 3 refused
   * - 7:2
     - tracker tag
   * - 47:8
     - line address

``l2_fill_ready`` is high except while the core domain is in reset. A grant for
a free tracker entry, or whose line differs from the entry's, is dropped and
counted as stray. Otherwise the entry is freed, and the line becomes pending
only with status 0 and when no store or snoop to the line was accepted while
the request was in flight. In every other case the block forgets the line.

Snoop
~~~~~

.. list-table:: ``snp_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - kind (every kind is handled alike)
   * - 15:4
     - snoop tag
   * - 55:16
     - line address

.. list-table:: ``snp_rsp_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - snoop tag, as received
   * - 15:12
     - result: 0 miss, 1 released, 2 in flight

Answers leave in the order in which snoops were accepted. A snoop accepted at
edge *k* is answered from edge *k* + 3 (*k* + 4 behind an older answer), and at
the latest at *k* + 5 when ``snp_rsp_ready`` is high and no store lookup has
waited two cycles for the pending table. ``snp_rsp_ready`` loads the two-entry
answer buffer directly, so an answer can leave every cycle. The block holds at
most seven snoops between acceptance and answer, so with ``snp_rsp_ready`` low
it takes seven snoops, and ``snp_req_ready`` rises again only after an answer
has left. A snoop whose answer waits has already looked up the tracker and the
pending table, and its release has taken effect.

"Released" means that the block had the line pending, no store had written it,
and it has forgotten it. The line is still valid and owned in the L2. The L3
side must invalidate it in the L2 (returning the data if a demand store has
written it since) before it grants the line to anyone else, and a store that
reaches the L2 meanwhile must take the L2's ordinary miss path. "In flight"
means that the block's request for the line has not been granted. The block
will not make that line pending, and gives nothing back.

Ordering on one line
--------------------

The outcome follows the order in which the ports accepted the events. Within a
cycle the order is: lane 0 store, lane 1 store, snoop, grant. "Before" below
means accepted at an earlier edge or earlier in that order.

.. list-table::
   :header-rows: 1

   * - Events on line X, in acceptance order
     - Outcome
   * - request in flight, store, grant (granted)
     - written flag set; the grant frees the entry; X is not pending
   * - request in flight, snoop, grant (granted)
     - answer "in flight"; the grant frees the entry; X is not pending
   * - request in flight, grant (granted), snoop
     - X pending when the snoop arrives; answer "released"; X forgotten
   * - request in flight, grant (granted), store, snoop
     - the store consumes X; answer "miss"
   * - request in flight, grant (granted), snoop, store
     - answer "released"; the store finds nothing
   * - request in flight, store, snoop, grant
     - answer "in flight"; X is not pending
   * - request in flight, snoop, store, grant
     - answer "in flight"; X is not pending
   * - request in flight, grant (status 1, 2 or 3)
     - the entry is freed; X is not pending
   * - X pending, snoop, snoop
     - first "released", second "miss"
   * - X pending, store on lane 0 and lane 1 in one cycle
     - consumed once; counted once
   * - X pending, age limit passes
     - X forgotten (aged out); a later snoop answers "miss"

Two snoops, two stores or a store and a snoop to different lines are
independent. Two snoops to one line are answered in order, the second seeing
the first's effect.

Resource cases
~~~~~~~~~~~~~~

* A candidate whose pending set has no free way is dropped.
* A candidate that matches a tracker entry, or has the partial tag of a valid
  way of its pending set, is dropped.
* Which tracker entry and which way a request takes is free to the block; the
  tag of a request is never that of an entry in flight.
* Stores that hit the filter and snoops that hit it share one macro read a
  cycle. The snoop goes first unless a store lookup has waited two cycles.

Resets
------

A core reset (``rst_n`` low) forces ``st0_ready``, ``st1_ready``,
``l2_fill_ready``, ``snp_req_ready``, ``l2_req_valid`` and ``snp_rsp_valid``
low at once, without waiting for a clock edge, so no transfer completes in
either direction while the core domain is in reset. Every
accepted store, snoop and request whose answer has not left is cancelled. The
L2 and L3 sides see the same reset and treat it as that cancellation, so a
grant for a cancelled request may still arrive after the reset and is then
counted as stray. The readies rise again at the earliest in the third ``clk``
edge after ``rst_n`` rises, and the block accepts a transfer in the first cycle
in which a ready is high. A core reset keeps the configuration, ``seq_only``
included, and a configuration write made during the reset still reaches the
core, so stores after the reset train under the configuration as it was
written. A core reset also keeps the counters' snapshots and the memory-test
result, so ``COUNTER`` *i* and ``MBIST_STATUS`` read as before the reset until
the next snapshot or test. A core reset during a memory test cancels the test,
and ``MBIST_STATUS`` then reads 0, as it does after a start written while the
core is in reset, which never runs. Software then starts the test again.
When both resets are low together for four ``clk`` cycles or more, as they
must be at power-up, the configuration returns to its defaults, and
``COUNTER`` *i* and ``MBIST_STATUS`` read 0 afterwards until the next
snapshot or test. The block samples both reset inputs together on ``clk``, so
a reset of one domain that begins two ``clk`` cycles or more after the other
has ended keeps the snapshots and the result, as a reset alone does. A shorter
overlap, or a reset that begins within two ``clk`` cycles of the other's end,
either keeps all of them or clears all of them, so that ``COUNTER`` *i* reads
the last snapshot or 0 and never another value.

An APB reset (``preset_n`` low) holds ``apb_pready`` low and restores the
configuration defaults, which clears ``seq_only``. The core loads the defaults,
``seq_only`` = 0 included, at the latest 7 ``pclk`` plus 8 ``clk`` cycles after
``preset_n`` rises, and trains under the old values until then. It may load
them while ``preset_n`` is still low, since the reset forces the update toggle
to 0. The toggle flips at the end of every APB reset and at every
configuration write, so the core sees that as a change whenever an even
number of configuration writes came after the last APB reset ended. After an
odd number it loads the defaults only once the reset has ended. Traffic goes on
meanwhile. The counters and their snapshots are not touched. A memory test or a counter snapshot that is under way runs to its end,
and ``MBIST_CTRL`` and ``SNAPSHOT`` read busy until it has ended.

Test mode
---------

``test_mode`` and ``scan_en`` are low in operation. The tester raises
``test_mode`` before the first shift and holds ``rst_n`` and ``preset_n`` high
while it shifts.

With ``scan_en`` low and both resets high, ``test_mode`` changes nothing that is
seen at the ports: traffic goes on as in operation. Its only effect is that a
reset then reaches the registers at their next clock edge and ends at once,
since the two reset synchronizers are bypassed, so a reset in test mode must
span a rising edge of its clock, and the readies may rise in the first ``clk``
edge after ``rst_n`` rises.

A cycle with ``scan_en`` high loses the state of both domains. Every clock gate
is open and every flop takes its scan input, so the tables, the tracker, the
counters, the configuration (``seq_only`` included) and every port register are
undefined, and so are all outputs, readies included. The neighbours must offer
no transfer from the first ``scan_en`` cycle until both resets below have
ended, and treat that cycle as a core reset: every accepted store, snoop and
request whose answer has not left is cancelled, and a grant that arrives for
one later is stray.

To leave test mode the tester lowers ``scan_en``, then ``test_mode``, and then
asserts ``rst_n`` and ``preset_n``, in either order or together, so that both
are low together for four ``clk`` cycles or more. From the end
of the later of the two resets the block is as after power-up: the
configuration holds its defaults (``seq_only`` reads 0, so streams of every
stride train), the tables and the tracker are empty, the counters read zero and
no memory test is running. The reset rules above hold once ``test_mode`` is
low, and the first transfer may come in the first cycle in which a ready is
high.

Memory BIST
-----------

A start is accepted only after the core has quiesced (see the specification).
While the test runs, ``st0_ready``, ``st1_ready`` and ``snp_req_ready`` are low,
and no request leaves. ``l2_fill_ready`` stays high, and a grant during the test
is stray. After the test the tables are empty and traffic trains from scratch.

Stores stop first. A store may still be accepted up to the fourth ``clk`` edge
after the ``pclk`` edge at which the write that starts the test completes, and
none after it. A ``clk`` edge at the same instant as that ``pclk`` edge is not
counted.

The test starts at the later of two ``clk`` edges: the fourth after the last
edge at which ``snp_req_ready`` is high, and the first after the last answer
has left. This holds when ``snp_rsp_ready`` has stayed high since the start
write, because otherwise ``snp_req_ready`` may fall early for lack of room, and
the test then starts later. From the starting edge, the six March elements take
774 cycles, and the last reads, the clearing of the tables and the release of
the holds take six more. ``st0_ready``, ``st1_ready`` and ``snp_req_ready`` are
therefore high again at the 780th edge after the start and at none before it,
so the first store or snoop after the test can be accepted at that edge.

A start with ``inject`` set runs the same test but inverts the expected word of
the injected macro (0 to 3 the stream banks, 4 to 7 the pending banks) at the
injected row in every read. A good macro then fails at exactly that row, which
tests the result logic from software. A stream-bank row above 63 injects
nothing.

Registers
---------

APB3 slave on ``pclk``, 32-bit words, addresses in bytes. ``apb_pready`` may be
low for wait states. An access to an address not listed, or a write to a
read-only register, completes with ``apb_pslverr`` high and changes nothing; a
read returns 0 then.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - 0x53504601
   * - 0x004
     - ``CTRL``
     - RW
     - [0] enable (1), [1] seq_only (0)
   * - 0x008
     - ``DETECT``
     - RW
     - [2:0] threshold (2), [13:8] distance in strides (8), [16] degree2 (0)
   * - 0x00C
     - ``THROTTLE``
     - RW
     - [7:0] interval (0), [11:8] burst (15)
   * - 0x010
     - ``AGE``
     - RW
     - [3:0] max_age in epochs, 0 = no ageing (0), [11:8] epoch_shift (0)
   * - 0x020
     - ``MBIST_CTRL``
     - RW
     - write [0] = 1 starts a test, with [1] inject, [4:2] injected macro, [14:8] injected row; read [0] busy, [1], [4:2] and [14:8] as last started
   * - 0x024
     - ``MBIST_STATUS``
     - RO
     - [0] done, [1] pass, [15:8] fail per macro (stream banks 0 to 3 in bits 8 to 11, pending banks 0 to 3 in 12 to 15), [18:16] first failing macro, [30:24] first failing row
   * - 0x030
     - ``SNAPSHOT``
     - RW
     - write [0] = 1 takes a counter snapshot; read [0] busy
   * - 0x100 + 4 *i*
     - ``COUNTER`` *i*
     - RO
     - snapshot of counter *i*, *i* = 0 to 19

Unused fields read 0. A configuration write reaches the core within 8 ``clk``
cycles after the APB transfer that wrote it, plus 4 ``pclk`` cycles. The
configuration registers read back what was written.

``CTRL[1]`` (``seq_only``) reads back the value last written to it, or 0
after an APB reset. Its effect on training is in the specification, section
Sequential-only training. Every other register is as in release 1.0, where
``CTRL[1]`` was an unused field, so software written for 1.0 must write the
bit as 0 to keep full training. Only a ``CTRL`` write changes ``seq_only``,
and a write to ``DETECT`` or any other register leaves it as it is. A
``DETECT`` write of 0x802 (threshold 2, distance 8) has bit 1 set and still
does not touch it.

Release 2.1 changes one case of ``seq_only``. Repeated stores to one line no
longer restart a stream whose stride is one line, so streams of stores smaller
than a line train and prefetch as streams of whole lines do. A stream with a
wider stride, trained while the bit was 0, still falls to a stride of one line
and confidence 0 on its next store, a repeated line included. With the bit
clear, release 2.1 trains as release 2.0.

.. list-table:: Counters
   :header-rows: 1

   * - *i*
     - Counts
   * - 0
     - stores accepted (both lanes, dropped ones included)
   * - 1
     - stores trained (cacheable and not non-temporal)
   * - 2
     - candidates emitted by the detector
   * - 3
     - candidates dropped, queue full
   * - 4
     - candidates dropped as duplicates in the queue
   * - 5
     - candidates dropped at issue, tracker or partial-tag match
   * - 6
     - candidates dropped at issue, no free way
   * - 7
     - requests accepted by the L2
   * - 8
     - grants accepted, stray ones included
   * - 9
     - stray grants
   * - 10
     - lines made pending
   * - 11
     - grants, stray ones excluded, whose line was not made pending
   * - 12
     - pending lines consumed by stores
   * - 13
     - stores that hit a line in flight (each such store counts)
   * - 14
     - snoops accepted
   * - 15
     - snoops answered "released"
   * - 16
     - snoops answered "in flight"
   * - 17
     - pending lines aged out
   * - 18
     - cycles in which a candidate waited for a throttle token
   * - 19
     - memory BIST runs completed
