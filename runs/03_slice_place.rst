Slice placement with the SRAMs facing the west edge
===================================================

``make vmu_slice-place`` at commit 711ce8b, 8 threads. The request bus enters the west edge, where the crossbar
selects sit, and every SRAM stands in R0 with its pins toward them. The free width is split in five, two parts to
the first gap (crossbar and bank 0) and one to each gap before banks 1 to 3. Global placement is timing-driven at
a density of 0.60, the chains are stitched after it, then ``repair_design`` and ``detailed_placement``.

Results
-------

``build/vmu_slice/reports/3_place.txt`` and the congestion report::

    worst slack max 108.6
    tns max 0.0
    worst slack min -13.5
    Design area 4294 um^2 53% utilization.
    Total           774554        265569           34.29%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure
     - Previous arrangement (run 02)
     - SRAMs facing west
   * - worst setup slack, SS (ps)
     - +104.7
     - +108.6
   * - worst hold slack, FF, ideal clock (ps)
     - -13.5
     - -13.5
   * - global route overflow
     - 163
     - 0
   * - routed wire length, global route (um)
     - not kept
     - 184,442
   * - design area (um2)
     - 4,288
     - 4,294

The floorplan check passes all 46 items, with two chains of 624 flops from ``scan_in`` to ``scan_out``. On a copy
with one SRAM turned to R90 it fails six (orientation, inside the core, pin edge, keep-out and two supply counts).

.. image:: 03_slice_place.png

The crossbar fills the west gap. Each bank's read register and merge sit at the lower half of its gap, beside the
SRAM's ``rd_out`` pins, and the return selects line the south edge beside their pins.

Worst paths
-----------

Timing is at SS with estimated wires, 5% derate, 10% on the SRAM, 30 ps uncertainty and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Path
     - Slice part (ps)
     - Provisional budget inside the slice (ps)
     - Slack (ps)
   * - bank read register to ``rd_local``
     - 172
     - 281
     - +108.6
   * - ``rd_bus`` to reorder buffer entry
     - 327
     - 490
     - +163.6
   * - ``ret_`` to reorder buffer entry
     - 617
     - 807
     - +190.6
   * - ``ld_data`` register to port
     - 254
     - 501
     - +246.8
   * - ``grant_`` to bank request register
     - 480
     - 784
     - +303.5
   * - ``emit_`` to ``ld_data`` register
     - 462
     - 808
     - +345.9
   * - ``lane_`` to bank request register
     - 218
     - 698
     - +480.1
   * - SRAM read, merge, SRAM write
     - 483
     - 1,031
     - +548.4

The worst path is the read-data output, where the provisional budget keeps only 281 ps inside the slice. The
register (``rd_local[249]``, bank 3 bit 57) drives an inverter and a buffer to its south pin, 172 ps in all. The
next, ``rd_bus`` into the reorder buffer, loses 92 ps in an ``OR3x1`` that drives the 16 fF wire to the four
entries of its bit, which timing repair can size later. No path needs more than its share, so nothing in the RTL
limits the slice at this stage.

The hold figure is the SRAM's 50 ps hold on ``addr_in`` against an ideal clock. It is left to hold repair after the
clock tree.

Not checked
-----------

No clock tree, no routing and no extraction yet, so the DRC count, routed timing and the SRAM clock skew are not
known. Early sign-off passes lock, placement (taps), constrained and exceptions. It fails ``sdc`` only because the
slice's sign-off configuration gives no ``[[timing.port]]`` entries for the budgets.
