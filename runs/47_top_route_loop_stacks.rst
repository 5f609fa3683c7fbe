Top: detailed route without rail stacks in the arbitration loop's square
=========================================================================

Run 46's detailed route on run 45's top kept most of its markers in one patch of the arbitration loop's square
and was stopped unfinished. This run reads the cause on run 46's global-route database (``5_global.odb``), takes
the supply's via stacks out from under the M7 columns in that square, and routes the same database again:
``make build/paca_vmu/5_route.odb`` at fourteen threads, alone on the machine, from 21:40 UTC on 29 December.

Cause
-----

The router's report after run 46's iteration 8 (written at 20:09 UTC, after the iteration 7 that run record 46
gives last) held 368 markers, 358 of them in x = 134 to 138 um and y = 240 to 250 um. In 2 um bins::

    y \ x   134   136
    248      30     9
    246     101    16
    244      27     1
    242      75    12
    240      78     5

That is the place of one M7 column of the top's grid: its VSS strap at x = 134.888 to 135.176 um and its VDD
strap at 135.400 to 135.688 um (probe of ``5_global.odb``). The grid joins every M2 rail to the column by a
stack of vias with pads on M3, M5 and M6, one stack every 0.54 um for each net, so a stack every 0.27 um along
the column, and each M3 pad is as wide as its strap. No M3 track over the 0.8 um band is free, and cells under it
or beside it reach their pins only on M2 across the band. Run 46's earlier markers lay along the column at x =
115.2 um as well (iteration 2: 701 of 1,270 in the patch, and others at x = 115.0 um and beside the M5 straps at
x = 90.0 and 100.1 um), and the router cleared those.

The same column runs over rows of lower density elsewhere. Cell area over the rows, from ``5_global.odb``:

.. list-table::
   :header-rows: 1

   * - Window
     - Cells
     - Rows covered
   * - under the column's stacks, x 135.3 to 136.3 um, y 239 to 250 um (the marker patch)
     - 110
     - 79.5%
   * - beside it to the west, x 133.3 to 135.3 um, y 239 to 250 um
     - 175
     - 85.7%
   * - under the stacks, y 215 to 235 um (same column, no markers)
     - 159
     - 66.2%
   * - beside it to the west, y 215 to 235 um
     - 238
     - 56.4%
   * - under the column at x = 115.2 um, y 239 to 250 um
     - 65
     - 58.3%

Signal pins per um2 were about the same across the loop's square (16.6 on average, 16.9 in run 46's larger
patch, 17.3 south of it), so it is the band of stacks where the rows are fullest that the router could not
clear. The patch holds 229 of the loop's scan flops and 50 of the hold buffers that the global-route stage added.

The picture shows the 368 markers (red) at their own size over the cells' outlines, the M3 pads of the supply's
stacks (blue) and the M7 straps (green, hollow), over x = 128 to 142 um and y = 238 to 252 um, drawn with
``flow/scripts/top_markers.py`` and its new ``window`` argument on the placement DEF.

.. image:: 47_top_route_stack_wall.png

Change
------

``flow/scripts/top_loop_stacks.tcl``, sourced by the first routing session (``top_detail.tcl``), takes out every
supply via with its bottom on M2 to M5 under an M7 strap inside the loop's square (the bounding box of its
registers), with the stacks' M3 to M6 pads, and the M6 to M7 vias that do not land on an M6 strap. On
``5_global.odb`` that was 3,360 vias and 2,016 pads under six straps, in the square x = 79.9 to 145.3 um, y =
208.2 to 272.7 um; 24 vias from the columns onto M6 straps stay. The rails in the square take their supply from
the M5 straps every 10.08 um through the stacks there, which were not changed, so a rail's feeds stand 10.08 um
apart in place of 5.04 um. An estimate of what that costs, not an analysis: M1 and M2 rails in parallel at the
platform's 70.4 and 46.2 ohm per um give 28 ohm per um; run 31's top drew 262.4 mW, of which the eight slices
about 198 mW (24.79 mW each, run record 35), so about 92 mA at 0.7 V over 10,797 um2 of top cells, 8.5 uA per um2
of cell area, or 2.9 uA per um of rail at the square's 64% of the rows, taken twice as a margin: 6 uA per um.
Midway between two feeds a rail then drops i r L^2 / 8, about 2.1 mV at 10.08 um against 0.5 mV at 5.04 um, so
about 1.6 mV more, against a limit of 14 mV (2% of 0.7 V) and 12.6 mV at the worst node in run 35's analysis,
which lies at the core's west edge and not in the square. Sign-off's ir check on the final database judges it.

The global route was not run again. Its guides were made with the stacks present, so they do not use the tracks
that the change frees.

Detailed route
--------------

The first routing session (``top_detail.tcl``) ran from 21:47 to 00:18 UTC, after a first start at 21:40 that was
stopped after seven minutes to correct a comment in ``top_loop_stacks.tcl``, since the stage's stamp hashes it.
Its log::

    detail: 21 M7 column blockages removed
    loop stacks: square 79.9 208.2 to 145.3 272.7 um, 6 M7 straps, 3360 vias and 2016 pads taken out
    detail: 355 drops from M7 over a slice edge, 2750 guides widened
    rail vias: 3309 M1 to M2 arrays taken out for the router
    [INFO DRT-0267] cpu time = 29:40:12, elapsed time = 02:24:01, memory = 20137.28 (MB), peak = 25500.19 (MB)
    Total wire length = 2809010 um.
    Total number of vias = 1113409.

.. list-table:: Markers after each iteration (the router's report after each)
   :header-rows: 1

   * - Iteration
     - Run 46
     - In the loop's square, run 46
     - This run
     - In the loop's square, this run
   * - 0
     - 7,202
     - 5,504
     - 5,231
     - 3,435
   * - 1
     - 6,204
     - not counted
     - 4,389
     - not counted
   * - 2
     - 1,270
     - not counted
     - 272
     - 224
   * - 3
     - 842
     - not counted
     - 35
     - not counted
   * - 4 to 6
     - 499, 433, 392
     - 380 after iteration 6, in the patch
     - 5, 4, 4
     - not counted
   * - 7 to 19
     - 388 and 368 after iterations 7 and 8, then stopped
     - 358 after iteration 8, at the column
     - 1 from iteration 7 on
     - 0

Iteration 0 ended at 23:31 UTC, 1 h 44 min after the start with the session's setup, and each later iteration
took 23, 15, 4 and then under 2 minutes. The one marker left is of the kind that run records 32 and 34 describe,
a short on M6 between a read-data net and the cover over a slice's M6 at the slice's west edge::

    violation type: Short
        srcs: obstruction:  net:rd_spine_1607_4
        bbox = (234.0000, 215.4240) - (234.1550, 215.4560) on Layer M6

The net runs on M7 in the cell column over slice 2's west edge (x = 233.70 to 234.27 um, guides widened west to
232.56 um by the first session) and drops to M6 to run west. The second session found no M7 short and copied
the first session's report; ``check_antennas`` found no net or pin violation.

The ECO's route now takes such nets again: ``flow/scripts/top_eco_markers.tcl`` reads the route's report, and
every net in a marker against an obstruction gets copies of its guides widened by four global-route cells on
either side and loses its wires before the ECO's detailed route (``top_eco_route.tcl``).

Timing on extracted wires
-------------------------

The ECO stage (``make build/paca_vmu/5_eco.odb``, 00:26 UTC) extracted the routed top and reported, before any
repair (``reports/5_eco.txt``)::

    before slow setup_wns_ps -72.0 setup_tns_ps -54194.5 hold_wns_ps -18.6
    before fast setup_wns_ps 280.0 setup_tns_ps 0.0 hold_wns_ps -11.5

The global-route stage had read +7.5 ps at SS (run 46), so setup lost 79.5 ps from the global route to extraction;
run 32 lost 70.6 ps the same way (+0.4 to -70.2 ps). All 1,362 endpoints below zero at SS lie in the arbitration
loop: 1,017 of them are ``onehot_register`` bits of the replay slots, 160 ``bank_register`` bits, and the rest
the slots' ``active`` and ``masked`` registers, ``select``, ``select_old`` and ``slot_pending`` (a probe of the
extracted top with ``report_checks -format end``, by endpoint name). The worst path runs from
``u_replay.select_old[26]`` to ``u_replay.g_slot[1].g_lane[12].onehot_register[17]`` through 24 cells, as at the
global route, where it read +8.9 ps. Along it, three stages grew most: ``clone32674`` (fanout 13) from 50.0 to
81.7 ps, ``_65015_`` with the wire from a buffer of fanout 21 before it from 120.7 to 141.0 ps, and ``_69333_``
with its input wire from 110.7 to 126.4 ps. The capture register's clock arrived 84.7 ps before the launch
register's (676.5 against 591.8 ps of clock network delay, with 41.9 ps of reconvergence pessimism credited); the
global route's report of the same path (``reports/5_route_global_setup.txt``) gives the launch at 696.9 ps, and
its capture clock was not read.

The stage's repair on the extracted wires (``top_eco.tcl``), from its log::

    repair_design: 970 slew violations, 998 buffers inserted, 24 cells resized
    repair_timing -setup: 1,358 endpoints, WNS -65.6 -> -5.2 ps, end TNS -44,122 -> -48.4 ps; 312 cells
      resized (168 up, 144 to another Vt), 130 pin swaps; 144 endpoints left below zero
    repair_timing -hold: 97 endpoints, -32.4 -> +6.1 ps, 83 buffers
    detailed_placement: 80,301 cells, at most 2.0 um moved
    eco: 3748 nets rerouted

    repaired slow setup_wns_ps -5.2 setup_tns_ps -48.4 hold_wns_ps 6.2
    repaired fast setup_wns_ps 280.0 setup_tns_ps 0.0 hold_wns_ps 6.1

The repair's first WNS (-65.6 ps) differs from the report's -72.0 ps, because the stage's repair_design and clock
leaf repair come before it.

ECO route
---------

The ECO's detailed route (``top_eco_route.tcl`` through ``eco_retry.tcl``) began at 01:09 UTC on the repaired
database, with the 3,748 rerouted nets and ``rd_spine_1607_4`` without wires, and held 23 to 24 GB. Its first
try stopped at 03:08 UTC, in its third iteration::

    [INFO DRT-0199]   Number of violations = 24548.     (iteration 0)
    [INFO DRT-0199]   Number of violations = 2148.      (iteration 1)
    [ERROR DRT-1231] Pin u_issue.g_lane\[5\].data_register\[30\]/SE does not have access point

``eco_retry.tcl`` began a second try with that pin's net unrouted, which was stopped at landing. So the ECO's
route on the top is about as long as a whole route, and no routed ECO database exists yet. The pin is now listed
in ``flow/top_eco_access.txt``, which the route reads as the slice's ECO reads ``flow/eco_access.txt``, so that a
new session does not meet the same stop after two hours, and the router writes its report after every iteration.
The make rules now split the stage: the repair writes ``5_eco_repaired.odb`` as a stage of its own, and the ECO's
route is a second stage on it, so that a new session starts the route again without the 43 minutes of
extraction and repair.

What was not run
----------------

The end of the ECO's detailed route, the final stage, the GDS, sign-off, flat timing across both levels, the
routed arrivals at the slice pins and the bounded revision's ECO on this top. The drop of the thinned grid in the
loop's square was estimated only, not analysed.
