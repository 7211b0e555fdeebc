Seed and clock regression of release 3.0
========================================

Release 3.0's bench failed one run outside its configured seeds: the seed-10
configuration (``+test=config,seq_only,seq_only_live,repeated_line``) at seed
11 and 1.1111 ns, at cycle 20024, with a request that skipped one older
candidate of stream 250. Before touching the RTL or the bench we ran 3.0's
RTL and bench through ``make regression`` to see whether that seed was alone.
The only change to the bench was the ``+pclk_phase`` plusarg, whose default
keeps 0.37.

The run
-------

Run ``regression-3.0``, commit 4c38d7d, ``make regression REGRESSION_NAME=3.0
REGRESSION_JOBS=10 THREADS=8``. Each of the twelve configured runs of
``design.json`` ran at seeds 101 to 164, at core periods of 1.1111 and
1.0 ns, and at ``pclk`` periods of 10.0, 9.95, 10.0137 and 10.08 ns, with the
``pclk`` start phase drawn from the seed, the run and both periods. That is
6,144 runs. The bench was built in Verilator, as sign-off builds it, with the
kit cells' functions from ``tb/kit_cells.sv``. A crash, a time-out or a run
without a verdict counts as failing.

6,098 runs passed and 46 failed, all three kinds of failure at both core
periods. The failures fall into three distinct first failures, A to C below:
39 in the seed-10 configuration's run at the start of ``seq_only_live`` (A),
4 in the same run's ``seq_only`` test (B) and 3 in the ``test_mode`` runs
(C). The slowest run took 17.2 s.

.. csv-table:: Runs by clock periods (regression-3.0)
   :header: "Core period (ns)", "pclk period (ns)", "Runs", "Passed", "Failed"

   "1.1111", "9.95", "768", "760", "8"
   "1.1111", "10.0", "768", "760", "8"
   "1.1111", "10.0137", "768", "764", "4"
   "1.1111", "10.08", "768", "764", "4"
   "1.0", "9.95", "768", "765", "3"
   "1.0", "10.0", "768", "763", "5"
   "1.0", "10.0137", "768", "762", "6"
   "1.0", "10.08", "768", "760", "8"
   "all", "all", "6144", "6098", "46"

``runs/regression_3_0_failures.csv`` lists every failing run with its seed,
both periods, the phase, the first failure and its cycle. It is written by
``scripts/regression.py`` (``failures.csv`` of the run) and kept unchanged.

A first run of the same runs, from a bench built by hand with ``-O1``, also
failed 46 runs, four of them others than here. It failed one more run of kind
A and two of kind C fewer, since the outcome of a race in one instant follows
the compiled event order, and one of its runs drew a phase of 1.0, which the
script had rounded up from 0.99998 and which the bench refuses. The script now truncates
the phase to four places.

The simulator's own build of the bench (``tools/README.rst``), which takes
Verilator's options, ran the seed-11 case to BENCH PASS. It
orders events of one instant differently, so the bench's traffic, which
follows the block's readies, takes another history from the first cycles on
(the counters at the end of the first test already differ). The regression
therefore uses Verilator, which sign-off uses.

Diagnosis
---------

Each distinct first failure was traced in a copy of the bench with prints of
the model's candidates and requests, the issue unit's drops, the lanes and the
resets (none of it kept). The first cycle in which the block and the model part
is given for each.

**A. A request passes a candidate that the block had dropped (39 runs).**
Seed 11 at 1.1111 ns: in the ``seq_only`` test, stream 250 emitted line
``607f2c1ede`` at cycle 18889. The issue unit dropped it at 18894 because a
valid way of its pending set held its partial tag (``issue_dropped_match``),
and no later request of stream 250 followed, so the model still held it as
waiting. At cycle 20017 ``seq_only_pairs`` switched the model to strict order,
in which a request may pass no waiting candidate, and the first request, for
line 11 of a fresh page at cycle 20024, was judged to skip it. Section
"Resource cases" of ``doc/interface.rst`` makes the drop legal: a candidate
that has the partial tag of a valid way of its pending set is dropped. The
same trace, with the drop by match of the last candidate of one stream some
thousand cycles before strict order starts, was seen at seed 163 (9.95 ns,
phase 0.1071) in the simulator's own build. Every failure of this kind is at the
start of ``seq_only_live``, where strict order begins, at both core periods
and every ``pclk`` period.

Verdict: the model. Strict order must judge only candidates emitted after it
starts. Those already waiting may have been dropped, and a request may pass
them.

**B. A store accepted after the lanes closed for a ``CTRL`` write (4 runs).**
Seed 107 at 1.0 ns, ``pclk`` 10.0 ns, phase 0.2506: ``write_seq_only`` closed
the lanes at cycle 13824, four ``clk`` cycles before the write completed at
13827.506 ns. Lane 0 already offered a store, and ``st0_ready`` stayed low
from 13824 to 13827. It rose at 13828, after the write had completed, and the
store was taken while the new value was crossing, which the bench reports as
"a store was accepted while a new CTRL.seq_only was crossing to the core".
Seed 144 at 1.1111 ns, 9.95 ns, phase 0.043 is the same case one cycle
earlier ("a store was accepted after the CTRL write had completed, before the
new seq_only had crossed"). The lanes' ready was low because the pair in the
lane register waited for the consume queue, whose lookups share the pending
table's read port with snoops. Neither ``doc/interface.rst`` nor the
specification bounds how long the lanes' ready may stay low, and the
valid/ready rule of the interface keeps an offered store valid until it is
taken.

Verdict: the bench. It assumed that a store offered before the lanes closed
would be taken within four cycles. The lanes now close ahead of the write,
and the write starts once no store is offered.

**C. Valids at the edge of a core reset in test mode (3 runs).**
Seed 135 of the ``test_mode`` run at 1.1111 ns, ``pclk`` 9.95 ns, phase
0.8238: at the end of test mode the bench drives ``rst_n`` low after a delay
counted from a ``pclk`` edge, and with these periods that instant is also a
rising ``clk`` edge (7137.372 ns). The bench's port check of that edge ran
with ``rst_n`` already low and saw ``l2_req_valid`` and ``snp_rsp_valid``
still high, because the block's asynchronous reset reached them later in the
same instant. At the next edge both were low. Section "Resets" of
``doc/interface.rst`` has the valids fall at once when ``rst_n`` falls, which
the block does.

Verdict: the bench. A reset that changes in the instant of a ``clk`` edge
races that edge's checks. The bench now moves every reset edge of these
sequences at least a tenth of a period away from a rising ``clk`` edge.

No failure traced to the RTL, so release 3.1 has no ECO, and 3.0's final
database is signed off again with the corrected bench.

After the fixes
---------------

The fixes are in commits fe96e32 (model and bench) and 96f388f (the directed
case of A), and release 3.1's bench adds two more cases (e7294f8). Each of the
46 failing runs passed on a bench built from fe96e32, and ``regression-3.1``
on the release's bench passed all 6,144 runs (``release_3_1.rst``).
