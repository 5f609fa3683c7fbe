Top placement and global route with M7 open over the slices
============================================================

``make paca_vmu-groute`` with the scripts as of commit 88c50f5, 8 threads, with the fixes of run 07: the slice
abstract without its M6 obstruction and an M6 routing blockage over each slice, M7 at an adjustment of 0.05 with
the strip and the east gap brought back to the stock quarter, and one ``repair_timing -setup`` after legalization.
The RTL had changed in the meantime (``req_ready`` and ``ld_valid`` gated by the reset tree as well), and the new
netlist has 43,086 cells and 9,207 flops.

Placement
---------

On the netlist of run 07 the placement came out as before, and the setup repair took the worst slack from -42.9
to +4.7 ps with 9 resized cells and 2 buffers. On the new netlist::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -52.476 |    -5408.8 |    -4579.6 |    127 | u_replay.g_slot\[0\].u_vector_gate.u_icg/ENA
        final |       0 |      15 |       10 |      0 |     2 |    +0.0% |    0.192 |    -4774.8 |        0.0 |      0 | u_replay.select\[20\]/D

and after the second legalization ``build/paca_vmu/reports/3_place.txt`` gives::

    worst slack max -0.1
    tns max -0.1
    worst slack min 15.4
    Design area 74663 um^2 37% utilization.

The worst path is the arbitration loop, from ``u_replay.select[21]`` back to ``u_replay.select[20]`` through 24
cells, with the data at the flop at 1,052.7 ps. The two buses keep their repeaters and their slack:

.. list-table::
   :header-rows: 1

   * - Bus
     - Bits
     - Repeaters
     - Worst slew (ps)
     - Latest arrival (ps)
     - Worst slack (ps)
   * - read data, ``rd_local`` to ``rd_bus``
     - 2,048
     - 6,267 (6,237 in channels)
     - 210.2
     - 501.5
     - +293.5
   * - request, issue registers to ``lane_*``
     - 1,232
     - 6,072 (5,560 in the strip)
     - 316.7
     - 668.4
     - +257.3

.. image:: 09_top_place_open_m7.png

The placement differs little from run 07. The slices show only their M6 supply pins (red), since the abstract no
longer covers M6.

Global route
------------

With M7 open over the column the route finished in 39 minutes, ten congestion iterations included::

    M2             3645241        959970           26.33%             8 /  2 / 4828
    M3             4544866       1216114           26.76%             4 / 13 / 468
    M4             3596713        864970           24.05%             9 /  1 / 3483
    M5             3403617        551244           16.20%             1 / 10 / 423
    M6             2399096        377761           15.75%             6 /  1 / 3313
    M7             3971287       1239590           31.21%             2 /  8 / 495
    Total         21560820       5209649           24.16%            30 / 35 / 13010

The overflow fell from over a million to 13,010, but timing on the routed estimate fell apart::

    worst slack max -708.7
    tns max -219657.9

The worst path is a read-data bit from ``u_slice_7/rd_local[4]`` to ``u_slice_1/rd_bus[1796]``, whose three
segments lose 256, 338 and 421 ps in wire. Their routes run 333, 468 and 397 um, mostly on M2 to M6 through the
strip, against 120 to 130 um straight up the column. Of the 8,314 spine nets, 2,602 have less than half of their
length on M7, and the spine has 618,000 um on M2 to M6 beside 655,000 um on M7. Across the middle of slice 3, 1,809
of the 2,048 bits are on M7, and no gcell there carries more than 8::

    Counter({7: 128, 6: 87, 8: 38, 0: 15, 5: 11, ...})

A gcell is 0.57 um wide and holds 8.9 M7 tracks. The router rounds the derated count down, so the 5% adjustment
leaves 7 in most gcells and about 1,890 over the slice after the power columns, fewer than the 2,048 bits. The
iterations then moved the surplus off the column through the strip, where the detours also crowd the rows west of
the slices (8,848 of the remaining horizontal overflow lies in the 10 um west of the column).

Fix for the next run
--------------------

M7 is not derated over the column (adjustment 0), and the strip and the east gap keep the stock quarter by region.

Not checked
-----------

18 ``GRT-0114`` underflow warnings remain from the region adjustments in the strip. Hold is against an ideal clock
and was not repaired.
