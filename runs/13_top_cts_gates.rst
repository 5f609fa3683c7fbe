Top clock tree and the slot clock gates
=======================================

``make build/paca_vmu/4_cts.odb`` on run 12's placement, 8 threads, with ``flow/scripts/top_cts.tcl``. The tree
builder takes the slices as sinks with the insertion delay of their views (about 313 ps at SS at their port
registers) and the 125 clock gates as macro sinks, and balances the macro tree against the register tree. The
stage writes its timing before repair.

Results before repair
---------------------

::

    func slow setup_wns_ps -199.3 setup_tns_ps -12589.0 hold_wns_ps -123.2
    func fast setup_wns_ps 232.8 setup_tns_ps 0.0 hold_wns_ps -87.8
    slow port_register_latency_ps min 345.4 mean 681.9 max 724.0
    slow clock_pin_slew_max_ps 223.4 at u_slice_4/clk

.. list-table::
   :header-rows: 1

   * - Endpoints failing setup at SS
     - Count
   * - ``u_replay`` one-hot bank registers
     - 202
   * - ``u_replay`` slot lane gates, ``ENA``
     - 32
   * - ``u_replay`` ``select`` and ``select_old``
     - 64
   * - ``u_replay`` pending bits
     - 24
   * - other
     - 13

The register tree starts with a chain of 16 delay buffers (390 ps) that balances it against the slices' insertion
delay, and the clock gates hang on the macro tree. The worst path runs from ``u_replay.select[25]``, clocked at
714 ps, into the gating check of ``u_replay.g_slot[1].g_lane[13].u_lane_gate``, whose clock pin leads its registers
by the gate and its subtree. That enable is ``enter_slot``, the end of the arbitration loop, and the loop had met
timing by 0.5 ps with an ideal clock. Repair ran for 55 minutes without finishing and was stopped.

Fix
---

The slot fields of the replay queue load through an enable multiplexer on the free-running clock, and their 34
clock gates are removed (design review S4). The loop registers then all hang on the register tree's leaves. The
RTL change passes all twelve bench runs.

Not checked
-----------

No repaired tree of this placement exists. The clock-pin slew at the slice pins (223 ps at SS) was not looked
into, because the tree is built again on the next placement.
