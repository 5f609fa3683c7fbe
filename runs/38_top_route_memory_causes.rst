Top: what holds the detailed router's memory, and the rail via arrays taken out for it
=====================================================================================

The top's detailed route of run 32 took 3 h 44 min at twelve threads with a peak of 41.2 GB, on a machine of 48
GB. This run counts what the router holds, on the saved databases of that run (``5_global.odb``, the router's
input, read only), relates the counts to the router's log (``logs/5_route_first.log``), and tries the suspects
in bounded experiments at two threads. It found one cause, the grid's M1 to M2 via arrays, and the detailed-route
stages now take those arrays out while the router runs.

Where the memory goes
---------------------

The router's log shows that reading the design, pin access, the guides and track assignment take little. The
memory comes in the first minutes of the search-and-repair iterations and stays. The lines below close pin
access, track assignment, data preparation and iterations 0, 1 and 2, with the first progress line of iteration
0 between them:

::

    [INFO DRT-0267] cpu time = 00:51:28, elapsed time = 00:04:47, memory = 2222.43 (MB), peak = 2711.86 (MB)
    [INFO DRT-0267] cpu time = 00:03:22, elapsed time = 00:00:55, memory = 5147.21 (MB), peak = 5184.43 (MB)
    [INFO DRT-0267] cpu time = 00:00:04, elapsed time = 00:00:04, memory = 5869.73 (MB), peak = 5868.35 (MB)
        Completing 10% with 3041 violations.
        elapsed time = 00:05:21, memory = 34159.98 (MB).
    [INFO DRT-0267] cpu time = 10:25:49, elapsed time = 01:35:23, memory = 37166.20 (MB), peak = 40101.01 (MB)
    [INFO DRT-0267] cpu time = 13:13:12, elapsed time = 01:16:21, memory = 27856.85 (MB), peak = 41233.19 (MB)
    [INFO DRT-0267] cpu time = 03:40:56, elapsed time = 00:23:28, memory = 26419.77 (MB), peak = 41233.19 (MB)

Iterations 0 to 2 took 3 h 15 min of the 3 h 44 min. The 18 iterations after them took under 30 minutes
together, so fewer iterations would save little.

Counts
------

Counted on ``5_global.odb`` in an OpenROAD session that walks the special wires, each master's pin and
obstruction shapes times its instances, and each net's guides. The router's shape query
(DRT-0033) holds 17,248,716 shapes, and its V1 query alone 13,709,106. That figure is exactly the grid's V1
cuts plus the cells' own V1 pin and obstruction shapes (13,570,386 + 37,197 + 101,523). Every other cut layer of
the query equals the grid's cuts on it.

.. list-table:: Special-net shapes (VDD and VSS), each via array counted by its cuts
   :header-rows: 1

   * - Layer
     - Wires
     - Vias
     - Cuts
   * - M1, V1
     - 3,309 rails
     - 3,309
     - 13,570,386
   * - M2, V2
     - 3,309 rails
     - 63,551
     - 301,338
   * - M3, V3
     - 63,551
     - 63,551
     - 193,513
   * - M4, V4
     - 0
     - 63,551
     - 193,513
   * - M5, V5
     - 22,197
     - 23,608
     - 25,079
   * - M6, V6
     - 22,264
     - 24,631
     - 32,113
   * - M7, V7
     - 56
     - 1,012
     - 85,008
   * - M8, V8
     - 49
     - 980
     - 192,080
   * - M9
     - 40
     - 0
     - 0

The V1 cuts come from the grid's connection of each M1 rail to the M2 rail on it (``add_pdn_connect -layers {M1
M2}``), one via array along the whole rail at the 0.036 um cut pitch: 317 arrays of 11,322 cuts across the die,
1,496 of 6,462 across the strip and 1,496 of 210 in the gap east of the column.

.. list-table:: Instance shapes
   :header-rows: 1

   * - Kind
     - Shapes
   * - cell pins, M1
     - 1,084,345
   * - cell pins, M2 and V1
     - 27,744 and 37,197
   * - cell obstructions, M1, M2 and V1
     - 731,953, 36,951 and 101,523
   * - slice pins, M4, M5 and M6 (eight slices, 3,730 each)
     - 6,856, 18,432 and 4,552
   * - slice obstructions
     - one a layer from M1 to M5 on each slice

Pin access covered 6,041 pins of 408 unique instances, with 12,773 access points on the slices' pins, in 4 min
47 s at a peak of 2.7 GB.

.. list-table:: Guides (953,123 on 101,197 nets of two or more pins)
   :header-rows: 1

   * - Layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Guides
     - 233,356
     - 349,658
     - 188,630
     - 69,992
     - 57,815
     - 40,062
     - 13,610

.. list-table:: Nets by pins and by span (width plus height of the guides' extent)
   :header-rows: 1

   * - Pins
     - Nets
     - Guides
   * - 2
     - 59,598
     - 343,284
   * - 3 to 4
     - 33,313
     - 382,986
   * - 5 to 8
     - 6,123
     - 94,862
   * - 9 to 16
     - 1,466
     - 59,800
   * - 17 to 32
     - 316
     - 23,692
   * - 33 or more
     - 381
     - 48,499

Spans: 58,551 nets under 10 um, 15,730 from 10 to 50 um, 26,873 from 50 to 200 um and 43 from 200 to 400 um.
The widest nets by guides are two scan-enable trees of 107 and 102 pins (346 and 345 guides). The gcell grid is
716 by 860 cells of 0.57 um. The 2,048 read-data lines over the column are 13,610 M7 guides and 25,699 M7 shapes
in the query. Nothing in the guides, pins or nets stands out against a design of 119,000 instances, and all of
them are loaded before the iterations, when the router holds under 6 GB.

Experiments
-----------

A window of the design was cut from ``5_global.odb``: the die and gcell grid shrunk to (0, 0) to (232.2, 40.5)
um, the south end of the strip up to the slice column, with the 4,169 instances inside it and the 2,186 nets
that lie wholly inside (15,010 guides). Nets that leave the window, with their instances' other pins, were
removed, and special shapes wholly outside it as well. Each copy was routed by ``detailed_route`` with the
stage's layers, under ``/usr/bin/time -v``, beside other jobs on the machine: the first two at two threads one
after the other, the last two side by side at one thread each.

.. list-table:: Window of the strip, detailed route
   :header-rows: 1

   * - Copy
     - V1 query
     - Threads
     - Iteration 0 (elapsed, CPU)
     - Iteration 1 (elapsed, CPU)
     - Peak
     - Violations
   * - as routed in run 32
     - 1,110,263
     - 2
     - 7:16, 14:10
     - 8:24, 16:26
     - 4.76 GB
     - 268, 62
   * - M1 to M2 arrays removed
     - 6,485
     - 2
     - 6:20, 12:25
     - 6:32, 12:52
     - 1.92 GB
     - 268, 62
   * - arrays split into pieces of 28 cuts, same cuts
     - 1,110,263
     - 1
     - stopped at 60% after 5:50, 3.99 GB
     - not run
     - 4.24 GB
     - not reached
   * - one cut every 0.54 um instead of 0.036
     - 80,100
     - 1
     - 9:17, 9:16
     - not run
     - 1.83 GB
     - 268

The copy as routed held 4.15 GB at the end of iteration 0 against 0.45 GB before it, and the copy without the
arrays 1.40 GB against 0.37 GB. The router's memory follows the number of rail cuts and not the size of the
array objects, since the split copy, with the same cuts in 39,465 short arrays, held as much as the original.
The arrays also cost 12% of the router's CPU time in iteration 0 and 22% in iteration 1. Both routes ended with
the same markers in both iterations (the same 62 in the report after iteration 1, in another order), so the rail
cuts changed nothing that the router reported.

The router cannot place a signal via within V1 spacing of a rail cut without breaking M2 spacing to the rail. A
signal cut lies inside its M2 pad, a rail cut lies inside the M2 rail (the cut and rail are both 0.018 um
wide), and the kit's M2 spacing and V1 spacing are both 0.018 um. The router still sees the M2 and M1 rails.

Change
------

``flow/scripts/rail_vias.tcl`` removes every M1 to M2 via of VDD and VSS before the detailed router runs and puts
each back afterwards with its via, origin and shape type. ``top_detail.tcl``, the detour session in
``top_detail_more.tcl`` and the ECO's route in ``top_eco.tcl`` use it. The database that each stage writes holds
the same grid as before: on ``5_global.odb``, the 358,968 special shapes read back identical after 3,309 arrays
were removed and put back. The grid, the router's settings and the sign-off checks are unchanged.

Whole top, bounded
------------------

The whole top was then taken through the stage's own script (``top_detail.tcl``, with and without the change)
at two threads, with ``-droute_end_iter 0`` and a watch that read the process's resident size every 30 s and
stopped it at 11 GB. Neither reached its first progress line of iteration 0 before the stop.

.. list-table:: Whole top, two threads, stopped at 11 GB
   :header-rows: 1

   * - Step
     - As in run 32
     - Arrays taken out
   * - V1 query (DRT-0033)
     - 13,709,106
     - 138,720
   * - pin access (elapsed, CPU, memory)
     - 22:27, 44:21, 2.2 GB
     - 20:40, 40:58, 2.0 GB
   * - memory after data preparation
     - 4.73 GB
     - 4.24 GB
   * - iteration 0 up to 11.9 GB
     - 3.6 min, 6.8 CPU minutes
     - 12.8 min, about 25 CPU minutes
   * - memory growth in iteration 0
     - 1.05 GB a CPU minute
     - 0.30 GB a CPU minute

::

    as in run 32     04:00:16 8704640 kB   04:00:46 9830652 kB   04:01:16 10875972 kB   04:01:46 stopped at 11882848 kB
    arrays out       03:30:02 11281884 kB   03:30:32 11517952 kB   03:31:02 stopped at 11847516 kB

With the arrays taken out, the router's memory grew 3.5 times more slowly for the same CPU time (3.1 times in
the window's iteration 0). Where it levels off on the whole top was not seen, since both runs reached the cap within 13
minutes.

Estimate for the next whole route
---------------------------------

In the window the arrays took 72% of what the router gained over iteration 0, and on the whole top its memory
grew 3.5 times more slowly without them. Should the whole route level off at the same point of its work as run
32 did, it will gain about a third of run 32's 31 GB and hold about 15 to 17 GB at its peak instead of 41.2 GB,
which leaves room for a sign-off run beside it without swap. Iterations 0 and 1 took 12% and 22% less CPU time
in the window, which would be about half an hour of the 2 h 51 min that run 32 spent on them. The whole top has
more routing for its area than the window, so the saving there is likely smaller. Both figures are estimates
from the window and from the first minutes of the whole route, and the next whole route will measure them.

A sparser grid would take the cuts away for every other tool that reads the top as well, which this run did not
examine. The grid belongs to ``top_grid.tcl``, which is being changed for the slice's supply pins, so the change
is proposed there and not made: ``add_pdn_connect -grid core -layers {M1 M2}`` with a ``-cut_pitch`` of about
0.54 um would leave about 6% of the cuts, and the window's iteration 0 ended at the same 268 violations with cuts
at that pitch. pdngen was not run with that setting, and since it changes the grid, the grid and IR-drop checks
must be run again after it.

Not run
-------

No whole detailed route was run: without the change it needs about 40 GB, and with it more than the 12 GB that
this run could use. The ECO's route and the detour session
were not run with the change, and no DRC deck, LVS or IR-drop analysis read a route made with it. The window
leaves out the slice column, the nets that cross its edge and the empty part of the strip west of the logic, so
the slices' pin access and the read-data lines were counted but not routed. Coarser gcells, fewer iterations
and the via-in-pin settings were not tried: the counts give no reason to expect much from them, and the gcell
grid comes from the global route.
