Slice sign-off after the timing ECO and the netlist fixes
=========================================================

``make vmu_slice-final`` at commit a192c13, 6 threads, then
``signoff run signoff/vmu_slice.toml --out build/signoff/vmu_slice --record``. Against run 06 the tree has leaf
clusters of at most 20 um, a timing ECO runs on the extracted routed wires, and the final stage removes the stale
``scan_out`` ties and renames port nets that share a register's name.

.. image:: 08_slice_signoff_eco.png

Flow
----

The tree builder now clusters ten flops or two clock gates within 20 um::

    [INFO CTS-0029]  Register sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 20.0 um.

Global route had no overflow on M2 to M6 (total usage 36.11%), with setup at -6.0 ps on its wires, inside the
-30 ps at which the stage stops. Detailed route went from 11,512 violations to none in eight passes. The ECO
repaired 4 setup endpoints and 48 hold endpoints on extracted wires and rerouted 212 nets::

    [INFO RSZ-0032] Inserted 50 hold buffers.
    eco: 212 nets rerouted

Placing each SRAM clock buffer beside its leaf buffer, with the long wire on the branch, was tried first and
rejected, because bank 3's branch reached 331.8 ps of slew and its hold fell to -93 ps. The buffer stands beside
the SRAM clock pin as in run 06.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 06
     - Run 08
   * - setup, func, SS (ps)
     - -13.7
     - +31.4
   * - hold, func, FF (ps)
     - -1.9
     - -0.5
   * - hold, func, SS (ps)
     - +18.1
     - +9.8
   * - hold, shift, SS and FF (ps)
     - +8.6, -1.9
     - +4.8, -0.5
   * - clock latency, mean at SS (ps)
     - 271
     - 293
   * - clock skew, port register skew (ps)
     - 72, 40
     - 72, 45
   * - clock pin slew at TT (ps), pins over 60
     - 102.5, 119
     - 90.4, 84
   * - pins over the 320 ps slew limit
     - 1
     - 36
   * - nets without full parasitics
     - 384
     - 0
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - placed cells, utilization
     - 12,704, 56.3%
     - 12,593, 56.3%

The verdict is ``SIGNOFF FAIL`` with 24 checks passed and ``slack``, ``clocks`` and ``electrical`` failing.
Gate simulation, equivalence with the synthesized netlist and the RTL, structure, parasitics, power
(24.1 mW) and IR drop now pass.

Open items
----------

The two hold misses of 0.5 ps at FF are on ``lane_enable[50]`` into a bank request register, which the ECO's own
extraction read at +5.6 ps. The 36 slew misses are the loads of one ``lane_store`` net of 66 loads behind a
``BUFx10`` (``place727``), at 426 ps, which run 06 did not show and which the ECO's repair did not split. The clock
pin slew improved with the smaller clusters but 84 register clock pins still exceed 60 ps at TT. The 3,294 ports
without a buffer need port buffers at placement. Each stands in ``signoff/pending`` with its figure.

Not checked
-----------

The slice views for the top were not written from this database. The ECO's rerouted nets were not compared
with run 06 net by net.
