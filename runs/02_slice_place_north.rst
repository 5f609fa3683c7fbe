Slice placement with the request bus on the north edge
======================================================

The first placement followed the plan of the time: ``lane_data`` on the north edge, the outer SRAMs flush with the
west and east edges facing inward, and the middle pair facing each other. The scripts of this run were reworked
before their first commit, so it cannot be repeated from the repository. The RTL was that of commit ac8e62b.

Scan enable left unrepaired
---------------------------

The first run placed and legalized, but ``repair_design`` touched nothing, and the electrical report showed::

    rd_local[191]/SE                      320.00 14943.41 -14623.41 (VIOLATED)
    ...                                   1,267 violators

and the global route warned ``Net scan_en has a large fanout of 1267 terminals``. Mode ``func`` holds ``scan_en`` at
0 by case analysis, and the resizer leaves a constant net alone, so the scan enable tree was never built. The place
stage now releases the case analysis around ``repair_design`` only. The next run buffered the net (51 buffers)
and left no electrical violation.

Congestion
----------

The global route ended with overflow on the horizontal layers::

    M2              144734         60483           41.79%             2 /  0 / 26
    M4              143485         52670           36.71%             2 /  0 / 73
    M6              134560         62285           46.29%             1 /  0 / 59
    Total           773842        262286           33.89%             5 /  2 / 163

The overflow sat in the rows above and below the SRAMs near the north and south pin rows, where every bank's 64
selected data bits had to run east or west from the north pins to its SRAM. Over an SRAM only M6 runs east to
west, so this traffic crowded the three rows above and below each macro. The specification moved the request bus
to the west edge at the same time, which removed the north pins, and the following run turned every SRAM toward
the west.

.. image:: 02_slice_place_north.png

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - With scan enable repaired
   * - worst setup slack, SS (ps)
     - +104.7
     - +104.7
   * - worst hold slack, FF, ideal clock (ps)
     - -13.5
     - -13.5
   * - ``scan_en`` slew violations
     - 1,267
     - 0
   * - global route overflow
     - 214
     - 163
