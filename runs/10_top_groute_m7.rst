Top global route with M7 not derated over the column
====================================================

``make paca_vmu-groute`` at commit 7846874, 8 threads. The placement is that of run 09, unchanged. M7 takes no
adjustment, and the strip and the east gap keep the stock quarter by region.

Overflow
--------

The route took 35 minutes::

    M2             3645241        860001           23.59%             7 /  1 / 2723
    M3             4544866       1109667           24.42%             3 / 12 / 310
    M4             3596713        779804           21.68%             6 /  1 / 2323
    M5             3403617        500013           14.69%             2 /  8 / 253
    M6             2399096        331581           13.82%             5 /  1 / 2386
    M7             4266648       1348087           31.60%             4 /  6 / 226
    Total         21856181       4929153           22.55%            27 / 29 / 8221

Most of what is left is horizontal and lies in the 10 um west of the column (5,296) and in the gcells of the
slices' west pins (1,826). The pins sit inside the abstract's M1 to M5 obstructions, so their gcells show overflow
however they are reached. The vertical overflow over the slices is down to 268.

.. image:: 10_top_groute_m7.png

The map shows the gcells with overflow, horizontal in blue and vertical in red, over the slice outlines. The
horizontal overflow lines the west edges of slices 1 to 6, where the request taps reach their pins beside the
arbitration cluster, which stands against the column from y 193 to 313 um.

Spine
-----

Timing on the routed estimate is no better than in run 09::

    worst slack max -863.7
    tns max -197068.9

The worst path is again a read-data bit, from ``u_slice_7/rd_local[86]`` to ``u_slice_1/rd_bus[1878]``, with
144, 389 and 551 ps of wire in its three segments. Of the 8,314 spine nets, 1,733 still have less than half of
their length on M7 (2,602 in run 09), and across the middle of slice 3, 1,887 of the 2,048 bits are on M7 (1,809).
The gcells over the slices hold 7 to 9 M7 tracks after rounding, against an average demand of 7.0. Each power
column empties two to three gcells, and the 15 to 18 bits whose pins lie under it cannot move sideways over the
slice, where the top has no horizontal layer. Their neighbours are close to full, so the router takes the surplus
off the column through the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 (M7 at 0.05)
     - Run 10 (M7 at 0)
   * - total overflow
     - 13,010
     - 8,221
   * - M7 overflow
     - 495
     - 226
   * - spine nets with less than half on M7
     - 2,602
     - 1,733
   * - bits on M7 across slice 3
     - 1,809
     - 1,887
   * - worst slack, routed estimate, SS (ps)
     - -708.7
     - -863.7

Fix for the next run
--------------------

The M7 straps of the power columns narrow from 0.544 to 0.288 um, at the same 20.16 um pitch. A column then takes
14 of the 2,599 tracks over a slice instead of 22, and 2,473 are left for the 2,048 spine bits.

Not checked
-----------

No IR drop analysis was run on either strap width.
