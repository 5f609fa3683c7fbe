Top: designed bus repeaters and the loop bound, first placements
================================================================

Run 32's routed top left the read-data crossing and the request bus to repair on estimated wires. Flat timing on
its final netlists (no ECO) puts the crossing from slice 0's ``rd_local`` pins to slice 7's reorder buffers 103.5
ps short at SS, and a probe of the same session read the latest arrivals at the slices' pins:

::

    arr u_slice_0 lane max 1283.0 ps at u_slice_0/lane_data[1023] slew 115.1 worst slack 48.6
    arr u_slice_0 rd_bus max 1353.0 ps at u_slice_0/rd_bus[1851] slew 82.0 worst slack -103.5
    arr u_slice_7 rd_bus max 1271.0 ps at u_slice_7/rd_bus[308] slew 95.8 worst slack 4.2

Run 31's flat path shows where the crossing goes: 145 ps in the source slice from its clock pin to its
``rd_local`` pin, 443 ps across the column through three BUFx5 repair buffers with 244 to 286 ps of slew on their
wires, and 410 ps in slice 7. The column's share is 280 ps (specification, Slice port budgets). The cause is
confirmed: the column is the part over its budget, and its buffers are repair's, not the floorplan's.

Three placements were made in their own build folders, each from a new floorplan, to judge the designed
repeaters (specification, Floorplan and Derived sizes) before a route. The first (commit a3c2e9a with the loop
region left out by a local edit, platform wire estimates) was taken through the clock tree and the global route.
The second (commit c758a15) adds the loop bound, the top's fitted wire estimates (run record 33), the slice
supply pins (run record 35) and the route stages' M6 cover at the slice edges (run record 34). The third (run
record 40) adds the read-data taps that the second placement showed to be needed.

Arbitration loop region
-----------------------

A region (odb::dbRegion_create, a group of the loop's 2,043 registers and 18,285 logic cells) left the loop's
cells where the placer's first step put them. The placer's log shows the region's overflow constant through every
iteration, for an inclusive region at the placement density (1.0981), at 40% (1.1472) and for an exclusive one
(1.1178), also with the cells spread over the region beforehand:

::

        0 |   1.0981 |  2.499286e+06 |   +0.00% |  1.31e-11 |  (arbitration_loop)
      620 |   1.0981 |  2.519584e+06 |   +0.00% |  1.75e+02 |  (arbitration_loop)

The loop is therefore bound in two passes: its registers are moved into a square of 64 um (from their area) about
their median position, fixed, and an incremental placement draws the logic in.

.. list-table::
   :header-rows: 1

   * - Placement
     - loop registers, x (um)
     - loop registers, y (um)
   * - run 30
     - 82.2 to 142.9
     - 182.2 to 314.6
   * - first, no bound
     - 83.7 to 143.8
     - 187.4 to 305.9
   * - second, bound
     - 80.7 to 145.2
     - 210.1 to 271.6

The slice pins' load
--------------------

The second placement's repair report put 5,224 slice ``rd_bus`` pins over the views' 150 ps slew limit on the
placement estimate. One of its segments:

::

    Net rd_spine_638_2
     Pin capacitance: 35.663-36.232
     Wire capacitance: 45.861-45.861
     u_slice_0/rd_bus[638] input (vmu_slice) 6.795 (395, 432)
    u_slice_4/rd_bus[638] slew 262.359436 250.925446

Every ``rd_bus`` pin carries 6.8 fF in the slice's view. In the slice's routed database the pin
``rd_bus[638]`` stands at (161.2, 0.0) um and its input buffer ``input2890`` at (134.0, 10.8) um, so most of that
load is the slice's own wire. The repeated-line model had taken 0.5 fF. With 6.8 fF it gives 310 ps and 135 ps of
slew from slice 0 to slice 7 at a repeater in every second channel, and 357 ps at one in every channel, both over
the column's share. A BUFx3 tap beside every pin gives 244 ps and 27 ps, so the spine takes 16,384 taps (run
record 40). Moving the slice's input buffers to its pins was not chosen: the slice's placement spreads its port
buffers on purpose, because beside the pins they overflowed its global route.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - run 30
     - first
     - second
   * - setup after placement repair (ps)
     - +80.2
     - +80.5
     - +65.9
   * - latest arrival at a ``lane_*`` pin, ideal clocks (ps)
     - 813.4
     - 549.0
     - 588.2
   * - latest arrival at an ``rd_bus`` pin, ideal clocks (ps)
     - 628.5
     - 554.1
     - 575.6
   * - worst slew at an ``rd_bus`` pin, placement estimate (ps)
     - 157.2
     - 245.7
     - 262.4
   * - pins over their slew limit after placement
     - 7
     - 3,245
     - 5,227
   * - setup after the tree (ps)
     - +10.1
     - +12.2
     - -12.4
   * - setup and overflow at the global route (ps)
     - +0.4, 0
     - -16.7, 0 (TNS -536.7)
     - +9.0, 0
   * - hold at the global route (ps)
     - +16.0
     - +17.3
     - +4.5

The placement estimate has no layers, so its slews on the spine, which runs on M7, read high; the global route
gives them layers. The first placement's global route had no overflow; its worst paths were the loop's
(``u_replay.select_old[29]`` to the replay queue's one-hot registers, -16.7 ps). The second placement's global
route has no overflow either and meets setup on the fitted estimate, which reads about 40 ps optimistic against
run 32's extraction (run record 33); its worst paths are still the loop's, at the stage's repair margin. With
layers the spine's slews at the slice pins stay far over the limit without taps, which confirms the load found
above, while the request bus is within it:

::

    gr spine: worst rd_bus slew 579.197144 at u_slice_2/rd_bus[1040], 1661 pins over 150
    gr request: worst lane slew 149.253036 at u_slice_5/lane_data[897], 0 pins over 150
    u_slice_7/rd_bus[190] (vmu_slice)    1359.22 1298.50   60.72 (MET)
    u_slice_7/lane_data[792] (vmu_slice) 1337.15 1271.51   65.65 (MET)

The last two lines are the top's own timing into the slices' views, whose setup figures hold for input slews up
to 150 ps only; a slice input past that limit is not timed correctly by them.

What was not run: no detailed route of either placement. The first placement's global-route stage ran on after
its make was stopped by mistake and finished on its own; its database and reports are complete.
