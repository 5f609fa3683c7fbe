Top: global route with M3 and M5 closed beside the column
=========================================================

In run 40 the global route took 421 of the spine's 6,656 segments off M7, on M3 through the strip beside the
column, and bit 194 missed setup by 61.1 ps. A reduced model of the column (four blocked partitions, M7 strap
pairs at 20.16 um, a few hundred spine bits at 80 to 90% of the free M7 tracks) showed the cause. Beside the
column the router's two-dimensional stage counts M3, M5 and M7 as vertical room, and over a slice M7 alone, so the
bits within about 10 um of either edge of the column take a short detour beside it, with no overflow. In the model,
closing M3 and M5 at the partitions' heights in a band wider than that spill kept all but a few bits on M7, while
a partial adjustment of 0.5 changed nothing. ``-resistance_aware`` also kept them on M7, but ran 9 to 23 times
slower there, and was not taken.

The top's global route now closes M3 and M5 at the slices' heights west of the column over 12.96 um (the request
band and half a grid unit) and over the east gap (``flow/scripts/top_route_layers.tcl``), and each global-route
stage lists the spine segments without an M7 guide.

The trial ran the top's floorplan, placement and trial global route (``flow/scripts/top_groute.tcl``) at eight
threads on the files of commit 8142be2, in a build folder of its own, on the slice views of run 42's
routed slice before its ECO, because the ECO was still running. The slice's outline, pins and obstructions are
those of its final database, and its timing models differ from the final ones by the ECO's repair.

::

    spine segments 6656, without an M7 guide 15
    M7             4894484       1521360           31.08%             0 /  0 /  0
    Total         23282256       4827035           20.73%             0 /  0 /  0
    worst slack max 30.5
    worst slack min 3.6

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - run 40
     - this run
   * - setup after placement repair (ps)
     - +64.2
     - +69.4
   * - latest arrival at an ``rd_bus`` pin, ideal clocks (ps)
     - 524.7
     - 572.6
   * - latest arrival at a ``lane_*`` pin, ideal clocks (ps)
     - 603.5
     - 604.6
   * - spine segments without an M7 guide
     - 421
     - 15
   * - overflow and wire length at the trial global route
     - not run
     - 0, 2,930,682 um
   * - setup and hold at the trial global route, ideal clocks (ps)
     - not run
     - +30.5, +3.6

Of the 15 segments, one has no route beyond its pins' gcell. The other 14 still run the height of one or two
slices on M3, ten of them in the strip just west of the band, 13 to 17 um from the column, and four in the last
gcell at the die's east edge, which the region does not reach. They are few enough for the setup above, and their slews at the taps were not read.

What was not run: the clock tree, the route stage and everything after it on this placement. The trial's
placement is not the candidate's, since the slice's final views change the placement's timing inputs.
