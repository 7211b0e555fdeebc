Release 2.1: setup ahead of the edit
====================================

Before any netlist edit we read setup at SS into the registers that the
repeated-line fix decides or loads, on 2.0's final database (final DEF
SHA-256 279bc8d1bb21) with the parasitics of its sign-off run. The table
comes from ``make eco-timing-before`` (``eco/timing_before.tcl``).

.. list-table:: Worst setup slack at SS, ps
   :header-rows: 1

   * - D pins of
     - Half 0
     - Half 1
     - What the fix does there
   * - ``update_restart``
     - +124.1
     - +96.1
     - new term of the decision
   * - ``update_second_restart``
     - +194.8
     - +201.5
     - new decision
   * - ``update_delta`` (lookup delta)
     - +179.1
     - +163.4
     - bit 0 loaded
   * - ``update_stride`` (selected stride)
     - +319.0
     - +254.8
     - bits 1 to 3 loaded
   * - ``write_word`` stride (result of the event ahead)
     - +653.3
     - +575.3
     - bits 1 to 3 loaded
   * - ``update_chained`` (chained select and hit)
     - +340.0
     - +344.9
     - chained select loaded
   * - ``update_walk``
     - +67.4
     - +51.7
     - none, 2.0's worst path

2.0's worst path (+51.7 ps, ``update_way[1]`` to ``update_walk[52]``) runs
through the chained select and the stride select of half 1, so the fix may add
at most one input pin to each of those nets.

The netlist holds no separate per-way delta or stride, because synthesis
merged the forwarding and the way select. The values exist as nets at the D
pins of the update registers (the selected delta and stride), at the D pins of
``write_word`` (the stride that the event ahead leaves), and as the chained
select beside the lookup hit at ``update_chained``. Each decision register's D
is an AND-OR of ``seq_only`` with OR gates over the delta bits, into which bit
0 enters inverted. The fix therefore enters at that OR input and leaves the
gates ahead of the D pin as they are.

Levels and hops
---------------

The spare groups lie about 13.8 um apart. The groups nearest the decision
registers are 9 to 15 um away (half 0: groups 70, 84, 71, 85; half 1: 56, 57,
42, 43). The new term, ``!d[0] & (chained ? result stride : read stride) is not
one line``, needs these spare levels ahead of the existing OR and AND-OR:

.. list-table::
   :header-rows: 1

   * - Input
     - Arrives (slow, from the slack above)
     - Spare levels
     - Hops
   * - chained select
     - about 940 ps
     - buffer, inverter, NOR2, AO22
     - 2
   * - read stride
     - about 1080 ps (half 1 bit 3)
     - NOR2 or inverter, NAND2, AO22
     - 2
   * - delta bit 0
     - about 1040 ps
     - NOR2, AO22
     - 1
   * - result stride
     - about 700 ps
     - NOR2 or inverter, NAND2, AO22
     - 2

With about 60 ps for the OR and the AND-OR, and 1 to 1.5 x1 levels of 30 to
60 ps per hop with its wire, the read stride of half 1 is the input with the
least room. Its NOR2, NAND2 and AO22 are therefore taken from the group
nearest its driver and the OR gate, and the chained select gets a BUFx4, so
that its net gains one pin. ``update_second_restart`` needs no gate: its
inverted bit 0 is tied low at a group's tie cell.
