Slice: an ECO in three rounds closes the slice on its port budgets
==================================================================

Run 42 left the slice rebuilt on the port budgets set from the top's arrivals, but its ECO, which routes the whole
slice again after the repair, ended at setup -2.8 ps and hold -1.6 ps in the final stage's report. This run
starts from run 42's databases up to that first ECO round (``5_eco.odb``) and adds two rounds after it.

Sign-off's own timing of run 42's final database (``--only slack,clocks,electrical``) read setup -16.9 ps at SS in
mode func, ``grant_lane[1]`` to ``banks[0].u_bank.request_data[25]``, 29 of 2,810 endpoints, 182 ps in all, and
hold -1.6 ps at FF. The flow's report had read 0.0 ps on the same path. The difference is the clock pin that the
port budgets count from: the constraints take the register clock pin whose arrival lies nearest the mean when
they are read (``at_mean_arrival``), and the ECO and the final stage read them before the extracted parasitics,
so the pin was chosen on estimated wires. The flow chose ``lanes[0].u_rob.entries[2].word[0]/CLK`` (304.5 ps on
extracted wires) and sign-off, which reads the extracted wires first, ``rd_local[80]/CLK`` (321.3 ps), 16.8 ps
later. The ECO's later rounds, the top's ECO and the final stage of both levels now read the constraints again
after the parasitics. The first round keeps its order, so that its result stays the one of run 42.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - What it does
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - 1 (run 42)
     - repair on the route stage's wires, then the whole slice routed again from its guides
     - -2.8 in the flow's report, -16.9 in sign-off's
     - -1.6
   * - 2
     - repair on round 1's extracted wires (47 cells resized, 14 pin swaps, 1 clone, 31 hold buffers), then an
       incremental route of the 271 changed nets and of the nets of pins on which the route had stopped
     - -18.0 before the repair, +7.0 after it; -9.8 routed (``ret_bank[9]`` to
       ``lanes[1].u_rob.entries[3].word[57]``), the next endpoint +1.4
     - +8.9
   * - 3
     - 115 LVT combinational cells on setup paths below the 10 ps margin swapped for their SLVT twins, which
       have the same footprint and pins; nothing moves and nothing is routed
     - +10.8
     - +8.9

The second round's incremental route stops with DRT-1231 (pin without access point) on pins of cells that the
repair did not touch, and the error ends the process. ``flow/scripts/eco_retry.tcl`` runs the round again, at
most four times, each time with the stopping pin's net among those whose wires are removed before the route.
The route is deterministic at a fixed thread count, so the tries repeat:

::

    [ERROR DRT-1231] Pin lanes\[1\].u_rob.entries\[3\].word\[32\]/D does not have access point
    [ERROR DRT-1231] Pin banks\[3\].u_bank.request_data\[60\]/SE does not have access point

The first pin is listed in ``flow/eco_access.txt``, so the round removes its net's wires from the start; the
second is found by the first try, and the second try routes to 0 violations. Each try takes about 20 minutes.

A first version of the second round also removed the wires of every net of the cells within a micrometre and a
row of a changed cell (1,954 more nets). Its route stopped on the first pin all the same, and after the retry it
ended at -14.8 ps of setup (TNS -48.9 ps), since so many rerouted nets moved paths that the repair had closed.
That version is not kept.

The third round swaps a cell only where the hold slack at its outputs, with ``scan_en`` free so that the shift
paths count, is at least 25 ps; 5 cells on the setup paths were kept for that, and the worst hold slack did not
change. The swapped cells are listed in the stage's report (``5_eco_vt_swapped.txt``): 24 ``BUFx2`` (21 of them
hold buffers), 16 ``OR3x1``, 14 ``AO222x2``, 12 ``OR4x1``, 8 ``BUFx6f`` and others. The slice's final stage reads
the SLVT views and places SLVT fillers too; the GDS already merged all three flavours' layouts.

.. list-table::
   :header-rows: 1

   * - Final stage (flow's report)
     - func
     - shift
   * - setup at SS (ps)
     - +10.8
     - +8,386.7
   * - hold at SS (ps)
     - +31.6
     - +31.6
   * - hold at FF (ps)
     - +8.9
     - +8.9
   * - pins over slew, capacitance or fanout limits
     - 0
     - not reported

Cells: 18,749 without fillers (1,472 taps, 1,248 flops, 7,966 repair buffers), of which 115 are SLVT; design
area 4,873 um2, 61% of the core.

.. image:: 44_slice_eco_rounds.png

Sign-off
--------

The slice's whole sign-off run on the final database (``make signoff-vmu_slice``, ``--record -j 3``, 29 minutes)
ends in SIGNOFF PASS, 28 checks passed, frozen, antenna, rebuilt, levels, faults and record not applicable. The
pending row of run 42 (``vmu_slice:slack``) was removed first, since a run with it fails the slack check on a
row under which nothing fails.

::

    PASS  slack        36 of 36 items passed, 830 s
    PASS  drc          3 of 3 items passed, 1696 s
    figures: ... power_mw=25.351 period_ns=1.111 setup_slack_ns=0.00983 hold_slack_ns=0.008883 ...
    SIGNOFF PASS vmu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off reads setup +9.8 ps at SS and hold +8.9 ps at FF. The run wrote its figures to ``runs/signoff.csv``.
The project's own slice checks ran on the final netlist: ``scan-vmu_slice`` and ``xcheck-vmu_slice`` pass, and
their planted faults ``scan-vmu_slice-skipped``, ``scan-vmu_slice-unshifted`` and ``xcheck-vmu_slice-unreset``
fail as they should.

What was not run: the top has not been routed on these views, so flat timing across both levels, which checks
each slice interface against its budget on the final netlists, has not run on them.
