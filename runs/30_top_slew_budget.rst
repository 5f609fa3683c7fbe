Top: rebuild with the slice views' input slew budget and the channel rails' via stacks, to the global route
===========================================================================================================

The top rebuilt from synthesis in a second checkout of commit 21ce6e1 (then e885b54 for the detailed route),
with its own build folder and a copy of the slice's routed build, beside run 29's sign-off run, which kept the
first build folder and its views. ``make build/paca_vmu/5_global.odb``, then ``make
build/paca_vmu/5_route_first.odb``. Three changes from run 27's build:

- The slice views bound their input constraints over an input slew from 0 to a budget of 150 ps, and give every
  data input that budget as its ``max_transition`` (``flow/scripts/views.tcl``). Run record 28 found the views
  written at no input slew, up to 27 ps optimistic in setup at the slice inputs.
- The slice grid's halo is 0.27 um at the slice's south edge instead of 0.54 um (``grid_halo`` in
  ``flow/paca_vmu.tcl``), so that the north VSS rail of each channel gets its via stacks (run record 28: 8.9% of
  static drop on VSS).
- The detailed route runs with twelve threads instead of eight (``flow/backend.mk``).

The RTL is unchanged, and the synthesized netlist is identical to run 27's (``cmp`` of ``1_synth.v``).

Views
-----

Each view is written twice in its session, at no input slew and at 150 ps, and keeps the larger figure of each
constraint. The view logs:

::

    views: slow written at an input slew of 0 and 150 ps, 13300 constraint values merged, 3325 input pins limited to 150 ps
    views: typical written at an input slew of 0 and 150 ps, 13300 constraint values merged, 3325 input pins limited to 150 ps

A trial of the fast view outside the flow, compared with run 27's, changed only setup figures (6,650 values);
every hold figure stayed the same, since hold shrinks with the input slew at every pin. The script stops on a
pin count that does not match the data inputs; its first trial stopped there, because the model lists the supply
pins as inputs too.

Floorplan
---------

Counted on the floorplan database, M2 vias under the column (x inside the slices' span) by rail:

::

    run 27  VDD: 154 rails with stacks; VSS: 155 rails; north rails of the channels 0 each
    run 30  VDD: 154 rails with stacks; VSS: 163 rails; north rails (y = 68.58 ... 431.46 um) 9 each

``check_power_grid`` finds every shape of VDD and VSS connected. The slices' south-edge pins are on M5 from the
slice's edge up, 0.54 um above the new stacks.

Placement, tree and global route
--------------------------------

::

                          run 26/27            run 30
    placement repair      18,087 buffers       28,254 buffers (+858 um2), design area 76,448 um2 (38%)
    placement slack       +77.8 ps             +80.2 ps (SS, estimated wires); 4 slice pins over 150 ps,
                                               worst u_slice_3/scan_in[0] at 201.2 ps
    after the tree        +11.4 / hold +7.1    +10.1 / hold +7.2 (SS), hold +5.9 (FF)
    global route          overflow 0           overflow 0, 2,872,287 um (+0.8%)
                          +8.3 / hold +14.8    +0.4 / hold +16.0 (SS), hold +7.3 (FF)

The ten thousand extra buffers at placement are the repair of the slice inputs to the 150 ps limit; the
placement picture shows them along the channels.

The setup repair on global-route wires began at -93.4 ps on ``u_slice_0/rd_bus[1794]`` (585 endpoints) and ended
at +0.4 ps after 985 iterations, with 343 cells resized (214 VT swaps), 22 buffers removed and 23 inserted. Its
worst path is slice 6's ``grant_lane[9]``, launched in the issue stage. It did not reach the 10 ps margin.

Stage times: synthesis 2 minutes, floorplan 11, placement 22, tree 38, global route 84 (13:17 to 15:54 UTC).

.. image:: 30_top_slew_budget.png

Detailed route
--------------

``make build/paca_vmu/5_route_first.odb`` at twelve threads started at 16:24 UTC, beside run 29's sign-off run.
Its log buffer, read from the running process, gave for the first iteration:

::

    run 30 (12 threads)    Completing 10% with 3041 violations.   elapsed time = 00:05:13, memory = 34059.22 (MB)
                           Completing 30% with 5180 violations.   elapsed time = 00:12:51, memory = 34186.51 (MB)
                           Completing 50% with 9726 violations.   elapsed time = 00:26:38, memory = 36321.93 (MB)
    run 27 (8 threads)     Completing 50% with 10029 violations.  elapsed time = 00:33:19

The violation counts follow run 27's, with the ten thousand extra buffers in the channels. With the sign-off run
beside it, the machine put 19 GB into swap, without swapping back in. The route was stopped at 16:59, half way
through its first iteration: at run 27's pace it would have ended after the session's work had to be committed,
and the sign-off run's last single-threaded audits needed the machine. The stage's stamp is written and its
database is not, so the next ``make`` starts the detailed route again from the saved global route.

Not checked
-----------

The slice input slews were read from the placement stage's report only; they were not read at global route.
The views' bound assumes that each constraint is monotonic in the input slew between 0 and 150 ps; it was checked
at the two ends, not between them.
