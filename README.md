# Paca-VMU

Paca-VMU is the vector memory of one baseband DSP core: 64 KB in 32 banks of 256 x 64 bits, fed by one 16-lane
vector per cycle from the load-store unit on its west edge and returning load data in vector order on its east
edge. Each lane's word address is hashed to a bank by a kernel-loaded XOR matrix, 32 round-robin arbiters grant
one lane per bank per cycle, and losing lanes retry from a two-vector replay queue. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `paca_vmu`, and eight copies of one hardened bank
slice, `vmu_slice`, each holding four SRAMs.

![vmu_slice after routing](runs/22_slice_whole_leaf_nets.png)

The design is **not signed off**. The slice, rebuilt on port budgets set from the top's arrivals (run 42) and
closed by its ECO's three rounds, passed its whole sign-off run in both modes on those budgets: SIGNOFF PASS (run
44). The top (runs 27 to 31) is built on the slice of run 22 and its earlier budgets, is
routed in detail to the end, and has a final database and a GDS, without an ECO. Its whole sign-off run in both
modes reached its end in run 31 (3 h 42 min), once the final stage filled the empty stretches of the rows with
decap cells and the database shrank from 1.1 GB to 321 MB. It is open on five checks, each listed in
`signoff/pending`: setup -50.2 ps and hold -8.6 ps at SS, 70 pins over the slew limit at SS, the VSS drop (8.9%),
and one shorted net pair beside slice 5 that the router left (routing and LVS). Every other check passes: DRC in
the windows drawn, clocks, constraints, crossings, power and grid among them. levels, goals and the record
passed on every item and failed there only on stale pending rows, which are removed; runs of those checks alone,
without the rows, pass them (run record 31).

The top is being rebuilt with the closure fixes, each at its cause: both buses are repeated by the floorplan (a
driver beside every read-data source pin, a repeater every second channel and a tap beside every slice's
`rd_bus` pin, whose 6.8 fF of slice wire would otherwise load the line; a driver at mid-height and a repeater on
each half of every request trunk), the arbitration loop's logic is SLVT and bound to a 64 um square, the wire
estimate is fitted to run 32's extraction (run 33), the slice abstract feeds each slice through a supply pin rect
under every M7 column (run 35), the global router sees the slices' M6 edges as the detailed router does (run 34),
the detailed router no longer holds the grid's 13.6 million rail cuts (run 38), and M3 and M5 are closed to the
global router beside the column at the slices' heights, which keeps all but 15 of the spine's 6,656 segments on
M7 (421 in run 40) and leaves setup at +30.5 ps at a trial global route (run 43). The slice's port budgets are now
set from the top's arrivals (700 ps for the request bus, 580 for the grant and emit controls, 400 for the return
controls, 600 for the read-data bus). The slice rebuilt against them (run 42) is closed by an ECO in three rounds:
a repair and a whole reroute, a repair on those wires with an incremental route that is run again where the
router stops with DRT-1231, and a swap of 115 cells on setup paths to SLVT without new wires. Its whole sign-off
run reads setup +9.8 ps and hold +8.9 ps and passes (run 44). The rebuilt top has been placed and given its clock tree on that slice's
views (run 45), and its global-route stage reads setup +7.5 ps and FF hold -2.9 ps (run 46). A first detailed
route kept its markers at the via stacks under one M7 column in the arbitration loop's square (run 46); with the
stacks under the M7 columns taken out of that square, the route ended with one marker in 2 h 24 min (run 47).
On extracted wires it read setup -72.0 ps at SS, all of it in the arbitration loop, and the ECO's repair took
that to -5.2 ps before its route (run 47). The ECO's own detailed route stopped with DRT-1231 after two hours in its third iteration (2,148 violations after the second), and its second try was stopped at landing, so there is no routed ECO database yet. No whole sign-off run has read this top yet, and
every top figure below from runs 27 to 32 still describes the last signed-off top.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| setup at SS, slice | 1.111 ns, 30 ps uncertainty | +9.8 ps routed and extracted, sign-off, on the port budgets from the top's arrivals | run 44 |
| hold at SS and FF, slice | 8 ps uncertainty | +8.9 ps at FF, sign-off | run 44 |
| setup at SS, top | 1.111 ns, 30 ps uncertainty | -50.2 ps routed and extracted, sign-off, no ECO (open); flat -90.2 ps; +2.9 ps after the ECO's repair, before its route; rebuild +0.4 ps at global route; candidate with designed repeaters -61.1 ps at global route on the fitted estimate, 2 endpoints; run 45's top -72.0 ps routed and extracted, all in the arbitration loop, -5.2 ps after the ECO's repair before its route (open) | runs 28, 29 and 31; run 30; run 40 (18443b0); run 47 |
| top route | no overflow, clean DRC and LVS | no global-route overflow; 2 router violations after 21 iterations, found again by sign-off's routing check; no DRC marker in the 410 windows drawn; 1 shorted net pair in LVS (open); the rebuild's route ends at 8 markers on M6; run 45's top routes to 1 marker on M6 at a slice's edge, which the ECO's route takes again (not ended) | runs 27 to 31; run 32; run 47 |
| hold, top | 8 ps uncertainty | -8.6 ps at SS, -7.6 ps at TT, -6.1 ps at FF, sign-off, no ECO (open) | runs 28, 29 and 31 |
| read-data crossing, slice 0 to slice 7 | the column's 280 ps share, slews under 150 ps | 443 ps through repair buffers with 244 to 286 ps slews (run 31's flat path); designed line 244 ps with 27 ps slews in the repeated-line model; at the candidate's global route no slice input over 150 ps (worst 40.5 ps) | run 31; Derived sizes (18443b0); run 40 |
| sustained workload | at least 0.85 vectors per cycle | 0.8392, the mean of 30 windows of 2,000 vectors, missed in both revisions (open) | bench run `test=workload` in sign-off runs `wl_bench` and `wl_bench_bounded` (`--only lock,design,bench`) |
| load latency, no conflict | at most 8 cycles | 7 with no conflict in the traffic; behind a conflict, bounded by the traffic ahead | bench run `test=latency` |
| slice starting utilization | 53% | 52.9% | run 01 |
| SLVT share | at most 32% of cells | top 3.0% of 92,842 cells, block 1.3%, slice 0%, routed (runs 28 and 31, `make targets-slvt`); the slice of run 44 has 115 SLVT cells of 18,749 (0.6%), from its ECO's last round, not yet counted by `make targets-slvt` | runs 28, 31 and 44 |
| static IR drop, slice | 1.0% of the 3% per rail | 0.49% (3.45 mV), sign-off | run 44 |
| static IR drop, top | 2.0% of the 3% per rail | VDD passes; VSS 8.9% (62.3 mV) on the unfed north rail of a channel, sign-off (open); the rebuild gives those rails 9 via stacks each: VSS 3.5% (24.5 mV) at the slices' nodes on its route without the ECO, sign-off's ir alone (open), where the analysis fed each slice at the middle of its straps; with the slice abstract's pin rect under each M7 column, VSS 1.61% and VDD 1.80% on run 32's layout, sign-off's ir (estimate, no rebuilt database yet) | runs 28, 29 and 31; runs 30 and 32; run 35 |
| die aspect | 1.2 tall to wide | 408.672 x 490.320 um, 1.1998; sign-off's goal passes | run 05; run 31 |
| channels between slices | at most 12 um | 10.8 um | run 05 |
| clock pin slew, slice | 60 ps at TT (sign-off) | 42.8 ps, none over | run 44 |
| port register skew, slice | 55.6 ps (sign-off) | 50.3 ps | run 44 |
| bank count | 32 planned, most accepted | 32 | runs 01 and 04 |

First synthesis counts (the planned size in the specification follows them):

| Level | Cells | Flops | Cell area (um2) |
|---|---|---|---|
| `vmu_slice`, each | 10,426 | 1,248 | 1,348 |
| `paca_vmu` top logic | 43,380 | 9,199 | 5,584 |

The top's count rose to 46,209 cells (5,829 um2) when the replay queue's slot fields lost their clock gates
(design review S4), and to 46,724 cells (5,893 um2) when the arbiters' pointers lost theirs and each ingress entry
got a gate for each lane (S6 and S7).

## Status

Closed: the specification, the interface, the design review, the protocol models of both revisions, the RTL at full
size, the self-checking testbench with its reference model (all twelve runs pass), a slice-level bench that checks
the slice's `rd_local` and `ld_data` ports, coverage (100% of lines and branches at both levels, in CI), mutants
(30 of 30 and 20 of 20 caught at both levels), constraints for modes `func` and `shift` at both levels, and a
routed slice with its GDS and a whole sign-off run on the port budgets set from the top's arrivals (run 44).

Open, each with its figure in `signoff/pending`: the top's remaining router short (routing and LVS), its setup,
hold and slews, which the ECO has not yet repaired on a routed database, and the VSS drop of 8.9% on the north
rail of each channel, which run 27's route has without via stacks across the column. The top's whole sign-off
run reached its end in run 31 with exactly those misses. The project's own checks ran on the top's final netlist
and parasitics in runs 28 and 31, each with its bad input: scan shift, the four-state run and the target
measurements pass, and flat timing fails (-90.2 ps setup on the read-data crossing from slice 0 to slice 7, -7.6
ps hold from `req_data` at SS).

The bounded revision's RTL change is `eco/rtl.patch`, which `make bounded` applies to a copy of the base in
`build/bounded/` together with the testbench patch. It adds the retry count beside the replay queue and the retry
bound beside the matrix register, each 3 bits, and otherwise changes only the next-state logic of the lane request
selects and the `req_ready` register. All twelve runs of the patched testbench pass on the copy, the workload at
0.8392 vectors per cycle as on the base. The patch adds no run. Its retry-bound checks close the config run and read
only the block's ports, and that run fails in them on the base RTL (`make starvation-base`). The base testbench
alone cannot check the patched RTL, because its configuration packets leave random bits in lane 0's
`req_data[42:40]`, which load N. Its config, random and random_reset runs then fail at their first hold. The bounded
revision's ECO on the base's final top has been run up to the incremental global route, on run 32's final
database, and its detailed route, final stage and sign-off run have not (specification, Functional ECO). With its
gates placed by timing and sized, 19 select registers still miss setup by up to 58.8 ps on the global-route
estimate (run record 41).

RTL freeze is declared at commit 661626f (the last change to `rtl/`). No bench run, mutant, coverage item or
design review row calls for an RTL change. The top's remaining misses (run 28) lie in its route and in timing that
the ECO's repair brought to +2.9 ps setup before its route. The read-data crossing that flat timing reads at -90.2
ps runs through the top's repeaters with 244 to 286 ps of slew, and about 27 ps of the gap to the top's own timing
comes from the slice views' setup taken at no input slew (run record 28; the views now bound it, run 30): layout
and views, not the RTL. Any later
RTL change needs a reason from a report, a review or a failing test, named in its commit.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each and the project's own checks, and
`make handoff` builds the hand-off views of both revisions (`doc/integration.rst`); the bounded revision's come
from its ECO stage, whose detailed route, final stage and views have not run yet. The top's detailed router holds 37
to 42 GB at four to twelve threads (runs 23, 25, 27 and 30); in run 23 it was killed at 49 GB in its fourth
iteration. A machine with 48 GB should
have swap for that stage; runs 25 to 27 ran with swap files, which were not used, and run 30's route beside a
sign-off run put 19 GB into swap. The handed-over
constraints source the sign-off tool's `at_mean_arrival` helper (`/opt/signoff/sdc.tcl`), and the slice abstract
leaves out its M6 obstruction, which the top replaces by routing blockages of its own.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and OpenROAD-flow-scripts'
ASAP7 platform files under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

Where `signoff` cannot serve the design, the item stays open in `signoff/pending` with a reason that starts with
`tool:`, and a check of the project's own stands in. No such item is open. The equivalence and RTL checks at the top
once compared every slice's `scan_in[0]` and `scan_in[1]`, which the chains stitched at layout drive from the top
logic, as changed macro inputs (16 of 26,624, run 25); `[[inserted]]` now holds those pins at 0 as well as
`scan_en`, and with that setting both checks passed on the placed and repaired top of run 26 (`--only equiv` and
`--only rtl` on the tree-stage database) and in the whole runs of runs 27 and 28 on the final netlist.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on both levels for the lock, design, bench, mutants and coverage checks, and for the lock, design
and bench checks of the bounded revision on its patched copy, takes the slice through synthesis,
floorplan and placement, checks the placed slice against the floorplan and scan targets (and checks that this check
fails on a slice with one SRAM turned), and runs `signoff run --early` on the placed slice and on the top's
netlist. Other targets:

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run |
| `make model` | runs the Murphi protocol models (outside CI) |
| `make model-bounded` | runs the bounded revision's replay model with N = 0, 1 and 2 (outside CI) |
| `make vmu_slice-place` | slice through placement, into `build/vmu_slice/` |
| `make vmu_slice-final` | slice through clock tree, routing, ECO, fill, database, netlist and GDS |
| `make signoff-vmu_slice` | the whole sign-off run of the slice |
| `make paca_vmu-place` | top through placement, on the slice's views |
| `make paca_vmu-groute` | the top's global route, with the overflow per layer |
| `make paca_vmu-wire-estimate` | the top's global-route wire estimate against extraction on its routed database, by net kind and layer |
| `make paca_vmu-final` | top through clock tree, global route, detailed route, ECO, fill, database, netlist and GDS with the slices merged in |
| `make signoff` | every level to GDS, its whole sign-off run, and the project's own checks with their bad inputs, the top's on each revision's own final database |
| `make bounded` | the bounded revision's copy in `build/bounded/`: RTL, testbench, designs and constraints with the patches in `eco/` applied |
| `make bounded-sim` | every bench run on the bounded revision's copy |
| `make starvation-base` | the patched testbench's config run on the base RTL, which passes only when that run fails in its retry-bound checks |
| `make base-rtl-sim-RUN` | one run of the patched testbench on the base RTL |
| `make bounded-eco-global` | the bounded revision's ECO on the base's final top, up to the incremental global route |
| `make bounded-final` | the bounded revision's ECO with its detailed route, fill, database, netlist, SPEF and GDS |
| `make bounded-equiv`, `make scan-paca_vmu_bounded` | the ECO's netlist against the resynthesized patched RTL, and scan shift through its chains |
| `make handoff` | for each revision, GDS, netlists, SPEF, abstracts, timing models at three corners, constraints by mode and the slice port budgets, into `build/handoff/base/` and `build/handoff/bounded/`; `make handoff-base` and `make handoff-bounded` build one each |
| `make flat-timing`, `make flat-timing-paca_vmu_bounded` | flat timing of the base or the bounded top with the slices, from final netlists and parasitics, every mode and corner, and each slice interface's arrival and required time against its port budget |
| `make scan-paca_vmu`, `make scan-vmu_slice` | scan shift through every chain of a level's final netlist |
| `make xcheck-paca_vmu`, `make xcheck-paca_vmu_bounded`, `make xcheck-vmu_slice` | four-state run in Icarus: no unknown control output after reset |
| `make targets-slvt`, `make targets-slvt-paca_vmu_bounded`, `make targets-floorplan`, `make targets-clocks` | targets that sign-off does not measure |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes, not their
dates. Runs use `THREADS=8` by default, and the top's detailed route and ECO fourteen; runs repeat exactly at a fixed
thread count.

Time and memory on a 15-core, 48 GB machine (runs 26 to 32): the slice from synthesis to its views takes about
three hours with its ECO's three rounds (runs 42 and 44; the second round's route is tried twice, about 20
minutes each), and its whole sign-off run 29 minutes with three jobs (run 44). The top takes 67 to 73 minutes from synthesis to the tree and its
global-route stage 84 minutes (run 30) to 2 h 30 min (run 46); its detailed route took 3 h 43 min at eight threads with a peak of 41.7 GB
(run 27), and 3 h 44 min at twelve threads with a peak of 41.2 GB while a sign-off run shared the machine (run 32).
The router's memory grows three times faster with the grid's 13.6 million M1 to M2 rail cuts than without them
(run 38), so the detailed-route stages now take those via arrays out while the router runs and put them back
after it. With that change the router held 21 to 24 GB at fourteen threads (run 46), and the whole route on the
rebuilt top took 2 h 31 min with a peak of 25.5 GB (run 47). The ECO's extraction and repair took 43 minutes
(run 47).
The final stage takes about ten minutes and the GDS five. The top's whole sign-off run takes 3 h 42 min with ten
cores on a 321 MB final database (run 31); its two timing audits take 1 h 51 min side by side, and the routing
check's 24 tile steps of three to five minutes then run one at a time. On run 28's 1.1 GB database, filled with
fillers alone, the command ran its OpenROAD steps one at a time and had not ended after six and a half hours (run
29). The ECO's setup repair took about an hour. Give the machine a swap file beside its memory, since the
out-of-memory killer stopped one route at 49 GB.

A whole `make signoff` from a clean checkout therefore takes about 16 hours for the base on this machine: about 3 h 30
min for the slice with its sign-off run, and for the top about 2 h 40 min to its global route, 2 h 30 min of
detailed route, 45 minutes of ECO repair and over two hours of the ECO's own detailed route, 15 minutes to the GDS
and 3 h 42 min of sign-off, with the project's checks after them. The ECO's detailed route on the rebuilt top has not
run to its end and is not timed, nor is the bounded revision's ECO and sign-off run. The run spans more than one working session, and
make resumes it at the first stage whose inputs' content changed, so a stopped run loses only the stage it was in.

## Documents

- `doc/specification.rst`: the design, its cycle rules, reset, scan, the workload, floorplan and budgets
- `doc/interface.rst`: ports, the configuration register and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `doc/integration.rst`: the hand-off views, pins, port budgets, clock, supplies, reset, scan chains and open misses for chip integration
- `runs/runs.rst`: every run that decided something, with its record
