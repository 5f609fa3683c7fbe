Slice with whole leaf nets, first whole sign-off since run 08
=============================================================

``make build/vmu_slice/6_final.gds`` at commit ad9c7fa, 6 threads, from run 21's placement and route, then
``signoff run signoff/vmu_slice.toml --record`` and the same run again without ``--record`` once the pending row
for hold had been removed. The leaf clock repair now buffers every clock pin of a leaf net that has a pin over
55 ps at SS, or none of them, so that a register and its neighbour on one gated net keep the same clock.

Tree and ECO
------------

The tree stage wrote the same database as in run 21 byte for byte (no leaf net was over the limit on estimated
wires), so the route was not redone. On extracted wires the ECO buffered six leaf nets whole, where run 21 had
buffered four pins of those nets, added 123 hold buffers and rerouted 492 nets.

::

    eco: 6 leaf buffers
    [INFO RSZ-0032] Inserted 123 hold buffers.
    eco: 0 leftover hold endpoints buffered
    eco: 492 nets rerouted

Sign-off
--------

Every check passes. The first run (with ``--record``) failed only on the stale pending row for hold at FF, which
sign-off asked to remove; the second run, without the row, is recorded in the table below.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 21
     - This run
   * - setup at SS (ps)
     - +9.3
     - +9.6
   * - hold at FF (ps)
     - -2.2 (``rd_local[130]`` to ``rd_local[131]``)
     - +8.5
   * - cell area (um2)
     - not run
     - 1,875.2
   * - power at TT (mW)
     - not run
     - 24.791
   * - wire length (um)
     - not run
     - 178,780

The flow's own final report agrees with sign-off on hold at FF (+8.5 ps) and reads setup 4 ps lower (+5.3 ps).
Clock latency at the 1,246 port registers at SS is 156.0 to 336.3 ps with a mean of 289.8 ps (fast: 83.7 to
178.6, mean 149.3), which the top's tree balances against.

.. image:: 22_slice_whole_leaf_nets.png

Not checked
-----------

Antennas are not judged, since the kit has no antenna rules. The design-rule deck ran on 36 of the die's 85
windows, as sign-off draws them.

The project's own checks on this slice's final netlist: ``make scan-vmu_slice`` shifts both chains (768 edges,
SCAN PASS) and ``make xcheck-vmu_slice`` leaves no output or SRAM control unknown after reset (XCHECK PASS). Their
bad inputs (a chain that skips a flop, a flop that captures in shift, registers never reset) each failed as
expected. Flat timing and the target measurements need the top's final netlist and were not run here.
