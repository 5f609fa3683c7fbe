Top global route with narrow M7 straps
======================================

``make paca_vmu-groute`` at commit 60d4bd0, 8 threads. The M7 straps of the power columns are 0.288 um wide
instead of 0.544, at the same 20.16 um pitch. The floorplan, placement and global route were run again. The grid
script still counts 81 vias on each slice's VDD and VSS pins, and ``check_power_grid`` finds both nets connected.
Over a slice the columns now take 108 of the 2,599 M7 tracks, which leaves 2,491. The placement came out as in
run 09 (worst slack -0.1 ps at SS, hold +15.4 ps at FF).

Results
-------

The route took 30 minutes::

    M2             3645241        819007           22.47%             7 /  1 / 2659
    M3             4664858       1092112           23.41%             3 / 10 / 254
    M4             3598480        749023           20.81%             7 /  1 / 1970
    M5             3482987        476012           13.67%             2 /  7 / 207
    M6             2398572        312758           13.04%             6 /  1 / 2401
    M7             4260426       1377580           32.33%             2 /  4 / 232
    Total         22050564       4826492           21.89%            27 / 24 / 7723
    worst slack max -593.5
    tns max -161773.8

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (0.544 um straps)
     - Run 11 (0.288 um straps)
   * - total overflow
     - 8,221
     - 7,723
   * - M7 overflow
     - 226
     - 232
   * - spine nets with less than half on M7
     - 1,733
     - 1,500
   * - bits on M7 across slice 3
     - 1,887
     - 1,939
   * - spine wire on M2 to M6 (um)
     - 414,000
     - 352,000
   * - worst slack, routed estimate, SS (ps)
     - -863.7
     - -593.5

.. image:: 11_top_groute_narrow_m7.png

The narrower straps returned 72 tracks to the spine, and 52 more bits cross slice 3 on M7, but 109 still leave the
column. The column is full at the router's resolution: the 292 gcells across a slice carry 6.6 spine bits on
average against a rounded capacity of 7 to 9, and a bit can change its track only in a channel.

The request bus now has the worst routed paths beside the spine. ``u_issue.g_lane[1].data_register[24]`` reaches
``u_slice_7/lane_data[88]`` at 1,451.8 ps, against 668 ps for the latest request bit at placement, with 154 to
286 ps of wire in each of its four repeater segments. Its routes detour around the horizontal overflow west of
the column, which lies between x 224 and 231 um (about 4,500 of it), beside the slices where the arbitration cluster
and the request repeaters stand against the column.

Fix for the next run
--------------------

A placement blockage 8.64 um wide west of every slice keeps cells out of the band where the request taps fan in
to the slice pins.

Not checked
-----------

No IR drop analysis was run on the narrower straps. The spine's detours are a figure of the global router, and
whether the detailed router can keep all 2,048 bits on M7 with 82% of the free tracks is not known.
