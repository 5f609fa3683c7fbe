# Paca-VMU

Paca-VMU is the vector memory of one baseband DSP core: 64 KB in 32 banks of 256 x 64 bits, fed by one 16-lane
vector per cycle from the load-store unit on its west edge and returning load data in vector order on its east
edge. Each lane's word address is hashed to a bank by a kernel-loaded XOR matrix, 32 round-robin arbiters grant
one lane per bank per cycle, and losing lanes retry from a two-vector replay queue. It is built in ASAP7 for
900 MHz at the slow corner (SS, 0.63 V, 100 C) as a top level, `paca_vmu`, and eight copies of one hardened bank
slice, `vmu_slice`, each holding four SRAMs.

![vmu_slice after routing](runs/08_slice_signoff_eco.png)

The design is **not signed off**. The slice is routed to a GDS with no router or DRC marker and passes LVS, and
its whole sign-off run ends in SIGNOFF FAIL on three checks (slack, clocks, electrical), all listed in
`signoff/pending`. The top is placed within 0.1 ps of its setup target and globally routed twice, still with overflow; its clock
tree, detailed routing and GDS are still open.

## Targets and results

| Target | Requirement | Measured | Run |
|---|---|---|---|
| setup at SS, slice | 1.111 ns, 30 ps uncertainty | +31.4 ps routed and extracted, sign-off | run 08 |
| hold at SS and FF, slice | 8 ps uncertainty | +9.8 ps at SS, -0.5 ps at FF (2 endpoints, open) | run 08 |
| setup at SS, top | 1.111 ns, 30 ps uncertainty | -0.1 ps placed, estimated wires, ideal clock | run 09 |
| top global route | no overflow | 13,010 overflows; a fifth of the spine bits leave M7 (open) | run 09 |
| sustained workload | at least 0.85 vectors per cycle | 0.8532 | bench run `test=workload` |
| load latency, no conflict | at most 8 cycles | 7 into an empty queue, 8 behind a conflict in a stream | bench run `test=latency` |
| slice starting utilization | 53% | 52.9% | run 01 |
| SLVT share | at most 32% of cells | top 8.2% (synthesis), slice 0% | run 04 |
| static IR drop, slice | 1.0% of the 3% per rail | passes sign-off's ir check | run 08 |
| static IR drop, top | 2.0% of the 3% per rail | not measured (top not routed) | |
| die aspect | 1.2 tall to wide | 408.672 x 490.320 um, 1.1998 | run 05 |
| channels between slices | at most 12 um | 10.8 um | run 05 |
| clock pin slew, slice | 60 ps at TT (sign-off) | 90.4 ps, 84 of 1,248 pins over (open) | run 08 |
| bank count | 32 planned, most accepted | 32 | runs 01 and 04 |

First synthesis counts (the planned size in the specification follows them):

| Level | Cells | Flops | Cell area (um2) |
|---|---|---|---|
| `vmu_slice`, each | 10,426 | 1,248 | 1,348 |
| `paca_vmu` top logic | 43,380 | 9,199 | 5,584 |

## Status

Closed: the specification, the interface, the design review, the protocol models, the RTL at full size, the
self-checking testbench with its reference model (all twelve runs pass; 30 of 30 and 20 of 20 mutants caught at
the top, 30 of 30 and 19 of 20 at the slice), constraints for modes `func` and `shift` at both levels, placement of
both levels within about 5% of the period, and a routed slice with its GDS.

Open, each with its figure in `signoff/pending`: the slice's hold at FF, clock-pin slew and two electrical items,
and every layout and timing check of the top, which is not routed yet. The surviving slice mutant
(`request_load` of bank 1 stuck at 1) changes only the slice's `rd_local` port between reads, which the top's
testbench cannot see. `make signoff` does not exist yet, and the hand-off views are not built. RTL freeze has not
been declared.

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
| `make vmu_slice-final` | slice through clock tree, routing, ECO, fill, database, netlist and GDS |
| `make signoff-vmu_slice` | the whole sign-off run of the slice |
| `make paca_vmu-place` | top through placement, on the slice's views |
| `make paca_vmu-groute` | the top's global route, with the overflow per layer |

`build/` may be a link to a cache folder. Stages are redone when the content of their inputs changes, not their
dates. Runs use `THREADS=8` by default and repeat exactly at a fixed thread count.

## Documents

- `doc/specification.rst`: the design, its cycle rules, reset, scan, the workload, floorplan and budgets
- `doc/interface.rst`: ports, the configuration register and the outcome of requests that meet
- `doc/design_review.rst`: faults found in the plan, their fixes and the tests that cover them
- `runs/runs.rst`: every run that decided something, with its record
