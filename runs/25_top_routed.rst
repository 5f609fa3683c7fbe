Top: hold repaired per mode, first routing session, GDS and a whole sign-off run
===============================================================================

``make build/paca_vmu/5_global.odb`` at commit b78f3e0, 8 threads, from run 24's placement (same slice views,
floorplan and placement scripts), then ``make build/paca_vmu/5_route.odb`` from the same commit, 4 threads, whose
first session was kept; then ``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route_first`` at commit f247a94
(GDS written again at 73752ae after the merge fix below), 8 threads, and the whole sign-off run and the project's
checks on that database. Two changes, both from run 24's and run 23's reports:

- Hold is repaired under each mode's own constraints (``top_hold.tcl``). Run 24's tree stage repaired hold under
  mode func's clock with ``scan_en`` released. Under that setting the tree database has -1,338.8 ps of setup
  before repair, which no mode times: ``scan_en`` reaches the enable of slice 7's last return-stage clock gate
  through 27 BUFx24 in series (1.77 ns at SS), the chain that the electrical repair builds on that net, and mode
  func holds ``scan_en`` low while mode shift's clock is 10 ns. The repairer adds no delay where setup would fail,
  and it stopped at the reset synchronizer's scan enable at -82 ps. Under mode shift's constraints the worst
  setup on run 24's repaired tree database was +456.2 ps, and one repair call took 28 s and 9 buffers to meet the
  6 ps margin.
- The detailed router stops early (``-droute_end_iter 3``, which ran four iterations) and writes
  ``5_route_first.odb``. A second session was to read that route and continue it, so that an out-of-memory stop
  like run 23's in its fourth iteration could not take the earlier iterations with it.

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

A second session was started on the saved route with the router alone (the script that the next commit replaced
by the detour). It began with track assignment over all 380,681 vertical and 281,838 horizontal wires, as a
first route does, held 37 to 39 GB, and had not reported its first iteration after 80 minutes, when it was
stopped so that the sign-off run and the project's checks had memory. Whether such a session keeps the wires
that it reads was not established. The final database of this run was therefore made from the first session's
database, with ``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route_first``; there is no ECO in it.

Final database and GDS
----------------------

Timing on extracted wires, with the slices as their views (``reports/6_final.txt``):

::

    func slow setup_wns_ps -32.2 setup_tns_ps -4492.1 hold_wns_ps -23.7
    func fast setup_wns_ps 258.0 setup_tns_ps 0.0 hold_wns_ps -22.2
    shift slow setup_wns_ps 456.2 setup_tns_ps 0.0 hold_wns_ps -21.8
    shift fast setup_wns_ps 475.7 setup_tns_ps 0.0 hold_wns_ps -14.7
    slow clock_pin_slew_max_ps 55.6 at u_return.g_emit_stage[0].u_stage_gate.u_icg/CLK
    Design area 76761 um^2 38% utilization.

The worst setup paths run from ``u_replay.select_old`` into the replay queue's one-hot registers (-32.2 ps), and
the worst hold paths from ``req_data`` ports into the ingress data registers (-23.7 ps at SS). The electrical
report lists slews above the 320 ps limit at request taps and repeaters, up to 388.7 ps at
``request_tap_7_768/A``. These are the ECO's work, which this run did not reach.

The first GDS merge failed: four via cells of the slice's own grid (M1 to M2 arrays) were created empty by name,
because the top's DEF does not define them. The merge now copies such cells from the slice's GDS, and the GDS was
written with 158 cells.

.. image:: 25_top_final.png

Sign-off
--------

``signoff run signoff/paca_vmu.toml --out build/signoff/paca_vmu``, whole, both modes, on the final database and
GDS above. The misses, each now in ``signoff/pending``:

::

    OPEN  lvs      fail shorts: 24 shorts: VDD to VSS to _25748_ to _30372_, _36383_ to net36055,
                   net48326 to net48542, net42497 to net48165, net43061 to net44259 to net48166 and 19 more
    OPEN  drc      M4.AUX.3 2, M6.AUX.3 177, M6.S.1 178, V4.S.1-2-3 1, V6.S.1-2-3 2 (410 of 2,050 windows drawn)
    OPEN  slack    setup/func/SS -32.2 ps, 522 of 45,129 endpoints, TNS -4.492 ns
                   hold/func/SS -23.0 ps, hold/func/TT -16.7 ps, hold/func/FF -16.5 ps, and the same in mode shift
    OPEN  electrical  slew over 320 ps at 88 pins at SS, 18 at TT, 8 at FF (request_tap_7_768/A 388.7 ps at SS)
    OPEN  equiv, rtl  16 of 26,624 macro inputs differ: every slice's scan_in[0] and scan_in[1]

The LVS shorts match the router's leftover shorts: ``net48326`` to ``net48542`` is one of the M7 shorts, and
``_25748_`` to VDD and ``_30372_`` to VSS are M3 shorts at (135.41, 259.45) and (119.95, 255.40) um. The 355 M6
markers lie along one line, y = 313.1 to 313.4 um from x = 236 to 386 um, over one slice; their cause was not
examined. Eight checks that had pending rows from run 23 now pass: structure, antenna, gatesim on the final
netlist, placement, parasitics, corners, power and crossings.

equiv and rtl compare the slices' ``scan_in`` pins as macro inputs. The chains are stitched at layout through the
slices, and ``[[inserted]] ports`` takes top-level ports only: a trial run with ``u_slice_*/scan_in*`` in that
list was refused (``matches no port of the final netlist``). These two items are pending with a reason that
starts with ``tool:``, and the project's scan shift simulation stands in for them.

Project checks
--------------

On the same final netlist and parasitics, with ``TOP_FINAL_FROM=5_route_first``:

::

    flat func slow: FAIL setup WNS -51.0 ps, TNS -4815.7 ps, u_slice_7/rd_local[2]/QN to u_slice_0/lanes[1].u_rob.entries[3].word[2]/D
    flat func slow: FAIL hold WNS -21.6 ps, TNS -590.5 ps, req_data[669] to u_ingress.g_entry[0].data_register[669]/D
    flat func fast: FAIL hold WNS -6.4 ps, TNS -112.8 ps, u_issue.g_lane[7].row_register[1]/QN to u_ingress.g_entry[3].addr_register[81]/SI
    flat func slow: FAIL crossing read_data setup: -51.0 ps
    flat shift slow and shift fast: setup pass, hold fails on the same paths as mode func (-21.6 and -6.4 ps)
    targets: PASS slvt block: 2697 SLVT of 208754 cells, 1.3%, limit 32%
    targets: PASS channel u_slice_N to u_slice_N+1: 10.800 um, limit 12 um (all seven)
    scan paca_vmu: PASS (16 chains, 1,344 edges shifted, 615 s)
    xcheck_top_tb: PASS

Flat timing's first run listed 16 slices, because its slice list also matched the clock buffer beside each
slice (``u_slice_N_clock_buffer``). It now takes the instances of ``vmu_slice`` only; the second run listed 8 and
gave the same figures. Every bad-input case failed for its planted reason: the cut slice SPEF (also after the
fix), the swapped SLVT cells, the wide channel, the extra cells, the limited clock slew, the unreset registers and
the chain that ends on a synchronizer's first stage.

Not checked
-----------

A second whole run with ``--record``, started after ``signoff/pending`` had been brought up to date, was stopped
by the end of the session during its timing check, so ``runs/signoff.csv`` has no row for this run. The machine
was then replaced and its build folder lost, with the report of the first whole run: the pending rows for
macros, grid, routing, ir, clocks, sdc, constrained, exceptions, levels, the die-aspect goal and the record were
not brought up to date from it, and its static IR-drop figure was not copied.

The second routing session (the detour) and the ECO were not run. The DRC deck drew 410 of 2,050 windows. The cause of the M6 markers along
y = 313 um was not examined.
