# Paca-VMU

Paca-VMU is the vector memory of one baseband DSP core: 64 KB in 32 banks of 256 x 64 bits, fed by one 16-lane
vector per cycle from the load-store unit on its west edge and returning load data in vector order on its east
edge. Each lane's word address is hashed to a bank by a kernel-loaded XOR matrix, 32 round-robin arbiters grant
one lane per bank per cycle, and losing lanes retry from a two-vector replay queue. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `paca_vmu`, and eight copies of one hardened bank
slice, `vmu_slice`, each holding four SRAMs.

![vmu_slice after routing](runs/22_slice_whole_leaf_nets.png)

The design is **not signed off**. The slice (run 22) is routed to a GDS and passes its whole sign-off run in both
modes: SIGNOFF PASS. The top (run 25) is built on that slice's views and now has a final database, a GDS and a
whole sign-off run in both modes, with every miss in `signoff/pending`. Its tree meets setup (+11.4 ps) and hold in
both modes, now that hold is repaired under each mode's own constraints, and its global route has no overflow.
Its detailed route is unfinished: the first session ended its fourth iteration at 78 router violations, 26 of them
M7 shorts beside three M7 power columns where the slices' `rd_bus` pins lie under the straps, and the final
database was made from it without an ECO. Sign-off finds 24 shorted net groups (LVS), 360 DRC markers in the
windows drawn, setup at -32.2 ps and hold at -23.0 ps at SS on extracted wires, and slew over the limit at 88
pins. The second routing session, which gives the shorted nets room to detour, and the ECO have not run.

Run 26 rebuilt both levels on a new machine from committed files. The slice came out the same as run 22 and
passed its whole sign-off run again (SIGNOFF PASS, the same figures). The top now blocks its M7 power columns for
the global router to the width that the detailed router cannot use, repairs hold with margins for what run 25
lost to extraction (on placement wires, before the global route), and setup on global-route wires; that stage
ended with no overflow, +8.3 ps setup at SS and +5.4 ps hold at FF. Its detailed route, in one session to the
end, had not finished after three and a half hours at six threads and was stopped at the end of the session
(run record 26). The top's latest figures from a final database and a whole sign-off run are therefore still
run 25's.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| setup at SS, slice | 1.111 ns, 30 ps uncertainty | +9.6 ps routed and extracted, sign-off | run 22 |
| hold at SS and FF, slice | 8 ps uncertainty | +8.5 ps at FF, sign-off | run 22 |
| setup at SS, top | 1.111 ns, 30 ps uncertainty | -32.2 ps routed and extracted, sign-off, no ECO (open); +11.4 ps after the tree | run 25 |
| top route | no overflow, clean DRC and LVS | no global-route overflow; 78 router violations after four iterations, 24 shorted net groups in LVS, 360 DRC markers (open) | run 25 |
| hold, top | 8 ps uncertainty | -23.0 ps at SS, -16.5 ps at FF, sign-off, no ECO (open) | run 25 |
| sustained workload | at least 0.85 vectors per cycle | 0.8532 | bench run `test=workload` |
| load latency, no conflict | at most 8 cycles | 7 into an empty queue, 8 behind a conflict in a stream | bench run `test=latency` |
| slice starting utilization | 53% | 52.9% | run 01 |
| SLVT share | at most 32% of cells | top 8.8% at synthesis (of 46,724 cells), 2.8% placed with repeaters (run 14); slice 0% | run 20, `make targets-slvt` |
| static IR drop, slice | 1.0% of the 3% per rail | passes sign-off's ir check | run 22 |
| static IR drop, top | 2.0% of the 3% per rail | not read: run 25's report was lost with its build folder before the figure was copied (open) | run 25 |
| die aspect | 1.2 tall to wide | 408.672 x 490.320 um, 1.1998 | run 05 |
| channels between slices | at most 12 um | 10.8 um | run 05 |
| clock pin slew, slice | 60 ps at TT (sign-off) | 43.9 ps, none over | run 22 |
| port register skew, slice | 55.6 ps (sign-off) | 45.0 ps at SS | run 22 |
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

Closed: the specification, the interface, the design review, the protocol models, the RTL at full size, the
self-checking testbench with its reference model (all twelve runs pass), a slice-level bench that checks the
slice's `rd_local` and `ld_data` ports, coverage (100% of lines and branches at both levels, in CI), mutants (30 of
30 and 20 of 20 caught at both levels), constraints for modes `func` and `shift` at both levels, and a routed
slice with its GDS and a whole sign-off run.

Open, each with its figure in `signoff/pending`: the top's route (router shorts, DRC), its timing and slews,
which the ECO has not repaired, and the sign-off items that follow from them. The project's own checks (flat
timing, scan shift through every chain, a four-state run after reset, and the target measurements below) ran on
the top's final netlist and parasitics in run 25: scan shift and the four-state run pass, the target
measurements pass, and flat timing fails on the same misses as sign-off (-51.0 ps setup on the read-data
crossing, -21.6 ps hold from `req_data`).

RTL freeze is declared at commit 661626f (the last change to `rtl/`). No bench run, mutant, coverage item or
design review row calls for an RTL change, and the top's remaining misses (run 25) lie in its route and in
timing that the ECO repairs. Any later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

`make signoff` rebuilds both levels to GDS, runs the whole sign-off of each and the project's own checks, and
`make handoff` collects the hand-off views. The top's detailed router holds 37 to 39 GB at four threads (runs 23
and 25); in run 23 it was killed at 49 GB in its fourth iteration, which in run 25 stayed at 37 GB. A machine with
48 GB should have swap for that stage; run 25 ran with a 24 GB swap file, which was not used. The handed-over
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
`--only rtl` on the tree-stage database, not on a final netlist).

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on both levels for the lock, design, bench, mutants and coverage checks, takes the slice through synthesis,
floorplan and placement, checks the placed slice against the floorplan and scan targets (and checks that this check
fails on a slice with one SRAM turned), and runs `signoff run --early` on the placed slice and on the top's
netlist. Other targets:

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run |
| `make model` | runs the Murphi protocol models (outside CI) |
| `make vmu_slice-place` | slice through placement, into `build/vmu_slice/` |
| `make vmu_slice-final` | slice through clock tree, routing, ECO, fill, database, netlist and GDS |
| `make signoff-vmu_slice` | the whole sign-off run of the slice |
| `make paca_vmu-place` | top through placement, on the slice's views |
| `make paca_vmu-groute` | the top's global route, with the overflow per layer |
| `make paca_vmu-final` | top through clock tree, global route, detailed route, ECO, fill, database, netlist and GDS with the slices merged in |
| `make signoff` | every level to GDS, its whole sign-off run, and the project's own checks with their bad inputs |
| `make handoff` | GDS, netlists, SPEF, abstracts, timing models at three corners and constraints of both levels |
| `make flat-timing` | flat timing of both levels' final netlists and parasitics, every mode and corner |
| `make scan-paca_vmu`, `make scan-vmu_slice` | scan shift through every chain of a level's final netlist |
| `make xcheck-paca_vmu`, `make xcheck-vmu_slice` | four-state run in Icarus: no unknown control output after reset |
| `make targets-slvt`, `make targets-floorplan`, `make targets-clocks` | targets that sign-off does not measure |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes, not their
dates. Runs use `THREADS=8` by default and repeat exactly at a fixed thread count.

Time and memory on a 15-core, 48 GB machine (run 26): the slice from synthesis to its views takes two hours,
and its whole sign-off run 13 minutes. The top takes 70 minutes from synthesis to the tree, and its global-route
stage about two hours (hold repair on placement wires about 40 minutes, setup repair on global-route wires about
50). The top's detailed route held 37 to 39 GB at four threads (runs 23 and 25) and at six (run 26), where it
had not ended after three and a half hours; it now runs at eight. Give the machine a swap file beside its memory,
since the out-of-memory killer stopped one route at 49 GB.

## Documents

- `doc/specification.rst`: the design, its cycle rules, reset, scan, the workload, floorplan and budgets
- `doc/interface.rst`: ports, the configuration register and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/runs.rst`: every run that decided something, with its record
