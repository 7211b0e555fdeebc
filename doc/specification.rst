Laatzen-SPF specification
=========================

Laatzen-SPF is the store-miss ownership prefetcher in each core's L2. It watches
the store addresses that leave the store queue on two lanes, trains sequential
and strided streams per 4 KiB page, and sends read-for-ownership (RFO) requests
to the L2 miss queue so that later stores find their lines already owned. A line
that we own but that no store has written yet is kept in the pending-line table,
and a snoop from the L3 side takes such a line back at once. The block is built
flat in ASAP7 at 900 MHz as one level, ``spf``.

The port and register contract, with the outcome of every case in which
requests meet on one line or resource, is in ``interface.rst``. This document
describes how the block works inside, and the sizes and margins behind it.

Addresses
---------

Physical addresses are 46 bits. The block only sees line addresses.

.. list-table::
   :header-rows: 1

   * - Name
     - Bits of the line address L (PA bits)
     - Use
   * - line address
     - L[39:0] (PA[45:6])
     - every port
   * - page
     - L[39:6] (PA[45:12])
     - stream identity
   * - line in page
     - L[5:0] (PA[11:6])
     - stream position
   * - half
     - L[6] (PA[12])
     - stream-table half, pending-filter half
   * - stream set
     - L[12:7] (PA[18:13])
     - stream-table row (64 rows a bank)
   * - stream tag
     - L[39:13] (27 bits)
     - stream-table compare
   * - pending set
     - L[6:0] (PA[12:6])
     - pending-table row (128 rows a bank)
   * - pending tag
     - L[39:7] (33 bits)
     - pending-table compare
   * - partial tag
     - L[10:7] (4 bits)
     - pending-filter compare

Store lanes
-----------

Both lanes share one ready value, so the two stores that the lanes accept in one
cycle always travel together as a pair. Lane 0 is older than lane 1 within a
pair, and pairs are handled strictly in acceptance order. Each lane has an input
register and a skid buffer, so its ready can come from a flop.

A store whose cacheable attribute is 0 is dropped at the lane: it is neither
trained nor checked against the pending table. A non-temporal store is checked
against the pending table (it consumes a line as any store does) but is not
trained. Byte offset, size code, store-queue tag and the full-line attribute are
not used.

Stream table
------------

The stream table holds 256 streams in four 64x64 banks, as two halves of two
ways. Half *h* way *w* lies in bank 2\ *h* + *w*, so the stream number of an
entry is {*h*, set, *w*} (8 bits, half in bit 7, way in bit 0). The valid bit of
each entry is a flop, so a core reset empties the table at once. The rest of the
entry is one macro word.

.. list-table:: Stream entry
   :header-rows: 1

   * - Bits
     - Field
   * - 26:0
     - stream tag
   * - 32:27
     - last line (line in page of the last trained store)
   * - 36:33
     - stride magnitude in lines (1 to 15)
   * - 37
     - descending (1 when the stride is negative)
   * - 40:38
     - confidence (0 to 7)
   * - 46:41
     - frontier (next line in page to request)
   * - 47
     - frontier done (the frontier has left the page)
   * - 48
     - age (1 in the older way of the set)
   * - 63:49
     - written as 0

Training
~~~~~~~~

A store looks up both ways of its half at its stream set. A way hits when it is
valid and its stream tag equals the store's. On a miss the victim is the first
invalid way (way 0 before way 1), else the way whose age bit is 1, else way 0.
Every training event writes the hit or victim way with age 0 and writes age 1
into the other way of the set through the write mask.

For a store to line *x* of the page (0 to 63), with stride *s* (signed,
magnitude and direction together):

* Miss: the entry is allocated with last line *x*, stride +1, confidence 0 and
  frontier *x* + 1 (done when *x* is 63).
* Hit with *x* equal to the last line: nothing but the age changes.
* Hit with *d* = *x* - last equal to *s*: confidence rises by one, saturating
  at 7. If the frontier is not ahead of *x* in the stride's direction, it moves
  to *x* + *s*.
* Any other hit: confidence becomes 0. If \|\ *d*\ \| is at most 15, the stride
  becomes *d*, else it stays. The frontier moves to *x* + *s* with the new
  stride.

In every case the last line becomes *x*, and a frontier that moves outside 0 to
63 sets frontier done.

Candidates
~~~~~~~~~~

After the update, if the confidence is at least the configured threshold and
the frontier is not done, the entry emits candidate lines *f*, *f* + *s*, ...
starting at the frontier *f*, one line when the configured degree is 1 and up
to two when it is 2. A line is emitted only while (line - *x*) / *s* is at most
the configured distance and the line lies inside the page. The frontier then
points past the last emitted line (done when that leaves the page). A candidate
carries its line address and stream number. When the block is disabled
(``CTRL.enable`` = 0) no candidates are emitted, and training goes on.

Pairs
~~~~~

The two stores of a pair that fall into different halves are trained in the
same cycle. Two stores of a pair to the same page merge: lane 0's store is
applied, its candidates are emitted, and then lane 1's store is applied to the
result. The outcome is exactly that of training them one after another. Two
stores of a pair to one half but different pages take two cycles, lane 0 first,
and the lanes stop accepting meanwhile. In every case the stream table state
and the candidate order equal those of training every accepted store one at a
time in acceptance order.

A pipeline of several stages reads, updates and writes the table, so a store
that follows within a few cycles a write to the same entry takes the written
value by forwarding. No store ever sees a stale entry.

Candidate queue
---------------

The candidate queue has eight entries and accepts up to four candidates a cycle
(two halves, two lines each), in emission order. A candidate whose line equals
a line already in the queue, or an earlier candidate of the same cycle, is
dropped and counted as a duplicate. Candidates that find the queue full are
dropped in emission order, last first, and counted. The issue unit takes the
oldest entry.

Issue, throttle and tracker
---------------------------

The issue unit takes the oldest candidate and drops it (``issue_dropped_match``)
if the tracker already holds its line, or if any valid way of its pending set
has the same partial tag. It drops it (``issue_dropped_no_way``) if no way of
its pending set is free. Otherwise it waits for a free tracker entry and a
throttle token, then allocates the lowest-numbered free entry and the
lowest-numbered free way, writes the pending table macro of that way, and
presents the request. A candidate that enters the issue pipeline is compared
with the one ahead of it, so two requests for one line never leave.

The tracker holds ``TRACKER_DEPTH`` entries in flops (40 planned, 24 to 44
allowed). An entry holds its line address, its pending way, and the written and
snooped flags. Its number is the request's tracker tag. The snoop resolver and
the issue unit each compare a line with every entry in one cycle, with priority
to the lowest-numbered hit.

The throttle is a token bucket that holds up to ``THROTTLE.burst`` + 1 tokens
and gains one every ``THROTTLE.interval`` + 1 cycles. A request takes one
token. An interval of 0 adds a token every cycle, which never slows issue.

A grant (``l2_fill_*``) names its entry by tracker tag and carries the line
address. A grant for a free entry, or whose line differs from the entry's, is
dropped and counted as stray. Otherwise the entry is freed, and its way becomes
pending only if the status is "granted" and neither the written nor the snooped
flag is set. With any other status, or with a flag set, the way is freed. The
grant's decision takes into account every store and snoop accepted before or in
the same cycle as the grant.

Pending-line table
------------------

The pending-line table holds 512 lines in four 128x64 banks, one way a bank,
indexed by the pending set.

.. list-table:: Pending entry
   :header-rows: 1

   * - Bits
     - Field
   * - 32:0
     - pending tag
   * - 40:33
     - stream number
   * - 46:41
     - tracker tag
   * - 54:47
     - epoch of the reservation
   * - 63:55
     - written as 0

A way is reserved, and its macro row written, when its request is issued. That
is the only write to the macros, at most one a cycle. Every later state change
lives in flops: the pending-line filter holds for each set and way a valid bit,
an in-flight bit and the 4-bit partial tag, and the tracker holds the written
and snooped flags. The filter is split into halves by L[6], like the stream
table.

A way is in one of three states:

.. list-table::
   :header-rows: 1

   * - valid, in flight
     - State
   * - 0, x
     - free
   * - 1, 1
     - reserved, request in flight (its tracker entry says which)
   * - 1, 0
     - pending: owned by the L2, not yet written

Consume check
~~~~~~~~~~~~~

Every store that is not dropped at the lane is checked against the pending
table in acceptance order, one store a half a cycle. A store whose set has a
valid way with a matching partial tag reads the macros to compare the full tag.
A confirmed hit on a pending way clears its valid bit (the line is consumed). A
confirmed hit on a way in flight sets the written flag of its tracker entry,
which the macro row names. A store acts on every matching way.

Macro read port
~~~~~~~~~~~~~~~

The four banks are read together at one set a cycle. The snoop resolver goes
first. A consume lookup that has waited two cycles goes ahead of a snoop. An
age sweep reads only in cycles that nobody else wants.

Ageing
~~~~~~

The epoch counter advances every 2^(``AGE.epoch_shift`` + 6) cycles and wraps
at 256. With ``AGE.max_age`` not 0, a pending way whose reservation epoch lies
more than ``max_age`` epochs behind the current one is dropped by the sweep,
which visits the sets in turn in idle read cycles. A dropped way is freed and
counted as aged out. The line stays owned by the L2. Ways in flight never age.

Snoop resolver
--------------

A snoop accepted at edge *k* is compared with every tracker entry, with the
stores still in the pipeline and with its pending-filter set during cycle *k*.
A filter hit reads the macros at edge *k* + 1, and the four tag compares and
the way select finish before edge *k* + 2. The answer is resolved in the next
cycle and is on ``snp_rsp_*`` from edge *k* + 3, or *k* + 4 when the answer
buffer holds an older answer.

* A tracker hit answers "in flight" and sets the entry's snooped flag in cycle
  *k*. Nothing is given back, and the line never becomes pending when its grant
  arrives.
* A confirmed pending hit whose line no store accepted before the snoop has
  written answers "released" and clears the way's valid bit.
* Anything else answers "miss". This includes a pending line that a store
  accepted before the snoop is about to consume.

A snoop is answered at most 5 cycles after it was accepted, as long as
``snp_rsp_ready`` is high and no consume lookup has waited two cycles for the
macro port.

Ordering
--------

Where a store, a snoop and a grant meet on one line, the outcome follows the
order in which the ports accepted them. Within one cycle the order is: lane 0
store, lane 1 store, snoop, grant. The cases are listed in ``interface.rst``.
The pipeline closes every case that meets inside it by forwarding, so no event
accepted later changes the outcome of one accepted earlier.

Clocks, resets and configuration
--------------------------------

``clk`` (900 MHz) clocks everything but the APB slave, which runs on ``pclk``
(100 MHz, asynchronous). Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Every other flop takes the
synchronized reset synchronously. ``test_mode`` bypasses both synchronizers.

A core reset (``rst_n``) empties every table, the tracker, the candidate queue
and the pipelines, clears the counters and cancels every accepted store, snoop
and request whose answer has not left. Every ready output is low while the core
domain is in reset, including the cycle in which reset arrives. The APB side
keeps its registers. When the core reset ends, the core reloads the held
configuration.

An APB reset (``preset_n``) restores the configuration defaults. In its first
cycle out of reset the APB side flips its update toggle, so the core loads the
defaults too. The core side goes on working meanwhile.

Configuration crosses from APB to the core as held data qualified by a
synchronized toggle, which the APB side flips after every configuration write.
Counter snapshots cross back by request and acknowledge toggles. MBIST start
and status cross the same way.

Memory BIST
-----------

A write of 1 to ``MBIST_CTRL.start`` asks for a test of all eight macros. The
core quiesces in this order: issue stops; stores are no longer accepted; snoops
are still accepted and answered until the tracker is empty; then
``snp_req_ready`` falls, the snoops already accepted are answered, and the test
starts. A March C- test runs on all eight macros in parallel (128 rows, the
64-row banks taking rows 0 to 63), with all-zero and all-one words, and leaves
every macro at zero. When it ends, the tracker, the pending filter, the stream
valid bits and the candidate queue are cleared, the result is posted, and the
readies rise again. Grants that arrive during the test are counted as stray.

Counters
--------

The core keeps twenty 32-bit event counters, cleared by a core reset, and
wrapping. A write to ``SNAPSHOT`` copies all of them at once into snapshot
registers that APB reads. The list is in ``interface.rst``.
