Release 1.1 ECO
===============

Release 1.1 adds ``CTRL.seq_only`` (specification, Sequential-only training)
as a functional ECO on the routed 1.0 database. ``rtl/``, ``constraints/`` and
``flow/`` are those of release 1.0, so ``make final`` still builds the 1.0
layout, and everything of 1.1 lives here:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``seq_only_rtl.patch``
     - the RTL change, applied to a copy of ``rtl/`` in ``build/eco/src``
   * - ``seq_only_tb.patch``
     - the testbench and reference model for 1.1, applied after it
   * - ``design.json``
     - the design of ``spf-eco`` (``signoff/spf_eco.toml``): the patched RTL
       and testbench
   * - ``check_names.tcl``
     - stops when a register of the 1.0 netlist is missing from the new one
   * - ``edit.tcl``
     - the ECO stage on the 1.0 final database
   * - ``update_frozen.tcl``
     - writes the new clock sinks into the frozen table of ``spf-eco``

The make targets run in this order: ``eco-sources`` (the patched copy),
``eco-synth`` (1.0's synthesis settings on it, the reference for equivalence),
``eco-names`` and its failing case ``eco-names-bad``, ``eco-route``
(``edit.tcl``), then 1.0's own hold stage (``flow/eco.tcl``) and final step
(``flow/finish.tcl``) in ``build/eco/flow``, and ``eco-final`` for the GDS.
``make handoff`` writes the release's views from the ECO's database, and
``make handoff-lef-check`` compares its abstract with 1.0's pin for pin.

The edit
--------

We edit the netlist by hand at the decision rather than copy cones from the
new synthesis, whose gate names differ from 1.0's. ``edit.tcl`` finds every
point by query (register names, the one cell that selects the entry's stride)
and stops when a query does not give exactly one answer.

.. list-table::
   :header-rows: 1

   * - Where
     - New cells
     - What they do
   * - APB side
     - ``held_seq_only`` on the ``CTRL`` register's gated clock, 10 gates
     - takes ``apb_pwdata[1]`` at a ``CTRL`` write and 0 in the APB reset,
       and gives bit 1 of the ``CTRL`` read-back
   * - Configuration word
     - ``cfg[31]`` on the word's gated clock, 3 gates
     - loads ``held_seq_only`` behind the update toggle, 0 in the core reset
   * - Each half's lookup
     - ``update_restart``, ``update_second_restart`` beside the delta
       registers, 3 gates each
     - ``seq_only`` and a delta other than one line, for the store and for
       the second store of a merged pair
   * - Each half's update
     - 7 gates
     - force the entry's stride to one line after its select, and bit 4 of
       both detectors' deltas, so that the hit reads as a far access

Each new register joins the scan chain of the register it sits beside, right
after it, and the stage traces all eight chains from ``scan_in`` to
``scan_out`` and prints their lengths for the scan shift check. Repair then
sizes and buffers the new cells with every old cell and net held, which added
seven hold buffers, and the changed nets are routed incrementally.
``runs/eco_1_1.rst`` has the figures, and ``runs/eco_1_1_attempts.rst`` the
runs before this edit was kept.

Release 1.1 testbench
---------------------

The testbench change is ``seq_only_tb.patch``. It teaches the reference model
``CTRL.seq_only`` and adds the cases below. With the bit clear the model trains
exactly as in release 1.0. The nine runs that never set the bit (workload, the
four random runs, ordering and lane_order, retrain, snoop_pressure and mbist)
keep 1.0's stimulus, and each ended with the same cycle, store, snoop and
request counts as with 1.0's bench. The resets run differs from 1.0 only in
the field-mask check, where a write of 0xFFFFFFFE to ``CTRL`` now reads back
0x2.

Under the bit the model changes hits alone. A step of one line trains as
before. Any other hit, a repeated line included, is a far access at the
store's line: confidence 0, a stride of one line in the stream's direction,
and the frontier one line on. ``CTRL`` reads the bit back, an APB reset clears
it and a core reset keeps it.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
   * - ``+test=config,seq_only +seed=10``
     - ``DETECT`` written with 0x802, after which ``CTRL`` reads 0x1 and
       streams of stride 3 and -2 ask for the lines that release 1.0 gives.
       Then nine streams trained with the bit clear (stride +1 at line 10
       three times, -1 at line 20, +3 at line 7 three times, +1 at line 61
       and -3 at line 34) see deltas of +2, -2, +15, -15, +3, 0, -1, -2 and
       -3 with the bit set, then +1, +3, 0 and +4 on restarted streams, at
       threshold 0, degree 2 and distance 8. Every requested line is compared
       with the specification's rules (13 and 14 after line 12, 30 and 29
       after line 31 on the stride -3 stream). Two streams then train to
       stride 3 and 2 again with the bit clear. Next, random traffic with unit
       and strided streams, snoops, back-pressure and every grant status, in
       which the bit is set and cleared twice while the same streams go on.
       Last, the bit across a core reset alone, with a merged pair of lines
       10 and 12 waiting through it that must ask for 11 to 14, and across an
       APB reset alone, with a ``CTRL`` read in its first ``pclk`` cycle out
       of reset and a stride-3 stream afterwards.
   * - ``+test=test_mode +seed=12``
     - The bit is set as ``test_mode`` rises in both rounds, so traffic runs
       under it up to the ``scan_en`` window. Once both resets have ended,
       ``CTRL`` reads 0x1 and a stride-3 stream asks for lines 13 and 16, as
       on the defaults.
   * - ``+test=resets +seed=9``
     - The field mask of ``CTRL`` includes bit 1.

From the ``seq_only`` steps on, ``config,seq_only`` checks requests page by
page and not as one sequence of candidates. A repeated line restarts its
stream, and the block drops the lines that the restart asks for again because
it holds them already, which the model does not predict.

Snoops, grants and requests go on while a new value crosses, and only the
lanes pause. For a ``CTRL`` write the lanes close four ``clk`` cycles before
the transfer completes and open again so that the first store is accepted at
least 8 ``clk`` plus 4 ``pclk`` cycles after it, where the model takes the new
value. A store accepted in between fails the run. Around an APB reset the lanes
close at least four ``clk`` cycles before ``preset_n`` falls and open 7
``pclk`` plus 8 ``clk`` cycles after it rises, because the core may take the
defaults while ``preset_n`` is still low (see below).

``tests/cases/fault_seq_only_restart_on_enable.patch`` swaps one line of
``seq_only_rtl.patch``, so that the first store of a pair restarts its stream
on ``CTRL.enable`` in place of ``CTRL.seq_only``. It is a ``[[fault]]`` of
``signoff/spf_eco.toml``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - bench
     - ``signoff run signoff/spf_eco.toml --only lock,design,bench,mutants,coverage``
     - 16 of 16 items passed
   * - coverage
     - the same run
     - 1,158 of 1,158 lines and 384 of 384 branches
   * - mutants
     - the same run
     - 30 of 30 caught (one more proved equivalent), 20 of 20 in control
       logic (two more proved equivalent)

Open and not checked
--------------------

* The tracker's two assertions were not disabled while ``scan_en`` is high,
  where every clock gate is open. In release 1.0 they fired in that window at
  ``+test=test_mode`` seeds 21, 23 and 24, and 1.0's own ``test_mode`` run
  passes at seed 12 only. The RTL patch disables them while ``scan_en`` is
  high, which changes no logic; release 1.0 keeps the weakness.
* Whether the core takes the defaults while ``preset_n`` is still low depends
  on the update toggle, which the APB reset forces to 0. After one
  configuration write a store accepted during the APB reset trained under the
  old values, and after two writes under the defaults. Stores during an APB
  reset are not checked with the bit set.
* The lanes are idle while a new value crosses, so the rule that each store
  in the window trains under one of the two values is not checked. Merged
  pairs under the bit come from the random traffic only.
* The example fault of a restart that still steps by the delta was run in the
  simulator only, where ``config,seq_only`` and ``test_mode`` caught it; it is
  not a ``[[fault]]`` entry.
