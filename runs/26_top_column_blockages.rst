Rebuild on a new machine; top with M7 column blockages and margins for extraction
==================================================================================

The machine was replaced before this run and its build folder was lost, so both levels were rebuilt from
committed files: ``make vmu_slice-views`` at commit 7b5635b (the slice's flow is unchanged since run 22), 8
threads for placement and 6 for the back end, then ``make build/paca_vmu/6_final.gds TOP_FINAL_FROM=5_route``
at commits 940e9dc, 50c804c, 3b43542 and 4e7bb05. Three changes to the top, from run 25's reports:

- Each M7 power column is covered for the global router by an M7 blockage that spans both straps and reaches
  0.088 um past their outer edges, where a signal wire's centre must keep 0.072 um of spacing and half its width
  from a strap wider than 0.033 um (``top_grid.tcl``). The detailed-route stage removes these blockages first.
  In run 25 each shorted read-data net's M7 guide lay in a global-route cell that a column's straps cover but
  for the 0.224 um between them, which holds one such track at most, and 26 M7 shorts stood at the columns'
  edges through four iterations.
- The global-route stage repairs with margins for what run 25 lost between global-route and extracted wires
  (worst setup from -11.8 to -32.2 ps, hold on the input paths from +5.9 to -23.7 ps at SS, slews up to 388.7 ps
  against 320): slews 25% under the
  limit and setup to 45 ps at first, then both as before (see below); hold to 15 ps, and the input ports' hold
  against a minimum input delay 20 ps earlier than the specification's, in both modes (``top_hold.tcl``).
- The first detailed-route session routes on to the end, at most 21 iterations, at six threads, since a second
  session on run 25's route started over with track assignment on every wire.

Slice
-----

The rebuilt slice repeats run 22: the ECO prints the same lines (``eco: 6 leaf buffers``, ``eco: 0 leftover
hold endpoints buffered``, ``eco: 492 nets rerouted``) and the final report the same slack (setup +5.3 ps at SS,
hold +8.5 ps at FF). ``signoff run signoff/vmu_slice.toml --out build/signoff/vmu_slice --record``, whole, both
modes:

::

    figures: ... cell_area_um2=1875.2 wire_length_um=1.7878e+05 power_mw=24.791 period_ns=1.111
             setup_slack_ns=0.009637 hold_slack_ns=0.008511 timed_endpoints=7658 ...
    SIGNOFF PASS vmu_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The figures equal run 22's in ``runs/signoff.csv``, which the run rewrote unchanged.

Top floorplan, placement and tree
---------------------------------

::

    grid: 56 M7 straps in 21 columns blocked for the global router

Placement and the tree repeat runs 24 and 25 (worst setup +77.8 ps and hold +3.9 ps after placement, 75,591
um2; after the tree setup +11.4 ps, and hold repaired from -88.2 to +6.0 ps in mode func with 8,874 buffers and
from -81.1 to +6.0 ps in mode shift with 6), since the column blockages are not read before global routing.

Global route
------------

No overflow on any layer; M7 is used to 26.88% (1,315,432 of 4,894,484 tracks, against 5,194,218 before
blockages and derates) and all layers to 19.74%.

::

    Total         23758970       4690059           19.74%             0 /  0 /  0

The first attempt repaired setup to a 45 ps margin. Over 40 minutes after the global route had ended it was
still in setup repair (the process's stack, read twice 15 minutes apart; its log is written only at the end),
and it was stopped. A second attempt with 25 ps spent about 25 minutes in the electrical repair (with the 25%
slew margin) and was still in setup repair 50 minutes later, and was stopped too. In both the stack showed the
repairer routing changed nets again for their parasitics (``updateDirtyRoutes``, ``rebuildUsedGrids``) between
timing updates. A third attempt with the tree stage's 10 ps spent over 20 minutes in the electrical repair and
was still in setup repair 30 minutes later, and was stopped, on the guess that the slew margin's repeaters made
the setup repair long. The fourth attempt, which repairs slews to the limit and setup to 10 ps as run 25 did,
with the hold margins above, disproved that guess: its electrical repair took a few minutes, but its setup repair
was seen in the process's stack at 17:10 and 17:30 UTC, and the hold repair only from 17:48, so it took about as long as the stopped ones. The
setup repair on global-route wires is slow at any of these margins (run 25's stage was not timed), so the first
two attempts were stopped too early to judge the 45 and 25 ps margins. The slews and setup that the route takes
beyond the limit and 10 ps are the ECO's. The level's configuration still names a 45 ps setup margin and a 25% slew margin, since
editing it would make every stage of the top run again; the stage script no longer reads them.

The fifth attempt (commit 4997e3c, next session, 8 threads) repairs hold first, on placement wires and with the
same margins, and then routes: on global-route wires each hold buffer is routed again for its parasitics, which
is why the fourth attempt's hold repair had not ended after 42 minutes. The stage started at 18:35 UTC and wrote
its database at 20:24:

::

    hold repair: minimum input delay -20 ps at 1322 input ports
    hold repair, mode func, call 1: worst -13.6 -> 0.9 ps, total -29122.8 -> 0.0 ps     (2,498 buffers)
    hold repair, mode func, call 2: worst 0.9 -> 15.0 ps, total 0.0 -> 0.0 ps           (11 buffers)
    hold repair, mode shift, call 1: worst -5.6 -> 15.0 ps, total -11.2 -> 0.0 ps       (3 buffers)
    M7             4894484       1313568           26.84%             0 /  0 /  0
    Total         23758970       4723462           19.88%             0 /  0 /  0
    [INFO RSZ-0034] Found 96 slew violations.      (99 buffers)
    [INFO RSZ-0094] Found 420 endpoints with setup violations.
           0* ... WNS -21.353 ... u_replay.g_slot\[1\].g_lane\[4\].onehot_register\[16\]/D
        final ... 177 resized, 49 inserted, 1 removed, 44 pin swaps, WNS 10.023
    func slow setup_wns_ps 8.3 setup_tns_ps 0.0 hold_wns_ps 14.8
    func fast setup_wns_ps 166.2 setup_tns_ps 0.0 hold_wns_ps 5.4

The process's stack showed the hold repair at 18:41 and 18:56 UTC, a timing query between its calls at 19:16, and
the setup repair at 19:31, 19:57, 20:12 and 20:22; the global route itself took 8 minutes. The hold figures above are against the
specification's input delays, with the 20 ps taken off only during the repair. Detailed routing started from this
database at 20:24 UTC.

Detailed route
--------------

``top_detail.tcl`` at six threads, from the database above. The session began routing at 20:32 UTC and held 37.6
to 38.9 GB (the process's resident size, read at 20:57, 22:22, 22:48 and 23:36 UTC), with no swap used. Its log
is written in blocks and ends in track assignment at 20:32, so the iterations that it reached are not known. At
00:00 UTC, three and a half hours in, it had written no database, and it was stopped when the session ended for
the hand-over. A stack read at 22:22 showed the router's workers in a search-and-repair iteration.

The next run routes at eight threads, since the memory hardly followed the thread count (37 to 39 GB at four in
runs 23 and 25), and the router writes its violation report after every iteration, so that the run's progress can
be read while it runs (commit 89a38c0).

Not checked
-----------

At the end of this run's second session nothing of the top had been routed in detail, and there is no final
database, GDS, sign-off run or project check of the top from this run. Whether the column blockages remove the
M7 shorts, and how much of the margins the route keeps, is therefore not known yet.
The 355 M6 DRC markers of run 25 along y = 313.1 to 313.4 um lie 2.1 to 2.4 um above the south edge of slice 2
(``u_slice_2`` spans y = 311.04 to 360.72 um). The kit's own M6 rules (the platform's KLayout deck, its M6
spacing and width rules only) were run on a 6 um strip of the slice's GDS along its south edge, and found no M6
spacing or width marker there, so those markers come from the top's shapes or from the merge; the top's GDS
will show which.
