Laatzen-SPF specification
=========================

Laatzen-SPF is the store-miss ownership prefetcher in each core's L2. It watches
the store addresses that leave the store queue on two lanes, trains sequential
and strided streams per 4 KiB page, and sends read-for-ownership (RFO) requests
to the L2 miss queue so that later stores find their lines already owned. A line
that we own but that no store has written yet is kept in the pending-line table,
and a snoop from the L3 side takes such a line back at once. The block is built
flat in ASAP7 as one level, ``spf``, and runs at 1 GHz, so the same layout
also serves a chip that clocks it at 900 MHz.

The port and register contract, with the outcome of every case in which
requests meet on one line or resource, is in the interface document (Laatzen-SPF
interface). This document
describes how the block works inside, and the sizes and margins behind it. It
is the design of release 3.0, the 1 GHz grade. Its function is that of release
2.1 (release 2.0 with the change to sequential-only training that 2.1 made as
a metal-only ECO), and it is built anew from the RTL on release 1.0's outline,
pins and bump registration, so the top level takes it in place of 2.x.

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
63 sets frontier done, while one that moves back inside clears it. A done
frontier counts as ahead of *x*, so a matching store does not bring it back
into the page.

Candidates
~~~~~~~~~~

After the update, if the confidence is at least the configured threshold and
the frontier is not done, the entry emits candidate lines *f*, *f* + *s*, ...
starting at the frontier *f*, one line when the configured degree is 1 and up
to two when it is 2. A line is emitted only while (line - *x*) / *s* is at most
the configured distance and the line lies inside the page. The frontier then
points past the last emitted line (done when that leaves the page). A candidate
carries its line address and stream number. When the block is disabled
(``CTRL.enable`` = 0) no candidates are emitted, so the frontier does not step
past emitted lines, and training goes on by the rules above, moves of the
frontier included. Within a cycle, lane 0's candidates come before lane
1's, and each store's in stride order.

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

Sequential-only training
~~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.seq_only`` (bit 1, reset value 0) is a fallback for the chip. If
strided prefetching costs more L3 bandwidth than it saves on some workload,
software can confine the block to sequential streams without turning it off.
While the bit is 0 the block trains exactly by the rules above, cycle for
cycle. While it is 1, misses are allocated as above and hits are handled as
follows:

* A hit with \|\ *d*\ \| = 1 is trained as above, so a stream whose stride is
  *d* gains confidence and any other takes the stride *d* with confidence 0.
* A hit with *x* equal to the last line, on an entry whose stride is one line
  in either direction, changes nothing but the age, as with the bit clear.
* Every other hit (\|\ *d*\ \| of 2 or more, or the last line again on an
  entry with a wider stride) is handled as a far access at a stride of one
  line. The last line becomes *x*, confidence becomes 0, the stride keeps its
  direction and becomes one line, and the frontier moves to *x* + 1 for an
  ascending stream and *x* - 1 for a descending one. The stream keeps its tag
  and way.

The rules apply one store at a time in acceptance order, and each store sees
the entry as the stores ahead of it left it. A store that follows within a
cycle on the same entry is forwarded the stride that the event ahead leaves,
and the second store of a merged pair sees the first store's result. Under the
bit the first store always leaves a stride of one line, because it restarted,
stepped one line, was kept or missed. The second store is therefore kept when
it is on the first store's line, trains when it is one line away, and restarts
when it is two or more lines away. Nothing here depends on timing beyond the
crossing window described below.

Candidates then follow the usual rules, so every candidate and every later
frontier steps by exactly one line, whether the stream trained before or after
the bit was set. With threshold 0, degree 2 and distance 8, a stream at line 10
with stride +1 that sees line 12 restarts at 12 and emits 13 and 14. The same
stream seeing line 8 (*d* = -2) restarts at 8 and emits 9 and 10, and seeing
line 25 (*d* = 15) restarts at 25 and emits 26 and 27. Seeing line 10 again,
it keeps its state and emits the next lines from its frontier, 13 and 14 when
the frontier is at 13, where release 2.0 restarted it at 10 and emitted 11 and
12 again. A stream at line 20 with stride -3, trained while the bit was 0,
that sees line 5 restarts at 5 and emits 4 and 3. Seeing line 20 again, it
restarts at 20 and emits 19 and 18, because its stride is not one line. If it
sees a merged pair with both stores on line 5, the first store restarts it at
5 and the second is kept, so the candidates are 4, 3, 2 and 1.

Under the bit, stores smaller than a line train as a stream. Take 8-byte
stores, eight to each line, on a stream that a miss opens at line *n*. The
first store to each new line steps one line and gains confidence, and the
other seven are kept. Confidence reaches a threshold of 3 after four lines, at
the first store to *n* + 3, and the candidates step by one line.

Release 2.0 restarts a stream at every repeated line, whatever its stride, so
such a stream falls back to confidence 0 at the second store of every line.
Release 2.1 changes this as a metal-only ECO built from spare gates
(``eco/README.rst``). The decision stays at the lookup, a cycle ahead of the
update step, and is registered there (``update_restart`` and
``update_second_restart``), so the stream table's update loop is that of
release 2.0. ``update_restart`` takes one new term, the inverted bit 0 of the
delta ANDed with "the stride is not one line". The stride is that of the
selected way, or for a chained entry the result of the event ahead.
``update_second_restart`` becomes ``seq_only`` and a second delta of two lines
or more.

The entry itself holds no mode. A stream trained to stride +3 while the bit
was 0 keeps that stride until its next store, which the rules above then
restart or, one line away, give a stride of one line. A stream restarted under
the bit trains to any stride again once the bit is 0. Candidates emitted
before the new value arrived are still queued and issued. Both stores of a
merged pair are trained under the same value.

The bit crosses to the core with the other configuration fields, and the core
loads the new value at one ``clk`` edge. Each store takes the training fields
(``CTRL.enable``, ``CTRL.seq_only`` and ``DETECT``'s threshold, distance and
degree2) as the core holds them when it accepts the store, and they travel
with it through its lane, the lookup and the update step. A store is therefore
trained under one word, however long it waits in its lane. Stores accepted before the APB transfer that writes ``CTRL`` completes
are trained under the old value, and stores accepted 8 ``clk`` cycles plus 4
``pclk`` cycles after it under the new one. Each store in between is trained
under one of the two, and once a store has seen the new value every later store
does. A core reset keeps the bit, and an APB reset clears it.

Candidate queue
---------------

The candidate queue has eight entries and accepts up to four candidates a cycle
(two halves, two lines each), in emission order. A candidate whose line equals
a line already in the queue, or an earlier candidate of the same cycle, is
dropped and counted as a duplicate. The duplicate test comes first, so a
candidate equal to an earlier one of its cycle is a duplicate even when that
earlier one found the queue full. Candidates that find the queue full are
dropped in emission order, last first, and counted. An entry that leaves in a
cycle frees its place only for the next cycle, and a candidate equal to it in
that cycle is a duplicate. The issue unit takes the oldest entry.

Issue, throttle and tracker
---------------------------

The issue unit takes the oldest candidate and drops it (``issue_dropped_match``)
if any valid way of its pending set has the same partial tag. Every line in
flight holds a valid way with its partial tag, so this also drops a candidate
that the tracker already holds, and the issue unit needs no tracker compare of
its own. It drops it (``issue_dropped_no_way``) if no way of
its pending set is free. Otherwise it waits for a free tracker entry and a
throttle token, then allocates the lowest-numbered free entry and the
lowest-numbered free way, writes the pending table macro of that way, and
presents the request. The check and the reservation share a cycle, so the next
candidate already sees the way reserved for the one ahead, and two requests
for one line never leave.

The tracker holds ``TRACKER_DEPTH`` entries in flops (44, the depth nearest
50,000 synthesized cells, within the 24 to 44 allowed). An entry holds its line
address, its pending way, and the written and snooped flags. Its number is the
request's tracker tag. The snoop resolver compares its line with every entry in
one cycle, with priority to the lowest-numbered hit. A line counts as in flight
from the cycle its way is reserved, so stores and snoops accepted from then on
act on it even before the L2 has accepted the request.

The throttle is a token bucket that holds up to ``THROTTLE.burst`` + 1 tokens
and gains one every ``THROTTLE.interval`` + 1 cycles. It is empty after a core
reset. A request takes one token. An interval of 0 adds a token every cycle, which never slows issue.

A grant (``l2_fill_*``) names its entry by tracker tag and carries the line
address. A grant for a free entry, with a tag of ``TRACKER_DEPTH`` or more, or
whose line differs from the entry's, is dropped and counted as stray. Otherwise the entry is freed, and its way becomes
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
The two stores of a pair are checked one after the other, so a pair to one
line consumes a pending line once, and each of them marks a line in flight.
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
at 256. With ``AGE.max_age`` not 0, a pending way whose age, the current epoch
less its reservation epoch modulo 256, exceeds ``max_age`` is dropped by the
sweep, which visits the sets in turn in idle read cycles and frees one way a
visit. Each visit is judged by the ``max_age`` under which its read was
granted, so a new ``AGE`` value applies from the next visit on. A line that the
sweep has not visited for 256 epochs looks young again,
which only delays its ageing. The sweep rests from a memory-test quiesce on. A dropped way is freed and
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

Only the macro read port delays a lookup (section Macro read port). An answer
that cannot leave while ``snp_rsp_ready`` is low waits in a five-entry answer
queue ahead of the two-entry answer buffer, so the release and the filter's
valid bit change in the cycles above whatever ``snp_rsp_ready`` does, and no
store waits for the answer port. The block holds at most seven snoops between
acceptance and answer: ``snp_req_ready`` is high only while at most six are
held, counting none as leaving, so with ``snp_rsp_ready`` low the block takes
seven snoops and then waits for an answer to leave. After ``snp_rsp_ready``
has been low, one answer can stay queued ahead of the next while a snoop
arrives every cycle, so answers then leave at *k* + 4 until the snoop port has
an idle cycle.

A snoop is answered at most 5 cycles after it was accepted, as long as
``snp_rsp_ready`` is high and no consume lookup has waited two cycles for the
macro port.

Ordering
--------

Where a store, a snoop and a grant meet on one line, the outcome follows the
order in which the ports accepted them. Within one cycle the order is: lane 0
store, lane 1 store, snoop, grant. The cases are listed in the interface
document, section Ordering on one line.
The pipeline closes every case that meets inside it by forwarding, so no event
accepted later changes the outcome of one accepted earlier.

Clocks, resets and configuration
--------------------------------

``clk`` (1 GHz, or 900 MHz in the slower grade) clocks everything but the APB slave, which runs on ``pclk``
(100 MHz, asynchronous). Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain. Every other flop takes the
synchronized reset synchronously. ``test_mode`` bypasses both synchronizers.

A core reset (``rst_n``) empties every table, the tracker, the candidate queue
and the pipelines, clears the counters and cancels every accepted store, snoop
and request whose answer has not left. Every ready output is low while the core
domain is in reset, including the cycle in which reset arrives. The APB side
keeps its registers, and the core keeps its copy of the configuration and goes
on loading configuration writes during the reset, so nothing is reloaded when
the reset ends. The counters' snapshots and the memory-test result stay as
they are too, because the APB side reads them as held data. A core reset that
meets a memory test cancels the test and clears the result. While both resets
are low together, as at power-up, the core's configuration takes its defaults,
the result clears and the snapshots read 0.

The core judges "both resets" from the two reset inputs themselves, sampled side
by side through one two-flop synchronizer on ``clk``. The synchronized resets
would not serve, because each is released two edges of its own clock after its
input rises, and a core reset that began just after an APB reset ended would
count as both. The input paths to that synchronizer are bound to one ``clk``
period, and the two first stages may sample at slightly different times, so a
reset that begins two ``clk`` cycles or more after the other has ended never
counts as both. Under both resets a valid flag clears, and a ``COUNTER`` read
without it returns 0. The 640 snapshot bits load only at a snapshot, so they
never hold a count that no snapshot took. Clearing them instead put the
synthesized netlist at 53.38% of the core, over the floorplan's 53% stop.

An APB reset (``preset_n``) restores the configuration defaults. In its first
cycle out of reset the APB side flips its update toggle, so the core loads the
defaults too. The core side goes on working meanwhile.

Configuration crosses from APB to the core as held data qualified by a
synchronized toggle, which the APB side flips after every configuration write.
Counter snapshots cross back by request and acknowledge toggles. MBIST start
and status cross the same way. Each of these words changes only where its handshake allows, so no
register of one domain samples one of the other while it changes.

Memory BIST
-----------

A write of 1 to ``MBIST_CTRL.start`` asks for a test of all eight macros. The
core quiesces in this order: issue stops; stores are no longer accepted; snoops
are still accepted and answered until the tracker is empty and every store
already taken has been trained and checked; then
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
registers that APB reads. The snapshots keep their values through a core
reset and an APB reset, and read 0 after both resets until the next snapshot. The list is in the interface document, section
Registers.

Timing budgets
--------------

We close timing at SS, 0.63 V and 100 °C, and hold at FF as well, with 5%
on-chip variation early and late on every cell and net. The SRAM macros only
have a typical Liberty view, so they carry a 10% derate instead, and their
218 ps read access is timed as 240 ps. The core clock period is 1000 ps, and
the same layout is signed off at 1111 ps too. Both clocks have 33 ps of setup
and 8 ps of hold uncertainty in every mode. The neighbours' share of each port
path stays that of the 900 MHz grade, so at 1 GHz the block's own share is
111 ps shorter.

Every port is registered at the block edge. Its outside budget counts from the
mean clock arrival at our registers, so what is left inside is the period less
the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside at 1 GHz (ps)
     - Inside at 900 MHz (ps)
     - Inside path
   * - ``st0_*``, ``st1_*``
     - 445
     - 1000 - 445 - 33 = 522
     - 633
     - pin to lane register, ready flop to pin
   * - ``l2_*``
     - 500
     - 1000 - 500 - 33 = 467
     - 578
     - fill register, request buffer to pins, ``l2_req_ready`` to the
       buffer's load enable
   * - ``snp_*``
     - 610
     - 1000 - 610 - 33 = 357
     - 468
     - snoop register, answer buffer to pins, ``snp_rsp_ready`` to the
       buffer's load enable
   * - ``apb_*``
     - 5000
     - 10000 - 5000 - 33 = 4967
     - 4967
     - APB slave on ``pclk``

The late derate applies inside as well, so the snoop ports' 357 ps hold about
340 ps of nominal delay. Because the budgets count from the mean arrival, a
port register clocked early loses the difference on its input path. A snoop
register clocked 40 ps before the mean keeps only 317 ps. The port registers
are therefore placed along their own edge and kept close to the mean by the
tree. Every port has a buffer of its own beside its pin, and the net between
the two is kept from timing repair, so an input pin loads the neighbour's
driver with one buffer input and a few micrometres of wire. The minimum outside delay is 0, so an input register clocked after the
mean needs that difference, the 8 ps and its own hold time as delay on its
input, and gets hold buffers.

The tightest path inside is the pending-table read. The four banks are read at
edge *k* + 1, and the tag compares and the way select are captured at *k* + 2.
From the macro clock that leaves 1000 - 33 - 240 = 727 ps for the wire from the
banks, four 33-bit compares, the way select and the capture flop's setup. After
the 5% derate that is about 690 ps of nominal delay. The four banks stand in
one row along the north edge (section Floorplan) as two pairs, banks 0 and 1
at x 68 to 101 µm and banks 2 and 3 at x 105 to 137 µm, and the banks of each
pair face one another with their read pins across a 16 µm channel. In layout
3.2-a2 of release 3.2 the longest read net, from bank 0's pins to its farthest
load, is 40.4 µm, and the 256 read nets average 7.5 µm. The macro clock pins
hang on the register tree, and any skew between a bank and its capture flops
comes out of the 727 ps.

The tracker's snoop CAM compares the snoop register's 40-bit line with every
entry, picks the lowest-numbered hit and sets its snooped flag in one cycle.
That path has 1000 - 33 = 967 ps from the snoop register's clock to the flag's
setup, about 920 ps of nominal delay. At 40 entries the line fans out to 1,600
compare inputs before a 40-way priority pick. The tracker lies between the
snoop pins and the L2 pins, so that this fan-out and the grant lookup by tag
both stay short.

At 1 GHz the longest paths of release 2.1 were in the training lookup
(``runs/timing_1g_before.rst``). The way of the event in the update stage
chose which way's tag its entry replaced, and the 27-bit tag compare, the way
select and the walk adder came after it. In release 3.0 the tags of the three
overlaid entries (the events in the update and write stages and the last
write) are compared with the new store's tag a cycle early, in the steer
stage, beside the set compares that were already made there. The walk of one
to four strides past the frontier is formed for both ways ahead of the way
select. No result moves to another cycle. The lookup stage still decides hit,
way and walk in the cycle of the bank read, and every port sees the cycles of
release 2.1.

Cells are RVT by default. LVT and then SLVT go only where a path needs them, and
SLVT stays at most 25% of the cells. The plan for release 3.0 is about 15% SLVT,
so that closure keeps room under that cap. Synthesis and repair at 1.0 ns use
the faster flavours more widely than the paths need, and at SS an SLVT cell
leaks about six times as much as an LVT one. The ECO step on the routed
database therefore moves every SLVT cell, and then every LVT cell, one Vt up
where each path through it and through its neighbours keeps 40 ps of setup
slack at SS. The flavours share footprint and pins, so the wires stay as
routed. Cells on a clock net keep their Vt, registers included, because the
port budgets count from the tree's mean arrival.

Clocks and clock tree
---------------------

``clk`` enters at the middle of the south edge and clocks every register but
the APB slave's. On the planned outline its farthest sinks, the north-west and
north-east corners, are about 91 + 92 = 183 µm away. ``pclk`` enters on the
south edge west of ``clk``, beside the APB pins, and its tree stays in the
south-west region with its registers.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Insertion delay
     - Skew
   * - ``clk``
     - 1000 ps (1111 ps in the 900 MHz grade)
     - 10 ns
     - at most 350 ps
     - at most 80 ps
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - at most 350 ps
     - at most 80 ps

Both are targets at SS. A script of the project's own measures them on the
final database, at SS and FF, from the clock arrivals at every register and
macro clock pin without the OCV derates, which the timing checks carry. The
insertion delay is the latest arrival, and the skew is the latest minus the
earliest arrival of one clock.

The top level is balanced against the insertion delays of release 1.1 at SS,
281.7 ps for ``clk`` and 112.7 ps for ``pclk``, and a shift of 40 ps would cost
it about 27 ps of hold at the boundaries. Each tree must therefore stay within
15 ps of those figures, and the clock check fails otherwise. The tree
builder's ``pclk`` root buffer stood at the centroid of the APB registers,
30 µm west of the pin, so the port's own drive carried the long wire and the
tree came to 132.0 ps; the flow moves that buffer beside the pin. The ``clk``
tree's insertion moved by up to 30 ps from one placement to the next (266.5
and 290.2 ps in two of them), so the flow measures it right after the tree is
built, where the estimate came within 2 ps of the routed figure, and puts one
BUFx4 ahead of the root buffer, about 24 ps for every branch alike, only when
the tree is more than 8 ps early.

The tree is estimated and routed on M5 and M6 (about 19 and 12 Ω/µm at
minimum width), so the estimate during placement matches the routed wire. Its
buffers are LVT ``BUFx12_ASAP7_75t_L``, to keep the insertion delay within
350 ps at SS. They are spread rather than packed over the tracker, which is one
of the IR hot spots.

The macro clock pins (``rclk`` and ``wclk`` of every bank) hang on the register
tree and not on a separate macro tree. Each bank is then clocked with the flops
that launch into it and capture from it. The macro inputs need 50 ps of hold,
and the pending-table read above has no room for a bank clocked late. In the
built tree each macro clock pin has a leaf buffer of its own, balanced with the
register leaves, and the skew and insertion figures above count the macro pins
as sinks. The tree builder puts a bank's two leaf buffers (``rclk`` and
``wclk``) beside its clock pins in adjacent rows of the channel's top rows,
where two BUFx12 on one rail set the worst IR drop at 1 GHz power. The clock
tree step therefore moves the lower of the two four rows down, onto rails of
its own, before repair and legalization.

Clock gates are ICG cells behind ``spf_clock_gate``. Their test enable is
``scan_en``, so every gated register shifts.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Covers
   * - ``func``
     - 0
     - 0
     - ``clk`` 1000 ps (or 1111 ps), ``pclk`` 10 ns
     - operation and scan capture
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)
     - scan shift

Capture runs the functional paths with ``scan_en`` low. ``test_mode`` only
bypasses the two reset synchronizers, and the tester holds ``rst_n`` and
``preset_n`` high in both test modes, so capture is timed by ``func``. In
``shift`` every port has a 4 ns budget against the 10 ns clock.

Scan
----

Every flop except those of the two reset synchronizers and the spare cells
(below) is a scan flop on one of eight chains, ``scan_in[i]`` to
``scan_out[i]``. Chains 0 to 6 hold ``clk`` flops and chain 7 holds ``pclk``
flops. Each chain stays in one clock domain,
so no lockup latches are needed. The seven ``clk`` chains are of nearly equal
length. The chain lengths come from the stitching run, and the longest sets the
shift time of a pattern (length times 10 ns).

Synthesis maps flops to plain ones, and the flow swaps them for scan flops after
the floorplan. It stitches the chains by location after the first global
placement, so each chain follows a short path through its region. ASAP7 scan
flops only have an inverted output (QN), so every flop inverts the chain, and a
pattern comes out of a chain of *n* flops inverted when *n* is odd. The scan
shift test allows for this.

Scan flops have no reset pin, so every flop takes the synchronized reset
through its D logic. The reset synchronizers use flops with an asynchronous
reset, which have no scan version. They stay off the chains, and ``test_mode``
bypasses them. No chain ends on the first stage of a ``spf_sync``, because that
stage must feed only the second stage and a chain's last flop also drives
``scan_out``.

``scan_en`` reaches several thousand scan flops and every clock gate's test
enable, so it gets a buffer tree of its own. It is timed in ``shift`` and held
at 0 in ``func``.

Spare cells
~~~~~~~~~~~

The block carries spare cells so that a later fix to the logic can be made
by a metal-only ECO, which rewires spares and leaves every base layer as it
is. A flow stage after the first global placement adds them, about 2% of the
placed cells, in groups spread evenly over the standard-cell area so that no
logic cell is more than about 15 µm from a group. Each group contains:

* a NAND2, a NOR2, two inverters, an AOI22, an OAI22 and an XOR2,
* a two-input mux (an AO22 with one of the group's inverters on its select,
  since the kit has no two-input mux cell),
* a buffer of drive 4 or more,
* two scan flops (``SDFHx1``),
* one tie cell, which holds every input of the group low.

The outputs are left open. The gates are dont_touch, so that repair neither
sizes nor buffers them. The flops are not, because a dont_touch flop stops the
clock tree builder. Their clock pins are tied low with their other inputs,
so they are no sinks of the clock tree.

The spare flops stay off the scan chains. The stage writes a table of every
spare with its place (``build/flow/spares.csv``), which the next metal-only
ECO reads. Scan stitching, the scan shift check, the floorplan check of CI and
the placement's check for unclocked registers skip exactly the instances of
that table.

Release 2.1, a metal-only ECO on 2.0's database, used 22 spare gates from
seven of the 98 groups. Release 3.0 is placed anew with a full set, so every
spare in its table is free.

Memory BIST timing
------------------

March C- has six elements: a write of zeros, four sweeps of a read and a write
(two up, two down), and a final read. The read port and the write port of each
macro work in the same cycle, so a sweep reads row *r* while it writes row
*r* - 1, and every element takes 128 cycles plus one between elements. A test
therefore takes 6 x 129 = 774 cycles, or 0.86 µs at 900 MHz. All eight macros
run in parallel, and the 64-row banks test rows 0 to 63 in the same pass, so the
128-row banks set the length.

The quiesce comes first. It lasts until the last request in flight has its
grant, which is one L2 round trip (64 cycles in the workload run) when the L2
answers at its usual latency. The start and the result cross between ``pclk``
and ``clk`` through synchronized toggles, a few cycles of each clock. From the
start write to the posted result, a test with a drained core takes about 790
``clk`` cycles plus those crossings.

Size
----

The tracker depth (``TRACKER_DEPTH``) is the sizing parameter, 40 planned and
24 to 44 allowed. An entry turns in the L2's 64 cycles and about three of the
block's own, so sustained issue is about the depth over 67 cycles: 0.36
requests a cycle at 24, 0.60 at 40 and 0.655 at 44. The first synthesis
at 40 gave 47,807 cells, so the depth is 44, the value nearest 50,000
(run record ``first_synthesis.rst``).

.. list-table:: Cells per unit
   :header-rows: 1

   * - Unit
     - First estimate
     - Synthesis at depth 44 (commit 603711a)
   * - Lanes and training (with the stream table logic and detector)
     - 10,000
     - 6,833
   * - Candidate queue
     - 3,000
     - 4,150
   * - Tracker (44 entries)
     - 9,000
     - 6,510
   * - Pending table and filter
     - 10,000
     - 22,502
   * - Snoop resolver and issue
     - 2,000
     - 2,220
   * - APB, counters, crossings and resets
     - 6,000
     - 5,198
   * - Memory BIST
     - 4,000
     - 845
   * - SRAM wrappers and top
     -
     - 869
   * - Total
     - 44,000
     - 49,127

The pending table is twice its estimate because its filter holds 3,072 flops
(128 sets, four ways, six bits) and serves five lookup ports. Scan, taps and
repair brought the placed count to 55,834. The tracker scales at about 150
cells an entry.

RTL freeze
~~~~~~~~~~

The RTL was frozen as of commit e0a927c, with ``TRACKER_DEPTH`` at 44.
Synthesis of that commit gives 48,870 cells (48,774 without buffers and ties),
and the outline is fixed at a die of 193.212 x 98.010 µm and a core
of 191.052 x 95.850 µm at 52.0% utilization at the floorplan. A later change
to the RTL needs a reason from a report, a review or a failing test, which
its commit names.

Floorplan
---------

The die is a rectangle of about 2:1, with its width along the west-to-east data
flow, since stores enter on the west and requests leave on the east. Its size
follows from the cell and macro area at 52% starting utilization::

    A_core = (A_cells + A_macros) / 0.52
    H = sqrt(A_core / 2),  W = 2 H

The macros take A_macros = 4 x 8.36 x 28.0 + 4 x 8.36 x 33.6 = 936 + 1,124 =
2,060 µm². A_cells is the cell area of the synthesized netlist with every flop
counted at its scan-flop size, since the flops are swapped before placement.
The estimate of 44,000 cells corresponds to about 6,650 µm² of cells, which
gives A_core = 8,710 / 0.52 = 16,750 µm² and an outline of about 182 x 92 µm.

.. list-table::
   :header-rows: 1

   * -
     - Planned
     - At RTL freeze
   * - Cell area A_cells
     - about 6,650 µm²
     - 7,462 µm² at depth 44 (commit e0a927c)
   * - Core W x H
     - about 182 x 92 µm
     - 191.052 x 95.850 µm, in a die of 193.212 x 98.010 µm

Release 2.0 keeps the outline and the signal pins of release 1.0, so that
the top level can take the new block in place of the old one without rework.
The floorplan therefore states the die (193.212 x 98.010 µm) and the core
(191.052 x 95.850 µm at 1.08 µm margins) as numbers, and stops when the
netlist's utilization in that core lies outside 51 to 53%. All 419 signal
pins are placed before the first global placement from ``flow/pins_1_0.csv``,
a table that ``scripts/pin_table.py --csv`` generated once from 1.0's final
DEF and that is committed, and the floorplan stops on a port without a row.
The spare cells (section Scan) are added after the floorplan, so their area
counts apart from the 52%. The sign-off limits hold the die area to the frozen
18,937 µm² as a goal.

The macros are arranged along the data flow. Stores enter on the west and
train against the stream table, prefetches leave through the tracker and the
issue unit to the L2 port on the east, and snoops come up from the south. The
pending table is looked up from all three, so it stands in the north band
where the logic can pass beneath it.

.. list-table:: Regions (the middle 90% of each unit's cells in the release layout)
   :header-rows: 1

   * - Region
     - Contents
   * - West, x 0 to 68 µm
     - the stream table as a column of two pairs, 24 µm in from the west edge
       and flush with the north edge; the lane registers and the training
       pipeline around it (x 8 to 61 µm); below it the candidate queue, and
       against the west edge the counters and the APB side near the APB pins
   * - North band, x 68 to 138 µm
     - the pending table as one row of two pairs, flush with the north edge
   * - Centre and south, x 73 to 125 µm
     - the snoop resolver above the snoop pins, and the tracker with its
       snoop compare beside it (x 80 to 125 µm, below the pending row)
   * - East, x 124 µm to the edge
     - the pending filter over the full height, next to the L2 fill pins
       whose grants it decides, with the request and fill registers along the
       east edge

Each stream-table pair is a mirrored (MY) bank of way 0 facing a normal (R0)
bank of way 1 across a 12 µm channel, 8.36 + 12 + 8.36 = 28.7 µm wide and
28 µm tall, and half 1 stands under half 0 with 4 µm between them, so the
column is 60 µm tall. It stands 24 µm in from the west edge, which leaves the
lane registers and the first training stages between the lane pins and the
banks, and keeps the banks near the bump columns: with the column 10 µm in,
the placed drop at the north-west bank reached 15.4 mV at the worst
registration of the bump array, against the limit of 15.1 mV
(``runs/arrangements.rst``). The pending table is one row of two pairs,
banks 0 and 1 and then banks 2 and 3, each a mirrored bank facing a normal one
across a 16 µm channel, 14 µm east of the stream column and flush with the
north edge. The row is 2 x 32.7 + 4 = 69.4 µm wide and 33.6 µm tall. A 2x2
cluster, as in release 1.0, stood 71 µm tall in the middle of the die, so
every wire between the west half and the filter crossed a bank or squeezed
under it, and the global route overflowed there. The channels hold the compare
logic and the hold buffers that the macro inputs need. Every macro is crossed
by a VDD and VSS pair of M5 straps in each quarter of its width, and gets
extra M7 connections over it, because a 64x64 bank draws about 6.3 mA through
its own M4 stripes.

Macros keep orientation R0 or MY. Their signal pins are all on M4 along one
short edge (the left under R0, the right under MY), so each bank's pins face
its channel. Their supply pins are horizontal M4 stripes, which the vertical M5
straps must cross. A rotated macro would turn the stripes parallel to M5. The
stripes start 48 nm (128x64) or 96 nm (64x64) behind the pin column, so a
via from M5 just inside the pins would land its M4 enclosure on a stripe. The
floorplan therefore blocks V4 over each macro's pin column, and every pin is
reached on M4 from its channel.

The pending filter's select cells, AND-OR trees of three to eight inputs that
pick one set out of 128 for each lookup port, are placed with two free sites
on either side, so that their pins do not pack. The filter's flops, their
output inverters and its clock gates are placed without padding.

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - ``st0_*``, ``st1_*``, where no macro sits against the edge
     - 124
   * - East
     - ``l2_req_*``, ``l2_fill_*``
     - 116
   * - South
     - from west to east: ``apb_*``, ``pclk`` and ``preset_n``, then
       ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``, then ``clk``
       and ``rst_n`` at the middle, then ``snp_req_*`` and ``snp_rsp_*``
     - 179
   * - North
     - none, since the macros sit flush with it
     - 0

Layers
------

Signals use M1 to M7. M8 and M9 carry only VDD and VSS.

One third of the M7 tracks stays free for the top level's core-to-L2 buses
crossing the block. M7 runs north to south in ASAP7, so the reservation is a
set of vertical routing blockages over the whole block: 32 tracks in every 96,
which is 2.05 µm in every 6.14 µm at the 64 nm pitch, aligned to the track
grid. The periods count from the core's west edge, and the last band runs on
into the die's margin east of the core. Our own M7 signals and the grid's M7 connections use only the other 64
tracks of each period. We keep the bands narrow so that the grid can reach
down from M8 to M6 once in every 6.14 µm (R-5 in the design review).

The wide SRAM read buses therefore land on M4 to M6, which is also where the
extra IR straps go. Over the SRAM cluster the strap pitch is chosen so that the
buses still find their tracks.

Power virus
-----------

The workload run of the testbench is the power virus, and its activity gives
the power for IR drop. Both lanes open a new stream every cycle, on different
halves, and the detector threshold is 0, so each new stream requests at once.
The L2 grants every request 64 cycles later, so the tracker stays full and
issues at its sustained rate. A snoop arrives every cycle, and as many as the
sustained rate allows hit pending lines. Ageing is enabled with a long epoch,
so that the sweep takes every pending-table read cycle that stores and snoops
leave, without dropping lines during the run.

.. list-table:: Highest table access rates that traffic reaches
   :header-rows: 1

   * - Table
     - Reads
     - Writes
     - Reason
   * - Stream table, 4 x 64x64
     - every bank every cycle
     - every bank every cycle
     - the two lanes use different halves, and each store reads both ways of
       its half and writes both (the hit or victim way, and the other way's
       age bit)
   * - Pending table, 4 x 128x64
     - every bank every cycle
     - one bank a cycle at most, TRACKER_DEPTH / 67 = 0.655 a cycle sustained
       at 44 entries, about 0.16 per bank
     - the banks are read together at one set a cycle, by snoops and stores
       that hit the filter and by the sweep, and written only when a way is
       reserved

The workload run prints each table's measured read and write rates as FIGURE
lines, which are recorded with the run.

Macro power counts at 4 mW for every 64x64 instance and 5 mW for every 128x64
instance, 36 mW in all, whatever the simulated rate. The kit's Liberty for
these macros also charges 1.345 pJ per edge on each clock pin, about 2.4 mW a
pin at 900 MHz, which would bring the macros to about 75 mW. The flow and
sign-off therefore read a run-time copy of the macro Liberty without its power
groups (DR-7), and the power report must show 4.0 and 5.0 mW per macro.

Power grid and IR drop
----------------------

Supply comes from a bump array at 50 µm pitch over the block. Bump (*i*, *j*)
lies at (25 + 50 *i*, 25 + 50 *j*) µm from the die's lower-left corner and
carries VDD where *i* + *j* is even and VSS where it is odd. Each bump lands on
a 16 µm pad on M9. The planned 182 x 92 µm outline holds eight bumps, four a
rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Pad centres (µm)
   * - VDD
     - (25, 25), (125, 25), (75, 75), (175, 75)
   * - VSS
     - (75, 25), (175, 25), (25, 75), (125, 75)

The pads at x = 175 reach 1 µm past the east edge, and only their part inside
the die is fed. The IR runs feed each net at the M9 points under its pads
inside the die, and nowhere else.

From the top, the grid has M9 vertical and M8 horizontal straps 2 µm wide at
1 µm spacing. That is the widest strap the kit allows, and long M8 or M9 shapes
need 1 µm between them, so each net gets a third of each layer. Short M7
connections, outside the reserved bands, join each M8 strap to an M6 strap
under it. M6 horizontal and M5 vertical straps follow, denser over the tracker
and the SRAM cluster, and then the M2 and M1 rails along the rows. Every layer
change has a via array, because ASAP7 cuts are 6.3 to 17 Ω each. Four M5
straps of each net cross every macro, one in each quarter of its width, since
the macro's current leaves through thin M4 stripes (R-6), and each band period
over a macro has two more M7 connections.

The M5 straps come as a VDD and VSS pair every 5.4 µm. Over the stream table
with the training pipeline, the pending table and the tracker with the issue
unit they come twice as often and alternate every 1.35 µm, so no rail runs
more than about 1.35 µm to a strap of its own net. These dense ranges are not
fixed in the floorplan. The grid is built in the placement stage, after the
timing-driven global placement, and each range is the x span of the macros or
of the middle 90% of the unit's cells as placed (x 7.8 to 61.2, 67.8 to 137.3
and 79.3 to 146.4 µm in the release layout). A grid built at the floorplan
from a first, untimed placement put the tracker's range over the filter, 60 µm
east of where timing-driven placement took the tracker, and took the M5
tracks that the filter's select wires needed (``runs/arrangements.rst``). An earlier grid added a second set of pairs 1.35 µm to the right of the
first, which put two straps of one net side by side and left 4 µm between
them; under the leaf clock buffers at the edges of the stream-table channels
M2 and M1 then carried up to 4.1 mV (``runs/ir_closure.rst``).

Over the stream table and the training pipeline, up to the east end of the
wider of the two, each band period's free part also carries an M7 strap of
each net, 0.544 µm wide, over the whole height, joined to every M8 and M6 strap
of its net that it crosses. M7's sheet resistance (0.40 Ω a square) is close
to M9's (0.36), and at some phases of the bump array the north-west stream
banks lie far from the nearest bump of a rail. The straps
take about a third of the free M7 tracks there, where few signals use M7.

The limit is 3% per rail at 1.25 times the power-virus power. Static drop is
linear in current, so that is 3% / 1.25 = 2.4% at the virus's own power, or
0.024 x 630 mV = 15.1 mV per rail. At 1 GHz the register files count 4.445
and 5.556 mW each, the requirements' 4 and 5 mW scaled with the clock,
because their figure is the power of a read and a write every cycle. The
limit stays 15.1 mV.

The first estimate is 36 mW in the macros and 40 to 60 mW in the cells, 76 to
96 mW in all, or 121 to 152 mA per rail at 0.63 V. Over the planned
16,750 µm² that is 7.2 to 9.1 µA/µm² on average (4.5 to 5.7 W/mm²). A 128x64
bank draws 5 mW / 0.63 V = 7.9 mA over 281 µm², which is 28 µA/µm² and three
times the average, and the tracker's CAM draws above the average as well. The
hot spots therefore lie over the SRAM cluster and the tracker. We clear them
with added straps and vias, by spreading the clock buffers, and by keeping
these units close to bumps, while timing stays closed. The budget below is
worked at 96 mW, with twice the average density under cells at the hot spots
and three times over the macros.

.. list-table:: IR drop budget per rail, at power-virus power
   :header-rows: 1

   * - Part of the grid
     - Share (mV)
     - What the share assumes
   * - M9 and M8 straps, from the pads across the die
     - 10.5
     - 2 µm straps at 1 µm spacing, fed across each whole pad, and the
       floorplan of R-4
   * - V8 to V5, from M9 down to the M5 straps
     - 1.3
     - V8 arrays at every M8 and M9 crossing, an M7 connection in every band
       period with at least 16 cuts in each of V6 and V7
   * - M6 and M5 straps
     - 1.4
     - an M6 strap under each M8 strap, M5 straps 0.312 µm wide at most
       5.4 µm apart, 2.7 µm over the tracker and the SRAM cluster
   * - V4 to V2 down to the rails, or V4 and a macro's M4 stripes
     - 1.2
     - two cuts in each via of a rail stack, two M5 straps per net across
       every macro
   * - M2 and M1 rails
     - 0.7
     - rails on both layers joined along their length, M5 straps at most
       5.4 µm apart
   * - Total
     - 15.1
     -

The top straps get the largest share. They are thin (0.34 and 0.36 Ω a square),
the pads of one rail are 71 µm apart, and a die corner can lie 71 to 79 µm from
the nearest pad of a rail. A resistive-sheet estimate of M8 and M9 alone at
96 mW gives 13.9 mV (VDD) and 15.8 mV (VSS) at the far corners with an even
load, and 21.6 mV on VDD with the stream-table pairs in the north-west corner.
This estimate leaves out the lower straps, which carry part of the spreading.
It is above the share, which is why R-4 is open until the IR run at placement.

Each net has about 450 M7 connections (an M8 strap every 6 µm and one
connection in every 6.14 µm band period), which carry 0.34 mA each on average
and about 1 mA over the macros. With 16 cuts in each of V6 and V7 at 8.2 Ω a
cut, a connection is about 1 Ω, so 1.0 mV at 1 mA. The V5 arrays at the M5 and
M6 crossings take the rest of that share.

An M6 strap carries the current of its 6 µm strip to the next M7 connection, at
most 6.14 µm away. At twice the average density, 18 µA/µm² x 6 µm per µm of
strap, a 0.288 µm strap (1.32 Ω/µm) drops *i r L*\ ²/8 = 0.67 mV. An M5 strap
0.312 µm wide (1.46 Ω/µm), collecting 5.4 µm of rows between M6 straps 6 µm
apart, drops 0.65 mV in the same way.

A rail stack from M2 up to M5 carries the current of 0.54 µm of rows along one
M5 pitch, 53 µA at twice the average density. With two cuts in each of V2, V3
and V4 the stack is about 23 Ω, which gives 1.2 mV. A macro takes its current
through its M4 stripes instead. With two M5 straps per net across it, a stripe
of a 64x64 bank (0.35 mA, 37 Ω) drops about 0.4 mV, and its V4 cuts about
0.5 mV.

M1 and M2 rails together are about 15 Ω/µm. Each VDD rail feeds 0.54 µm of
rows, 9.8 µA per µm of rail at twice the average density, so between M5 straps
5.4 µm apart it drops *i r L*\ ²/8 = 0.54 mV.

The IR runs report the worst drop on each rail and its place, and split it by
layer from the node voltages so that it can be compared with this table. The
figures before and after each fix are recorded with those runs. IR is measured
on the placed design before the outline is frozen, and the grid is designed
from that run (DR-6).
