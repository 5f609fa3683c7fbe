Top: hold repaired per mode, global route nearly met, detailed route in two sessions
===================================================================================

``make build/paca_vmu/5_global.odb`` at commit b78f3e0, 8 threads, from run 24's placement (same slice views,
floorplan and placement scripts), then ``make build/paca_vmu/5_route.odb`` from the same commit, 4 threads.
Two changes, both from run 24's and run 23's reports:

- Hold is repaired under each mode's own constraints (``top_hold.tcl``). Run 24's tree stage repaired hold under
  mode func's clock with ``scan_en`` released. Under that setting the tree database has -1,338.8 ps of setup
  before repair, which no mode times: ``scan_en`` reaches the enable of slice 7's last return-stage clock gate
  through 27 BUFx24 in series (1.77 ns at SS), the chain that the electrical repair builds on that net, and mode
  func holds ``scan_en`` low while mode shift's clock is 10 ns. The repairer adds no delay where setup would fail,
  and it stopped at the reset synchronizer's scan enable at -82 ps. Under mode shift's constraints the worst
  setup on run 24's repaired tree database was +456.2 ps, and one repair call took 28 s and 9 buffers to meet the
  6 ps margin.
- The detailed router stops after three iterations and writes ``5_route_first.odb``. A second session reads that
  route and continues it (``top_detail_more.tcl``), so that the out-of-memory stop of run 23's fourth iteration
  cannot take the first three iterations with it.

Tree
----

The tree is the same as run 24's (37 leaf buffers, 5 root-delay buffers). Hold repair per mode:

::

    hold repair, mode func, call 1: worst -88.2 -> 6.0 ps, total -219142.4 -> 0.0 ps
    hold repair, mode shift, call 1: worst -81.1 -> 6.0 ps, total -700.3 -> 0.0 ps
    func slow setup_wns_ps 11.4 setup_tns_ps 0.0 hold_wns_ps 7.1
    func fast setup_wns_ps 184.7 setup_tns_ps 0.0 hold_wns_ps 6.0
    slow clock_pin_slew_max_ps 54.6 at u_return.g_return_stage[2].g_slice[1].u_pair_gate.u_icg/CLK
    Design area 76619 um^2 38% utilization.

Global route
------------

No overflow on any layer (4,673,388 of 23,124,912 tracks, 20.2%). Setup repair on global-route wires started at
-32.0 ps (541 endpoints inside the 10 ps margin, worst ``ld_valid``) and ended with none inside the margin, after
112 resized cells and 26 buffers. Hold repair then added 405 buffers in mode func (-28.4 to +6.0 ps); mode shift
had nothing to repair. After legalization and the incremental route:

::

    func slow setup_wns_ps -11.8 setup_tns_ps -14.7 hold_wns_ps 5.9
    func fast setup_wns_ps 176.6 setup_tns_ps 0.0 hold_wns_ps 3.6

The two paths below zero run from ``req_valid`` to the clock-gate enables of lane 15 in ingress entries 1 and 2
(-11.8 and -2.9 ps). The gate is clocked at 403 ps at SS, 235 ps ahead of the register that the port delays
count from, and its enable needs 87.4 ps of setup. Detailed routing was started from this route.

Detailed route
--------------

The first session started at 04:48 and routed four iterations, not three: ``-droute_end_iter 3`` counts from
iteration 0 to iteration 3, and the comment in ``top_detail.tcl`` that says the session ends after the third
iteration is wrong by one. The fourth iteration, where run 23 was killed at 49 GB, held 36.6 to 37.4 GB this time,
and the session peaked at 39.1 GB. A 24 GB swap file was added to the machine during the fourth iteration as a
guard against the out-of-memory killer; it was not used (0 bytes swapped while the router ran).

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
   * - Router violations, run 23
     - 21,369
     - 2,714
     - 1,754
     - killed
   * - Router violations, this run
     - 21,886
     - 2,914
     - 1,964
     - 78
   * - Elapsed (minutes)
     - 57
     - 67
     - 18
     - 9

::

    Viol/Layer          M2     M3     M4     V4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      1      0      0      4      0
    EOL                  1      0      0      0      1      0      0      0
    Metal Spacing        4      7      0      0      3      3      0      0
    Recheck              4      1      0      0      0      0      0      0
    Short                5      2      1      0      0      3      0     26
    eolKeepOut          12      0      0      0      0      0      0      0

The 26 M7 shorts stood through all four iterations (270 after the first, then 27, 26 and 26). Each runs the
height of one slice (about 50 um) at x = 275.9 to 277.0, 296.6 or 317.2 to 317.4 um, at the edges of three of
the nine M7 power columns (x = 276.152, 296.312 and 316.472 um, two 0.288 um straps 0.224 um apart), and each
joins two read-data nets, for example the repeated ``rd_bus[24]`` and ``rd_bus[216]`` of slices 5 to 7. The
slices' ``rd_bus`` pins stand on M5 at a 0.048 um pitch along each slice's south edge (2,048 pins from x = 234.9
to 399.5 um), so about 15 of them lie under every column, and each of these nets has a single M7 guide over a
slice, the 0.57 um global-route cell column above its pin, which the two straps cover but for 0.224 um. The
router's first-session report was read for this; the six columns without shorts were not examined.
