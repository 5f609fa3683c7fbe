Top: final database without the grid's M6 straps over the slices, and a whole sign-off run to its end
=====================================================================================================

``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route`` from run 27's routed database (its stamp inputs are
unchanged), with the final stage now removing the top grid's M6 straps over the slices
(``flow/scripts/top_grid_trim.tcl``). Then, on that final database and GDS, ``signoff run signoff/paca_vmu.toml
--out build/signoff/paca_vmu --record``, whole, both modes, and the project's checks with every bad input, one
after another (``make <target> TOP_FINAL_FROM=5_route``). There is no ECO in this final database.

Grid fix
--------

Run 27 found the cause of the top's M6 markers: the grid generator draws the core grid's 0.288 um M6 straps across
the slice column, because the slice abstract has no M6 obstruction and the top's M6 blockage over each slice is
made only after the grid. The grid plan keeps M6 straps to the strip (``flow/paca_vmu.tcl``, power grid). The
final stage now removes every core-grid M6 strap that reaches into a slice, with every via that lands on it; the
vias from the M7 columns onto the slices' own M6 pins stay. On run 27's route it removed 24 straps (two VDD and one
VSS a slice) and 479 vias:

::

    grid trim: 24 M6 straps over the slices removed, with 479 vias on them

In the DEF, the strap at y = 313.248 um now ends at x = 231.044 um, west of the column; nothing of it is left from
x = 236.2 um on. The straps also ran 4.3 um past the slices' east edge, over the slices' side pins. The detailed
route treated the straps as obstructions, so removing them after routing leaves no open wire; the stage was
chosen so that run 27's route could be kept. The grid script itself still draws the straps, and a later floorplan
run could leave them out there instead.

Sign-off
--------

``signoff run signoff/paca_vmu.toml --out build/signoff/paca_vmu --record``, whole, both modes:

::

    PASS  lock, size, design, structure, bench, coverage, equiv, rtl, gatesim, mutants, crossings, power,
          placement, grid, parasitics, corners
    N/A   frozen (the configuration freezes nothing), rebuilt (no [[rebuilt]] view), antenna (the kit has none)
    FAIL  drc      3 of 4 items passed: only the stale pending row paca_vmu:drc fails ("nothing fails under the
                   pending row ... remove the row")
    FAIL  macros   7 of 8 items passed: only the stale pending row paca_vmu:macros fails in the same way
    OPEN  lvs      fail shorts: 1 shorts: net43953 to net51092
    OPEN  electrical  slew: 70 pins over 0.32 ns at SS, 13 at TT, 5 at FF, in both modes; worst place41178/A
                   0.3743 ns at SS
    OPEN  slack    setup/func/SS -0.050172 ns, u_replay.select_old[18]/QN to
                   u_replay.g_slot[1].g_lane[11].onehot_register[26]/D, 662 of 45129 endpoints miss, 12.88 ns in all;
                   hold -0.008566 ns at SS, -0.007647 at TT, -0.006085 at FF in both modes, req_data[41] to
                   u_ingress.g_entry[0].data_register[41]/D, 4 endpoints each
    OPEN  ir       fail drop/VSS: 8.8977 % (at most 2), 62.3 mV at place47117 (356.4, 310.5); VDD passes
    (not reported when this record was written: clocks, sdc, constrained, exceptions, levels, goals, routing,
    record)

The grid trim removed both of run 27's layout faults that came from the straps. drc finds no marker in the windows
that it draws; it fails only because its pending row, written for run 27's 349 M6 markers, no longer matches
anything, and that row is removed. LVS no longer reports the group "VDD to VSS to net41506 to net41510": it came
from the straps too. The one short left is ``net43953`` to ``net51092``, one of the router's two leftover
violations of run 27, M6 at (399.5 to 400.2, 160.45) um beside slice 5's east edge.

The run started at 07:20 UTC. drc ended after 79 minutes, lvs after 88, slack after 138 and grid after 119; its
timing audit of mode shift at SS, single-threaded, ran from 09:55 to about 11:50, its IR analysis of VSS
followed (ir reported after 287 minutes), and the audit of mode func at SS had not ended when this record was
written. The checks still
owed are listed in ``signoff/pending`` as not reported.

The IR check's worst VSS point lies in the channel between slices 2 and 3, one row below slice 2. In the final
DEF, every rail that crosses that channel has a stack of vias up to the M7 columns (VDD rails at y = 301.05 to
310.23 um, VSS rails at 300.78 to 309.96 um, eight or nine stacks each), except the VSS rail at y = 310.50 um, the
channel's north row, which runs from x = 0.54 to 408.13 um with none: it is fed only from the strip, about 125 um
west of the worst point. All seven channels are alike: each has 18 VDD rails with stacks and 19 VSS rails, of
which the north one (y = 68.58, 129.06, 189.54, 250.02, 310.50, 370.98 and 431.46 um) has none. The rail lies
0.54 um below a slice; the grid generator's reason for leaving it without stacks, presumably the slices' halo,
was not read. The trim does not touch rails or stacks.

.. image:: 28_top_grid_trim.png

Project checks
--------------

On the same final netlist and parasitics, with every bad input, summarized from their logs:

::

    flat func slow: FAIL setup WNS -90.2 ps, TNS -13361.4 ps, u_slice_0/rd_local[130]/QN to u_slice_7/lanes[1].u_rob.entries[3].word[2]/D
    flat func slow: FAIL hold WNS -7.6 ps, TNS -17.5 ps, req_data[41] to u_ingress.g_entry[0].data_register[41]/D
    flat func slow: FAIL crossing request setup: -4.3 ps; FAIL crossing read_data setup: -90.2 ps
    flat func fast: all passed (hold +1.3 ps)
    flat shift slow: FAIL hold WNS -7.6 ps (the same path); shift fast: all passed
    targets-slvt, targets-floorplan, targets-clocks: pass (3.0% SLVT at the top; 52.89%; channels 10.8 um)
    scan-paca_vmu, xcheck-paca_vmu, scan-vmu_slice, xcheck-vmu_slice: pass
    bad inputs, each failing for its planted reason: flat-timing-cut-spef, targets-slvt-swapped,
      targets-floorplan-wide-channel, targets-floorplan-extra-cells, targets-clocks-limited, xcheck-paca_vmu-unreset,
      scan-vmu_slice-skipped, scan-vmu_slice-unshifted, scan-synchronizer-last, xcheck-vmu_slice-unreset

Flat timing is unchanged from run 27 to 0.1 ps: the trim changes no net and hardly any coupling.

Why flat timing reads the read-data crossing worse than the views
-----------------------------------------------------------------

The top's own timing on the slices' views puts the path from slice 0's ``rd_local[130]`` to slice 7's
``rd_bus[130]`` at -43.0 ps; flat timing puts the same path, into slice 7's reorder buffer, at -90.2 ps. The net
``rd_bus[130]`` runs from slice 0 at the north to slice 7 at the south through three ``BUFx5`` repeaters, each
driving three or four slices, with 244 to 286 ps of slew on their inputs and 142 ps at slice 7's pin.

The slice's timing views give each input pin a scalar setup constraint, characterized with no input slew
(``flow/scripts/views.tcl`` reads the constraints without their driving cells). Views written from the same routed
slice with an input transition on every data input (a trial outside the flow, not committed) give
``rd_bus[130]`` a falling setup of 213.1 ps at 100 ps of slew and 218.6 ps at 140 ps, against 191.4 ps in the views
that the top reads: the slew at the pin accounts for about 27 of the 47 ps between the two analyses on this path.
The views are therefore optimistic for any slice input that the top drives with a slow edge.

With the trial's slow view at 100 ps read in place of the flow's (the top's final database and parasitics, a
session outside the flow), the top's worst setup becomes -64.8 ps on slice 7's ``rd_bus[130]``, and only four slice
inputs miss (``rd_bus[130]`` and ``rd_bus[2]`` of slices 6 and 7); TNS goes from -12,878 to -12,952 ps. The same
session reads the slew at every slice input pin: of 26,616, 14,958 see more than 100 ps, 3,365 more than 150 ps,
and the worst 322 ps. A fix is to write the slow view at a budgeted input slew and to give the slice's input pins
that budget as their slew limit, so that the top's repair keeps every slice input under it. At 150 ps that
repair would reach 3,365 pins, at 100 ps more than half of them. It changes the views, and with them the top from
placement on, so it was not made in this run.

Why setup fell between the global route and the final database
---------------------------------------------------------------

Endpoint slack on the same netlist was compared between run 26's global-route database (wires estimated from the
global route) and run 27's route (extracted wires), over the 3,131 endpoints among the worst 4,000 of both. The
worst endpoint, ``u_replay.g_slot[1].g_lane[11].onehot_register[26]/D``, went from +10.2 to -50.2 ps: its data
arrival moved by only -9.8 ps, and its required time by -70.2 ps. The extracted clock nets carry less capacitance
than the estimate (for example 15.3 against 24.9 fF on the clock port buffer's net), so the whole register tree is
faster, the capture clock by about 61 ps and the launch clock by about 46 ps on this path, while a different and
slower data path (+36 ps) became the worst. Over all compared endpoints the required time moved by -33.7 ps
(median) and the arrival by -18.8 ps; the replay queue's 1,373 endpoints lost 32.1 ps on average, and the endpoints
inside the slices' views gained 18 to 48 ps on average, slice by slice. The global-route stage's setup margin of
10 ps does not cover this.

ECO
---

``make build/paca_vmu/5_eco.odb`` on run 27's route, beside the sign-off run. The slice's ECO sequence, as in run
27, was stopped after about 100 minutes in the stage, still without a second progress line, and the top was
given a repair of its own (``flow/scripts/top_eco.tcl``, commit 80b8fcd).

Its rebuffer move had failed on the replay queue's high-fanout nets all along (RSZ-0075, ``makeBufferedNet
failed``). Tried alone on the same database with ``-verbose`` (a trial outside the flow), the setup repair without
buffer moves took WNS from -50.2 to -27.8 ps in 30 iterations, about 20 s each, and then stopped the session with
RSZ-0074, ``Failed to build tree from global routes for pin 'u_replay.select_old[4]/QN' ... found route to 1
pins, expected 3``, from the removal or cloning move. The global route kept with the routed database does not
reach every pin of such nets, so the top's setup repair now uses only sizing, VT swap and pin swap.

The stage then ran from 09:39 UTC: extraction, 8 leaf buffers, 95 buffers on 97 slew violations, setup repair from
about 09:52 to 10:55, hold repair, placement and the incremental global route (``5_eco_repaired.odb`` at 11:00).
On extracted wires for the nets it did not touch:

::

    before slow setup_wns_ps -50.2 setup_tns_ps -12878.0 hold_wns_ps -4.5
    before fast setup_wns_ps 248.5 setup_tns_ps 0.0 hold_wns_ps -9.6
    repaired slow setup_wns_ps 2.9 setup_tns_ps 0.0 hold_wns_ps 13.8
    repaired fast setup_wns_ps 248.5 setup_tns_ps 0.0 hold_wns_ps 6.0

    Resized 469 instances: 66 up, 0 up match, 0 down, 403 VT
    Swapped pins on 72 instances.
    WARNING RSZ-0062 Unable to repair all setup violations.   (61 endpoints inside the 10 ps margin)
    Inserted 209 hold buffers.
    eco: 2388 nets rerouted

The repair's progress line counted 1,008 iterations by its second line, so ``-max_iterations 100`` did not bound
this repair as the stage expected. The nets that the repair created (the hold buffers' and the slew buffers')
had no parasitics during the repair (EST-0027, "Using wire load models"), so these figures leave out their wires.

The detailed route of the 2,388 nets began with track assignment over every wire, as in run 25's second session,
and its first iteration started at 11:11 with the machine at 46 of 47 GB and the sign-off run still holding
17 GB. It was stopped there, so that the sign-off run could end, and the ECO has no routed database. The
repaired database stays in the build folder; the stage as committed repeats the repair before the route.

Not checked
-----------

The DRC deck draws a sample of windows (410 in this run); the rest of the layout was not examined by it. The
global-route comparison above is over endpoints, not over every net. The trial views' setup figures were read for
``rd_bus[130]`` and its neighbours only; the top session with the 100 ps view read every slice input. The ECO's
repaired database was not timed with parasitics for its new nets, and was not routed.
