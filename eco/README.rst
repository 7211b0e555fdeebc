Release 2.1 ECO
===============

Release 2.1 keeps, under ``CTRL.seq_only``, a repeated line of a stream whose
stride is one line (specification, Sequential-only training). It is a
metal-only ECO on 2.0's final database, built from the spare gates that 2.0
placed. ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` are those of release
2.0, so ``make final`` still builds the 2.0 layout, and everything of 2.1
lives here:

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``repeated_line_rtl.patch``
     - the RTL change, applied to a copy of ``rtl/`` in ``build/eco/src``
   * - ``repeated_line_tb.patch``
     - the testbench and reference model for 2.1, applied after it
   * - ``design.json``
     - the design of ``spf-eco`` (``signoff/spf_eco.toml``): the patched RTL
       and testbench
   * - ``timing_before.tcl``
     - setup at SS into the registers that the fix touches or loads, on 2.0's
       database, and the spare groups nearest each half's decision registers
   * - ``edit.tcl``
     - the netlist edit on 2.0's final database
   * - ``route.tcl``
     - routes the fix's nets in a scratch session in which every other net is
       special, with its wires as fixed shapes, and a branch for each net of
       2.0 that only gains loads
   * - ``splice.py``
     - takes the fix's wiring and the branches from the scratch DEF into the
       edited DEF
   * - ``check_drc.tcl``
     - the router's rule check on the spliced DEF around the fix, which
       decides whether another routing round is needed
   * - ``finish.tcl``
     - the final database from the spliced DEF, with dont_touch back on the
       tie nets and the free spares, and timing at both corners
   * - ``compare_layers.py``
     - lists the mask layers whose shapes differ from 2.0's GDS, and fails
       when a held layer differs

The make targets run in this order:

#. ``eco-sources``, the patched copy of ``rtl/`` and ``tb/``.
#. ``eco-synth``, 2.0's synthesis settings on the copy, the reference for
   equivalence.
#. ``eco-timing-before``, ``timing_before.tcl`` on 2.0's database with the
   parasitics of its sign-off run.
#. ``eco-final``, the edit, up to six rounds of route, splice and rule check,
   the final step and the GDS, all in ``build/eco/flow``.
#. ``eco-layers``, ``compare_layers.py`` with the frozen layers of
   ``spf-eco`` held.
#. ``eco-equivalence``, the final netlist against the patched RTL.
#. ``eco-checks``, scan shift over the eight chains, the reset simulation and
   the layout check on the ECO's netlist and DEF, each with its failing case.
#. ``eco-clock-check``, the clock latencies against 2.0's within 1 ps.
#. ``eco-handoff``, the views of release 2.1 from the final database.
#. ``eco-handoff-pin-check``, the abstract against 1.0's pin table.
#. ``eco-liberty-arcs``, every held port arc against 2.0's views within 1 ps.

``eco-clock-check``, ``eco-handoff-pin-check`` and ``eco-liberty-arcs`` have
failing cases of their own under the same name with ``-bad``. ``make signoff``
runs the ECO after release 2.0: ``eco-synth``, ``eco-final`` and
``eco-layers``, the ``spf-eco`` sign-off, the own checks on the ECO's netlist
and DEF with their failing cases, and the hand-off targets.

The edit
--------

We edit the netlist by hand at each half's two decision registers rather than
copy cones from the new synthesis, whose gate names differ from 2.0's.
``edit.tcl`` finds every point by query (the registers by name, the OR input
that carries the inverted delta bit 0, the AND2 that gives ``update_chained``)
and stops when a query does not give exactly one answer. The new gates feed
that OR input, so the late lookup delta meets no new gate.

Each spare is the nearest free one of its kind to the cells it connects,
taken from the OR input outwards, so that the late inputs meet short wires.
Where the nearest plain NOR2 or NAND2 is taken or lies more than a group pitch
farther off, an AOI22 or OAI22 stands in with its inputs in pairs, as in half
1 once each. Every spare taken loses dont_touch, as does its group's tie net,
and the tie nets and the free spares get it back at the end of the edit and
again in ``finish.tcl``, because a DEF carries no dont_touch.

.. list-table::
   :header-rows: 1

   * - Where (each half)
     - Spares
     - What they do
   * - ``update_restart``, the OR input of the inverted delta bit 0
     - BUFx4
     - buffers the chained select, so that its net gains one pin
   * -
     - inverter
     - the buffered chained select, inverted
   * -
     - two NOR2s
     - !d[0] & !chained and !d[0] & chained
   * -
     - two NOR2s, two inverters, two NAND2s
     - "the stride is above one" (bits 3 to 1 not all zero), for the read
       stride at the ``update_stride`` D pins and for the result stride at the
       ``write_word`` D pins
   * -
     - AO22 (the group's mux)
     - (!d[0] & !chained & read stride above one) | (!d[0] & chained & result
       stride above one), in place of the inverted bit 0
   * - ``update_second_restart``, the OR input of the inverted second delta
       bit 0
     - none, the input is tied low at the nearest group's tie cell (group 71
       for both halves)
     - leaves ``seq_only`` and a second delta of two lines or more

Each half takes 11 gates, 22 in all. In each half the inverter that drove
the old input of ``update_restart`` is left with its output open, as a
spare's is, and its net is removed.
``build/eco/flow/spares_used.csv`` lists the spares with their groups, and the
spare table after the edit (``build/eco/flow/spares.csv``) marks every spare
used or free.

The fix's nets route on M2 to M4 (``ECO_LAYERS`` in the Makefile). A net of
2.0 that only gains loads keeps its wiring, held like every other net, and
its new loads go on a branch net whose anchor is the net's nearest old pin.
``splice.py`` adds the branch's wiring to the net. In the scratch session a
net and its branch are two nets, so the router reports markers between them,
and the verdict is ``check_drc.tcl`` on the spliced DEF. A marker on a grown
net, or an anchor with no access point, gives that net its next nearest pin
as the anchor in the next round. Every layer from V4 up keeps its wires.
``splice.py`` stops when a fix net or branch is missing from either DEF, when
the scratch session routed any other net, or when a net's connections differ
between the two.

``runs/eco_2_1_timing.rst`` has setup before the edit. The ECO's own figures
go in the run records of release 2.1.
