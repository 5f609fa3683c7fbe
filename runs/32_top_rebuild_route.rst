Top: the rebuild's detailed route, and a final database from it without the ECO
================================================================================

Run 30's rebuild (the slice views' 150 ps input slew budget, the channels' north VSS rails stacked) carried on
from its global route in the second build folder: ``make build/paca_vmu/5_route.odb`` at commit ed6f094 (twelve
threads, started at 19:42 UTC), then ``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route`` at commit f4db88a
for a final database and GDS without the ECO, with the decap fill of run 31. The whole sign-off run of run 31 ran
beside the route for most of it, and the router ran at a lower priority.

Detailed route
--------------

::

    violations after each iteration: 21709, 2981, 2057, 77, 29, 27, 27, 11, 11, 11, 10, 9 (seven times), 8, 8
    [INFO DRT-0267] cpu time = 31:16:26, elapsed time = 03:43:45, memory = 22685.79 (MB), peak = 41233.19 (MB)
    Total wire length = 2712815 um.
    Total number of vias = 1007917.
    detour: 0 nets in M7 shorts

The route ends at 8 markers, all on M6 against the obstructions at the slices' edges: seven at the east edge of
the column (x = 399.7 to 400.1 um, at y = 90.0, 90.7, 100.0 to 100.1 and 214.0 um) and one at the west edge (x
= 234.0 um, y = 329.2 um), on net67785, net70565, net68779, net72363 (metal spacing, end of line) and net538 (a
short with the obstruction). Run 27's route ended at 2, of the same kind and at the same edge. The second
routing session found no M7 short to detour, and no antenna violation.

Timing on extracted wires
-------------------------

From the ECO's first report, and the same in the final stage's on the final database (reports/6_final.txt):

::

    global route (run 30)      setup +0.4 ps at SS    hold +16.0 ps at SS, +7.3 ps at FF
    routed and extracted       setup -70.2 ps at SS (TNS -9.985 ns)    hold -13.6 ps at SS, -13.0 ps at FF
    final, mode shift          hold -10.2 ps at SS, -12.4 ps at FF

The loss from global route to extraction is 70 ps of setup here against 50 in run 27; run record 28 traced part
of it to the clock nets' extracted wires. Slews in the final stage's report (func, SS):

::

    583 pins over their limit: 520 slice inputs over the views' 150 ps budget (388 lane_data, 74 rd_bus,
    58 lane_row), worst u_slice_0/rd_bus[1986] at 487.1 ps; 63 top cell pins over 320 ps, worst
    place64384/A at 414.9 ps

At placement only 4 slice inputs were over the budget (run 30): the routed wires into the slices are far slower
than the placement estimate. The ECO's repair_design, which runs on the extracted wires with a 5 ps margin, is
the step meant to mend them.

Three of the nets, read from the final database (a bare ``read_db`` probe, drivers' lower-left corners):

::

    u_slice_0/rd_bus[1986]  net66467  driver place66468 BUFx6f at (60.6, 31.7) um, 6 slice pins
                                      (slices 0 to 5)
    u_slice_7/rd_bus[194]   net79015  driver place79016 BUFx4f at (60.1, 77.3) um, 6 slice pins
                                      (slices 2 to 7)
    u_slice_0/lane_data[0]  net768    driver wire768 BUFx6f at (58.5, 107.1) um, 1 slice pin

Each is driven by one buffer at the strip's west side, about 175 um west of the column's west edge, with every
slice pin at the far end of the wire; the placement stage's repair put those buffers there on estimated wires.
Why the buffers stand so far west, and whether the repair at the global route should add a second buffer on such
nets, was not examined further.

Final database
--------------

::

    final: 371597 decap cells placed
    6_final.odb  338 MB

The layout picture is ``32_top_rebuild_route.png``.

Drop on the rebuilt grid
------------------------

``signoff run signoff/paca_vmu.toml --only ir,grid -j 4 --out build/signoff/paca_vmu_ir32`` on that final
database:

::

    PASS  grid         7 of 7 items passed, 729 s
    OPEN  ir           1 of 2 items passed, 1645 s
            fail drop/VSS: 3.5016 % (at most 2), 24.5 mV at u_slice_4 (316.872, 212.733)
    [INFO PSM-0040] All shapes on net VSS are connected.

VDD passes, as before. The channels' north VSS rails, now with their via stacks, took VSS from 8.9% (62.3 mV at
a cell in a channel, runs 28 to 31) to 3.5%. The worst nodes are now the slices themselves: the voltage file
holds one VSS node for each slice, on M1 at x = 316.872 um and the y of the slice's south edge (212.733 um for
slice 4), and all eight read between 24.44 and 24.51 mV, while the channel rails' cells beside them read about
13.5 mV (DECAP_FILL_149980 at 316.278, 189.540 um). How the analysis loads each slice's current onto that node,
and so why it reads about twice the channel rail beside it, was not examined.
The miss stays open for the next floorplan change.

ECO
---

The ECO (``make build/paca_vmu/6_final.gds`` from the routed database) started at 23:37 UTC. Its repair on the
extracted wires, before its own detailed route (reports/5_eco.txt):

::

    before    slow setup_wns_ps -70.2 setup_tns_ps -9984.9 hold_wns_ps -13.6
    before    fast setup_wns_ps 265.9 setup_tns_ps 0.0 hold_wns_ps -13.0
    repaired  slow setup_wns_ps -7.8 setup_tns_ps -28.9 hold_wns_ps 11.8
    repaired  fast setup_wns_ps 265.9 setup_tns_ps 0.0 hold_wns_ps 6.1

Its detailed route had not ended when this record was written, so neither its markers nor its slews are known.

Not checked
-----------

No whole sign-off run has read this route; only ir and grid were run, on the final database without the ECO,
which is not a candidate for sign-off: it stands for the picture, the slews and the drop analysis of the rebuilt
grid. The slews and timing above are the flow's own reports, not sign-off's.
