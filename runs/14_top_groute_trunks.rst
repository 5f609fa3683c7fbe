Top request trunks and the clock tree's slice pins
==================================================

``make paca_vmu-place paca_vmu-groute`` at commit 8c15e45, 8 threads, on the RTL with the slot clock gates removed
(design review S4). Each request bit now has its own trunk in a band from 145 to 225 um, with a tap buffer beside
each slice's pin, placed before repeater insertion (``flow/scripts/top_request_taps.tcl``). The clock tree was
built on the same placement.

Placement and global route
--------------------------

::

    request taps: 9856 buffers on 1232 trunks between x 145.07 and 225.07 um
    request bus: repeaters 16926, per bit 12 to 19, latest arrival 900.5 ps, worst slack 45.9 ps
    M2             3625096        798956           22.04%             9 /  1 / 4648
    M4             4014902       1025480           25.54%             8 /  1 / 3001
    M6             3118996        576620           18.49%             7 /  1 / 3544
    Total         23130977       5416395           23.42%            28 / 20 / 12212
    worst slack max -168.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
   * - placed setup slack at SS (ps)
     - +0.5
     - 0.0
   * - total overflow
     - 6,885
     - 12,212
   * - horizontal overflow
     - 6,279
     - 11,328
   * - worst slack on global-route wires at SS (ps)
     - -841.2
     - -168.4
   * - instances, tap cells included
     - 74,755
     - 88,276

.. image:: 14_top_groute_trunks.png

The trunks cut the routed-estimate slack by 673 ps, because the request taps no longer detour around the column,
but the overflow nearly doubled. It lies between x 200 and 240 um and over the middle five slice rows, where the
arbitration cluster (1,915 registers from x 171 to 224 um) stands in the band that the taps cross. A slice row's
1,232 taps take about half of the horizontal tracks near the column, and the cluster and the trunk repeaters want
the same tracks there.

Clock tree
----------

Before repair the tree gave -112.5 ps of setup at SS on the slices' request inputs, and two slices on one leaf net
of up to 91 um, with 224 ps of slew at ``u_slice_0/clk``. Macro clusters of two within 20 um still paired slices
60 um apart, and clusters of one crash the tree builder (signal 11 in ``writeClockNetsToDb``). Each slice clock pin
now gets a ``BUFx12`` of its own beside it after the tree is built.

Fix for the next run
--------------------

A soft placement blockage over the whole trunk band, from the column 88.6 um west, keeps the cluster and other
logic out of it. Only the taps and the trunk repeaters, which are placed after global placement, stand there.

Not checked
-----------

Timing repair after this tree was not run to its end.
