Runs
====

Figures at SS with estimated wires and ideal clocks, hold at FF. Routed runs give sign-off's figures on
extracted wires with the clock tree, and the sign-off DRC count. Area is the placed design area with SRAMs and
taps.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_slice_floorplan.rst>`_
     - ``vmu_slice``
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 4,248 (core 8,031)
   * - `02 <02_slice_place_north.rst>`_
     - ``vmu_slice``
     - place
     - +104.7
     - 0
     - -13.5
     - 163
     - not run
     - 4,288
   * - `03 <03_slice_place.rst>`_
     - ``vmu_slice``
     - place
     - +108.6
     - 0
     - -13.5
     - 0
     - not run
     - 4,294
   * - `04 <04_top_synthesis.rst>`_
     - ``paca_vmu``
     - synthesis
     - +157.0 (no wires)
     - 0
     - not timed
     - not routed
     - not run
     - 5,584 (cells only)
   * - `05 <05_top_floorplan.rst>`_
     - ``paca_vmu``
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 199,410 (core, slices included)
   * - `06 <06_slice_first_signoff.rst>`_
     - ``vmu_slice``
     - sign-off
     - -13.7
     - -38.2
     - -1.9
     - 0
     - 0
     - 4,525
   * - `07 <07_top_place.rst>`_
     - ``paca_vmu``
     - place, global route stopped
     - -42.9
     - -1,183.3
     - +15.5
     - 1,028,687 (two iterations)
     - not run
     - 74,560
   * - `08 <08_slice_signoff_eco.rst>`_
     - ``vmu_slice``
     - sign-off
     - +31.4
     - 0
     - -0.5
     - 0
     - 0
     - 4,517
   * - `09 <09_top_place_open_m7.rst>`_
     - ``paca_vmu``
     - place, global route
     - -0.1 (placed), -708.7 (routed estimate)
     - -0.1 (placed)
     - +15.4
     - 13,010
     - not run
     - 74,663
   * - `10 <10_top_groute_m7.rst>`_
     - ``paca_vmu``
     - global route
     - -0.1 (placed), -863.7 (routed estimate)
     - -0.1 (placed)
     - +15.4
     - 8,221
     - not run
     - 74,663
   * - `11 <11_top_groute_narrow_m7.rst>`_
     - ``paca_vmu``
     - place, global route
     - -0.1 (placed), -593.5 (routed estimate)
     - -0.1 (placed)
     - +15.4
     - 7,723
     - not run
     - 74,663
   * - `12 <12_top_groute_routed_views.rst>`_
     - ``paca_vmu``
     - place, global route
     - +0.5 (placed), -841.2 (routed estimate)
     - 0 (placed)
     - -4.9 (ideal clock)
     - 6,885
     - not run
     - 74,731
   * - `13 <13_top_cts_gates.rst>`_
     - ``paca_vmu``
     - clock tree, repair stopped
     - -199.3
     - -12,589.0
     - -123.2 (SS), -87.8 (FF)
     - not routed
     - not run
     - not reported
   * - `14 <14_top_groute_trunks.rst>`_
     - ``paca_vmu``
     - place, global route, clock tree
     - 0.0 (placed), -168.4 (routed estimate)
     - 0 (placed)
     - -4.8 (ideal clock)
     - 12,212
     - not run
     - 75,879
   * - `15 and 16 <16_top_place_column_blocked.rst>`_
     - ``paca_vmu``
     - place
     - +0.3 (run 15), -77.2 (run 16)
     - 0 (run 15), -6,433.8 (run 16)
     - -7.9 (run 15), -8.2 (run 16), ideal clock
     - not routed
     - not run
     - 80,837 (run 16)
   * - `17 <17_top_groute_clean.rst>`_
     - ``paca_vmu``
     - place, global route, clock tree
     - +0.4 (placed), -33.6 (routed estimate)
     - 0 (placed)
     - -7.8 (ideal clock)
     - 1
     - not run
     - 75,398
   * - `18 <18_top_cts_repaired.rst>`_
     - ``paca_vmu``
     - clock tree and repair, global route
     - -55.4
     - -181.7
     - -91.2 (SS), -75.3 (FF)
     - 0
     - not run
     - 76,739
   * - `19 <19_top_cts_plan.rst>`_
     - ``paca_vmu``
     - place, clock tree and repair
     - -7.8
     - -7.8
     - +8.4 (SS), +5.8 (FF)
     - not routed
     - not run
     - 76,513
   * - `20 <20_top_route_ports.rst>`_
     - ``paca_vmu``
     - port buffers, clock tree, global route; detailed route stopped at about 1,025 violations
     - -7.7 (tree), -97.6 (global-route wires)
     - -19,410.9 (global-route wires)
     - +6.7 (SS), +1.8 (FF), global-route wires
     - 0
     - not run
     - 75,644 (placed)
   * - `21 <21_slice_port_buffers.rst>`_
     - ``vmu_slice``
     - port buffers, routed, sign-off timing only
     - +9.3
     - 0
     - -2.2 (FF)
     - 0
     - not run
     - 4,525 (placed)
   * - `22 <22_slice_whole_leaf_nets.rst>`_
     - ``vmu_slice``
     - whole leaf nets in the ECO, whole sign-off: SIGNOFF PASS
     - +9.6
     - 0
     - +8.5 (FF)
     - 0
     - pass (36 of 85 windows)
     - 4,525 (placed)
   * - `23 <23_top_route_memory.rst>`_
     - ``paca_vmu``
     - setup margin at placement, tree, global route; detailed route killed by the out-of-memory killer at 49 GB
       in its fourth iteration, at 1,754 violations after the third
     - +81.5 (placed), -57.4 (tree), -67.2 (global-route wires)
     - -1,490.5 (global-route wires)
     - +7.1 (SS), +5.0 (FF), global-route wires
     - 0
     - not run
     - 75,596 (placed)
   * - `24 <24_top_return_stage.rst>`_
     - ``paca_vmu``
     - last return stage beside each slice, tree; the tree's hold repair stopped at the reset synchronizer
     - +77.8 (placed), +12.3 (tree)
     - 0 (tree)
     - -24.9 (SS), -23.7 (FF), tree, estimated wires
     - 0
     - not run
     - 75,591 (placed)
   * - `25 <25_top_routed.rst>`_
     - ``paca_vmu``
     - hold repaired per mode; first detailed-route session (four iterations, 78 router violations); final and
       GDS from it without an ECO; whole sign-off run, both modes
     - -32.2
     - -4,492
     - -23.0 (SS), -16.5 (FF)
     - 0
     - 360 (410 of 2,050 windows); LVS 24 shorted groups
     - 76,761
   * - `26 <26_top_column_blockages.rst>`_
     - both
     - slice rebuilt, whole sign-off run (SIGNOFF PASS, as run 22); top with M7 column blockages for the global
       router and margins for extraction: tree and global route with repair; detailed route stopped unfinished
       after three and a half hours
     - +9.6 (slice, sign-off); +8.3 (top, global route)
     - 0
     - +8.5 (slice, FF, sign-off); +5.4 (top, FF, global route)
     - 0
     - slice pass (36 of 85 windows); top not routed in detail
     - slice 4,525 (placed); top 76,619 (after the tree)
   * - `27 <27_top_detailed_route.rst>`_
     - ``paca_vmu``
     - detailed route of run 26's global route to the end at eight threads (2 router violations, no M7 short);
       final and GDS without an ECO; whole sign-off run started, its timing checks not ended at the time of the
       record
     - -50.2 (final stage's own report, extracted)
     - -12,878
     - -4.5 (SS), -9.6 (FF), final stage's own report
     - 0
     - 349 (410 of 2,050 windows); LVS 2 shorted groups
     - 77,366
   * - `28 <28_top_grid_trim.rst>`_
     - ``paca_vmu``
     - run 27's route with the grid's M6 straps over the slices removed in the final stage; final, GDS, whole
       sign-off run (its last timing audits had not ended at the time of the record) and the project's checks
       with their bad inputs; ECO repair to +2.9 ps, its detailed route stopped for memory
     - -50.2 (sign-off, extracted); +2.9 after the ECO's repair, before its route
     - -12,880
     - -8.6 (SS), -6.1 (FF), sign-off
     - 0
     - 0 (410 windows); LVS 1 shorted pair; IR VSS 8.9%
     - 77,366
   * - `29 <29_top_whole_signoff.rst>`_
     - ``paca_vmu``
     - whole sign-off run on run 28's database, ten cores; clocks, sdc, constrained and exceptions pass for the
       first time; levels, goals, routing and the record had not reported after 6 h 30 min
     - -50.2 (sign-off, extracted)
     - -12,880
     - -8.6 (SS), -6.1 (FF), sign-off
     - 0
     - 0 (410 windows); LVS 1 shorted pair; IR VSS 8.9%
     - 77,366
   * - `30 <30_top_slew_budget.rst>`_
     - ``paca_vmu``
     - rebuild from synthesis with the views' 150 ps input slew budget and the channels' north VSS rails stacked;
       global route; detailed route stopped half way through its first iteration
     - +0.4 (global-route wires)
     - 0
     - +16.0 (SS), +7.3 (FF), global-route wires
     - 0
     - not routed
     - 77,426 (after the tree)
   * - `31 <31_top_decap_signoff.rst>`_
     - ``paca_vmu``
     - run 27's route with decap cells in the final stage's long empty stretches (633,037 fill cells, a 321 MB
       database); a whole sign-off run to its end in 3 h 42 min, and the project's checks with their bad inputs
     - -50.2 (sign-off, extracted)
     - -12,880
     - -8.6 (SS), -6.1 (FF), sign-off
     - 0
     - 0 (410 windows); routing 2 M6 markers; LVS 1 shorted pair; IR VSS 8.9%
     - 77,366
   * - `32 <32_top_rebuild_route.rst>`_
     - ``paca_vmu``
     - run 30's rebuild routed in detail (21 iterations, 3 h 44 min at twelve threads, 41.2 GB); final database
       and GDS without the ECO, with decaps; 520 slice inputs over the views' 150 ps budget before the ECO
     - -70.2 (extracted, before the ECO)
     - -9,985
     - -13.6 (SS), -13.0 (FF), extracted
     - 0
     - 8 router markers, M6 at the slices' edges
     - 78,243
   * - `33 <33_top_wire_estimate.rst>`_
     - ``paca_vmu``
     - run 32's route, no stage run: the global-route estimate against extraction over the worst 200 and 2,000
       setup paths at SS, and the top's own layer values for the estimate
     - -70.2 (extracted); estimated -1.8 with the platform's values, -27.8 with the top's
     - -9,985
     - -13.6 (SS), -13.0 (FF), extracted (run 32)
     - 0
     - 8 router markers (run 32)
     - 78,243
   * - `34 <34_top_slice_edge_markers.rst>`_
     - ``paca_vmu``
     - run 32's global-route database routed again globally with the slices' M6 keep-out, and stripped detailed
       routes of the nets at the slices' sides, in sessions outside the flow
     - not timed
     - not timed
     - not timed
     - 0
     - stripped routes: 4 router violations on run 32's guides, 0 with the keep-out and widened guides
     - 78,243 (run 32's placement)
   * - `35 <35_top_slice_supply_pins.rst>`_
     - ``paca_vmu``
     - floorplan with the slice abstract's supply pins as one rect under each M7 column (81 per net and slice,
       each with its via array), grid equal to run 32's; sign-off's ir on run 32's layout with the new abstract:
       VSS 1.61%, VDD 1.80%
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - not placed
   * - `36 <36_slice_signoff_locked_outline.rst>`_
     - ``vmu_slice``
     - run 26's routed slice, whole sign-off run on the locked outline: SIGNOFF PASS
     - +9.6 (sign-off)
     - 0
     - +8.5 (sign-off)
     - 0
     - 0
     - 8,262.8 (die)
   * - `37 <37_bounded_eco_global.rst>`_
     - ``paca_vmu``, bounded revision
     - functional ECO on run 32's final top, through the incremental global route: 110 cells added, 40 removed, 0 moved
     - -117.5 (patched endpoints, global-route estimate)
     - -1,670 (patched endpoints)
     - +41.5 (patched endpoints)
     - not reported
     - not routed
     - not measured
   * - `38 <38_top_route_memory_causes.rst>`_
     - ``paca_vmu``
     - counts of what the detailed router holds on run 32's global route; detailed routes of a window of the
       strip with and without the grid's M1 to M2 via arrays; the whole top's route without them, stopped in its
       first iteration
     - not timed
     - not timed
     - not timed
     - 0 (run 32's global route)
     - not run
     - 78,243 (run 32's)
   * - `41 <41_bounded_eco_timing.rst>`_
     - ``paca_vmu``, bounded revision
     - run 37's ECO with the new gates placed by timing and 16 gates sized, through the second incremental global
       route: 110 cells added, 40 removed, 1 moved, 6 resized
     - -58.8 (patched endpoints and whole top, global-route estimate)
     - -524.6 (patched endpoints), -1,194.5 (whole top)
     - +7.5 (patched endpoints), -43.6 (whole top, see the record)
     - not reported
     - not routed
     - not measured
   * - `39 <39_top_designed_repeaters.rst>`_
     - ``paca_vmu``
     - placements with the designed bus repeaters and the loop bound, without the read-data taps; the first to
       its global route on the platform's estimate, the second to its global route with the fitted estimate,
       the slice supply pins and the M6 cover at the slice edges
     - +9.0 (second, global route)
     - 0
     - +4.5
     - 0
     - not routed
     - 77,498 (second)
   * - `40 <40_top_tapped_spine.rst>`_
     - ``paca_vmu``
     - the candidate rebuild with read-data taps, to its global route: no overflow, no slice input over its slew
       budget; two endpoints of one bit whose segments the global route took on M3 fail setup
     - -61.1 (global route)
     - -70.2
     - -2.5
     - 0
     - not routed
     - 78,928
   * - `42 <42_slice_port_budgets.rst>`_
     - ``vmu_slice``
     - port budgets set from the top's arrivals and the slice rebuilt from synthesis; its ECO's incremental
       route stopped with DRT-1231, and the whole-slice reroute that replaced it leaves -2.8 ps setup and -1.6 ps
       hold in the final stage's report; no sign-off run on the new budgets
     - -1.9 (route stage, global-route wires)
     - -2.8
     - +9.8
     - 0
     - not run
     - not recorded
   * - `43 <43_top_groute_band.rst>`_
     - ``paca_vmu``
     - trial placement and global route with M3 and M5 closed beside the column, on the slice's views before its
       ECO: 15 spine segments off M7 (421 in run 40)
     - +30.5 (trial global route)
     - 0.0
     - +3.6
     - 0
     - not routed
     - 78,877
   * - `44 <44_slice_eco_rounds.rst>`_
     - ``vmu_slice``
     - run 42's slice closed by two more ECO rounds, an incremental route retried on DRT-1231 and a swap of 115
       cells to SLVT without new wires; whole sign-off on the new port budgets: SIGNOFF PASS
     - +9.8
     - 0.0
     - +8.9
     - 0
     - 0 (sign-off)
     - 4,873
   * - `45 <45_top_place_signed_slice.rst>`_
     - ``paca_vmu``
     - floorplan, placement and clock tree on run 44's slice views; global route with 0 overflow and 17 spine
       segments off M7, its repair not ended
     - +12.1 (clock tree)
     - 0.0
     - +5.8
     - 0
     - not routed
     - 78,862
   * - `46 <46_top_route_signed_slice.rst>`_
     - ``paca_vmu``
     - run 45's top: global-route stage ended (setup +7.5 ps, FF hold -2.9 ps on global-route wires); detailed
       route at fourteen threads stopped after iteration 7 at 388 markers, 380 of them in one patch of the
       arbitration loop's square
     - +7.5 (global route)
     - 0.0
     - -2.9
     - 0
     - 388 (router, after iteration 7; not ended)
     - not recorded
   * - `47 <47_top_route_loop_stacks.rst>`_
     - ``paca_vmu``
     - run 46's global route routed again without rail stacks under the M7 columns in the arbitration loop's
       square: one marker after 21 iterations; extracted setup -72.0 ps, all in the loop, -5.2 ps after the ECO's
       repair (before its route); the ECO's detailed route not ended
     - -72.0 (extracted, before the ECO)
     - -54,194.5
     - -11.5 (extracted, before the ECO)
     - 0
     - 1 (router)
     - not recorded
