Release 1.1 ECO: the attempts before the kept edit
===================================================

The ECO stage (``make eco-route``, ``eco/edit.tcl``) was run six times on the
1.0 final database before the edit was kept. Each run below is judged at the
ECO's global route, at the slow corner with estimated wires, before any
detailed routing. The figures are the stage's ``ECO_GRT`` and ``ECO_REPAIR``
lines, and the paths come from ``7_ECO_GRT_setup.rpt``. Every attempt has the
1.0 layout, with 41 tracks of overflow left from 1.0's global route, and added
none of its own.

Hit gated by a stride compare
-----------------------------

The first RTL patch kept a repeated line of a one-line stream as 1.0 does and
restarted every other hit: as a far access when the stride was one line, and
as a miss when it was not. The netlist edit therefore gated the first
detector's ``hit`` input with a stride compare taken from the write and update
registers.

::

    ECO_GRT slow setup WNS -491.0 ps, TNS -17291.7 ps, hold WNS 49.9 ps
    u_train.update_stride[0]$_DFF_P_/QN          408.2
    eco_h0_stride_unit/Y (AND4x1)                497.2
    eco_h0_unit/Y (AO22x1, 14.7 fF, 229 ps slew) 629.8
    eco_h0_miss/Y (NOR3x1)                       892.3
    eco_h0_hit_n/Y (OR2x2)                       984.9
    ... detector ... u_train.write_steps[2]/D   slack -491.0

In the extracted 1.0 layout the paths through ``update_hit``, ``update_delta[4]``
and the entry stride have 59 to 133 ps of setup slack, so anything ahead of
them may cost one gate. The stride compare needs four. The exception for a
repeated line is what needs the compare, so it was dropped: under ``seq_only``
every hit that is not exactly one line away is a far access at a stride of one
line, as the plan states it. The specification says what that costs (a store
stream with several stores to a line trains only once they are merged).

Restart decided at the update
-----------------------------

The patch then forced the entry's stride to one line after its select and
made the detectors' deltas read far. The one-line compare was registered with
the delta (``update_not_adjacent``), and the restart was that register and
``cfg.seq_only``, taken in the update cycle.

::

    ECO_GRT slow setup WNS -239.7 ps, TNS -7928.3 ps
    u_apb.cfg[31]$_SDFF_PP0_/QN (SDFHx1, 13 loads, 337 ps slew)  512.1
    eco_h0_restart/Y (NOR2x1)                                    665.3
    eco_h0_stride_0/Y (OR2x2)                                    739.4

The new configuration register drove every forcing gate of both halves
unbuffered, a gate ahead of the forcing. The whole decision, ``seq_only``
included, therefore moved to the lookup.

Kept: the restart registered at the lookup
------------------------------------------

The kept patch registers the whole decision at the lookup (``update_restart``
and ``update_second_restart`` take ``seq_only`` and the delta's compare), so a
forcing gate sees a register output. Its first run read -248.8 ps at the new
registers' inputs, where the new gates had been placed at the middle of
everything they touch, scan enable and clock nets included. With each new
register on its neighbour it read -172.2 ps, and -28.8 ps after repair of the
new cells alone, with the gates at the median of every pin they touch. Placed
at the median of their drivers and loads, with the compare ending in an OA31
that takes delta bits 4 and 5, the latest, alone, the edit was kept:

::

    ECO_GRT    slow setup WNS   -6.4 ps (before repair)
    ECO_REPAIR slow setup WNS  +29.5 ps, fast hold WNS +24.5 ps
    ROUTED     slow setup WNS  +42.6 ps, fast hold WNS +16.0 ps (extracted)

The slowest paths through the new cells before detailed routing, at SS:
``write_word[95]`` +39.7 ps through ``eco_h1_first_far``,
``update_restart[1]`` +40.0 ps into ``eco_h1_first_restart_d``, and
``write_steps[2]`` +41.0 ps through ``eco_h0_stride_1``. At FF the closest
hold paths are scan links, +30.0 ps from ``cfg[31]`` into the next register's
scan input. Repair of the new cells added seven hold buffers and no other
cell; no old cell was moved or resized.

Sign-off configuration
----------------------

Three first runs of ``spf-eco`` checks failed on the configuration and the
names, not on the design:

- New cells and their output nets had the same names, which the netlist reader
  of the frozen check refused. Output nets now take the suffix ``_out``.
- The new registers were created with bare bit selects in their names, where
  the netlist reader stores ``\[`` and ``\]``. Sign-off's extraction then left
  25 nets, the new registers' clock leaves among them, without parasitics.
  The names are now escaped as the others are.
- An except list with every added cell failed: 46 names match no change,
  since added cells change no kept item. Only the six new clock sinks stand
  there now, and the goals bound the rest.
