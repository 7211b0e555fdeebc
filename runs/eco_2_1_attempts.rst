Release 2.1: metal-only attempts
================================

Every attempt ran the whole ECO stage on 2.0's final database at THREADS=8:
the edit, the route of the fix's nets with every other net held, the splice
and the final step. Routing the fix's nets alone takes seconds, so each
attempt was judged on the extracted parasitics of its own routed wires
rather than at global route. The slacks below are the flow's own timing at
SS (``FINAL slow`` and ``ECO path`` in ``build/eco/flow/final.log``), which
reads about 9 ps below sign-off's (2.0: +43.3 ps against +52.1 ps). The
targets were no negative slack, no new worst path, and at most one new pin on
any net of 2.0's worst path.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Structure
     - Spares
     - ``update_restart`` worst setup
     - Cause
   * - A
     - a new AND at the D pin: the old decision and "delta bits 1 to 5 or the
       chained select's pick of stride bits 1 to 3", spares nearest the
       inputs' drivers
     - 34
     - -119.5 ps (half 1)
     - the chained select (940 ps) met a buffer, an inverter and four x1
       levels with up to 7 fF of wire each
   * - B
     - A with stride bit 5 folded into the pick, and the spares nearest the
       registers reserved first for the late inputs
     - 36
     - -124.9 ps (half 0)
     - delta bit 5 (about 1150 ps) met four levels, and its net gained two
       loads in two groups, 113 ps of slew
   * - C
     - the new term at the existing OR input of the inverted delta bit 0:
       ``!d[0] & pick``, as an AO22 with its second pair on the tie net, and
       the second decision's input tied low
     - 20
     - -15.4 ps (half 1)
     - the read stride's bit 3 (1083 ps) met an inverter, an OAI22 and two
       AO22 levels
   * - D, kept
     - C with the pick and the AND merged into one AO22 of (``!d[0] &
       !chained``, read stride above one) and (``!d[0] & chained``, result
       stride above one), each stride's OR as a NAND2 of a NOR2 and an
       inverter next to its drivers
     - 22
     - +41.5 ps (half 1), +41.7 ps (half 0), with every net of the fix
       routed anew
     - the design's worst path moved from ``update_walk[52]`` (+43.3) to
       ``update_walk[54]`` (+35.2): read-stride bit 2 of half 1 lies on it,
       and its one new pin added 2.8 fF of wire and 13 ps

Routing of D
------------

The first routing of D took every net of the fix anew, on M2 to M4. Seven of
the 16 nets of 2.0 that only gain a load had segments on M5 and M6, which the
reroute took off, so ten masks changed (M2 to M6 and V1 to V5). Handing the
router those nets with their wires kept did not help: it reached +34.3 ps and
still removed their M5 and M6 segments, because the fix's layers stop at M4.

The release holds the 16 nets with the rest and routes only a branch from
each new load to the nearest old pin of its net. In the scratch session a net
and its branch are two nets, so the router reports 45 markers between them,
which are no fault in the design. The verdict is therefore the router's rule
check on the spliced DEF, which first found 3 end-of-line markers on M2
between the branch of ``u_train._3309_`` and ``u_train._3302_``. Another
anchor for that net cleared them (``runs/eco_2_1.rst``). Six masks change, M2
to M4 and V1 to V3, and the slack rose to +36.6 ps for the design and +45.1
ps for the new logic in the flow's timing.

The first release run then found one port arc 1.1 ps off 2.0's, because a
branch ran on the track next to an input's net (``runs/release_2_1.rst``).
The scratch routing now gives every wire of the fix a spacing rule of three
times the layer's, which keeps one free track around it. The flow's timing
went to +35.3 ps for the design and +43.1 ps for the new logic, and no held
port arc moves by more than 0.17 ps.

The second decision (``update_second_restart``) needs no gate in C and D: its
OR gate takes bit 0 of the second delta inverted, and tying that input low
at group 71's tie cell leaves ``seq_only`` and "two lines or more". Its slack
went from +194.8 and +201.5 ps to +184.6 and +195.8 ps.

D is the release's edit (``runs/eco_2_1.rst``). No attempt missed timing
after D, so no ECO with new cells was built.
