Top: the detailed route's M6 markers at the slices' sides
=========================================================

Run 32's detailed route ended with 8 markers and run 27's with 2, all on M6 against the cover that the top puts
over each slice's M6. This record reads their shapes from run 32's routed database and router report (and run
27's for its two), finds the cause in the global router's view of that cover, and changes the cover and the
detailed router's guides at the slices' sides. The top was not routed again. The fix was tried on run 32's
global-route database in sessions outside the flow, listed at the end.

Markers
-------

The router's report of run 32 (``reports/5_route_drc.rpt``), in part:

::

    violation type: Metal Spacing
        srcs: obstruction:  net:net67785
        bbox = (399.8610, 90.6560) - (400.0320, 90.6640) on Layer M6
    violation type: Lef58SpacingEndOfLine
        srcs: obstruction:  net:net70565
        bbox = (400.0320, 90.0480) - (400.0530, 90.0800) on Layer M6
    violation type: Metal Spacing
        srcs: obstruction:  net:net68779
        bbox = (399.7970, 100.0640) - (400.0320, 100.0720) on Layer M6
    violation type: Lef58EolKeepOut
        srcs: obstruction:  net:net72363
        bbox = (400.0310, 214.0480) - (400.0320, 214.0560) on Layer M6
    violation type: Short
        srcs: obstruction:  net:net538
        bbox = (234.0000, 329.2160) - (234.1550, 329.2480) on Layer M6

The slices span x = 233.712 to 400.032 um. The detailed router's cover (``top_detail.tcl``) closes M6 from
234.000 to 399.744 um over the whole slice, and in the 0.288 um strips beside it leaves a window of the pin
±0.072 um on the track of each M6 side pin. The M6 rules of the platform's tech LEF that apply here are a width
of 0.032 um, a spacing of 0.032 um that rises to 0.072 um beside metal wider than 0.033 um at any parallel run
length (the router takes the 0.288 um cover as such metal), and end-of-line spacing 0.032 um within 0.04 um.
VIA67 has an M6 pad of 0.054 x 0.032 um, and M7 tracks lie on a 0.064 um pitch.

.. list-table:: Shapes at the markers, run 32 (um)
   :header-rows: 1

   * - Net
     - Wire and via
     - Cover beside it
     - Gap
   * - ``net67785``
     - M6 (399.872, 90.624) to (400.156, 90.656), VIA67 at (399.888, 90.640)
     - (399.744, 90.664) to (400.032, 91.192), above the window of ``ld_data[100]``
     - 0.008
   * - ``net70565``
     - M6 (400.064, 90.048) to (400.156, 90.080), VIA67 at (400.080, 90.064), pad from 400.053
     - (399.744, 89.960) to (400.032, 90.488)
     - 0.021
   * - ``net68779``
     - M6 (399.808, 100.032) to (400.156, 100.064), VIA67 at (399.824, 100.048)
     - (399.744, 100.072) to (400.032, 100.600), and the body west of 399.744
     - 0.008 and 0.053
   * - ``net72363``
     - M6 (400.064, 214.016) to (400.156, 214.048), VIA67 at (400.080, 214.032)
     - (399.744, 214.056) to (400.032, 214.584)
     - 0.021, corner
   * - ``net538``
     - M6 (233.600, 329.216) to (234.144, 329.248), VIA67 at (234.128, 329.232)
     - the body from 234.000
     - overlap of 0.155

The first four nets are read-data segments, ``rd_bus`` bit 63 of banks 17, 21, 25 and 27 (``rd_bus[1151]``,
``[1407]``, ``[1663]``, ``[1791]``), whose columns are the easternmost of the spine, at x = 398.8 to 399.5 um.
The channels carry the read-data drops on M6, and these segments' repeaters stand in the gap east of the column
(``place67786``, ``place70566``, ``place68780``, ``place72364`` at x = 400.7 to 400.8 um, beside slices 6 and
4). Each repeater's output climbs to M6 at x = 400.14 um, runs a few tenths of a micron west on M6, rises to M7
on the slice's easternmost tracks (x = 399.808 to 400.064 um) and follows the slice's east edge south to the
channel below, where it returns to M6 and runs west to its column. Run 27's ``net43953`` (``rd_bus[1659]``) did
the same beside slice 5, from M7 at x = 399.568 um, and crossed the track of ``ld_data[24]`` on its way east,
which gave its short with ``net51092``. ``net538`` drives ``u_slice_2/lane_data[851]``, an M4 pin on the west
edge at y = 324.5 um, from a buffer in the channel below slice 2. It rises to M7 at x = 234.128 um, over the
slice, runs north to y = 329.2 um, crosses the cover on M6 and comes back down at x = 233.616 um to the pin.

Cause
-----

The global router sees another cover, made by the grid script at the floorplan and inset by the slice's 0.54 um
core margin, so M6 is open to it in the cell columns over each slice's east and west edges. Its cells are
0.57 um wide and start at x = 0, so these are the columns at x = 399.00 to 400.14 um and 233.70 to 234.27 um.
In the detailed route no M6 of another net fits there. A VIA67 needs its centre 0.099 um clear of the cover
(0.072 um and half of the 0.054 um pad), so at the east edge the first M7 track that can take one is x =
400.192 um, in the next column, and the last at the west edge is x = 233.600 um. The global route of run 32 put
both ends of a drop, the M7 run and the M6 step, into those columns. The guide of ``net70565`` is typical:

::

    guide M7 (399.570, 67.830) - (400.140, 93.480)
    guide M6 (399.570, 92.910) - (401.280, 93.480)

The detailed router keeps a net's M7 within its guide, so it could only slide the via along the column. It
ended on a window's neighbouring track, 0.008 um from the cover, or on the first track past the slice's edge,
0.021 um from it, and no later iteration had a legal place to move to (11 violations after iteration 7, 9
after iterations 11 to 18 and 8 after the last two). ``net538``'s guide ran M7 in the west column and stacked
down to M4 inside the pin's own cell, where a via stack costs no M6 edge, so the inset cover did not matter to
it.

Fix
---

- The global-route stages replace the floorplan's cover with the detailed router's windows and body, with side
  strips that reach 0.669 um past each slice (``cover_slices_m6`` in ``top_route_layers.tcl``, called by
  ``top_route.tcl`` and ``top_groute.tcl``). The global router blocks an M6 edge between two cells only when a
  blockage reaches into both, so the keep-out is the 0.099 um plus one cell. The north and south margins stay
  open as before.
- The detailed-route stage makes its cover with the same procedure and no keep-out. On run 32's global-route
  database it gives the same 520 rectangles as the code that it replaces.
- Pin access: where a net's M7 guide and one of its M4 to M6 guides meet over a slice within 0.099 um outside
  and 0.54 um inside a side, the detailed-route stage adds copies of its guides in that band that reach one
  cell past the column holding the 0.099 um limit (``top_detail.tcl``).

The change takes the top from its global-route stage on, since placement and the tree do not read the cover.
It needs nothing in ``views.tcl``. The cover skips supply pins, so M6 supply pins on a slice's side
would not open windows. The floorplan's inset cover in ``top_grid.tcl`` stays as the grid and the floorplan
check use it.

Trials
------

Each session read run 32's global-route database (``5_global.odb`` in the second build folder) with the
stage's routing-layer settings and wrote into its own probe folder.

Global route. ``global_route -congestion_iterations 50 -allow_congestion`` on the whole design, with the
floorplan's cover, with a cover whose strips reach only the 0.099 um past the sides, and with the new one. The
guides were then counted in the cells over a slice in the three columns named above, for nets that have no M6 pin
on that side. A drop is a cell in which such a net has both an M7 and an M6 guide. With the keep-out, ``net70565``
reaches the channel by M4 east to x = 405.3 um and M5 south in the gap, and ``net538`` by M2 and M3 west of the
slice and M4 into its pin.

.. list-table:: Global route
   :header-rows: 1

   * - Guides
     - Drops from M7 to M6 at a side
     - Stacks from M7 to an M4 pin in its own cell
     - Overflow
     - Wire length (um)
   * - run 32's stage (after its repairs)
     - 65 (5 at east sides)
     - 108
     - 0
     - not compared
   * - floorplan's cover
     - 7
     - 47
     - 0
     - 2,872,929
   * - cover with a 0.099 um keep-out
     - 2
     - 53
     - 0
     - 2,872,207
   * - cover with the 0.669 um keep-out
     - 1
     - 51
     - 0
     - 2,876,438

At 0.099 um, ``net68779`` and ``net70565`` still drop in the column at x = 399.57 to 400.14 um, which the strip
reaches into but not past, so the M6 edge to the next column stays open. The one drop left with the keep-out
(``u_issue.g_lane[2].store_register``, slice 3's west side at y = 299.25 um) lies in the row that holds the cover's
open north margin. All three sessions give the same 27 ``GRT-0114`` underflow warnings as the stage, and with the
keep-out M6 keeps 3,110,762 of its 3,118,908 derated tracks. Each took 2.1 GB and 3 to 5 minutes.

Another session also closed M7 for the global router over the two side columns of every slice. Its resource
report gave M7 50,560,530 derated tracks against 4,894,484, with 724 ``GRT-0114`` warnings, because the M7
region adjustments of the strip and the gap underflow on a cell that the blockage has emptied. It was stopped,
and M7 is left as it was.

Detailed route. A copy of the design with only some nets kept (every other signal net and every unconnected
cell deleted, the slices and the power grid kept) was routed with those nets' own guides, the stage's cover and
21 iterations at most.

.. list-table:: Stripped detailed routes
   :header-rows: 1

   * - Guides
     - Pin access
     - Nets
     - Router violations at the end
     - Time
   * - run 32's stage
     - none
     - the 5 nets with markers and 3 more with drops at a side
     - 4 (21 iterations)
     - 26 min
   * - cover with the keep-out
     - widened guides
     - the same 8 and the 49 others with a drop or stack at a side
     - 0 (after iteration 6)
     - 19 min
   * - cover with the keep-out
     - none
     - the same 57
     - 0 (after iteration 9)
     - 25 min

The first reproduces the fault without any other net in the way:

::

    violation type: Short
        srcs: net:net67785 iterm:u_slice_6/ld_data[100]
        bbox = (399.9250, 90.5600) - (400.0320, 90.5920) on Layer M6
    violation type: Short
        srcs: net:net70565 iterm:u_slice_6/ld_data[99]
        bbox = (399.9250, 91.2640) - (400.0320, 91.2960) on Layer M6

In the second, the stage's own code marked 50 drops and widened 237 guides, and none of the four read-data nets
has an M7 wire east of x = 399.27 um beside slices 4 to 6. Without the widened guides the same nets also end
clean, three iterations later and with 20 violations after iteration 4 against 5. The keep-out is therefore what
removes the fault, and the widened guides give the router room for the stacks onto M4 pins that remain. On the
whole design the stage's code took 15 s and widened 397 guides for 101 drops.

Not run
-------

The top was not routed again, so whether the next route ends without markers is not known from a full run. The
global routes above read no constraints, so the clock nets were routed as signal nets on M2 to M7 and the
route stage's repairs were not repeated. The stripped detailed routes have no other nets, so they show where a
legal route exists within the guides, not how the router shares the tracks with 100,000 other nets. The stage
scripts themselves were not run; the trials called the same procedure and the same lines of the detailed-route
stage from sessions of their own. The cover's north and south margins, still open to the global router, were
not closed, and the one drop left there relies on the widened guides. No sign-off check was run.
