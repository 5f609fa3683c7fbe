Top: floorplan, placement, clock tree and global route on the signed-off slice's views
======================================================================================

The top was built again from its floorplan on the views of run 44's slice, which passed its whole sign-off on
the port budgets set from the top's arrivals, at the committed thread counts (eight for these stages), with the
changes of runs 30 to 43 (repeated buses, the loop's SLVT cluster, the fitted wire estimate, the slice abstract's
pin rects under the M7 columns, M3 and M5 closed beside the column).

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - run 43 (trial, views before the slice's ECO)
     - this run
   * - setup and hold after placement repair, ideal clocks (ps)
     - +69.4, not recorded
     - +69.3, +3.2
   * - latest arrival at a ``lane_*`` pin, ideal clocks (ps)
     - 604.6
     - 612.1 (``u_slice_0/lane_data[122]``), worst slew 150.2 ps
   * - latest arrival at an ``rd_bus`` pin, ideal clocks (ps)
     - 572.6
     - 585.5 (``u_slice_7/rd_bus[192]``), worst slew 27.7 ps
   * - design area after placement (um2)
     - 78,877
     - 78,862
   * - setup and hold after the clock tree (ps)
     - not run
     - +12.1, +7.1; FF hold +5.8
   * - port registers' mean latency, slow corner (ps)
     - not run
     - 656.2; the slices' registers 11.0 ps later than the top's
   * - global route: overflow, wire length
     - 0, 2,930,682 um (trial)
     - 0, 2,988,785 um
   * - spine segments without an M7 guide at the global route
     - 15 (trial)
     - 17

The arrivals at the slice pins lie below the slice's budgets (700 ps for ``lane_*``, 600 ps for ``rd_bus``), by
87.9 and 14.5 ps, with ideal clocks and estimated wires. One request-bus pin reaches 150.2 ps of slew against the
slice views' input slew budget of 150 ps at placement; the route stage's repair works to the views' limit.

The global-route stage's hold repair on placement wires took mode func from -13.3 to +15.0 ps and mode shift from
-6.8 to +15.0 ps before the route.

.. image:: 45_top_place_signed_slice.png

What was not run: the end of the global-route stage, whose setup and electrical repair on global-route wires was
still running when the session had to land, so that stage has no report and no database; and the detailed route, ECO, final stage, sign-off and flat timing across both
levels. The top's detailed route took 3 h 44 min at twelve threads in run 32, more than the session had left.
