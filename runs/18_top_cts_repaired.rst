Top clock tree on the clean placement
=====================================

``make build/paca_vmu/4_cts.odb`` on run 17's placement at commit 105fbc4, 8 threads. The slices and the clock
gates are macro sinks with the insertion delay of their views, and each slice clock pin has a ``BUFx12`` of its
own. Setup repair worked on 1,321 endpoints for 47 minutes, and the stage took 48 minutes in all.

Results
-------

::

    before repair:  func slow setup_wns_ps -111.7 setup_tns_ps -19699.2 hold_wns_ps -111.6
    after repair:   func slow setup_wns_ps -55.4 setup_tns_ps -181.7 hold_wns_ps -91.2
                    func fast setup_wns_ps 243.0 setup_tns_ps 0.0 hold_wns_ps -75.3
    slow port_register_latency_ps min 372.9 mean 743.9 max 780.2
    slow clock_pin_slew_max_ps 179.2 at slice_reset_n[5]/CLK
    Clock buffer 1553, Timing Repair Buffer 29509

.. list-table::
   :header-rows: 1

   * - Worst path
     - Slack at SS (ps)
     - Clock arrivals
   * - setup, ``u_return...g_slice[7].bank_register[6]`` to ``u_slice_7``
     - -55.4
     - launch 849.2 ps, slice pin 329.4 ps (about 642 ps at the slice's registers)
   * - hold, ``scan_in[8]`` to ``u_reset_sync.first_stage`` (scan path)
     - -91.2
     - not read
   * - hold, ``u_replay.g_bank[31].u_arbiter.pointer_mask[12]`` to ``u_replay.g_slot[0].entry_register[0]``
     - -82.0
     - pointer registers behind their gate against the slot registers on plain leaves

The tree builder's balance does not hold. The register tree is built from chains of delay buffers (up to eight in
a row on one path), its port registers sit at 744 ps on average at SS, and the slice registers at about 642 ps, so
every path from the top into a slice loses about 200 ps. Inside the arbitration cluster the registers behind the
arbiters' pointer gates and the slot registers on plain leaves are skewed enough that hold repair left -82 ps,
because the buffers it would add lie on the arbitration loop.

Fix for the next run
--------------------

The top's tree is to be built to the plan's structure: a trunk along the strip from the west clock pin, one branch
to each slice's clock pin, and the register tree under it, with the slices' view latency taken up by placing the
branch taps rather than by delay chains. The gated pointer registers of the arbiters then need either a tree
balanced through their gates or the loop treatment of design review S4.

Global route after the tree
---------------------------

The route stage (``make build/paca_vmu/5_route.odb``) was started on this database. Its global route, with 50
congestion iterations allowed, ended without overflow in 3 minutes 15 seconds::

    M2             3625237        996590           27.49%             0 /  0 /  0
    M4             4014902        629504           15.68%             0 /  0 /  0
    M6             3118996         80854            2.59%             0 /  0 /  0
    M7             4260426       1310985           30.77%             0 /  0 /  0
    Total         23131118       4568227           19.75%             0 /  0 /  0
    Total wirelength: 2755961 um

Not checked
-----------

The stage was stopped during its repair on global-route wires, when the session's runs ended, so neither the
timing on those wires nor any detailed route exists.
