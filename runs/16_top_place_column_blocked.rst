Top placement with the trunk band and the column blocked
========================================================

Two placements of the top, each judged at placement, after run 14's global route showed the arbitration cluster
in the request trunk band.

Run 15: the trunk band blocked
------------------------------

A soft placement blockage over the trunk band (80 um west of the 8.64 um request band) moved the arbitration
cluster west of it, to x 78 to 141 um. But the request registers, whose nets reached only the slice pins during
global placement, were drawn past the band into the channels over the column, and their trunk repeaters with them::

    request bus: repeaters 18740, by region: strip 14582, channels 4083
    at the slice pins, slow corner: latest arrival 968.3 ps, worst slack 1.8 ps

For example, ``place41314`` at (238.5, 366.4) um, in the channel above slice 2, is driven from (238.5, 308.3) um
and feeds the taps of slices 0 and 1.

Run 16: taps fixed through global placement, the column blocked
---------------------------------------------------------------

The taps now stand on their trunks before global placement and stay fixed through it, so that the request
registers are drawn to the band, and a second soft blockage covers the channels and margins over the column. The
request bus came out as planned, but the legalizer keeps cells out of a soft blockage as well, so the read-data
repeaters that repeater insertion put in the channels were pushed into the strip::

    read-data spine: repeaters 20019, per bit 3 to 20, by region: strip 14485, channels 4884
    at the slice pins, slow corner: worst slew 528.2 ps, latest arrival 985.9 ps, worst slack -77.2 ps
    request bus: repeaters 21045, by region: strip 21045, channels 0
    at the slice pins, slow corner: latest arrival 847.9 ps, worst slack 75.0 ps

.. image:: 16_top_place_column_blocked.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
     - Run 16
   * - placed setup slack at SS (ps)
     - 0.0
     - +0.3
     - -77.2
   * - read-data repeaters
     - 6,216
     - 6,214
     - 20,019
   * - request repeaters in channels
     - 1,203
     - 4,083
     - 0
   * - request slack at the slice pins (ps)
     - 45.9
     - 1.8
     - 75.0

Fix for the next run
--------------------

Both blockages guide global placement only, and are removed before repeater insertion and legalization.

Not checked
-----------

Run 15's global route ended with 45,214 overflows (M6 21,958, M4 8,212, M2 7,482), most of them from the request
registers and repeaters in the channels. Run 16 was not routed.

A third placement that removed both blockages after global placement gave the same figures as run 16. The
read-data repeaters that moved are made by the timing-driven global placer's own repeater insertion, inside the
placer and therefore under its blockages: ``rd_bus[1941]`` from slice 7 ran through ``place50197`` at x 40.5 um. So
the column blockage is dropped, and the fixed taps alone keep the request registers out of the channels.
