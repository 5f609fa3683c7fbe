Top global route on the routed slice's views
============================================

``make paca_vmu-groute`` at commit 060e257 with the working tree's route settings, 8 threads. The slice views are
now written from the routed slice (run 08) with its extracted parasitics and built tree, one corner per session.
Two changes to the top came with it: the request tap band west of each slice is a soft blockage, and M4 and M6 are
derated by a tenth instead of a quarter, because the slice's west edge carries about 15 pins per gcell row on those
two layers, which hold 14 tracks after the stock derate and the router's rounding.

The placement met setup at SS by +0.5 ps with an ideal clock. With the routed views the request bus reaches the
slice pins with 212.5 ps to spare against the slice model, where the placed views' 350 ps budget had shown none.

Results
-------

::

    M2             3624944        736704           20.32%            11 /  2 / 1104
    M4             4014902        834306           20.78%            10 /  2 / 1038
    M6             3118996        384685           12.33%             9 /  4 / 2482
    M7             4260426       1354534           31.79%             2 /  6 / 697
    Total         23130825       4871384           21.06%            37 / 45 / 6885

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - total overflow
     - 7,723
     - 6,885
   * - horizontal overflow within 9 um west of the slices
     - about 4,500
     - 2,290
   * - horizontal overflow inside the slices' first 2.3 um
     - not counted
     - 2,395, on gcells with no capacity

.. image:: 12_top_groute_routed_views.png

The lower derate did not remove the overflow. The congestion report shows up to 51 wires across a gcell edge of
capacity 27 near x 231 um, far more than the 15 pins per gcell row. The routed segments give the cause. Every
request bit's Steiner tree runs its trunk along the slices' west edges, where its eight pins stand, so 1,232
trunks and their repeaters crowd the last gcells before the column, and about a thousand repeaters stand in the
channels at the column's west end. Their taps reach the pins over the slice on M6 and M7, for example
``net40647`` from a repeater at (234.0, 367.4) um in a channel to slice 2's pin at y 351.4 um.

A region adjustment that gave back M4 and M6 only beside the slices was tried first and dropped: where a power strap
had already taken a gcell's tracks, the router raised them again to the region's figure (GRT-0113 and GRT-0114,
printed only with ``-verbose``).

Fix for the next run
--------------------

Each request bit gets its own trunk in a band of the strip 80 um wide west of the slices, with one tap buffer per
slice beside the pin's row, placed before repeater insertion so that the Steiner trees run through them
(``flow/scripts/top_request_taps.tcl``).

Not checked
-----------

The timing of this placement after a clock tree was looked at in run 13 only.
