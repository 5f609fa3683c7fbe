Slice synthesis and floorplan outline
=====================================

The first synthesis of ``vmu_slice`` at 32 banks, and the outline solved from it. Both levels were synthesized
with ``make all`` at commit 711ce8b.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Cell area (um2)
     - SLVT share
   * - ``vmu_slice``
     - 10,426
     - 1,248
     - 1,347.5
     - 0
   * - ``paca_vmu``
     - 43,380
     - 9,199
     - 5,583.6
     - 8.2%

Cells and area leave out the four SRAMs of the slice and the eight slices of the top. The slice is well under the
24,000 cells of the requirements' estimate, so the 32-bank organization stands. The top is well over its 17,000.

Outline
-------

The outline takes the synthesized cell area, the growth of 1,248 flops into ``SDFHx1`` scan flops and the four
SRAMs, at 53%. The height is 180 rows with 0.54 um margins, which leaves about three rows above and below the
upright SRAM. ``build/vmu_slice/reports/2_floorplan.txt``::

    die_um 166.320 49.680
    core_um 165.240 48.600
    cell_area_um2 1347.5
    scan_area_um2 91.0
    macro_area_um2 2809.0
    start_utilization 0.5289

Rounding the die width to 0.432 um leaves the starting utilization at 52.9%. The four SRAMs stand in R0 with their
pins toward the west, where the request bus enters, and the last is flush with the east edge. Taps: 1,320 endcaps
and 152 tap cells. ``check_power_grid`` finds every shape of VDD and VSS connected, and the floorplan check counts
165 to 220 M4-to-M5 vias on each SRAM supply pin, with no pin rect left without one.

.. image:: 01_slice_floorplan.png

Die implied for the top
-----------------------

Eight slices of 49.68 um, seven channels of 12 um and margins of 10 um make a column 501.4 um tall. At 1.2 times as
tall as wide the die is 417.9 x 501.4 um, and the strip west of the column is about 241 um wide, far more than
the top logic needs (5,584 um2 of cells before scan and repeaters, about 5% of the strip). With 10 um channels
the die is 406.2 x 487.4 um. The die is set by the column height, which the upright SRAM fixes, and not by area.

The slice is 166.3 um wide, not the 190 to 200 um that the specification expects. Over it the top has 2,598 M7
tracks, of which the 2,048 read-data bits and the power columns take about 83%.

Edges
-----

The south edge carries 2,304 ``rd_bus`` and ``rd_local`` pins on M5, on 73% of the M5 tracks left free by the
straps. The west edge carries 1,278 pins on M4 and M6, on about 77% of the free tracks. These are the two figures
to watch if the slice grows narrower.
