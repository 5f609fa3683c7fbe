Top: detailed route to the end at eight threads, final database, GDS and a whole sign-off run
============================================================================================

``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route`` at commit 95eb33b, from run 26's global-route
database (``5_global.odb``, kept in the build folder; its stamp inputs are unchanged), with the detailed route at
8 threads and a violation report after every iteration (commit 89a38c0). Then, on the final database and GDS,
``make signoff-paca_vmu TOP_FINAL_FROM=5_route SIGNOFF_RECORD=--record`` and the project's checks
(``make -k flat-timing targets-slvt targets-floorplan targets-clocks scan-paca_vmu xcheck-paca_vmu
TOP_FINAL_FROM=5_route``) side by side. There is no ECO in this final database.

Detailed route
--------------

The session started at 00:42 UTC and wrote its database at 04:32 (3 h 43 min of routing, 27 h 27 min of CPU),
with a peak of 41.7 GB and no swap used. Iterations 0 and 1 took longer at eight threads than run 25's at four
(80 and 104 minutes, against 57 and 67), so the extra threads gained nothing on this machine. The column
blockages of run 26 did what they were for: no M7 violation is left after iteration 1, where run 25 kept 26 M7
shorts through every iteration.

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 20
   * - Router violations
     - 21,966
     - 2,633
     - 1,786
     - 74
     - 7
     - 7
     - 2
   * - Elapsed (minutes)
     - 80
     - 104
     - 20
     - 12
     - 2
     - under 1
     - under 4 each

The two violations left are M6 at (399.5 to 400.2, 160.45) um on ``net43953``, beside slice 5's east edge: a
short against the M6 blockage over the slice and one against ``net51092``. The second session found no net in an
M7 short and copied the route (``detour: 0 nets in M7 shorts``); antenna check: 0 net and 0 pin violations.

Final database and GDS
----------------------

Timing on extracted wires, with the slices as their views (``reports/6_final.txt``):

::

    func slow setup_wns_ps -50.2 setup_tns_ps -12878.0 hold_wns_ps -4.5
    func fast setup_wns_ps 248.5 setup_tns_ps 0.0 hold_wns_ps -9.6
    shift slow setup_wns_ps 456.2 setup_tns_ps 0.0 hold_wns_ps -4.6
    shift fast setup_wns_ps 475.7 setup_tns_ps 0.0 hold_wns_ps -3.4
    slow clock_pin_slew_max_ps 58.9 at u_return.g_emit_stage[0].u_stage_gate.u_icg/CLK
    Design area 77366 um^2 39% utilization.

Setup fell from +8.3 ps on global-route wires (run 26) to -50.2 ps, on the same paths as run 25: from
``u_replay.select_old`` into the replay queue's one-hot and bank registers. Hold at FF is -9.6 ps from ``req_data``
and ``req_addr`` ports into the ingress registers, although the global-route stage repaired them against input
delays 20 ps earlier than the specification's. The electrical report lists 70 pins over the 320 ps slew limit,
worst ``place41178/A`` at 374.3 ps. These are the ECO's work, which this run did not reach.

.. image:: 27_top_detailed_route.png

Sign-off
--------

``signoff run signoff/paca_vmu.toml --out build/signoff/paca_vmu --record``, whole, both modes. The checks that
had ended when this record was written:

::

    PASS  lock, size, design, structure, bench, equiv, coverage, rtl, gatesim, mutants, crossings, power
    N/A   antenna (the kit has no antenna rules), rebuilt, frozen
    FAIL  grid     7 of 8 items passed: nothing fails under the pending row paca_vmu:grid: remove the row
    OPEN  lvs      fail shorts: 2 shorts: VDD to VSS to net41506 to net41510, net43953 to net51092
    OPEN  drc      M6.AUX.3 177 ('M6 may not bend'), M6.S.1 172, along y = 313.1 to 313.4 um
                   (410 of 2,050 windows drawn)

equiv and rtl pass on a final netlist for the first time, with ``[[inserted]]`` holding the slices' ``scan_in``
pins at 0. The grid now passes, and its pending row is removed.

The M6 markers lie where they lay in run 25, and their cause is now read from the GDS: the top's grid draws
0.288 um M6 straps across the slice column, for example one from x = 236.2 to 404.3 um at y = 313.104 to
313.392 um, 2.06 um above slice 2's south edge, over the slice's own M6 wires. Such straps cross every slice, three
to a slice (for slice 2 at y = 313.1, 343.3 and 358.1 um), cut only over the first 2.5 um of the slice. The
slice abstract has no M6 obstruction, so the grid generator sees nothing over the slices on that layer, and the
top's M6 blockage over each slice is made only after the grid. The DRC deck draws a sample of windows, and its
markers lie only along slice 2's first strap; the other straps were not examined in the drawn windows. LVS traces the top's metal to the slices' pins and does not look
inside the slices, so it does not report these overlaps as shorts. The fix belongs in the grid script and takes
the top through every stage again.

Project checks
--------------

On the same final netlist and parasitics:

::

    flat func slow: FAIL setup WNS -90.2 ps, TNS -13361.5 ps, u_slice_0/rd_local[130]/QN to u_slice_7/lanes[1].u_rob.entries[3].word[2]/D
    flat func slow: FAIL hold WNS -7.6 ps, TNS -17.5 ps, req_data[41] to u_ingress.g_entry[0].data_register[41]/D
    flat func slow: FAIL crossing request setup: -4.3 ps, u_issue.g_lane[0].data_register[46]/QN to u_slice_7/banks[2].u_bank.request_data[46]/D
    flat func slow: FAIL crossing read_data setup: -90.2 ps
    flat func fast: all passed (hold +1.3 ps)
    flat shift slow: FAIL hold WNS -7.6 ps (the same path); shift fast: all passed
    targets: PASS slvt top: 2758 SLVT of 92842 cells, 3.0%; block: 2758 of 217034, 1.3%, limit 32%
    targets: PASS utilization slice floorplan 52.89%; channels 10.800 um (all seven), limit 12 um
    scan trace: PASS
    xcheck_top_tb +reset and +metastable: XCHECK PASS

Flat timing reads the read-data crossing 40 ps worse than the top's own timing on the slices' views (-50.2 ps
there, on other paths; slice 0 to slice 7 at -43.0 ps). The bad-input cases of the checks were not run again on
this database; they failed for their planted reasons on run 25's.

An ECO (``make build/paca_vmu/5_eco.odb``) was started beside the sign-off run and stopped an hour later, before
its detailed route, to give the sign-off run the cores: it had found 97 slew violations, added 8 leaf buffers and
was in setup repair from 909 failing endpoints.

Not checked
-----------

The rest of the whole sign-off run (timing, slack, clocks, electrical, ir, routing and the record) had not
ended when this record was written, so its figures are not here and ``signoff/pending`` carries the final stage's
own figures for slack and electrical. The VDD-to-VSS short group was not located. The ECO and the grid fix have
not run.
