Bounded revision: timing repair in the functional ECO, up to the incremental global route
=========================================================================================

The bounded revision's ECO (specification, Functional ECO) now places its new gates by timing and sizes the gates
of the copied cones and their base drivers after the incremental global route. It ran as in run 37, on copies of
run 32's final top and slice, with ``ECO_STOP=global`` directly with openroad at two threads, in 17 min 3 s with
a peak of 5.0 GB. The wires are the top's own global-route estimate (``flow/scripts/top_layer_rc.tcl``, which
``top_load.tcl`` reads for the ECO). The detailed route was not run.

Cause
-----

Run 37 reported only the patched endpoints. On the same estimate the whole top fell from -27.8 ps (TNS -228.5
ps) at SS before the patch to -194.7 ps (TNS -173.7 ns) after it, with the replay queue's one-hot registers
worst. The copied cones tap late nets of the arbitration loop, one of them 13 times, and their mean places put
the last gate of most select cones 20 to 35 um from its register (``eco_cell_78`` at (103.8, 233.0) um for
``u_replay.select[26]`` at (109.1, 201.2) um). Every loop net that was tapped therefore carried a long new
branch, and every path through it slowed down.

Fix
---

Each new gate settles again between its loads and the drivers of its late inputs only. An input that arrives
more than 50 ps before the gate's latest one on the placement estimate is left out (113 inputs, mostly the hold
decision that reaches all 32 cones). This alone took the whole top to -130.7 ps (TNS -100.7 ns) and the select
registers to -104.4 ps.

After the incremental route the new gates and the base gates that drive them (204 cells, 117 of them late) are
sized, the 40 latest first. Each takes the LVT or SLVT cell of its function, at its own size or up to two sizes
larger, that leaves the whole top the least TNS at SS without taking hold below 6 ps or below its value before
the sizing. Then the resized cells are legalized and routed again. Ten new gates and six base gates changed:

::

    eco: 113 early inputs left out of the gates' places
    eco: sizing, 117 of 204 cells late, 16 changed, TNS -8869.9 ps, hold 5.1 ps, 598 s
    eco: 245 nets rerouted
    eco: 110 cells added, 40 removed, 1 moved, 6 resized

The base gates are ``_69207_`` and ``_69216_`` (OR3x1 to OR3x2 SLVT), ``_69209_`` and ``_69217_`` (NAND2x1 to
NAND2x2 SLVT), ``_70376_`` (OAI21x1 to SLVT) and ``place56455`` (BUFx2 to BUFx3). Four of the 22 AO32x1 at the
select registers became AO32x2, and ``eco_cell_4`` became an AND2x6.

``repair_timing -setup`` with sizing, VT swap and pin swap only was tried first, with every other cell held by
``dont_touch``. It found 1,258 violating endpoints and had not printed its first progress line after 10 min, so
it was stopped. Each trial of the sizing above retimes the loop's fan-out in about 3 s, which is why only 40
cells are tried. A trial also leaves the tried cell's nets without estimated wires until the next estimate, so
the TNS that the sizing compares (-1,224.7 ps after 40 cells) is far more optimistic than the estimate after it
(-8,869.9 ps).

Results
-------

Setup at SS, hold at SS and FF in ps, on the global-route estimate of the same session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the patch
     - Run 37's patch
     - Places by timing
     - Sized and routed again
   * - ``u_replay.select`` setup at SS
     - +17.1 to +67.6
     - -117.5 (TNS -1,670.1 over 32)
     - -104.4 (TNS -1,963.1 over 30)
     - -58.8 (TNS -524.6 over 19)
   * - ``u_ingress.ready_register`` setup at SS
     - +81.7
     - +5.3
     - +23.5
     - +37.2
   * - patched endpoints, hold at SS and FF
     - +83.6, +40.0
     - +94.1, +41.5
     - +83.5, +40.5
     - +60.8, +7.5
   * - whole top, setup at SS
     - -27.8 (TNS -228.5)
     - -194.7 (TNS -173,725)
     - -130.7 (TNS -100,725)
     - -58.8 (TNS -1,194.5)
   * - whole top, hold at SS and FF
     - +14.8, +5.1
     - +14.8, +5.1
     - +14.8, +5.1
     - -47.4, -43.6

The whole top's figures for run 37's patch come from a session of run 37's script on the same database. The
worst select path still
runs through the loop's late buffers and two base gates before the copied AO32:

::

     7   19.8   37.9   29.7 1404.4 v place56377/Y (BUFx6f_ASAP7_75t_L)
    11   13.9   20.0   50.7 1455.2 v place56376/Y (BUFx12f_ASAP7_75t_SL)
     3    5.6  100.2   43.2 1498.4 ^ _70268_/Y (OAI21x1_ASAP7_75t_L)
     2    4.9   38.5   48.5 1546.9 ^ _70269_/Y (AND2x2_ASAP7_75t_L)
     1    4.4   35.4   40.7 1587.5 ^ eco_cell_52/Y (AO32x2_ASAP7_75t_SL)
                           -58.8   slack (VIOLATED)

Its launch clock arrives at 549.7 ps and its capture clock at 450.0 ps, with 29.9 ps of reconvergence pessimism
back. After run 37's patch its worst path saw 650.3 and 554.3 ps.

Checks
------

``signoff run`` with ``--only frozen``, on a copy of ``signoff/paca_vmu_bounded.toml`` under ``build/`` whose
``[files] odb`` points at ``5_eco_global.odb``, passes with cells_added 110, cells_removed 40, cells_resized 6,
cells_moved 1 and nets_rerouted 196 (run 37: 110, 40, 0, 0 and 187). The clock tree has no change besides the
six new registers that ``frozen.except`` allows:

::

    PASS  frozen       6 of 6 items passed, 265 s
            note: clock_tree: frozen.except allows 6 changes

``make bounded-equiv BOUNDED_NETLIST=build/bounded/paca_vmu/5_eco.v`` finds the netlist equivalent to the
resynthesized one:

::

    eco equivalence: PASS, 18804 points proved
    UNSATISFIABLE  Time =    16.34 sec

``make targets-slvt FLAT_TOP_NETLIST=build/bounded/paca_vmu/5_eco.v`` passes, with 2,754 SLVT cells of 102,843
in the top (2.7%) and 1.2% in the block. Its bad input (``make bounded-equiv-broken``) and the scan shift
simulation were not run again.

What failed or was not checked
------------------------------

Nineteen select registers still miss setup, by up to 58.8 ps, and the whole top by as much. The sizing stopped
at its 40 cells, and no buffer was added, since the remaining paths run through the loop's own buffers, which
the patch did not add.

After the second incremental route the clocks of the worst select path arrived about 100 ps earlier at both
ends than after run 37's patch. The whole top's hold, still +5.1 ps at FF on the estimate that closes the
sizing, fell to -47.4 ps at SS and -43.6 ps at FF, and the patched endpoints' hold at FF to +7.5 ps
(``u_replay.select[5]``). The clock tree is unchanged and no clock cell was touched, so these figures are taken
as an error of the estimate after the second route, whose cause was not found. They are not comparable with the columns before it, and the whole top's hold endpoints
were not listed. The detailed route, extraction, the final stage and sign-off's timing were not run, and all
figures come from run 32's database without its timing ECO.
