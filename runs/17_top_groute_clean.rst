Top global route without overflow
=================================

``make paca_vmu-place paca_vmu-groute`` at commit 029ec6a with the column blockage dropped, 8 threads. The request
taps stand fixed on their trunks through global placement, and a soft blockage keeps other cells out of the trunk
band during global placement only.

Placement
---------

::

    read-data spine: repeaters 6203, by region: strip 14, channels 6176, east gap 13
    at the slice pins, slow corner: worst slew 297.2 ps, latest arrival 575.0 ps, worst slack 266.7 ps
    request bus: repeaters 15825, per bit 12 to 15, by region: strip 15787, channels 38
    at the slice pins, slow corner: worst slew 205.3 ps, latest arrival 734.0 ps, worst slack 195.0 ps
    arbitration cluster: 1915 registers from x 83.3 to 143.0 and y 191.2 to 310.8 um
    worst slack max 0.4

.. image:: 17_top_place_trunks.png

Global route
------------

::

    M2             3625244        865203           23.87%             0 /  0 /  0
    M3             4644128       1286903           27.71%             0 /  0 /  0
    M4             4014902        717344           17.87%             0 /  0 /  0
    M5             3467429        221729            6.39%             0 /  0 /  0
    M6             3118996        143471            4.60%             1 /  0 /  1
    M7             4260426       1310881           30.77%             0 /  0 /  0
    Total         23131125       4545531           19.65%             1 /  0 /  1
    Global routing runtime = 00:08:11
    worst slack max -33.6

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
     - Run 17
   * - total overflow
     - 6,885
     - 12,212
     - 1
   * - M7 overflow
     - 697
     - 374
     - 0
   * - wire length (um)
     - 3,061,832
     - not read
     - 2,729,511
   * - worst slack on global-route wires at SS (ps)
     - -841.2
     - -168.4
     - -33.6
   * - request slack at the slice pins, placed (ps)
     - 212.5
     - 45.9
     - 195.0
   * - route time (minutes)
     - 23
     - 45
     - 8

With the arbitration cluster west of the band and the request registers drawn to their trunks, the band carries
only taps and trunk repeaters, and the slice column only the read-data spine, which now stays on M7 without
overflow. The last overflow is one M6 gcell, which the route stage's 50 congestion iterations are expected to
clear. The worst path on global-route wires is the arbitration loop (``u_replay.select_old[19]`` to
``u_replay.g_slot[1].g_lane[3].masked_register``), with an ideal clock.

Clock tree
----------

The tree built on this placement gave, before repair::

    func slow setup_wns_ps -111.7 setup_tns_ps -19699.2 hold_wns_ps -111.6
    func fast setup_wns_ps 240.7 setup_tns_ps 0.0 hold_wns_ps -87.0
    slow port_register_latency_ps min 372.9 mean 743.9 max 780.2
    slow clock_pin_slew_max_ps 179.2 at slice_reset_n[5]/CLK

The tree builder balances the slices' internal latency with a chain of delay buffers at the root of the register
tree, which puts the top's port registers at about 740 ps of latency at SS. Its repair had not finished when the
session's runs were stopped.

Not checked
-----------

Detailed routing, the final database and the GDS of the top were not run. The global route's congestion map shows
nothing beyond the one M6 gcell, so the placement picture is shown instead.
