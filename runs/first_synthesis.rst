First synthesis and the tracker depth
=====================================

The first synthesis of the whole RTL ran at the slow corner with scan-ready
flops, the instantiated clock gates kept and every register kept by name, at
the planned depth of 40. It gave 47,807 cells, against the plan's estimate of
44,000. The pending table came out at about twice its estimate, because the
filter holds 3,072 flops (128 sets, four ways, six bits) and serves five lookup
ports.

The depth is the only sizing parameter, and the specification allows 24 to 44.
Each tracker entry costs about 150 cells, so 44 entries come nearest 50,000.
We set ``TRACKER_DEPTH`` to 44. At that depth, on commit 603711a:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
   * - ``u_pending_table`` (with the filter)
     - 22,502
     - 3,018
   * - ``u_tracker``
     - 6,510
     - 1,168
   * - ``u_train`` (with the stream table and detectors)
     - 6,231
     - 832
   * - ``u_counters``
     - 4,388
     - 600
   * - ``u_candidate_queue``
     - 4,150
     - 558
   * - ``u_snoop``
     - 1,457
     - 204
   * - ``u_mbist``
     - 845
     - 97
   * - ``u_apb``
     - 798
     - 111
   * - ``u_issue``
     - 655
     - 94
   * - ``u_store_lane0``, ``u_store_lane1``
     - 301 each
     - 46 each
   * - ``u_throttle``
     - 108
     - 13
   * - eight SRAM wrappers, resets, top
     - 881
     - 2,062 (macros included)
   * - total
     - 49,127
     - 8,925

Vt mix after synthesis: RVT 68.0%, LVT 19.6%, SLVT 12.4%. Synthesis's own
timing estimate missed the clock by 244 ps on the snoop's lookup into the
pending filter, the read-port pick and the store queue. Placement with repair
met the clock (see ``first_placement.rst``), so the estimate was pessimistic
there and the RTL was left as it is.
