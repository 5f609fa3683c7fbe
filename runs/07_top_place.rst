First top placement and global route
====================================

``make paca_vmu-place`` and ``make paca_vmu-groute`` with the first versions of the top scripts (committed with the
fixes below in d445e1f) and the floorplan of run 05, 8 threads. Global placement is timing-driven at a density of
0.60, the sixteen chains are stitched after it, and ``repair_design`` and ``detailed_placement`` follow. Timing is
at SS with estimated wires, 5% derate, 30 ps uncertainty, scan flops and clock gates in place and ideal clocks,
hold at FF. The slice models are estimates from the placed slice (run 05).

Constraints
-----------

The first attempt stopped at the unconstrained-endpoint check::

    Warning: There is 1 unconstrained endpoint.
      u_reset_sync.first_stage/D

The path from ``rst_n`` was bounded by ``set_max_delay`` alone, and the timer counts an endpoint reached only from
an unclocked port as unconstrained. ``rst_n`` now has a zero input delay on ``clk``, which leaves the 500 ps bound
in charge of setup and the hold check off. Early sign-off of the netlist still passes ``sdc``, ``constrained``
and ``exceptions``, noting ``timed by set_max_delay alone, with no port budget: rst_n``. The top constraints also
set the kit's 320 ps slew limit for the design, because the slice models carry none and the read-data bus runs
from model to model.

Placement
---------

``build/paca_vmu/reports/3_place.txt``::

    worst slack max -42.9
    tns max -1183.3
    worst slack min 15.5
    Design area 74560 um^2 37% utilization.

``repair_timing`` on this placement later counted 76 failing endpoints. The twenty worst are lane selects, slot 1
lane clock gates and a slot valid bit of ``u_replay``, all in the arbitration loop. The worst path runs from
``u_replay.select[25]`` to ``u_replay.select_old[20]`` through 22 cells and reaches the flop at 1,086.4 ps. Its
wires add about 45 ps, but two stages lose more to weak drivers::

     7   11.7  112.6   65.2  141.5 v _33748_/Y (INVx1_ASAP7_75t_L)
     1    8.1   75.9   61.0  667.2 v _61260_/Y (AND4x1_ASAP7_75t_L)

The slot and arbiter registers (1,949) stand in the strip against the column from x 178.4 to 231.4 um and from
y 191.7 to 311.6 um, centred on mid-height. They reach 120 um north to south, twice the plan's 60 um, because the
grants and lane selects pull them toward the rows of the slices that they feed.

.. image:: 07_top_place.png

The cells gather against the west side of the column, most of them at mid-height, with a small group beside each
slice row for its lanes' payload entries. The channels hold the read-data repeaters.

Broadcast buses
---------------

``build/paca_vmu/reports/3_place_buses.txt``::

    read-data spine, rd_local to rd_bus
      bits 2048, repeaters 6266, per bit 3 to 4
      repeaters by region: strip 1, channels 6251, margins 0, east gap 14, over a slice 0
      at the slice pins, slow corner: worst slew 201.3 ps, latest arrival 501.2 ps, worst slack 293.2 ps
    request bus, issue registers to lane pins
      bits 1232, repeaters 6078, per bit 4 to 8
      repeaters by region: strip 5555, channels 523, margins 0, east gap 0, over a slice 0
      at the slice pins, slow corner: worst slew 286.1 ps, latest arrival 664.0 ps, worst slack 259.4 ps

Each read-data bit is a chain of three or four buffers, one every two slices, in the channels. The repeaters of
both buses are inserted by the timing-driven global placement and kept. There are 12,344 of them, against the
4,000 to 6,000 of the plan, but both buses keep over 250 ps of slack and stay under the slew limit.

Global route
------------

The first route lowered M7 over the slice column by ``set_global_routing_region_adjustment``. It was stopped after
30 minutes in maze routing without an end in sight. A route with two congestion iterations showed why::

    M7         Vertical      3465827      111924633        -3129.38%
    [WARNING GRT-0114] Underflow in reduce: cap, reducedCap: 0, 65528

The region adjustment underflowed on gcells of zero M7 capacity over the slices, about a thousand times. With M7
lowered for the whole layer instead, the capacity came out right and the overflow stayed::

    M3             4550160       1521685           33.44%             4 / 19 / 597113
    M5             3407586       1016867           29.84%             3 / 18 / 410568
    M7             3060496        312577           10.21%             3 / 13 / 5029
    Total         20649062       4472965           21.66%            35 / 57 / 1028687

A route with M7 not derated at all put 1,373 um of M7 and 562,000 um of M3 and M5 over the slices, and the
congestion report gives every vertical gcell over a slice a capacity of zero. The global router closes the layer
above a macro's topmost obstruction as well as the obstruction's own layer, so the abstract's M6 cover took away
M7, the only layer that the top has over a slice. The spine detoured around the column through the strip and the
east gap, and the rest was forced onto M3 and M5 over the slices. Routes of the same placement with modified copies
of the abstract confirm it:

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - M7 resources
     - M7 over the slices
   * - obstructions on M1 to M6
     - 3,465,827
     - closed
   * - M6 obstruction inset by 1 um
     - 3,550,126
     - closed
   * - obstructions on M1 to M5
     - 5,143,890
     - open
   * - obstructions on M1 to M5, top routing blockage on M6
     - 5,143,890
     - open, M6 closed

Fixes for the next run
----------------------

- The slice abstract leaves out its M6 obstruction, and the top grid script places an M6 routing blockage over
  every slice, inside the slice's 0.54 um core margin. The floorplan check counts the blockages.
- The M7 adjustment is 0.05 for the layer, and the strip and the east gap get a region adjustment of 0.21, which
  brings them back to the stock quarter. Over the column the spine then has 95% of the free tracks.
- ``repair_timing -setup`` runs once after legalization, for the weak drivers of the loop, followed by a second
  legalization.

Not checked
-----------

The first global route has no per-layer table, since it was stopped. Hold is against an ideal clock and was not
repaired.
