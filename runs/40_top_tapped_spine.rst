Top: the candidate rebuild with read-data taps, to its global route
===================================================================

The rebuild that carries every closure fix made so far, from the top's synthesis to its global route, at commit
18443b0 in a build folder of its own: ``make build/paca_vmu/5_global.odb`` with eight threads. Beside run 39's
second placement it adds a BUFx3 tap beside each of the slices' 16,384 ``rd_bus`` pins, so that the read-data line
carries only the taps' inputs and not the slices' 6.8 fF each (specification, Floorplan and Derived sizes), and
the channel rows are filled from the slice edge, each cell within 1.5 um of its pin.

::

    request trunks: 1232 BUFx12f_ASAP7_75t_L cells between slices 3 and 4, 18 rows deep at most
    read-data spine: 6656 drivers and repeaters and 16384 taps on 23040 nets, 14 rows deep at most
    arbitration loop: 2043 registers and 18285 logic cells (15474 to SLVT), 2461 um2 for a 64.0 um square

The spine's 23,040 cells stand in at most 14 rows (3.8 um) below each slice's south edge
(``40_top_spine_channel.png``, the channel between slices 1 and 2 over x = 232 to 262 um; the layout picture of
the placement is ``40_top_place_tapped.png``).

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - run 39, second
     - this run
   * - setup after placement repair (ps)
     - +65.9
     - +64.2
   * - worst slew at an ``rd_bus`` pin, placement estimate (ps)
     - 262.4
     - 38.8
   * - latest arrival at an ``rd_bus`` pin, ideal clocks (ps)
     - 575.6
     - 524.7
   * - latest arrival at a ``lane_*`` pin, ideal clocks (ps)
     - 588.2
     - 603.5
   * - pins over their slew limit after placement
     - 5,227
     - 3
   * - setup and hold after the tree (ps)
     - -12.4, +6.1
     - +11.3, +6.0
   * - design area (um2)
     - 77,498
     - 78,928
   * - setup and hold at the global route (ps)
     - +9.0, +4.5
     - -61.1 (TNS -70.2, 2 endpoints), -2.5
   * - overflow and wire length at the global route
     - 0, 2,939,324 um
     - 0, 3,004,939 um
   * - ``rd_bus`` pins over 150 ps at the global route
     - 1,661, worst 579.2 ps
     - 0, worst 40.5 ps

The global route has no overflow, and its estimate gives every slice input a slew within the views' budget:

::

    gr spine: worst rd_bus slew 40.520889 at u_slice_6/rd_bus[638], 0 pins over 150
    gr request: worst lane slew 149.238235 at u_slice_6/lane_data[555], 0 pins over 150
    u_slice_7/rd_bus[194] (vmu_slice)    1216.58 1277.69  -61.10 (VIOLATED)
    u_slice_6/rd_bus[194] (vmu_slice)    1216.73 1225.84   -9.12 (VIOLATED)
    u_slice_7/lane_data[781] (vmu_slice) 1342.16 1299.93   42.23 (MET)

Only two endpoints fail setup, both on read-data bit 194 from slice 0, and the stage's setup repair cannot touch
them because the spine's nets are dont_touch. The path shows why: each of its three two-channel segments takes 84
to 90 ps of wire with 250 to 270 ps of slew at the next repeater, where the repeated-line model gives about 35 ps.
Its guides hold no M7 at all:

::

    rd_spine_194_2 guides 23: M1 2.28 M2 42.74999999999999 M3 124.25999999999999

Bit 194 lies 7 um inside the column's west edge, and the global router took its vertical segments on M3 through
the strip west of the column, with short M2 pieces out of the channels and back, instead of M7 over the slices.
Of the spine's 6,656 segments, 421 have no M7 guide in this run (509 in run 39's second placement without taps),
and 46 tap and repeater inputs on them read over 320 ps. The other 6,235 carry 800,721 um of M7 guides, and on
them the crossing meets its share. Keeping every spine segment on M7 is the next fix, and it must be made in the
global route's layer choice or by blockages that leave the request taps their access. Hold is repaired by the
ECO on extracted wires.

What was not run: the detailed route, the ECO, the final stage and any sign-off check on this database. The
slice port budgets are unchanged (run record 36); they are set from this top's arrivals once it is routed.
