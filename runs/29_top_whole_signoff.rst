Top: a whole sign-off run on run 28's final database
====================================================

``signoff run signoff/paca_vmu.toml -j 10 --out build/signoff/paca_vmu --record``, whole, both modes, on run 28's
final database and GDS (run 27's route, the grid's M6 straps over the slices removed, no ECO), with the pending
rows of commit 41cdf92. The run started at 12:48 UTC with ten cores. Run 30's rebuild ran beside it from 13:17
(placement, tree and global route, at most 5 GB), and run 30's detailed route from 16:24 to 16:59 (36 GB, with
19 GB of the machine in swap).

Verdict
-------

::

    N/A   rebuilt, frozen (nothing listed), antenna (the kit has no antenna rules)
    PASS  lock, size, design, structure, bench, equiv, rtl, coverage, gatesim, mutants, crossings, placement,
          power, grid, macros, drc, parasitics, corners
    OPEN  electrical  slew: 70 pins over 0.32 ns at SS, 13 at TT, 5 at FF, in both modes; worst place41178/A
                      0.3743 ns at SS
    OPEN  slack       setup/func/SS -0.050172 ns, u_replay.select_old[18]/QN to
                      u_replay.g_slot[1].g_lane[11].onehot_register[26]/D, 662 of 45129 endpoints, 12.88 ns in all;
                      hold -0.008566 ns at SS, -0.007647 at TT, -0.006085 at FF in both modes, req_data[41] to
                      u_ingress.g_entry[0].data_register[41]/D, 4 endpoints each
    OPEN  lvs         shorts: 1 shorts: net43953 to net51092
    OPEN  ir          drop/VSS: 8.8977 % (at most 2), 62.3 mV at place47117 (356.4, 310.5); VDD passes
    FAIL  clocks, sdc, constrained, exceptions   every item passes except the stale pending row of each
          ("nothing fails under the pending row ...: remove the row"); the rows are removed
    (not reported when the session's work was committed, 6 h 30 min into the run: levels, goals, routing and the
    record; the routing check was then re-running the router's checker tile by tile, tile17 in eight steps and
    tile21 in three so far)

Time
----

Seconds from the start at which each check reported (from the run's log), and the steps read from its folder:

::

    size 142, design 151, structure 198, bench 224, equiv 224, rtl 240, coverage 241, gatesim 549, mutants 689,
    crossings 765, placement 3355, power 3755, grid 4934, macros 6829, drc 7400, electrical 7962,
    parasitics 7967, slack 7970, corners 7970, lvs 8696, ir 9847
    timing audit, mode func at SS     15:32 to 17:13 UTC (single-threaded)
    timing audit, mode shift at SS    17:13 to 19:02 UTC (single-threaded)
    exceptions, clocks, constrained, sdc   reported at 22,010 to 22,015 s, after the audits
    routing, tile steps               tile17 and tile17-1 to -3 by 15:17; tile17-4 to -7 from 18:55; tile21 and
                                      tile21-1 to -2 from 19:07, about four minutes each

The run's OpenROAD steps (the static timing of each mode and corner, grid, ir, routing, the audits) ran one at a
time, while its other tools ran beside them. The command estimates the memory of each OpenROAD step from the size
of the routed database, and this one is 1.1 GB, of which about 0.9 GB are 4,137,038 filler cells in the mostly
empty strip (4,086,728 of them FILLER_ASAP7_75t_L). The platform's decap cells would fill those gaps with
462,462 cells and give a 283 MB database (a trial outside the flow on run 27's route, with check_placement
passing), but the command's layout guide warns that decap cells added after routing can break spacing to wires,
and the trial was not checked against the wires. The final stage therefore still fills with fillers only (commit
920a985 put decaps in and c0544d3 took them out); decaps placed before the detailed route are not made.

What it adds to run 28
----------------------

The database is run 28's, so every figure that both runs reported is the same to the last digit: electrical,
slack, lvs and ir. drc and macros pass now that their stale pending rows are gone (run 28 removed them). clocks,
sdc, constrained and exceptions, which no whole run of the top had reported before, pass on every item of their
own; each failed only on its pending row, which said that run 28 had not reported it, and those rows are removed.
constrained notes that rst_n is timed by set_max_delay alone, with no port budget. The IR
miss's cause and fix are in run records 28 and 30; the views' input slew, which makes slack at the slice inputs
optimistic here, is fixed in the views of run 30.

Not checked
-----------

The DRC deck draws a sample of windows (410 of the die's 2,050 in this run); the rest of the layout was not
examined by it. LVS traces the GDS's metal and vias to the cells' pins and extracts no device, and it does not look
inside the slices (the slice's own whole run checks them). Timing is on the slices' views as written for run 28
(no input slew, see run record 28), not flat; flat timing is the project's own check, run on this database in
run 28.
