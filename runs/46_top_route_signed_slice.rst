Top: global-route stage and detailed route on the signed-off slice's views
==========================================================================

Run 45's top (floorplan, placement and clock tree on run 44's slice views) carried on from its clock tree at
commit 11e4c47: ``make build/paca_vmu/5_global.odb`` at eight threads, then ``make build/paca_vmu/5_route.odb``
with the detailed route at fourteen threads, alone on the machine (run 32's route ran at twelve beside a sign-off
run). The global-route stage was the same as run 45's, which had not ended when that session landed.

Global-route stage
------------------

The stage took 2 h 30 min (14:31 to 17:01 UTC), against 84 minutes in run 30. Hold repair on placement wires
and the global route itself repeat run 45's figures; the rest of the time went to the repairs on global-route
wires, whose progress the session's log held back until its end.

::

    hold repair, mode func, call 1: worst -13.3 -> 15.0 ps, total -23276.5 -> 0.0 ps   (5,916 buffers)
    hold repair, mode shift, call 1: worst -6.8 -> 15.0 ps, total -16.4 -> 0.0 ps       (3 buffers)
    global route: overflow 0 on every layer, 2,988,785 um, 12 min 52 s
    spine segments 6656, without an M7 guide 17
    repair_design: 125 slew violations, 22 cells resized, 220 buffers
    repair_timing -setup (10 ps margin): 544 endpoints, WNS -39.6 -> +7.0 ps, 13 endpoints left inside the
      margin (u_replay.select_old[27]/D worst), 43 buffers, 91 cells resized (43 to another Vt), 32 pin swaps
    after the incremental route, SS: setup +7.5 ps, TNS 0, hold +16.9 ps; FF: setup +252.1 ps, hold -2.9 ps

The FF hold miss of 2.9 ps is left to the ECO's hold repair on extracted wires, which is where the stage's
comment puts it; run 32's global route read +7.3 ps at FF and its route -13.0 ps.

Detailed route
--------------

The router's memory stayed at 23 to 24 GB through its first iterations (run 32: a peak of 41.2 GB at twelve
threads), since the rail cuts are out while it runs (run record 38).

::

    violations after each iteration (router report after each, reports/5_route_first_drc.rpt-N.rpt):
      7202 (iteration 0, 17:01 to 18:38 UTC), 6204 (18:58), 1270 (19:16), 842 (19:26), 499 (19:34),
      433 (19:41), 392 (19:48), 388 (19:57)
    after iteration 6, by type: 145 Lef58EolKeepOut, 113 Short, 79 Metal Spacing, 36 Lef58SpacingEndOfLine,
      19 Lef58CutSpacingTable; by layer: M2 169, M3 99, M4 51, M6 34, M5 20, V3 13, V4 6

Run 32's route had 21,709 violations after iteration 0 but 77 after iteration 3, and ended at 8. Here 380 of the
392 markers after iteration 6 lie in one patch of about 22 by 14 um, x = 114.5 to 136.9 um and y = 241.1 to
254.8 um, inside the square of the arbitration loop, whose registers are bound to x = 79.9 to 144.0 um and y =
208.5 to 272.6 um (placement log); 12 more lie on the top's M6 at slice pin edges. From iteration 3 on, each
iteration took 7 to 10 minutes and removed fewer markers than the one before.

The marker map below gives the router's report after iteration 6 (392 markers), drawn with
``flow/scripts/top_markers.py`` over the placement (markers grown to 1.5 um so that they show).

.. image:: 46_top_route_markers.png

The route was stopped after iteration 7 with 388 markers and 13 iterations left, when the session had to land,
so the stage wrote no database. Whether the patch would have cleared in the remaining iterations was not seen.
Its cause was not established either: the loop's square is packed at the placement density (run 39's SLVT
cluster), and 5,916 hold buffers entered the design in this stage's hold repair before the global route, but
where they stand, and the pin density and global-route usage in the patch, were not read. The global route gave
no overflow there. Those are the next things to read, on the global-route database that this stage did write
(``5_global.odb``), before the route is run again.

What was not run
----------------

The end of the detailed route, the second routing session, the ECO, the final stage, the GDS, sign-off, flat
timing across both levels and the bounded revision's ECO on this top.
