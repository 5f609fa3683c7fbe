# Paca-VMU

Paca-VMU is the vector memory of one baseband DSP core: 64 KB in 32 banks of 256 x 64 bits, fed by one 16-lane
vector per cycle from the load-store unit on its west edge and returning load data in vector order on its east
edge. Each lane's word address is hashed to a bank by a kernel-loaded XOR matrix, 32 round-robin arbiters grant
one lane per bank per cycle, and losing lanes retry from a two-vector replay queue. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `paca_vmu`, and eight copies of one hardened bank
slice, `vmu_slice`, each holding four SRAMs.

![vmu_slice after placement](runs/03_slice_place.png)

The design is **not signed off**. It has been taken through placement at both levels; clock trees, routing, GDS
and the full sign-off run are still open (see Status).

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| clock at SS, slice | 1.111 ns, setup slack >= 0 | +108.6 ps placed, estimated wires, ideal clock | runs 03 |
| clock at SS, top | 1.111 ns, setup slack >= 0 | see runs/runs.rst | top placement runs |
| hold at SS and FF | 8 ps uncertainty, slack >= 0 | not measured (no clock tree yet) | |
| sustained workload | at least 0.85 vectors per cycle | 0.8532 | bench run `test=workload` |
| load latency, no conflict | at most 8 cycles | 7 (8 behind a conflict in a stream) | bench run `test=latency` |
| slice starting utilization | 53% | 52.9% | run 01 |
| SLVT share | at most 32% of cells | top 8.2%, slice 0% (synthesis) | run 04 |
| static IR drop | 3% per rail (1.0% slice, 2.0% top) | not measured | |
| die aspect | 1.2 tall to wide | see the top floorplan run | |
| channels between slices | at most 12 um | see the top floorplan run | |
| bank count | 32 planned, most accepted | 32 | runs 01 and 04 |

First synthesis counts (the planned size in the specification follows them):

| Level | Cells | Flops | Cell area (um2) |
|---|---|---|---|
| `vmu_slice`, each | 10,426 | 1,248 | 1,348 |
| `paca_vmu` top logic | 43,380 | 9,199 | 5,584 |

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at full size, the
self-checking testbench with its reference model (all runs pass, 30 of 30 and 20 of 20 mutants caught on the
default draw), constraints for modes `func` and `shift` at both levels, and placement of the slice within its
timing target.

Open items are listed in `signoff/pending`, each with its figure. The flow does not yet build clock trees, routes,
GDS or the hand-off views, so `make signoff` does not exist yet.

## Tools

The project needs these installed tools: `signoff` (the sign-off command; only its SIGNOFF PASS counts as signed
off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, and OpenROAD-flow-scripts'
ASAP7 platform files under `$FLOW_HOME`. `make model` also needs the Debian package `rumur`.

## Use

The test command, which CI runs, is:

    make ci

It runs `signoff` on both levels for the lock, design, bench and mutants checks, takes the slice through synthesis,
floorplan and placement, checks the placed slice against the floorplan and scan targets (and checks that this check
fails on a slice with one SRAM turned), and runs `signoff run --early` on the placed slice and on the top's
netlist. Other targets:

| Target | Does |
|---|---|
| `make sim` | builds the testbench with Verilator and runs every run |
| `make model` | runs the Murphi protocol models (outside CI) |
| `make vmu_slice-place` | slice through placement, into `build/vmu_slice/` |
| `make paca_vmu-place` | top through placement, on the slice's views |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes, not their
dates. Runs use `THREADS=8` by default and repeat exactly at a fixed thread count.

## Documents

- `doc/specification.rst`: the design, its cycle rules, reset, scan, the workload, floorplan and budgets
- `doc/interface.rst`: ports, the configuration register and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/runs.rst`: every run that decided something, with its record
