Top: decap cells in the final stage, and a whole sign-off run to its end on run 27's route
==========================================================================================

The final stage of commit e2e7768 on run 27's routed database (``5_route.odb``, no ECO), in the first build
folder, where run 28 had made its final database; then the GDS, the whole sign-off run and the project's checks
with their bad inputs, on that final database. The final stage, the GDS and the checks were called directly from
a second checkout of e2e7768 (the recipes of ``flow/backend.mk`` and the check targets with ``make -o`` on both
final netlists), because the stamps in that folder predate the views change of run 30 and ``make`` would have
rebuilt the top from synthesis. Run 30's detailed route ran beside all of it, at a lower priority, in the second
build folder.

What changed
------------

Run 29 found that the sign-off command ran its OpenROAD steps one at a time on run 28's final database, because it
sizes each step's memory by the database, and that database was 1.1 GB, mostly 4,137,038 filler cells of 0.054 and
0.108 um in the mostly empty strip. The final stage now places the platform's decap cells (0.216 to 1.188 um wide,
no Liberty view, as the fillers) before the fillers, but only in stretches of a row that are empty over at least
0.216 um on both sides, so that the decaps' M1 obstructions stay away from the router's vias and patches on cell
pins, which is what the command's layout guide warns about for decaps added after routing
(``flow/scripts/decap_fill.tcl``). The top routes no signal on M1.

::

    final: 374367 decap cells placed
    [INFO DPL-0001] Placed 258670 filler instances.

    run 28's final database   4,137,038 fill cells   1.1 GB
    this run's                  633,037 fill cells   321 MB (741,895 instances in all)

check_placement is clean. Before the stage went into the flow, the router's checker (``drt::check_drc``) was run
on four 16 um windows around decaps beside logic on the same route: 14 markers, all on M3, M5 and M6 between
signal wires, none on M1 and none at a decap.

Sign-off
--------

``signoff run signoff/paca_vmu.toml -j 10 --out build/signoff/paca_vmu --record``, whole, both modes, started at
19:55 UTC, with the pending rows of commit ed6f094.

::

    N/A   rebuilt, frozen (nothing listed), antenna (the kit has no antenna rules), faults (none listed)
    PASS  lock, size, design, structure, bench, coverage, equiv, rtl, gatesim, crossings, placement, mutants,
          power, grid, macros, parasitics, corners, drc, exceptions, clocks, constrained, sdc
    OPEN  electrical  slew: 70 pins over 0.32 ns at SS, 13 at TT, 5 at FF, in both modes; worst place41178/A
                      0.3743 ns at SS
    OPEN  slack       setup/func/SS -0.050172 ns, u_replay.select_old[18]/QN to
                      u_replay.g_slot[1].g_lane[11].onehot_register[26]/D, 662 of 45129 endpoints, 12.88 ns in all;
                      hold -0.008566 ns at SS, -0.007647 at TT, -0.006085 at FF in both modes, req_data[41] to
                      u_ingress.g_entry[0].data_register[41]/D, 4 endpoints each
    OPEN  ir          drop/VSS: 8.8977 % (at most 2), 62.3 mV at place47117 (356.4, 310.5); VDD passes
    OPEN  lvs         shorts: net43953 to net51092
    OPEN  routing     rules/Short/M6: 2, net43953 and net51092 at 399.990 160.464 um, net43953 and the
                      obstruction at 399.643 160.464 um; shorts: net43953 to net51092 on M6 at 399.924 160.464 um
    FAIL  levels, goals, record   every item passes except the stale pending row of each ("nothing fails under
          the pending row ...: remove the row"): the slice's whole run passes, die_aspect is 1.1998 (1.19 to 1.21),
          bench_vectors_per_cycle 0.8532, and the record wrote the top's 15 figures to runs/signoff.csv
    SIGNOFF FAIL paca_vmu (not signed off): 22 passed; failed: levels, goals, record; open: routing, ir, lvs,
          slack, electrical

The three stale rows are removed. Run again without them, each run with its own ``--out``, ``--only
size,bench,levels,goals,record`` passes levels and the record (its goals item for die_aspect could not be judged,
since that run left out the placement check that measures the die), and ``--only placement,bench,goals`` passes
goals, 3 of 3 items, die_aspect 1.1998. With the rows gone, the whole run's verdict would be SIGNOFF OPEN: each
of its five misses is on the pending list with its figure. No whole run has shown that line yet.

The routing check finds the two router violations that run 27's detailed route ended with, and nothing else, at
each of its three tile sizes: the decaps added no marker. The DRC deck passes in the 410 windows it draws, with
171,922 markers in the 18 rules that stock blocks break too (not judged; run 29's count of them was not kept). The
figures of slack, electrical, ir and lvs equal runs 28 and 29 to the last digit: the route and the netlist are the
same, and the decaps carry no Liberty view and no current.

Time
----

Seconds from the start at which each check reported (from the run's log):

::

    size 67, design 98, structure 145, bench 158, coverage 174, equiv 192, crossings 226, rtl 300, gatesim 561,
    placement 686, mutants 688, power 861, grid 954, macros 1071, parasitics 1093, electrical 1094, slack 1097,
    corners 1097, ir 2198, drc 4002, exceptions 8509, clocks 8511, constrained 8512, sdc 8519, lvs 8805,
    routing 13330 (3 h 42 min; levels, goals and the record follow at once)

Against run 29 on the 1.1 GB database, slack and electrical reported after 18 minutes instead of 2 h 13 min, ir
after 37 minutes instead of 2 h 44 min, drc after 67 minutes instead of 2 h 3 min, and the two timing audits ran
side by side (20:21 to 22:12 and 22:16 UTC) instead of one after the other. The routing check's tile steps still
ran one at a time: the first at 20:18 UTC, the other 23 after the audits (22:21 to 23:39 UTC), three to five
minutes each; the check re-runs the router's checker at two more tile sizes when the first finds markers. The detailed route of run
30 used twelve threads beside the run at a lower priority, with up to 41 GB and 24 GB of swap in use.

Project checks
--------------

On the final netlists and parasitics, one after another, beside the sign-off run:

::

    flat func slow: FAIL setup WNS -90.2 ps, TNS -13361.4 ps, u_slice_0/rd_local[130]/QN to u_slice_7/lanes[1].u_rob.entries[3].word[2]/D
    flat func slow: FAIL hold WNS -7.6 ps, TNS -17.5 ps, req_data[41] to u_ingress.g_entry[0].data_register[41]/D
    flat func slow: FAIL crossing request setup: -4.3 ps; FAIL crossing read_data setup: -90.2 ps
    flat func fast: all passed; flat shift slow: FAIL hold -7.6 ps (the same path); flat shift fast: all passed
    targets-slvt        PASS  top 3.0% of 92,842 cells, block 1.3% of 217,034, slices 0%
    targets-floorplan   PASS  slice starting utilization 52.89%, every channel 10.800 um
    targets-clocks      PASS  (no constraint file limits the clock-path slew; port register skew and insertion
                              delay are sign-off's, check clocks)
    scan-paca_vmu       PASS  16 chains, 19,191 flops each on one chain, 1,344 edges shifted (785 s)
    xcheck-paca_vmu     PASS  no control output unknown after reset (+metastable)
    scan-vmu_slice, xcheck-vmu_slice   PASS
    bad inputs, each failing for its planted reason: flat-timing-cut-spef, targets-slvt-swapped,
    targets-floorplan-wide-channel, targets-floorplan-extra-cells, targets-clocks-limited,
    xcheck-paca_vmu-unreset, scan-vmu_slice-skipped, scan-vmu_slice-unshifted, scan-synchronizer-last,
    xcheck-vmu_slice-unreset

The route and netlists are run 28's, and every figure equals run 28's.

Not checked
-----------

The DRC deck draws a sample of windows (410 of the die's 2,050); the rest of the layout, and so most of the
decaps, was not examined by it. The router's checker in the sign-off run's routing check covers the whole die.
LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and it does not look inside the
slices. Timing is on the slices' views as written for run 28 (no input slew), not flat; flat timing is the
project's own check above.
