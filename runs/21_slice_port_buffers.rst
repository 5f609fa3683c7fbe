Slice with port buffers and leaf clock repair
=============================================

``make build/vmu_slice/6_final.gds`` at commits 2a7bb6f to 3a6b403, 6 threads, then sign-off's timing checks
alone (``--only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``). The slice gets a buffer
at every port that switches, leaf clock buffers where a clock pin's slew is over 55 ps at SS (at the tree on
estimated wires, and in the ECO on extracted ones), and a hold margin of 12 ps instead of 6.

Global route
------------

Port buffers added after global placement stood in the first rows along the pin edges. Added before it, they were
spread, but the south edge with the read-data ports stayed over capacity until the derate was lowered:

.. list-table::
   :header-rows: 1

   * - Port buffers
     - Global-route overflow
   * - after global placement
     - 4,744
   * - before global placement
     - 103
   * - before, routability-driven placement
     - 88
   * - before, routability-driven, derate 0.15 on M2 to M6
     - 0

Placement met setup by 100.4 ps with an ideal clock at 56% utilization (4,525 um2), and the tree after repair by
69.7 ps with +27.8 ps of hold at SS.

Sign-off timing
---------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 08
     - This run
   * - setup at SS (ps)
     - +31.4
     - +9.8
   * - hold at FF (ps)
     - -0.5 (2 endpoints)
     - -1.9 (1 endpoint, ``rd_local[130]/QN`` to ``rd_local[131]/SI``)
   * - clock-pin slew at TT (ps)
     - 90.4 (84 pins over 60)
     - 43.3 (none over)
   * - pins over the slew limit at SS
     - 36
     - none after the ECO's 5% margin
   * - ports without a buffer
     - 3,294
     - none

The ECO found 4 clock pins over 55 ps on extracted wires and gave them leaf buffers, but sign-off read those 4 nets
without parasitics. ``insert_buffer`` named each net like its buffer, and SPEF then reads the net back as the
instance's pins. The hold miss appeared after the ECO's reroute: the ECO's own timing left no endpoint below zero.

Second ECO
----------

The final stage now renames every net that has an instance's name, and the ECO gives a pin buffer to every hold
endpoint left below the margin rather than below zero. The ECO and final stages were run again at commit 9f19fad
on the same route, with sign-off's timing checks after them. Parasitics, clocks, electrical, corners, sdc,
constrained and exceptions all pass, and setup is +9.3 ps at SS. Hold at FF still misses by 2.2 ps on the same
scan path, and the ECO buffered no endpoint, because its own timing read that path above its 12 ps margin. The
path's capture register ``rd_local[131]`` is one of the two pins that the ECO gave a leaf buffer on extracted
wires, and its launch register ``rd_local[130]``, on the same gated net, is not, so the capture clock arrives
20 ps late. The leaf repair should take every pin of a leaf net or none.

.. image:: 21_slice_port_buffers.png

Not checked
-----------

No whole sign-off run: drc, lvs, ir, power and the function checks were not run on this slice, and no views were
written from it. The top still reads the views of the slice of run 08.
