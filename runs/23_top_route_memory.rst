Top on the signed-off slice: global route at -67 ps, detailed route killed for memory
======================================================================================

``make build/paca_vmu/5_global.odb`` at commit 9993c62, 8 threads, then ``make build/paca_vmu/5_route.odb`` from
the same commit, 4 threads. The top is built from synthesis on the views of
the slice of run 22, which are the first views written from a slice that passed its whole sign-off run. Placement
now repairs setup against an 80 ps margin.

Placement
---------

Run 20's global route took the arbitration loop from +0.2 ps on placement estimates to -97.6 ps. With the
margin, placement's setup repair ran from -120.2 ps to +81.5 ps with 910 resized cells, 74 buffers and 2 clones,
at about the same area (75,596 um2 against 75,644).

::

    worst slack max 81.5
    tns max 0.0
    worst slack min 3.6
    Design area 75596 um^2 38% utilization.

Tree
----

The tree is built as in run 19, on the new slice views. After repair:

::

    func slow setup_wns_ps -57.4 setup_tns_ps -257.7 hold_wns_ps 6.0
    func fast setup_wns_ps 228.2 setup_tns_ps 0.0 hold_wns_ps 5.9
    leaf_buffers 45 root_delay_buffers 7
    slow slice_pin_ps 332.3 slice_registers_ps 622.1 top_registers_ps 631.9 top_minus_slice_ps 9.8
    fast slice_pin_ps 204.5 slice_registers_ps 353.8 top_registers_ps 339.9 top_minus_slice_ps -13.8
    slow clock_pin_slew_max_ps 54.4

The arbitration loop no longer leads. The nine paths left below zero run from the last return stage of slice 7
(``u_return.g_return_stage[3].g_slice[7]``) into that slice's ``ret_bank`` pins. All four return stages of slice 7
stand together at y = 154 to 180 um, beside the arbitration cluster, while slice 7 sits at the die's south end
(y = 8.6 um), so the last stage drives about 250 um of wire (44.8 fF, 140 ps, 423 ps of slew at the pin) through
one BUFx12f. The stage's registers are also clocked 49 ps after the top's mean, behind their pair gate.

Global route
------------

No overflow on any layer (4,584,168 of 23,124,865 tracks, 19.8%). After slew and hold repair on global-route
wires:

::

    func slow setup_wns_ps -67.2 setup_tns_ps -1490.5 hold_wns_ps 7.1
    func fast setup_wns_ps 211.5 setup_tns_ps 0.0 hold_wns_ps 5.0

The worst paths are top-to-slice paths: slice 7's ``ret_bank`` (-67.2 ps) and the request data of lane 15 into
slices 0 and 1 (-51.9 ps), where BUFx3 repeaters drive 20 to 30 fF of trunk each and reach 274 to 297 ps of slew
at the next repeater. Detailed routing was started from this route, leaving setup to the ECO on extracted
wires.

Detailed route
--------------

The detailed route started at 22:38 from the saved global route. The M6 windows over the slices now keep 0.072 um
from the blockage, and M6 fell from 982 spacing violations after the second iteration of run 20 to 11, with 7 M6
shorts:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
   * - Router violations, run 20
     - 22,426
     - 3,613
     - 2,813
   * - Router violations, this run
     - 21,369
     - 2,714
     - 1,754
   * - Elapsed (minutes)
     - 52
     - 64
     - 18

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     44      0     38      0     58      0     23      0
    EOL                  0    104      0     25      0     17      0      4      0      3      0      0
    Metal Spacing       63     27      0    250      0     19      0     32      0     11      0      4
    Recheck              1    110      0     69      0      5      0      0      0      0      0      0
    Short                0     54      2     70      0      6      0      2      0      7      0     35
    eolKeepOut           0    498      0     80      0     69      0     12      0     12      0      0

The router held 36.7 to 38.5 GB through the first three iterations. In the fourth (``Start 3rd optimization
iteration``, at 1,319 violations after a fifth of it) the kernel's out-of-memory killer stopped it at 01:07 with
49.0 GB resident (``Out of memory: Killed process ... openroad.bin ... anon-rss:48994492kB``), with nothing else
of size running on the machine. The run 20 route had stayed at 36 to 39 GB through ten iterations, so the rise
comes from this route's later iterations, not from the design's base size (97,664 instances, of which 16,008 are
taps, and 85,490 nets). There is no routed database.

Setup repair on the saved global route
--------------------------------------

After the route was killed, an OpenROAD session at 8 threads loaded ``5_global.odb`` with the stage's own loader
and layer settings, rerouted it incrementally, estimated parasitics from the global route (14 s, -67.2 ps as
above) and ran ``repair_timing -setup -setup_margin 10``. It took 290 s, where in run 20 it had not printed its
first report line after 20 minutes, and left 10 endpoints below zero, all of them slice 7's ``ret_bank``:

::

    [INFO RSZ-0040] Inserted 20 buffers.
    [INFO RSZ-0051] Resized 216 instances: 97 up, 0 up match, 0 down, 119 VT
    worst slack max -59.4
    tns max -199.5
    worst slack min 5.0

The database of this session was not saved. The global-route stage repairs setup since this run.

.. image:: 23_top_place.png

Not checked
-----------

Nothing after the global route. No detailed route, extraction, ECO, final database, GDS or sign-off run of the
top exists from this run. The 35 M7 shorts after the second iteration were not located, because the router
writes its report only when it ends.
