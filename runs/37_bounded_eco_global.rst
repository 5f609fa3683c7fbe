Bounded revision: the functional ECO on run 32's final top, up to the incremental global route
=============================================================================================

The bounded revision's ECO (specification, Functional ECO) was run for the first time. The base's final database
of its current flow does not exist yet, so the ECO ran on copies of run 32's final top, which has no timing ECO,
and of its slice. The patched copy was synthesized with ``make build/bounded/paca_vmu/1_synth.v`` (46,787 cells
and 9,213 flops, against the base's 46,724 and 9,207). ``flow/scripts/bounded_eco.tcl`` then ran with
``ECO_STOP=global`` directly with openroad at two threads, in 4 min 39 s with a peak of 4.8 GB. The detailed
route was not run, because the machine's memory was taken by other runs.

::

    eco cones: 39 endpoints changed, 6 new registers
    eco cones: 104 gates copied, 113 base nets tapped
    eco: u_ingress.retry_bound\[0\] on clock leaf clknet_2_1__leaf_u_ingress.matrix_clock, moved 149.9 um to its nearest sink
    eco: u_replay.retry_count\[0\] on clock leaf clknet_leaf_176_clk_regs, moved 2.2 um to its nearest sink
    eco: 110 cells added, 40 removed, 0 moved
    eco: 232 nets rerouted

The 39 endpoints are the 32 lane request selects, the ``req_ready`` register and the D pins of the six new
registers. Sign-off ran on the database before the detailed route, with ``[files] odb`` pointed at it in a copy
of ``signoff/paca_vmu_bounded.toml`` under ``build/`` and with ``--only``:

::

    PASS  equiv        6 of 6 items passed, 74 s
    PASS  rtl          6 of 6 items passed, 89 s
    PASS  frozen       6 of 6 items passed, 315 s
            note: clock_tree: frozen.except allows 6 changes

``frozen`` gives cells_added 110, cells_removed 40, cells_resized 0, cells_moved 0 and nets_rerouted 187. Its
``goals`` check could not judge the goals that need figures of checks left out by ``--only``. The project's own
checks ran on the netlist before the route (``5_eco.v``): ``make bounded-equiv`` found the designs equivalent
over 18,804 compared points (ABC: ``UNSATISFIABLE Time = 19.57 sec``, ``Status = 1``), and its bad input failed
with a counterexample. The scan shift simulation passed on all 16 chains in 772 s, chains 2 and 7 with 1,203
flops and inverted, the others as before.

Timing
------

Setup and hold of the patched endpoints in ps, at SS and FF, with wires estimated from the global route in the
same session, before the patch and after it:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Before
     - After
   * - ``u_replay.select`` setup at SS
     - +17.1 to +67.6
     - -117.5 to -3.5 (TNS -1,670.1 over 32)
   * - ``u_ingress.ready_register`` setup at SS
     - +81.7
     - +5.3
   * - ``retry_count``, ``retry_bound`` setup at SS
     - (new)
     - +93.9, +251.6
   * - all of them, hold at SS and at FF
     - +83.6 and +40.0
     - +94.1 and +41.5

The worst path ends in the copied cone's AO32x1, after two base gates that now also drive the new cells:

::

     3    8.9  114.1   44.5 1632.5 ^ _70656_/Y (OAI21x1_ASAP7_75t_SL)
     2    8.1   58.7   58.5 1691.0 ^ _70657_/Y (AND2x2_ASAP7_75t_L)
     1    6.9   80.7   59.5 1750.5 ^ eco_cell_78/Y (AO32x1_ASAP7_75t_SL)
                81.5    4.5 1755.0 ^ u_replay.select[26]/D (SDFHx1_ASAP7_75t_L)
                           -117.5   slack (VIOLATED)

Two other forms were tried on the same database and dropped. Keeping each select register's old next state and
ANDing it with a gate of one or two nets of its copied cone added 95 cells and removed none, but gave -121.2 ps
(TNS -1,750.0 over 29). Taking each tap ahead of the repair buffers as well gave -140.0 ps. The copied cones are
kept, since they follow the reference netlist and time no worse. The select paths still need a timing repair,
which the bounded revision's flow does not have yet.

Other findings
--------------

In the first try the new registers were placed at the mean position of their cones, and the retry bound stood
149.9 um from the nearest leaf of the matrix register's clock. Each new register is now moved beside the nearest
sink of its leaf, and the gates are placed again around it.

Yosys's ``equiv_simple`` proved 1,023 points of 23,586 and then stopped for over ten minutes on one output bit
of ``ld_data``. The check now proves a single miter with ABC.

What was not checked
--------------------

The detailed route, the final stage, the GDS and the whole sign-off run were not run. The shift-mode timing of the
new scan paths was not reported. The global-route estimate misses some pins of nets that have no guides in run 32's
database (over 1,000 EST-0026 warnings before the message limit, the scan enable nets among them). All figures come
from run 32's database without its timing ECO, and they will change on the base's final database.
