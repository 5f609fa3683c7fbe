Runs
====

Figures at SS with estimated wires and ideal clocks, hold at FF. Area is the placed design area with SRAMs and
taps. No run has been routed, so no DRC count exists yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `01 <01_slice_floorplan.rst>`_
     - ``vmu_slice``
     - floorplan
     - not timed
     - not timed
     - not timed
     - not routed
     - not run
     - 4,248 (core 8,031)
   * - `02 <02_slice_place_north.rst>`_
     - ``vmu_slice``
     - place
     - +104.7
     - 0
     - -13.5
     - 163
     - not run
     - 4,288
   * - `03 <03_slice_place.rst>`_
     - ``vmu_slice``
     - place
     - +108.6
     - 0
     - -13.5
     - 0
     - not run
     - 4,294
   * - `04 <04_top_synthesis.rst>`_
     - ``paca_vmu``
     - synthesis
     - +157.0 (no wires)
     - 0
     - not timed
     - not routed
     - not run
     - 5,584 (cells only)
