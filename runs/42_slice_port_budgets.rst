Slice: port budgets from the top's arrivals, rebuilt from a clean build folder
==============================================================================

The slice had been signed off against provisional budgets: 350 ps for ``lane_*`` and 250 ps for the grant,
return and emit controls, while the routed top of run 32 delivered the request bus up to 692 ps after the
slice's mean clock arrival and the controls up to 558 ps. Flat timing passed only because the slice's own part of
those paths was short, and the slice's sign-off could not see that the same part of the cycle was promised to
both levels. The budgets of ``constraints/vmu_slice.sdc`` and ``signoff/vmu_slice.toml`` are now set above the
top's arrivals, and the slice is closed against them:

.. list-table::
   :header-rows: 1

   * - Ports
     - Before (ps)
     - Now (ps)
     - Top's arrival (ps)
   * - ``lane_*``
     - 350
     - 700
     - 692 routed (run 32), 605 placed (run 43)
   * - ``grant_*``, ``emit_*``
     - 250
     - 580
     - 558 routed (run 32)
   * - ``ret_*``
     - 250
     - 400
     - register beside the slice's pins
   * - ``rd_bus*``
     - 561
     - 600
     - 573 placed (run 43)

The other budgets are unchanged. The build folder was empty, so the slice was built again from synthesis at the
same thread counts: 10,426 cells, start utilization 52.9%, die 166.32 x 49.68 um.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Stage report
   * - setup and hold after placement, ideal clocks (ps)
     - +30.4, -13.9
   * - setup and hold after the tree (ps)
     - +8.9 (``ret_bank[8]`` to a reorder-buffer word), +27.5; FF hold +12.0
   * - setup and hold at the route stage, global-route wires (ps)
     - -1.9 (TNS -2.8), +31.1; FF hold +9.8
   * - router violations at the end of the route stage
     - 0

The ECO stage stopped twice. Its incremental detailed route ended in the second optimization iteration with

::

    [ERROR DRT-1231] Pin banks\[3\].u_bank.request_data\[60\]/SE does not have access point
    [ERROR DRT-1231] Pin lanes\[1\].u_rob.entries\[3\].word\[32\]/D does not have access point

on cells that the repair had not touched. The router's error ends the process, so it cannot be caught and the
route repeated in the same session. With every signal wire removed after the repair and the whole slice routed
again from its guides, the route ended at 0 violations, but the new wires moved single paths against the extracted
ones that the repair had used: the final database read setup -2.8 ps on ``rd_local[192]`` and hold -1.6 ps at FF.
A second round that repaired those and routed the changed nets incrementally stopped again with DRT-1231 (the
second pin above). A repair to 15 ps past the slice's setup and hold margins before the whole reroute reached
+21.0 ps of setup and +27.0 ps of hold on the extracted wires, with 437 hold buffers (+4.8% of area), and then the
incremental global route stopped with ``GRT-0232`` (congestion too high). The ECO is left at the slice's own
margins with the whole reroute (``flow/scripts/eco.tcl``), the version that reached a final database, which
therefore misses setup by 2.8 ps and hold by 1.6 ps in the final stage's report.

.. list-table::
   :header-rows: 1

   * - ECO
     - setup at SS (ps)
     - hold at FF (ps)
     - router violations
   * - incremental route, twice
     - stopped, DRT-1231
     - stopped
     - not reached
   * - whole reroute, slice margins
     - -2.8 (``rd_local[192]``)
     - -1.6
     - 0
   * - whole reroute, margins +15 ps
     - +21.0 before the route
     - +27.0 before the route
     - global route overflow

What was not run: no ECO variant closed, so the slice has no final database that meets its budgets, no views
from one, and no whole sign-off run on the new budgets. The slice's last sign-off on record (run 36) is on the
old budgets. The next fix to try is an ECO that repairs on the wires of its own whole reroute, a second round
after the first, with a router that does not stop (the incremental second round stopped with DRT-1231 too). The top's flat timing on both levels' final netlists, which checks every interface against these
budgets, needs a routed top.
